Slice clock tree and routing
============================

These runs take the 21-entry slice from placement through the clock tree to
routing. The clock tree is built with the clock wires estimated on M5, and the
SRAM clock pins are taken off the tree builder's macro tree and hung on the
register tree, so that the macros are clocked with the flops that feed them.
After the tree the SDC is read again with ``::clock_tree_built`` set, so that
the port budgets count from the propagated clock, and setup and hold are
repaired with a margin.

========================= ============ ============ ============
figure                    C1 (tree)    G1 (global)  D1 (detail)
========================= ============ ============ ============
cells (no taps, macros)   28,681       29,489       \-
cell area (um2)           3,876        3,937        \-
utilization               54.4%        54.8%        \-
setup WNS at SS           +4.4 ps      -6.8 ps      not reached
setup TNS at SS           0            -29.4 ps     not reached
hold WNS at FF            +0.9 ps      +1.4 ps      not reached
overflow                  \-           0            \-
========================= ============ ============ ============

Global route had no overflow, at 24% of the M2 to M6 resources::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              365676        112878           30.87%             0 /  0 /  0
    M3              479851        154107           32.12%             0 /  0 /  0
    M6              354995         91731           25.84%             0 /  0 /  0
    Total          1960668        474399           24.20%             0 /  0 /  0

The worst paths at global route are the enables of the hit-bit clock gates,
which come from the table port's decoded group select and the set requests of
resolve, about 7 ps short::

    u_hits.g_group[17].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1044.32 1051.00   -6.68 (VIOLATED)
    u_hits.g_group[21].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1040.06 1046.47   -6.41 (VIOLATED)

A first detailed route stopped with ``DRT-0255`` (no path) on request nets at
the south pins, such as ``req_dr`` and ``req_iif[5]``, in the routing boxes
along the south edge. The pins there were short M6 bars on the edge track,
which left the router no way in beside the neighbouring bars. The pins were
moved and the detailed route restarted; at the time of this record it had
2,894 violations at 40% and 4,583 at 80% of its first pass, with repair iterations still to
come, so nothing is concluded yet. What is still open: the end of detailed
routing, the ECO stage, fill, GDS, the final views, and the slice's sign-off
run.

D3: the slice routed clean
--------------------------

The slice was rebuilt from synthesis (P6); its clock tree and global route came
out exactly as C1 and G1. D3, its detailed route at eight threads, took 52
minutes and ended with no violation. The router's count after each pass::

    12226  2548  2181  113  12  3  2  2  1  1  1  0

The routing session's own report, straight after extraction, read +29.1 ps of
setup and -31.3 ps of hold. The ECO stage, which reads the same SPEF in a fresh
session for SS and FF, read::

    6_route: setup -45.9 ps at SS, hold -5.9 ps at FF, 6 pins over slew or load limits, 8 clock nets too slow

The fresh session's figure is the one the table keeps, as the ECO stage's
comment gives the reason: the same-session reading was 5 to 75 ps off before.
The worst hold paths at FF are the write data of the (S,G) key macros
(``u_sg_way0.u_key.u_macro/wd_in[*]``), whose 50 ps hold the ECO repairs.

E1 and E2: the ECO passes
-------------------------

The first ECO pass split the eight slow gated clock nets of the range entries
(each a driver copy taking the far half of the sinks), repaired slew, setup and
hold, and routed 935 nets again around 419 changed or neighbouring cells. It
left ``7_1_eco: setup -8.4 ps at SS, hold -5.1 ps at FF, 0 pins over slew or
load limits, 2 clock nets too slow``.

The second pass then stopped::

    Error: eco.tcl, 125 invalid command name "NULL"

One of the two slow clock nets was the remaining half of a net that the first
pass had split: its driver already had a copy named ``<driver>_split``, so the
second copy of the same name was not created and the script went on with
``NULL``. Fix: a copy's name carries the pass (``_split1``, ``_split2``) and the
script stops with the names if either cannot be created. The passes were run
again from the routed database with the fixed script.
