Runs
====

One row a run that decided something. WNS and TNS are setup at SS (0.63 V,
100 C) with 5% derates, 10% on the SRAM views and 28 ps uncertainty; hold is at
FF with 8 ps uncertainty. Before the clock tree, clocks are ideal. Overflow is
the global router's total; DRC is the detailed router's count. Area is the
standard-cell area without macros and taps.

==== ============ ============ ========= =========== ======== ========== ===== ============= ==========================
run  level        stage        WNS (ps)  TNS (ps)    hold     overflow   DRC   area (um2)    record
==== ============ ============ ========= =========== ======== ========== ===== ============= ==========================
S1   mcr_slice    synthesis    \-        \-          \-       \-         \-    7,569 [#]_    sizing.rst
P1   mcr_slice    placement    -29.4     -399.8      +4.0     \-         \-    3,084         slice_place.rst
P2   kendal_mcr   placement    -3,101.8  -4,752,628  +13.6    \-         \-    4,008         top_place.rst
P3   mcr_slice    placement    +1.1      0           +9.7     0          \-    3,633         slice_place.rst
P4   kendal_mcr   placement    -274.0    -4,571      +7.8     60,420     \-    4,056         top_place.rst
C1   mcr_slice    clock tree   +4.4      0           +0.9     \-         \-    3,876         slice_route.rst
G1   mcr_slice    global route -6.8      -29.4       +1.4     0          \-    3,937         slice_route.rst
D1   mcr_slice    detail route \-        \-          \-       0          4,583 \-            slice_route.rst
==== ============ ============ ========= =========== ======== ========== ===== ============= ==========================

.. [#] Yosys's chip area, the seven macros (4,916 um2) included.

P1 had 16 range entries, P3 and P4 had 22. The release has 21
(sizing.rst), which C1, G1 and D1 use. D1 was still running when this table
was written: its count is the detailed router's at 80% of its first pass.
