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
