Slice placement
===============

P1: first placement
-------------------

The first slice placement (16 range entries, 21,894 cells placed, 52.6%
utilization) came out at -29.4 ps WNS at SS. The flow then ran timing-driven
global placement, ``repair_design`` and detailed placement, with no setup
repair. The failing groups were all port inputs that fan out straight to
hundreds of flops through weak buffer trees: ``tbl_valid`` into the table
port's command-capture enables, ``rst_n`` into the hit bits, and ``req_valid``
into the request register's enables. The read-and-compare cycle had about
160 ps to spare and the OIF next-pointer address about 250 ps, so the
pipeline's own stages were not the limit.

Fix: a ``repair_timing -setup`` pass and a second legalization after
``repair_design``. It only resizes and buffers cells.

P3: 22 range entries, with setup repair
---------------------------------------

========================= ============ ============
figure                    P1           P3
========================= ============ ============
range entries             16           22
cells placed              21,894       26,430
cell area (um2)           3,084        3,633
utilization               52.6%        52.6%
setup WNS at SS           -29.4 ps     +1.1 ps
setup TNS at SS           -399.8 ps    0
hold WNS at FF            +4.0 ps      +9.7 ps
SLVT cells                \-           48 (0.2%)
========================= ============ ============

Without the setup repair, the 22-entry slice measured -51 ps. The worst paths
of P3 are the ``desc_*`` outputs against their 146 ps budget, which pay for an
inverter after the scan flop because SDFH has only QN, and the table port's
write-data capture::

    desc_oif[95] (output)                 146.00  144.89    1.11 (MET)
    desc_oif[59] (output)                 146.00  144.84    1.16 (MET)
    oif_cmd_wdata[49]_reg/D (SDFHx1_ASAP7_75t_L)  891.83  889.95    1.88 (MET)

The global-route estimate showed no overflow at 26% usage. Two runs, one
from an empty build, gave a bit-identical ``4_place.odb`` at 8 threads.
