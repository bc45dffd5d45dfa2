Runs
====

One row a run that decided something. WNS and TNS are setup at SS (0.63 V,
100 C) with 5% derates, 10% on the SRAM views and 28 ps uncertainty; hold is at
FF with 8 ps uncertainty. Before the clock tree, clocks are ideal. Overflow is
the global router's total; DRC is the detailed router's count. Area is the
standard-cell area without macros and taps.

==== ========== ============ ======== ========== ===== ======== ====== ========== ===============
run  level      stage        WNS (ps) TNS (ps)   hold  overflow DRC    area (um2) record
==== ========== ============ ======== ========== ===== ======== ====== ========== ===============
S1   mcr_slice  synthesis    \-       \-         \-    \-       \-     7,569 [#]_ sizing.rst
P1   mcr_slice  placement    -29.4    -399.8     +4.0  \-       \-     3,084      slice_place.rst
P2   kendal_mcr placement    -3,101.8 -4,752,628 +13.6 \-       \-     4,008      top_place.rst
P3   mcr_slice  placement    +1.1     0          +9.7  0        \-     3,633      slice_place.rst
P4   kendal_mcr placement    -274.0   -4,571     +7.8  60,420   \-     4,056      top_place.rst
C1   mcr_slice  clock tree   +4.4     0          +0.9  \-       \-     3,876      slice_route.rst
G1   mcr_slice  global route -6.8     -29.4      +1.4  0        \-     3,937      slice_route.rst
D1   mcr_slice  detail route \-       \-         \-    0        4,583  \-         slice_route.rst
C2   kendal_mcr clock tree   \-       \-         \-    \-       \-     \-         top_route.rst
G2   kendal_mcr global route -5.8     -6.3       +7.9  0        \-     \-         top_route.rst
D2   kendal_mcr detail route \-       \-         \-    0        17,984 \-         top_route.rst
P5   kendal_mcr placement    +16.5    0          +1.1  \-       \-     4,032      top_route.rst
C3   kendal_mcr clock tree   -29.5    -446.5     +6.4  \-       \-     4,764      top_route.rst
G3   kendal_mcr global route -41.9    -1,519.2   -11.2 0        \-     4,886      top_route.rst
D4   kendal_mcr detail route \-       \-         \-    0        13,463 \-         top_route.rst
P6   mcr_slice  placement    -1.1     -1.1       +3.5  \-       \-     3,589      slice_route.rst
D3   mcr_slice  detail route -45.9    \-         -5.9  0        0      3,937      slice_route.rst
P7   kendal_mcr placement    +0.3     0          -18.7 \-       \-     4,040      top_route.rst
C4   kendal_mcr clock tree   -2.5     -6.9       +16.0 \-       \-     4,670      top_route.rst
G4   kendal_mcr global route -49.6    -288.1     -2.7  0        \-     4,797      top_route.rst
E3   mcr_slice  ECO pass 1   -8.4     -30.7      -5.1  \-       \-     \-         slice_route.rst
E4   mcr_slice  ECO pass 2   +0.6     0          +2.4  \-       0      3,966      slice_route.rst
F1   mcr_slice  sign-off     +0.58    0          +2.44 \-       0      3,966      signoff_mcr_slice.txt
D6   kendal_mcr detail route +77.4    0          -40.0 0        24,871 4,797      top_route.rst
F2   kendal_mcr final        -84.6    -1,548.1   -10.3 \-       24,871 4,797      top_route.rst
T2   kendal_mcr sign-off     -9.7     \-         -10.3 \-       \-     \-         top_route.rst
G5   kendal_mcr global route \-       \-         \-    0        \-     \-         top_route.rst
P8   kendal_mcr placement    +8.2     0          -19.2 \-       \-     4,245      top_route.rst
C5   kendal_mcr clock tree   -21.8    -383.9     +11.4 \-       \-     4,854      top_route.rst
F3   mcr_slice  sign-off     +0.58    0          +2.44 \-       0      3,966      signoff_mcr_slice.txt
G6   kendal_mcr global route -5.7     -5.7       +7.1  0        \-     4,887      top_route.rst
D7   kendal_mcr detail route +67.6    0          -26.2 0        7,362  4,887      top_route.rst
F4   kendal_mcr final        -4.0     -5.2       -3.2  \-       7,362  4,887      top_route.rst
T3   kendal_mcr sign-off     -4.0     \-         -3.2  \-       \-     \-         signoff_kendal_mcr_T3.txt
P9   kendal_mcr placement    +7.1     0          -21.8 \-       \-     4,245      top_route.rst
C6   kendal_mcr clock tree   -24.2    -443.0     +15.7 \-       \-     4,886      top_route.rst
G7a  kendal_mcr global route -59.7    \-         +10.6 0        \-     \-         top_route.rst
G7   kendal_mcr global route -58.5    \-         +10.8 0        \-     \-         top_route.rst
P10  kendal_mcr placement    +7.1     0          -21.8 \-       \-     4,245      top_route.rst
C7   kendal_mcr clock tree   -24.2    -443.0     +15.7 \-       \-     4,886      top_route.rst
G8   kendal_mcr global route -30.3    -238.4     +10.9 0        \-     \-         top_route.rst
D8   kendal_mcr detail route +67.2    0          -24.8 0        6,469  4,930      top_route.rst
F5   kendal_mcr final        -102.8   -549.2     -11.0 \-       6,469  4,930      top_route.rst
T4   kendal_mcr sign-off     -104.5   \-         -11.0 \-       \-     \-         signoff_kendal_mcr_T4.txt
I1   kendal_mcr IR analysis  \-       \-         \-    \-       \-     \-         runs.rst
B1   kendal_mcr mutants      \-       \-         \-    \-       \-     \-         runs.rst
B2   mcr_slice  mutants      \-       \-         \-    \-       \-     \-         runs.rst
S5   mcr_slice  sign-off     +0.58    0          +2.44 \-       0      3,966      signoff_mcr_slice.txt
A1   \-         router trial \-       \-         \-    \-       8 / 0  \-         top_closure.rst
X1   kendal_mcr crossings    \-       \-         \-    \-       \-     \-         top_closure.rst
CT3  kendal_mcr clock tree   -32.2    -812.4     +15.8 \-       \-     4,762      top_closure.rst
C8   kendal_mcr clock tree   -32.2    -812.4     +15.8 \-       \-     4,762      top_closure.rst
G10  kendal_mcr global route -49.3    -381.9     +9.2  0        \-     4,838      top_closure.rst
D9   kendal_mcr detail route \-       \-         \-    0        344    \-         top_closure.rst
D10  kendal_mcr detail route \-       \-         \-    0        320    \-         top_closure.rst
FL1  kendal_mcr flat timing  -88.2    \-         -19.1 \-       \-     \-         top_closure.rst
R1   kendal_mcr IR item      \-       \-         \-    \-       \-     \-         top_closure.rst
D11  kendal_mcr detail route \-       \-         \-    0        123    \-         top_closure.rst
P12  kendal_mcr placement    +0.2     0          -31.7 \-       \-     4,244      top_closure.rst
C9   kendal_mcr clock tree   -52.4    -4,841.4   +15.3 \-       \-     4,824      top_closure.rst
G11  kendal_mcr global route -21.1    -122.8     +10.2 0        \-     4,874      top_closure.rst
D12  kendal_mcr detail route \-       \-         \-    0        69     \-         top_closure.rst
D13  kendal_mcr detail route \-       \-         \-    0        138    \-         top_closure.rst
X2   kendal_mcr crossings    \-       \-         \-    \-       \-     \-         top_closure.rst
D14  kendal_mcr detail route \-       \-         \-    0        67     \-         top_closure.rst
P13  mcr_slice  placement    -1.1     -1.1       +3.5  \-       \-     3,589      release.rst
C10  mcr_slice  clock tree   +4.4     0          +0.9  \-       \-     3,876      release.rst
G12  mcr_slice  global route -9.5     -22.2      +1.0  0        \-     3,936      release.rst
D15  mcr_slice  detail route +29.1    0          -31.3 0        0      3,936      release.rst
E5   mcr_slice  ECO pass 1   -9.6     -36.7      -4.8  \-       0      3,945      release.rst
E6   mcr_slice  ECO pass 2   +8.4     0          +3.9  \-       0      3,960      release.rst
S6   mcr_slice  sign-off     +8.49    0          +3.62 \-       0      3,960      signoff_mcr_slice.txt
P14  kendal_mcr placement    +1.0     0          -30.9 \-       \-     4,242      release.rst
C11  kendal_mcr clock tree   -39.5    -1,231.0   +15.8 \-       \-     4,812      release.rst
G13  kendal_mcr global route -20.3    -132.5     +11.5 0        \-     4,867      release.rst
D16  kendal_mcr detail route -37.5    -185.1     -2.1  0        70     4,867      release.rst
E7   kendal_mcr ECO pass 1   -29.4    -53.6      +5.1  \-       \-     \-         release.rst
RL1  both       release      \-       \-         \-    \-       \-     \-         release_summary.txt
E8   kendal_mcr ECO pass 1   -29.4    -53.6      +5.1  \-       \-     \-         release.rst
E9   kendal_mcr ECO pass 1   -29.4    -53.6      +5.1  \-       \-     \-         top_closure.rst
E10  kendal_mcr ECO pass 1   -26.8    -50.9      +3.3  \-       55     4,872      top_closure.rst
RT1  kendal_mcr route tail   -27.1    -57.4      +3.5  \-       0      4,872      top_closure.rst
S7   mcr_slice  sign-off     +8.49    0          +3.62 \-       0      3,960      release.rst
S8   mcr_slice  release bars +8.49    0          +3.62 \-       0      3,960      release.rst
T6   kendal_mcr sign-off     -23.8    \-         +3.1  \-       0      4,872      signoff_kendal_mcr.txt
FL2  both       flat timing  -21.3    \-         -2.1  \-       \-     \-         release.rst
RL2  both       release      \-       \-         \-    \-       \-     \-         release_summary.txt
HO1  both       hand-off     \-       \-         \-    \-       \-     \-         release.rst
E11  kendal_mcr ECO pass 2   +2.0     0          -5.0  \-       67     4,907      top_closure.rst
RT2  kendal_mcr route tail   -4.9     -4.9       -4.6  \-       0      4,907      top_closure.rst
F8   kendal_mcr final        +2.0     0          +3.2  \-       0      4,907      top_closure.rst
T7   kendal_mcr sign-off     +0.64    0          +3.25 \-       0      4,907      release.rst
FL3  both       flat timing  -4.2     \-         +3.2  \-       \-     \-         release.rst
RL3  both       release      \-       \-         \-    \-       \-     \-         release_summary.txt
HO2  both       hand-off     \-       \-         \-    \-       \-     \-         release.rst
T8   kendal_mcr sign-off     +0.64    0          +3.25 \-       \-     \-         release.rst
T9   kendal_mcr sign-off     +0.64    0          +3.25 \-       0      4,907      signoff_kendal_mcr.txt
CT4  kendal_mcr clock tree   -44.1    -627.8     +15.1 \-       \-     4,825      top_closure.rst
CT5  kendal_mcr clock tree   -44.1    -690.2     +15.3 \-       \-     4,818      top_closure.rst
CT8  kendal_mcr clock tree   -45.5    -899.4     +13.4 \-       \-     4,826      top_closure.rst
CT9  kendal_mcr clock tree   \-       \-         \-    \-       \-     \-         top_closure.rst
IR1  kendal_mcr sign-off ir  \-       \-         \-    \-       \-     \-         top_closure.rst
RT3  kendal_mcr route tail   +1.4     0          -4.6  \-       0      4,921      top_closure.rst
F9   kendal_mcr final        +2.1     0          +3.2  \-       0      4,921      top_closure.rst
FL4  both       flat timing  -2.7     \-         +3.2  \-       \-     \-         top_closure.rst
F10  kendal_mcr final        +2.1     0          +3.2  \-       0      4,921      top_closure.rst
FL5  both       flat timing  +3.4     \-         +3.2  \-       \-     \-         top_closure.rst
T10  kendal_mcr sign-off     +2.13    0          +3.25 \-       0      4,921      signoff_kendal_mcr.txt
RT4  kendal_mcr route tail   +1.7     0          -3.5  \-       0      4,947      top_closure.rst
F11  kendal_mcr final        +2.5     0          +3.1  \-       0      4,947      top_closure.rst
FL6  both       flat timing  -10.1    \-         +3.1  \-       \-     \-         top_closure.rst
T11  kendal_mcr sign-off     +2.42    0          +3.10 \-       0      4,947      top_closure.rst
HO3  kendal_mcr hand-off     \-       \-         \-    \-       \-     \-         top_closure.rst
IR2  kendal_mcr sign-off ir  \-       \-         \-    \-       \-     \-         top_closure.rst
RT5  kendal_mcr route tail   -4.1     -13.2      +0.7  \-       0      4,947      top_closure.rst
F12  kendal_mcr final        +2.1     0          +3.2  \-       0      4,947      top_closure.rst
FL7  both       flat timing  -11.2    \-         +3.2  \-       \-     \-         top_closure.rst
T12  kendal_mcr sign-off     +1.92    0          +3.17 \-       0      4,947      top_closure.rst
RT6  kendal_mcr route tail   -3.9     -10.9      +0.8  \-       0      4,947      top_closure.rst
F13  kendal_mcr final        +2.7     0          +3.0  \-       0      4,947      top_closure.rst
FL8  both       flat timing  -0.5     \-         +3.0  \-       \-     \-         top_closure.rst
F14  kendal_mcr final        +2.7     0          +3.0  \-       0      4,947      top_closure.rst
FL9  both       flat timing  +4.7     \-         +3.0  \-       \-     \-         top_closure.rst
S9   mcr_slice  sign-off     +8.49    0          +3.62 \-       0      3,960      top_closure.rst
T14  kendal_mcr sign-off     +2.91    0          +3.04 \-       0      4,947      signoff_kendal_mcr.txt
HO4  kendal_mcr hand-off     \-       \-         \-    \-       \-     \-         top_closure.rst
S10  mcr_slice  sign-off     +8.49    0          +3.62 \-       0      3,960      release.rst
S11  mcr_slice  release bars +8.49    0          +3.62 \-       0      3,960      signoff_mcr_slice_release.txt
RL4  both       release      \-       \-         \-    \-       \-     \-         release.rst
RP1  kendal_mcr reset probe  \-       \-         \-    \-       \-     \-         runs.rst
F15  mcr_slice  final        +0.6     0          +2.4  \-       0      3,966      release.rst
S12  mcr_slice  sign-off     +0.58    0          +2.44 \-       0      3,966      release.rst
P15  kendal_mcr placement    +0.2     0          -31.7 \-       \-     4,244      release.rst
C12  kendal_mcr clock tree   -52.4    -4,841.4   +15.3 \-       \-     4,824      release.rst
G14  kendal_mcr global route -21.1    -122.8     +10.2 0        \-     4,874      release.rst
D17  kendal_mcr detail route +55.2    0          -28.7 0        67     4,874      release.rst
I2   kendal_mcr IR analysis  \-       \-         \-    \-       \-     \-         runs.rst
RL5  both       release      \-       \-         \-    \-       \-     \-         release.rst
VF1  both       views trial  \-       \-         \-    \-       \-     \-         runs.rst
E12  kendal_mcr ECO pass 1   -35.0    -181.3     +2.7  \-       97     4,877      release.rst
E13  kendal_mcr ECO pass 2   -60.8    -82.8      +1.9  \-       120    4,900      release.rst
RT7  kendal_mcr route tail   \-       \-         \-    \-       \-     \-         release.rst
TB1  kendal_mcr tail trial   +2.45    \-         +1.9  \-       \-     \-         release.rst
RT8  kendal_mcr route tail   \-       \-         \-    \-       \-     \-         release.rst
RT9  kendal_mcr route tail   -3.5     -3.5       +2.5  \-       0      4,929      release.rst
F16  kendal_mcr final        -3.5     -3.5       +3.5  \-       0      4,929      release.rst
S14  mcr_slice  sign-off     +0.58    0          +2.44 \-       0      3,966      release.rst
IR3  kendal_mcr sign-off ir  \-       \-         \-    \-       \-     \-         release.rst
IR4  kendal_mcr sign-off ir  \-       \-         \-    \-       \-     \-         release.rst
I3   kendal_mcr IR analysis  \-       \-         \-    \-       \-     \-         release.rst
T15  kendal_mcr sign-off     -4.71    -4.7       +3.54 \-       0      4,929      signoff_kendal_mcr_T15.txt
FL10 both       flat timing  -5.7     \-         +2.4  \-       \-     \-         release.rst
HO5  kendal_mcr hand-off     \-       \-         \-    \-       \-     \-         release.rst
VF2  kendal_mcr views trial  \-       \-         \-    \-       \-     \-         release.rst
==== ========== ============ ======== ========== ===== ======== ====== ========== ===============

.. [#] Yosys's chip area, the seven macros (4,916 um2) included.

P1 had 16 range entries, P3 and P4 had 22. The release has 21
(sizing.rst), which every later slice run uses. D1 was stopped with its count
at 80% of its first pass. D2 and D4 were stopped in their first pass, and their
DRC column is the router's count at 60% and 50% of it. C2 and G2 were read
before the build folder was lost and have only the figures quoted in
top_route.rst. P5 to D4 of the top read slice views written from the slice's
clock-tree database, a trial only. P6 reran the slice from synthesis; its clock
tree and global route came out exactly as C1 and G1. D3's timing is read by a
fresh session from the routed database's SPEF, as the ECO stage reads it. P7
onward read the routed slice's views (``SLICE_VIEWS_FROM=6_route``). Placement's
hold is with ideal clocks. E3 and E4 are the slice's ECO passes as the ECO
stage read them in a fresh session; the third pass was not run
(``ECO_PASSES=2``). F1 is the slice's sign-off run (SIGNOFF PASS). D6 routed the
top for one pass (``ROUTE_END_ITER_kendal_mcr=0``); its DRC column is the
router's count, and its timing is the routing session's own reading, which the
final's fresh reading (F2) does not confirm. T2 is the top's sign-off run on
F2: setup is its internal worst, hold its worst at FF; its output setup on the
south-row descriptors is -83.2 ps.

The build folder was lost after T2 and the slice was rebuilt from the same
commit's scripts at the same thread count: placement, tree, global route,
detailed route and both ECO passes read exactly as P6, C1, G1, D3, E3 and E4,
and its sign-off run F3 gave SIGNOFF PASS with the same figures as F1.
G5 read views of the placed slice and counts only for congestion. P8 onward
is the top with the 34 um spine, the kit's global-route adjustment and the
RTL's scan entry flops, on the routed slice's views (``SLICE_VIEWS_FROM=6_route``). D7 ran three passes of detailed routing on 14
threads (``ROUTE_END_ITER_kendal_mcr=2``, ``ROUTE_THREADS_kendal_mcr=14``); its
timing is the routing session's own reading, and F4's is the final stage's
fresh one.

B1 and B2 are ``signoff run signoff/kendal_mcr.toml --only bench,coverage,mutants``
and the slice's, each with an output folder of its own, after the bench gained
the checks that answer T3's and F3's survivors (README, survivors): the APB
register run now counts 2^17 + 256 lookups on every slice and reads the range
images back slice by slice, the fence run adds a fence in continuous traffic,
and the RPF run adds a range-order check over all 21 entries on one VRF. B1
caught 28 of 30 drawn over all modules and 20 of 20 in control logic (T3: 27 and
18), B2 30 of 30 and 18 of 20 (F3: 28 and 18); coverage stayed at 99.42% of lines
and 98.42% of branches at the top and 100% of both in the slice, and the twelve
bench runs took 18.1 s together (the limit is 40 s). The sign-off command's
gate-level simulation passed 24 of 24 runs with this bench on F4's netlists.

P9 and C6 are the top on the slice abstract with windows on M6 alone; G7a is
C6 with M7 straps at half pitch over the slices and G7 with D7's grid, both
stopped in their first repair round, so their figures are read before repair
(G7a's first round read -85.3 ps). P10 onward reads the abstract with M5 cut
again at the north and south pins.

RTL freeze: the RTL is frozen at commit 2841324, its last change (the scan
entry flops that T2's equiv failure asked for). The runs that called for RTL
changes were T1 and T2 (equiv and crossings); T3 passed both on that RTL, and
B1 and B2 hold coverage at 99.42% and 98.42% (top) and 100% (slice) of lines
and branches, in CI. The review's latency-7 fallback for the south-row
descriptors (R10) was not taken, since T3 read -0.4 ps on one port endpoint
with three routing passes and no ECO. Later RTL changes need a reason from a
report, a review or a failing test.

I1 is the project's own static IR analysis (``scripts/ir_spread.py``) of T3's
database, the sign-off run's layout. The sign-off command's analysis had read
3.15% on VDD and 2.48% on VSS, with each slice one node of its report on the
M6 strap nearest the slice's centre: the slice's whole 47.3 mW enters there,
and the drop follows how far that centre lies from an M7 strap (22 mV on VDD at
slices 0, 1, 4 and 5, whose centres lie 3.5 to 4.5 um from one; 14 mV at
slices 2, 3, 6 and 7, 0.7 to 2.2 um). I1 keeps the sign-off run's cell power,
slice power, bump sources and supply, and spreads each slice's current in
equal parts over the 2,268 crossings of the top's M7 straps with the slices' M6
supply straps, through sink instances with a pin on M7::

    PASS ir_spread/VDD: 1.299 % (at most 2.0), 9.09 mV; slices' M7 crossings 6.33 mV over 2268 sinks in 8 slices, top cells 9.09 mV
    PASS ir_spread/VSS: 1.894 % (at most 2.0), 13.25 mV; slices' M7 crossings 9.83 mV over 2268 sinks in 8 slices, top cells 13.25 mV

With the slice's own drop (F3: 4.52 mV on VDD, 4.40 mV on VSS) the levels sum
to 1.55% and 2.03%. The same analysis fed from one bump point a rail
(``tests/cases/bad_ir_spread``) failed at 285.8% on VDD. What I1 leaves out:
the drop along the slices' M6 straps between the crossings, which the slice's
own run, fed over its whole pins, does not count either.

D8 routed G8 in detail on 14 threads for twelve passes
(``ROUTE_END_ITER_kendal_mcr=11``); no ECO pass ran (``ECO_PASSES=0``). Its
timing is the routing session's own reading, F5's the final stage's fresh one.

T4 is the top's sign-off run on F5 (excerpt in ``runs/signoff_kendal_mcr_T4.txt``):
SIGNOFF OPEN, 22 checks passed, equiv and crossings among them, and every
failure under a pending row. Its WNS column is the descriptor outputs' setup at
SS, the worst of the run. Against T3 on F4: LVS shorts 10 (232), judged DRC
items failing 4 of 7 (15 of 18), no M6 or M5 spacing fault in the merged
layout where the router had reported 6,175 and 222 against the abstract, and
the routing check 4 of 11 items (4 of 36); setup on the descriptor outputs
-104.5 ps (-0.4), hold -11.0 ps (-3.2), both with no ECO pass. The project's
flat timing, scan, Vt, floorplan and withdrawn-shape checks were not run again
on F5.


P12 to D13 are the top's first build on the slice views with the corrected
timing part (``runs/top_closure.rst``). D12's DRC column is its count after
pass 4: its sixth pass was killed for memory and it wrote no database. D13
repeated those five passes exactly, then its crossing check routed one
crossing again on the rule's guides, which left 138 markers, and stopped the
stage on that crossing; no ECO pass, final stage or sign-off followed. D14
routed X2's guides; its DRC column is its count after pass 3, since pass 4 was
killed for memory and it wrote no database.

P13 to C11 are stages of RL1, ``make signoff`` from a clean checkout of
commit 8658a47 with an empty build folder (``runs/release.rst``). The slice's
placement and tree repeated P6 and C1; from global routing on it did not
repeat the earlier build, and its final F6 (the ECO stage's reading, E6) is
the slice of S6, its sign-off run in RL1 (SIGNOFF PASS). S6's DRC column is
the router's count; its lock item was not applicable in the clone (see the
record). P14 to D16 are the top on F6's views; D16's timing is the ECO stage's fresh reading of its SPEF and its DRC column the router's count after pass 3 of its pinned four. CT4 to CT9 are trials of the
clock-tree stage alone on P14's placement against R10's 15 ps; CT6 and CT7
(the tree builder's ``-balance_levels``) read exactly as CT4 and C11 and have
no row, and CT9 was stopped when its chains ran away.

E7 and E8 give the ECO pass's repair figures before its detailed route; E7's
route stopped on DRT-1231 and wrote no database, and E8 (the same pass with a
retry on that error, run outside the build) had not ended when this was
written. RL1's row is the release build as a whole: 6 steps passed and 9
failed, every failure after the top's build for want of its final database.

E9 to RL2 are RL2, ``make signoff`` resumed in RL1's clone at commit b3cc8c8
(``runs/release.rst``). E9's figures are its repair's, before a detailed route
that stopped on DRT-1231 in its third pass; E10 routed from the guides alone
after clearing every signal wire (55 markers after the pinned four passes);
RT1 is the routing tail on six threads, which ended with no marker, and its
database went into the final stage (F7). S7 is the slice's sign-off run in
RL2 on F6 (SIGNOFF PASS, as S6), S8 the slice's release bars run from the
project's root (SIGNOFF PASS, 29 checks, the lock among them). T6 is the
top's sign-off on F7 (SIGNOFF FAIL only on three pending rows that nothing
failed under any more: routing, DRC and LVS passed); its DRC column is RT1's
router count. FL2 is the project's flat timing on F6 and F7 (hold -2.1 ps at
FF on a scan entry flop's scan input). RL2's row is the release as a whole. HO1 is ``make handoff`` after RL2 in the same clone.

E11 is the top's second ECO pass, in RL2's clone with the tree of commit
51d3697: the edits that T6's paths asked for (shorter delay chains for four
slices' reset stages and port gates, buffers beside two input pins, slew
repair with a margin, hold to 12 ps) and a route from the guides. RT2 is its
tail (no marker at the router's end). F8 is the final stage on RT2 with the
LVT-to-SLVT swaps for setup (four cells) and hold (seven clock buffers); its
row is the stage's own reading after extraction.
T7 is the top's sign-off on F8 in RL3 (every check passed but the IR drop's
``tool:`` item; slack, clocks and electrical failed only on their pending
rows, which are removed); FL3 the project's flat timing on F8 and F6 (setup
-4.2 ps at SS on three south-row outputs, hold passes); RL3's row is the
release as a whole (12 steps passed, 3 failed); HO2 ``make handoff`` on F8.
T8 is ``--only slack,electrical,clocks`` with those rows removed, T9 the whole
top sign-off with them removed, both on F8 from a clone of the project beside
RL3's build folder.

IR1 is the IR item alone on F8, tried again (no figure column applies; 3.24%
and 2.62% as T7). RT3 is the tail on E11 with the hook's edits for the
outputs' flat reading; F9 the final stage on it, FL4 flat timing on F9 (setup
-2.7 ps inside slice 0, behind a slice input that a slow slew reaches), F10
the final stage with the swaps for such inputs, FL5 flat timing on F10 (timing
passes; the slew part fails on 54 of the slices' input cells), and T10 the
top's sign-off on F10 (SIGNOFF OPEN, only the IR drop's ``tool:`` item open).
RT3 to T10 are in ``top_closure.rst``. RT4 is the tail again, in a copy of the
release build folder, with a rule that resized the drivers of slow slice
inputs; F11 its final stage, FL6 flat timing on it (setup -10.1 ps on an
output, 8 slew pins), T11 sign-off on F11 without DRC, the bench, coverage,
mutants and the RTL checks (21 passed; the IR drop open; goals failed for
want of the bench's figures).
The rule was taken out again, and the release build holds F10. HO3 is ``make
handoff`` on F10 in the release build folder (the top's views written again).
IR2 is the IR item alone on F10, tried again (3.24% and 2.62%, as T10). RT5
is the tail again, in the same copy of the release build folder, with the
resizer's design repair under a slew limit of 250 ps that reaches the slices'
inputs; F12 its final stage, FL7 flat timing on F12 (no pin over its slew
limit; setup -11.2 ps on an output) and T12 the top's sign-off on F12. The
repair was not kept either, and the release build still holds F10.
RT6 is the tail again, in a copy of the release build folder, with RT5's
repair and a rule that holds the outputs' last nets from a channel on M7; F13
its final stage, FL8 flat timing on F13 (no pin over its slew limit; setup
-0.5 ps on one output). F14 is the final stage again on RT6's database with a
step that swaps the launching slice's clock tap to SLVT for an output that the
flat reading puts under the setup target; FL9 flat timing on F14 (every mode
and corner passes), S9 the slice's sign-off on F6 again in the same folder
(SIGNOFF PASS) and T14 the top's sign-off on F14 (SIGNOFF OPEN, only the IR
drop's ``tool:`` item open); HO4 ``make handoff`` on F14 there. That folder
is now the release build's.
RL4 is release 1.0's build: ``make signoff`` in a fresh clone of commit
5c3577d with an empty build folder, the locked limits beside it, in two
sittings. Its slice stages repeat P13 to F6 and its top stages repeat P14,
C11, G13 and D16 file for file (``runs/release.rst``), so they have no rows
of their own; S10 is the slice's sign-off run in it and S11 the slice's
release bars from that clone (SIGNOFF PASS, the ``lock`` item judged).

RP1 is an Icarus probe of the RTL (a bench of its own, not kept in the
repository): ``rst_n`` pulses of 50 ps, 2 ns, 17 cycles and 2,000 cycles, each
falling at six phases 50 to 850 ps after a clock edge, with no traffic.
``req_ready`` of slice 0 was high from the 280th rising edge of ``clk`` after
``rst_n`` rose in all 24 cases, and at the 280th after the power-on reset. The
simulation has no setup window, so a rise too close to an edge for the first
synchronizer stage, which adds one edge (281), was not produced; that case is
reasoned from the synchronizer, not run.

RL5 is release 1.0's build started over: ``make signoff`` in a fresh clone of
commit ccaafed, whose stage inputs are those of 5c3577d, after RL4's folder
was lost with the machine (``runs/release.rst``). Its slice stages repeat G1,
D3, E3 and E4 (the slice that F1 to F3 were made from) figure for figure, not
G12 to E6, and F15 is its final slice; S12 is the slice's sign-off in it
(SIGNOFF PASS, 28 checks, the ``lock`` item judged). P15 to D17 are the top
on F15's views; D17's timing is the routing session's own reading.

VF1 is a trial of ``flow/views.tcl`` with the two settings for the top's views
(``INPUT_DRIVER``, ``MIN_VIEW``), outside RL5's build folder, on copies. With
neither setting, its SS model of F15 is byte for byte the one that RL5's views
stage wrote (``cmp``). With both, on RL5's routed top before its first ECO pass
(D17's database, the SS corner, 3 threads, 4 min 54 s), it rewrote 3,796 of
3,804 input checks, as before (48 APB inputs keep the model's checks, scan_en
and test_mode have no derated path), and wrote ``kendal_mcr.SS.min.lib``:
2,426 clock-to-output tables of 1,213 outputs, moved by at most 121.3 ps. An
earlier version of the early-path part crashed the session (signal 11 in
``get_property``), reading a path that the next search had freed; each
arrival is now read at once. The read-back of views written so is not part
of VF1.

E12 to RT9 are RL5's second sitting (``runs/release.rst``). E12 and E13 are
the top's two ECO passes on D17, read after their routing and extraction; E13
missed setup by 60.8 ps at three slice inputs, through BUFx2 buffers that its
own hold repair had placed on nets that it timed without wire. RT7 is the
routing tail on E13, stopped 30 minutes in once that was found. TB1 is a set of
trials on copies of E13's database, outside the build, that led to the tail's
step "hold buffers that cost setup"; its figures are timing on E13's wires with
the joined nets as lumped loads, before any routing. RT8 is the tail with that
step's first version, which stopped in its first step (GRT-0703); RT9 is the
tail with that step, started at 09:16:36; its hold figure is read in a fresh
session (its own report read -12.9 ps, the step's zeroed loads still in force).
F16 is the final stage on RT9, run again once it no longer stopped on a
clock buffer's name. S14 is the slice's sign-off again (SIGNOFF PASS), T15 the top's
on F16: SIGNOFF FAIL on setup alone (-4.71 ps at ``req_valid[4]``), the IR
item open on its ``tool:`` row. IR3 and IR4 are the
sign-off command's IR item alone on F16; IR3 ran while S14 had emptied the
slice's run folder, gave each slice 0 W and is void. I3 is the project's IR
analysis on F16 with IR4's power: 1.41% on VDD and 1.48% on VSS at the top,
1.89% and 2.05% summed with the slice's own drop.

I2 is the project's static IR analysis (``scripts/ir_spread.py``) with each
slice's current where the slice draws it and the M6-to-M7 via arrays in
series, on RL5's placed top P15 with S12's slice power (the slice's
``power/instances.tsv`` and the 3 mW a macro that its configuration adds) and
its final database for the instances' places. The top's own cells were given
9.5 mW in equal parts (T14's block power less eight slices), since the final
top and its power run did not yet exist; the grid, the bumps and the slices'
places are those of the final top, since the flow's scripts write supply wires
and place the slices only in the floorplan and power-grid stages::

    PASS ir_spread/VDD: 1.244 % (at most 2.0), 8.71 mV; slices' M6 pins 8.71 mV (g_slice\[7\].u_slice at (544.264, 171.201) um: M7 8.50 mV, via 0.21 mV for 0.499 mW over 28 cuts), top cells 8.00 mV; 2268 crossings in 8 slices, 47.31 mW a slice (41.92 mW in macros)
    PASS ir_spread/VDD/summed: 1.889 % (at most 3.0), 13.22 mV; 8.71 mV at the slices' M6 pins and 4.52 mV inside the slice
    PASS ir_spread/VSS: 1.420 % (at most 2.0), 9.94 mV; slices' M6 pins 9.94 mV (g_slice\[3\].u_slice at (618.680, 17.385) um: M7 9.72 mV, via 0.22 mV for 0.523 mW over 28 cuts), top cells 8.76 mV; 2268 crossings in 8 slices, 47.31 mW a slice (41.92 mW in macros)
    PASS ir_spread/VSS/summed: 2.048 % (at most 3.0), 14.34 mV; 9.94 mV at the slices' M6 pins and 4.40 mV inside the slice

The crossings carry 0 to 0.52 mW each (0.17 mW on average). Fed from one bump
point a rail (``tests/cases/bad_ir_spread``) the same analysis failed at
290.0% on VDD and 341.9% on VSS, and with a slice configuration that adds no
macro power it failed at once (the instances carry 26.31 mW of the run's
47.31 mW). What I2 leaves out: the top cells' own distribution of power (the
even share puts none of it where the top's clock buffers and port cells draw
it), and the drop along the slices' M6 straps from an instance to its
crossing, which the slice's own run, fed over its whole pins, does not count
either.
