Top clock tree and routing
==========================

These runs take the top from placement through its own clock tree to routing.
Every figure names its run in ``runs/runs.rst``. Setup is at SS, hold at FF,
with the top's SDC and the slice's timing views; the slice views that each run
read are named, since they moved between runs.

C2, G2 and D2: the first top tree and route, at placement density 0.62
---------------------------------------------------------------------

C2 built the tree on the slice views of an earlier slice ECO database. The
slice taps came out within 2.9 ps of each other at SS and 2.7 ps at FF, and the
top's registers spread over 95.0 ps at SS and 58.8 ps at FF. G2 then routed
globally with no overflow, at -5.8 ps setup (TNS -6.3 ps) and +7.9 ps hold.

D2, the detailed route of G2 at six threads, was stopped at 60% of its first
pass after 34 minutes, with the router's own count at 17,984 violations::

    Completing 60% with 17984 violations.

The placement picture of that run shows why it was so slow: the timing-driven
placer, at the common target density of 0.62, had packed the spine's logic into
solid clusters in its western third (APB slave, registers, broadcast and the
counters of columns 0 and 1) and left the eastern third nearly empty. The count
of a first pass only accumulates, so it does not by itself show that the route
diverges; what it showed was a first pass that would take well over an hour in
those clusters.

Fix: the top's target density goes to 0.40 (``flow/kendal_mcr/config.tcl``).
The spine and strips offer about 17,600 um2 of free area to about 4,100 um2 of
cells, so the placer now spreads the logic over three quarters of the spine.

P5, C3, G3 and D4: a trial on the slice's clock-tree views
-----------------------------------------------------------

To learn how the lower density routes while the slice was still being routed,
a trial of the top read slice views written from the slice's clock-tree
database with estimated parasitics (a trial set-up outside the repository;
no figure of it stands for the release).

The first placement at 0.40 stopped in legalization::

    [WARNING DPL-0005] Overlap check failed (1).
     g_reset_slice\[4\].u_slice_stage/data_out_reg (SDFHx4_ASAP7_75t_L) overlaps PHY_EDGE_ROW_556_1_Right_5728 (TAPCELL_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The local reset flop of slice 4 is fixed beside the slice's ``rst_n`` pin
before global placement, on a free site found with its own width; repair then
upsized it from SDFHx1 to SDFHx4, and its wider outline ran into the tap cell
at the end of the row. Fix: the free site is found for the widest drive of the
cell's family (``family_width`` in ``flow/kendal_mcr/place.tcl``). The
placement and clock-tree stamps now also hash the hook scripts that those
stages source, which they had left out.

========================= ============ ============ ============
figure                    P5 (placed)  C3 (tree)    G3 (global)
========================= ============ ============ ============
cells (no taps, macros)   29,711       36,253       37,210
cell area (um2)           4,032        4,764        4,886
setup WNS at SS           +16.5 ps     -29.5 ps     -41.9 ps
setup TNS at SS           0            -446.5 ps    -1,519 ps
hold WNS at FF            +1.1 ps      +6.4 ps      -11.2 ps
overflow                  \-           \-           0
========================= ============ ============ ============

Spreading the logic lengthened the tree: the top's registers spread over
187.4 ps at SS and 137.7 ps at FF in C3, against 95.0 and 58.8 ps in C2. The
slice taps stayed within 3.6 ps. D4, its detailed route at five threads on a
machine shared with two other runs, reached 50% of its first pass in 44
minutes with 13,463 violations and was stopped to free the cores for the
release run below.

P7, C4 and G4: the release top on the routed slice's views
-----------------------------------------------------------

This run reads the slice views written from the routed slice (``6_route``,
``SLICE_VIEWS_FROM=6_route``), so that the top could be placed and routed
while the slice went through its ECO passes. The slice's final views, which
sign-off reads, differ from these only by what the slice's ECO changed inside
the slice; its outline, pins and obstructions are the same.

========================= ============ ============ ============
figure                    P7 (placed)  C4 (tree)    G4 (global)
========================= ============ ============ ============
cells (no taps, macros)   29,805       34,990       36,231
cell area (um2)           4,040        4,670        4,797
setup WNS at SS           +0.3 ps      -2.5 ps      -49.6 ps
setup TNS at SS           0            -6.9 ps      -288.1 ps
hold WNS at FF            -18.7 ps     +16.0 ps     -2.7 ps
overflow                  \-           \-           0
========================= ============ ============ ============

Placement's hold figure is with ideal clocks, before the tree. The slice taps
plus the slice's internal insertion came out within 3.0 ps at SS and 2.7 ps at
FF. The top's 5,188 registers spread over 125.8 ps at SS and 81.9 ps at FF
(R10 asks for 15 ps): their mean lies 8.6 ps from the slices' at SS, but the
tree builder's tree over the spine's 450 um of logic is not balanced to that
figure. This stays a listed miss.

The repair rounds at global route did not settle: each round's repair reached
+3 ps on its own estimates, and the next global route read -24.8, -12.0 and
-33.6 ps. The worst paths are the north row's requests and the south row's
``desc_credit``, which cross the other row on 135 um of M7 where no repeater
can stand, so the route that the global router picks for them moves their
slack by tens of picoseconds::

    g_slice\[7\].u_slice/req_source[21]     (round 1, before repair: -51.5 ps)
    g_slice\[4\].u_slice/req_handle[1]      (round 3, before repair: -12.0 ps)
    g_slice\[0\].u_slice/desc_credit        (round 3, after repair: -4.7 ps)

D5: the release top's detailed route
------------------------------------

D5 routed G4 at eight threads beside the slice's ECO passes. Its first pass
took 55 minutes and left 24,871 violations, which the router itemised::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    275      0    239      0     35      0   1274      0
    EOL                  0   1023      0    140      0    134      0     23      0      8      0    702
    Metal Spacing       31    371      0    707      0    668      0    250      0     37      0    754
    Recheck              1   1615      0   1034      0    478      0    243      0     78      0      4
    Rect Only            0      0      0      0      0      0      0      0      0      8      0      0
    Short                0   1728     67    375     13    629     40    268     29   3209      7    173
    eolKeepOut           0   4728      0    539      0    595      0    100      0    121      0   2118

The second pass had brought the count only to 22,773 at 10%, at about six
minutes for each tenth. At that rate the route would not have ended in this
session, so D5 was stopped.

Diagnosis, as far as it was read:

- Pin access generated 4,152 access points on the slices' pins and reported
  no macro pin without one (``macroNoAp = 0``), so the slice abstract's pin
  windows do not leave pins unreachable.
- The first pass gathered violations evenly over the die's height: 3,393 in
  the south tenth (the request port strip), about 3,000 a tenth across the
  south row and its channels, and most in the spine. In D4 it was the same.
- 324 of the 5,080 slice signal pins lie under or within 80 nm of one of the
  top's M7 straps, where no via can come down from M7 onto the pin; 25 of the
  3,120 west-edge pins lie on a top M6 strap at the slice edge.
- The global route, with a capacity adjustment of 0.10 on M2 to M7 (set for
  the slice, where the kit's 0.25 made the router detour), read the spine's
  tiles as nearly full but not over (``kendal_mcr.spine_congestion.png``).
  The detailed router's M2, M6 and M7 counts suggest that the spine and the
  channel mouths hold more than its tracks can take once vias, straps and pin
  access are paid for: the spine is the likely cause, as review finding R11
  feared, and not the density of the placement.

What was not done for lack of time: a global route of the top at the kit's
0.25 adjustment to see where it overflows, and a wider spine. Both are the
next steps for the top.

D6: the release top, routed for one pass
-----------------------------------------

To have a routed top with a GDS and a whole sign-off run in this session, D6
routes G4 for its first pass only (``ROUTE_END_ITER_kendal_mcr=0``, which the
route stamp records) and runs no ECO pass (``ECO_PASSES=0``). Its database is
knowingly dirty; its figures follow in the table.

D6 ended with the first pass's 24,871 violations and the routing session's
own reading of +77.4 ps setup and -40.0 ps hold; the final stage (F2), which
reads the written SPEF afresh, read -84.6 ps setup (TNS -1,548.1 ps) and
-10.3 ps hold. The routed picture is ``runs/img/top_routed.png``.

T1 and T2: the top's sign-off runs
----------------------------------

T1, the first ``signoff run signoff/kendal_mcr.toml --record`` on the routed
top, could not read the final netlist::

    ERROR: Cannot add cell `\clk_htree_column_0' because a signal with the same name was already created

The top's own clock buffers and their nets had been given the same names
(``clk_trunk_0`` and so on), which Verilog takes into one scope; the same
clash lost 105 clock nets' parasitics in OpenSTA. Fix: the tree names each net
apart from its buffer, and the finish stage renames any net that still shares
an instance's name (105 on this top). F2 is the final rebuilt with that
finish stage from the same routed database, and T2 is the sign-off run on it.

What T2 read, besides routing, DRC and LVS, which follow from the one-pass
route (their T1 figures are in ``signoff/pending``):

- output setup -83.2 ps at SS on the south-row ``desc_oif`` ports (45 of
  1,213 port endpoints), the path that review finding R10 budgets at about
  40 ps of margin; -30.1 ps at TT;
- internal setup -9.7 ps at SS and hold -10.3 ps at FF, three endpoints each;
- 119 pins over the slew limit at SS, worst 0.496 ns at descriptor port
  buffers;
- a crossing fault in the APB bridge's not-ready report synchronizer, and the
  slices' ``scan_in`` pins reported as changed from the synthesized netlist,
  since the retiming flops that now feed them are not named under
  ``[[inserted]]``.

The top's sign-off figures are those of a top routed for one pass with no
ECO; they are listed, not judged final.

G5: a wider spine at the kit's global-route adjustment
------------------------------------------------------

The build folder was lost between sessions, so the slice was rebuilt from
synthesis (its placement, tree and global route came out exactly as before:
G1 again read -29.4 ps TNS and +1.4 ps hold). To learn whether the spine is
what D5 and D6 ran out of, G5 placed and routed the top globally on a wider
spine while the slice was still being routed. It read slice views written from
the placed slice, so its timing is not comparable with the other runs and only
its congestion counts.

Two changes went in together, since both follow from D5's diagnosis. The
spine grows from 26 to 34 um (``flow/kendal_mcr/config.tcl``), which moves the
outline from 2.423:1 to 2.35:1 (639.90 x 272.16 um), still within 5% of the
specification's 2.4:1. The top's global route uses the kit's adjustment of
0.25 on M2 to M7 in place of the slice's 0.10 (``flow/kendal_mcr/route.tcl``),
so that its tiles keep room for the vias, straps and pin access that the
detailed router needs. At 0.25 on the 26 um spine the global router had left
35 overflows. On the 34 um spine it left none::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1095075        237450           21.68%             0 /  0 /  0
    M3             1349171        329744           24.44%             0 /  0 /  0
    M4             1048135        259746           24.78%             0 /  0 /  0
    M5              989636        183022           18.49%             0 /  0 /  0
    M6              654612        132588           20.25%             0 /  0 /  0
    M7             1673291        270945           16.19%             0 /  0 /  0
    Total          6809920       1413495           20.76%             0 /  0 /  0

G5 was stopped in its first repair round, once the congestion figure was
read, to free the cores for the release run.

P8 and C5: the release top on the wider spine
---------------------------------------------

P8 and C5 place the top and build its tree with the wider spine, the kit's
global-route adjustment and the RTL's scan entry flops (one per slice chain,
which the equiv check of T2 asked for), on the routed slice's views.

The first try of this run read -64.4 ps (TNS -5,757 ps) after the tree. Its
worst path was a scan entry flop's input::

    scan_in[28] (in)                         1259.5
    wire6958/Y      (at x =  86 um)           1296.1
    place10574/Y    (at x = 239 um)           1401.3
    place10573/Y    (at x = 381 um)           1494.0
    ...
    g_slice[7].scan_in_stage[0]_reg/D        1697.8   slack -91.6

Timing-driven global placement had buffered the flop's input toward the
place where it first stood, beside slice 7, and the scan stitching then moved
the flop to its port, 3 um from the west edge, leaving the buffers behind. The
stitching now removes those buffers and feeds the flop straight from its port,
and repair buffers the net again. C5 then read -21.8 ps (TNS -383.9 ps).

========================= ============ ============
figure                    P8           C5
========================= ============ ============
setup at SS               +8.2 ps      -21.8 ps
TNS at SS                 0            -383.9 ps
hold at FF                -19.2 ps     +11.4 ps
cell area                 4,245 um2    4,854 um2
========================= ============ ============

The slice taps came out within 3.1 ps of each other at SS and 2.8 ps at FF.
The top's 5,188 registers spread over 159.9 ps at SS and 113.4 ps at FF
against review finding R10's 15 ps, with their mean 3.9 ps from the taps plus
the slice's insertion delay (246.7 ps at SS). The south-row descriptor outputs
met their budget on placement parasitics, +12.1 ps on ``desc_valid[0]`` and
+35.7 ps on ``desc_oif[81]``, whose path reads::

    g_slice[0].u_slice/clk                    546.5
    g_slice[0].u_slice/desc_oif[81]           901.6   (slice arc 355.1 ps)
    spine_repeater_0_desc_oif_8112573/Y       923.5
    wire2062/Y                               1065.8
    desc_oif[81] (out)                       1101.1   slack +35.7

G6 trials: how the global router lays the descriptor crossings
--------------------------------------------------------------

The first global route of C5, at the kit's 0.25 on every layer, read -261.7 ps
of setup before repair (TNS -36,781 ps), against -21.8 ps after the tree. The
worst paths were the south-row descriptor outputs, whose repeater now drove
54.5 fF with 280 ps of wire delay::

    spine_repeater_0_desc_oif_1412499/Y    54.5 fF           874.8
    wire2136/A                             slew 841.7  280.2 1155.1
    desc_oif[14] (out)                                 1330.4   slack -268.3

The repeater stands at y = 120 um and the next buffer at y = 270 um, straight
north. The route's guides showed why: the net went east along the north strip
on M2 and M4, down the channel between slices 5 and 6 on M5, and back west
along the spine, about twice the straight length and mostly on the thin
layers. Sessions of their own routed C5's database globally with the
alternatives, each read at SS before any repair:

=============================================== ==============================
global route                                    worst setup before repair
=============================================== ==============================
0.25 on M2 to M7                                -268.3 ps (``desc_oif[14]``)
0.25 on M2 to M6, 0.10 on M7                    -145.2 ps (``desc_oif[44]``)
0.25 on M2 to M7, layers by resistance          -62.9 ps (``desc_oif[146]``)
0.25 on M2 to M6, 0.10 on M7, by resistance     -15.1 ps (``desc_handle[34]``)
=============================================== ==============================

With both changes the crossing that had detoured runs straight up M7 from the
repeater to the strip buffer (its guides from y = 119.7 to 270.2 um at
x = 266 um). The top's route hook now sets both; M7, which carries the
crossings over the slices, keeps the slice's 0.10.

G6, D7 and F4: the release top routed for three passes
-----------------------------------------------------

G6, the global route of C5 with the route hook above, had no overflow on any
layer, and its repair rounds read -14.6, -8.5 and -0.6 ps; the stage's fresh
reading was -5.7 ps (TNS -5.7 ps) and +7.1 ps hold. Its congestion maps are
``runs/img/top_congestion.png`` and ``runs/img/top_spine_congestion.png``: the
spine's western three quarters run warm and the channel mouths hottest, with
no tile over capacity (review finding R11).

D7 routed G6 in detail on 14 threads (``ROUTE_THREADS_kendal_mcr=14``), bounded
to three passes (``ROUTE_END_ITER_kendal_mcr=2``) so that a final top and its
sign-off run fitted the session. No ECO pass ran (``ECO_PASSES=0``). The
router's count fell from 19,655 after the first pass to 8,005 after the second
and 7,362 after the third, against 24,871 after D5's first pass on the 26 um
spine. After the second pass it itemised::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     24      0     33      0     14      0    904      0
    EOL                  0    187      0     12      0     18      0      4      0      5      0    263
    Metal Spacing       14     31      0    196      0     29      0    206      0     52      0    316
    Short                0    104      1     49      1     22      0      7      0   3123     14    250
    eolKeepOut           0    831      0     38      0     70      0     15      0      5      0    999

The M6 shorts, the V6 cut spacing and the M7 end-of-line keep-outs hardly
moved between passes, and they are nearly D5's counts, so the wider spine did
not touch them. Sorting the final report's 7,515 markers by where they lie
put 6,222 within 1 um of a slice edge, 1,262 in the spine and 31 elsewhere. Of
the slice-edge markers, 3,116 M6 shorts, 1,038 M7 keep-outs and 925 V6
cut-spacing markers are on the slices' west edges, where each slice has 390
M6 pins, 0.2 um long and 0.032 um wide at a pitch of 0.192 to 0.256 um. That
is about one M6 short a west pin (8 x 390 = 3,120)::

    Short
        srcs: inst:g_slice\[0\].u_slice net:net10279
        bbox = (12.0960, 7.5190) - (12.2670, 7.5210) on Layer M6

The slice stands at x = 12.0 um, so the net's M6 reaches 0.267 um into it,
just past the pin's end at 0.2 um plus the 0.064 um window that the abstract
cuts round each pin. The router reaches these pins from M7 with a via whose
M6 enclosure overhangs the window, and the neighbouring vias at that pitch
break V6 spacing and M7's line ends. The cause is read as the slice
abstract's west pin access, not the spine's capacity. The spine's own 1,262
markers are M2 and M3 spacing in the densest logic at its west end, which the
passes were still reducing. What was not tried for lack of time: a wider pin
window, or pin access on M6 from the channel, in the slice's views, and a full
detailed route to the router's own end.

F4, the final stage on D7, read its SPEF afresh at -4.0 ps setup (TNS
-5.2 ps) and -3.2 ps hold, against D6 and F2's -84.6 and -10.3 ps. The routing
session's own reading after extraction had been +67.6 ps and -26.2 ps. The
routed picture is ``runs/img/top_routed.png``.

T3: the top's sign-off run on F4
--------------------------------

T3 is ``signoff run signoff/kendal_mcr.toml --record`` on F4, with the slice's
views written from its final database and the slice's own run F3 beside it
(excerpt in ``runs/signoff_kendal_mcr_T3.txt``). It passed 20 checks, among them
equiv and crossings, which T2 had failed: the scan entry flops now stand in
the RTL, and the crossing entry names the core reset's assertion stage. Its
failures against T2's:

========================== ================================ ================================
check                      T2 (one routing pass, 26 um)     T3 (three passes, 34 um)
========================== ================================ ================================
setup at SS                -9.7 ps, 3 endpoints             -4.0 ps, 1 endpoint
descriptor outputs at SS   -83.2 ps, 45 endpoints           -0.4 ps, 1 endpoint
hold at FF                 -10.3 ps, 3 endpoints            -3.2 ps, 4 endpoints
slew at SS                 119 pins, worst 0.496 ns         28 pins, worst 0.452 ns
port skew at SS            146.9 ps (T1)                    57.0 ps, 2 of 253 registers
LVS shorts                 1,177 (T1)                       232
DRC rules failing          21 (T1)                          15
IR drop, VDD and VSS       not read                         3.15% and 2.48% (2% allowed)
========================== ================================ ================================

The IR drop is worst inside the slices' footprints, where the top's M7 straps,
10.8 um apart, feed the slices' M6 supply pins; the grid was not changed in
this run. The project's own checks on F4: flat timing fails (setup -5.8 ps at
SS, hold -10.7 ps at FF, flat), scan shift passes through all 34 chains of the
top and the 4 of the slice, and the four-state, Vt, channel, floorplan and
withdrawn-shape checks pass. The summed IR drop could not be formed, since
the top's voltage report lists no slice pin (``signoff/pending``).

The slices' pin access and a denser M7 grid over the slices (G7a, P9, C6, G7)
------------------------------------------------------------------------------

The slice's final layout behind its west pins, read from its database: each
pin's own M6 wire starts at x = 0.144 um and runs east, and M5 wires of the pin
nets run north and south at x = 0.144 to 0.36 um, with M4, M3 and M2 behind
them, within 0.4 um of the edge. The abstract of D7 cut its 0.064 um windows
round each pin from every layer up to M6, so the top's router could land on
M5 where the slice has wires of its own, and on M6 a window one track wide
each side let it run the neighbouring track flush with the obstruction: the
D7 short quoted above is such a wire, from the slice edge to a via at
x = 0.144 um, its top edge at the window's edge. The abstract now cuts its
windows from M6 alone, 0.064 um past the pins' ends and one M6 spacing
(0.032 um) past their sides (``flow/views.tcl``).

A first try also covered M7 over the west pins, so that the router would reach
them along M6 from the channel. The router's pin access found no access point
for the slice's clock pin (``[ERROR DRT-0073] No access point for
g_slice\[0\].u_slice/clk (mcr_slice)``), and a pin-access session on C6's
database with each abstract showed why: it counts ``#macroValidPlanarAp = 0``
for every abstract, so a block's pins are reached only by vias, and the cover
on M7 was dropped. With the final abstract, 2,475 of the 4,152 access points
that it generates for the slice's 635 signal pins are valid, and no pin is
without one.

G7a tried a denser M7 grid over the slices against T3's IR drop: each slice got
a grid of its own with M7 straps at 5.4 um, half the core grid's pitch. Global
routing then had 10% less M7 (1,682,323 against G6's 1,870,084 tracks), put
less wire on M7 and more on M2 and M3, and read -59.7 ps at SS before repair
and -85.3 ps after its first round, against G6's -15 and -14.6 ps. The worst
paths were the south row's descriptor crossings: desc_oif[368] from slice 3
left the spine on M2 to M5, round the north row's slice 7 by the east margin,
with no M7 in its guides (107.8 ps of wire on one net). The denser grid was
taken out again and G7 reran from the power grid with D7's grid; the IR drop
stays open.

G7 read -58.5 ps before repair all the same (``desc_oif[55]`` from slice 0),
and its crossing's guides showed the cause: from the spine repeater at
(109.8, 120.2) um the net ran east on M2 and M3 along the spine to x = 159 um,
up the 1.08 um strip inside slice 4's east edge that the slice's M1 to M5
obstructions leave open, on M5, and back west along the north strip, with no
M7 at all. With M5 covered at every pin, each of the 245 north and south pins
(descriptor outputs of the south row, requests of the north row) took an M7
landing at the spine's edges, where the crossings climb to M7. The slice's
layout within 0.25 um of its north and south edges holds only the pin nets'
own M5 wires and vias (131 and 116 shapes) besides a few M2 and M3 wires of
other nets at the south edge, so M5 is cut there again, at the north and south
pins only: along M5 0.064 um past the pin, across it one M5 spacing. Global
routing sessions of their own on G7's placement read, before repair, -26.9 ps
with that abstract and -26.7 ps with D7's, the worst paths in the punt buckets
and no descriptor output among the twelve worst, against -58.5 ps without the
north and south windows. P10 onward is the top on this abstract.

P10, C7 and G8: the top on the final abstract
----------------------------------------------

P10 and C7 read exactly as P9 and C6 (the obstructions do not enter placement
or the tree). G8 read -26.9 ps before repair, as the trial had, and its repair
rounds -44.3, -8.9 and -23.0 ps, each round routed again from scratch; the
stage's fresh reading is -30.3 ps (TNS -238.4 ps, 44 endpoints) and +10.9 ps
hold, no overflow on any layer and 855,463 um of wire. Its worst path is the
south row's descriptor output ``desc_oif[70]`` from slice 0, against G6's
-5.7 ps on the abstract of D7.

D8 and F5: twelve passes on the final abstract
----------------------------------------------

D8 routed G8 in detail for twelve passes on 14 threads. The router's count
went 14,909, 8,336, 7,994 and 6,616 over the first four passes and then held
at about 6,470 (6,469 after the twelfth), against D7's 7,362 after three. Its
report puts every marker at a slice edge and none in the spine, the strips or
the channels (D7: 1,262 in the spine after three passes)::

    west edges   M6 Metal Spacing  6,174    M6 Short  2    M7 Short  1
    north edges  M5 Metal Spacing    112    M7 Metal Spacing 24    M7 Short 12
    south edges  M5 Metal Spacing    110    M7 Metal Spacing 19    M7 Short 10   V6 Cut Short 4

About two M6 spacing markers a west pin remain, and the cause is in the
technology's M6 spacing table: a shape wider than 0.032 um needs 0.072 um, and
the abstract's obstruction is one wide shape, so the 0.032 um that the window
now leaves beside each pin is too little for any via landed on the pin. The
north and south M5 windows, 0.024 um beside the pins, fall short of M5's wide
rule in the same way. The routed picture is ``runs/img/top_routed_D8.png``.

F5 read D8's SPEF afresh at -102.8 ps setup (TNS -549.2 ps, 93 endpoints) and
-11.0 ps hold, against F4's -4.0 and -3.2 ps. The worst path is again
``desc_oif[70]`` from slice 0, G8's worst: its repeater at (118.5, 120.2) um
in the spine drives 232 um of wire on M2 to M5 to the strip buffer straight
north at (118.4, 270.3) um, round slice 4 with no M7, and the wire alone takes
205.5 ps. What is to be tried next, from these reports: windows 0.072 um beside
the pins on M6 (or the obstructions given a design-rule width of one track),
and the reason why the global router keeps a few crossings off M7 over the
north row, which the G6 trials had not shown on D7's abstract.

