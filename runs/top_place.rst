Top placement
=============

P2: first placement
-------------------

The first top placement read the slice's timing model written from the placed
slice, and came out at -3.1 ns WNS. The model carried the clock-tree arcs of
the unbuilt slice tree, so the top's timer took the clock gates' 171 ps off
every slice output and saw the slice's register outputs far too late, as
``report_dcalc`` on the arc showed. Fix: the views stage drops the
clock-tree-path arcs of a slice written before its tree exists.

P4: second placement
--------------------

The top then came out at -274 ps. Its worst paths::

    desc_valid[3] (output)                302.00  576.00 -274.00 (VIOLATED)
    scan_out[14] (output)                 537.80  759.95 -222.15 (VIOLATED)
    desc_valid[1] (output)                302.00  512.10 -210.10 (VIOLATED)
    desc_link_reset[3] (output)           302.00  489.09 -187.09 (VIOLATED)
    req_ready[0] (output)                 491.00  652.22 -161.22 (VIOLATED)

Two causes. First, synthesis had merged the eight per-slice port-gate flops,
which are logically equal, into one flop that drove the ``desc_valid``,
``desc_link_reset`` and ``req_ready`` gates of all eight slices, on both die
edges and up to 600 um away. Fix in the RTL and synthesis: each slice has its
own reset stages and one gate flop for each die edge (``mcr_local_flop``),
which synthesis keeps as separate modules so that ``opt_merge`` cannot fold
them. Second, slice 3's scan chains reach the west edge over about 600 um,
against a functional-mode budget of 40% of the period. The fix, a retiming
flop for each slice chain near the west edge, is part of the next top run.

The global-route estimate overflowed by 60,420, mostly at pin access into the
slice abstract, which then covered M1 to M6 over the whole slice, its own pins
included. The west margin overflowed vertically by 1,048, the spine
horizontally by 496 and the channels by about 300. The slice abstract of the
final slice leaves its pins open from above, and the west margin grows from
7 to 10 um.

========================= ============= ============
figure                    P2            P4
========================= ============= ============
cells placed              28,918        30,082
utilization               84.2%         84.6%
setup WNS at SS           -3,101.8 ps   -274.0 ps
setup TNS at SS           -4,752,628    -4,571 ps
hold WNS at FF            +13.6 ps      +7.8 ps
global-route overflow     not run       60,420
========================= ============= ============

Utilization here counts the slices as macros. The top's 25,325 synthesized
cells are well over the 14,000 that the plan estimated: the 72 slice counters
of 32 bits take about 10,800 of them, and port buffers about 2,200.
