Top closure: pin access, crossings and the clock tree
=====================================================

These runs take the top from F5 (T4: 6,469 router markers at the slices'
edges, 10 LVS shorts, descriptor outputs -104.5 ps) towards sign-off. The RTL
is unchanged (frozen at 2841324); every change is in the slice's abstract, the
top's power grid, clock tree and route scripts.

Obstruction spacing at the slice pins (A1)
------------------------------------------

D8 left 6,174 M6 spacing markers at the west pins, each between a top wire or
via and the abstract's obstruction. The kit's M6 spacing table asks 0.072 um
beside any shape wider than 0.032 um, and the bloated obstruction is one shape
the size of the slice, so the router held every landing 0.072 um from it while
the window left only 0.032 um beside each pin.

A1 is a small router experiment outside the flow: a 6 x 6 um block with eight
west pins on M6 at 0.192 um pitch, the obstruction cut as the slice's abstract
cuts it, and eight buffers driving the pins. Three variants of the block's LEF
were routed by the same script:

================================================== ==============
block LEF                                          router markers
================================================== ==============
obstruction as one shape, windows 0.032 um across  8 (M6 Metal Spacing, one a pin)
the same with ``DESIGNRULEWIDTH 0.032`` on M6      0
obstruction as one shape, windows 0.072 um across  0
================================================== ==============

The router honours the design-rule width of an obstruction. The slice's own
metal beside its pins is signal wire of the minimum width, so stating that
width is true of the layout, and the windows can stay at one spacing. The
abstract now states each layer's minimum width on its obstruction, and a check
in its script stops when any supply shape wider than that lies within 0.072 um
of the slice's edges. That check was run once on a copy of F3 with one wide M6
strap added 0.052 um inside the north edge, and stopped::

    wide M6 shape of VDD within 0.072 um of the edge: 20000 113612 40000 113900
    Error: views.tcl, 180 1 wide supply shapes lie within a wide shape's spacing of the slice's edges

With the design-rule width the router's pin access also found planar access
points on the slices' pins (G9: ``#macroValidPlanarAp = 1170``; D8: 0).

Open strips and the M5 windows (V9)
-----------------------------------

The bloated abstract covered M1 to M4 only to x = 147.15 um of the slice's
148.23 um, and F5's worst crossing ran up that strip inside slice 4 on M2 to
M5. V9 writes the obstruction of every routing layer up to M6 itself, as the
whole outline less the pin windows.

The M5 windows at the north and south pins went too. T4's DRC found 56 V5
spacing faults at those pins: the router landed on a pin from M5 beside the
slice's own V5 under it, which the abstract does not show. Every pin now takes
its landing from M7.

M7 straps at the north and south pins (P11)
-------------------------------------------

T4's M7 shorts (23, VDD and VSS against pin nets), M7 bends (18) and M7 spacing
faults (30) all lie at the slices' north and south edges where a top M7 strap
crosses a pin, for example VDD from x = 565.592 to 566.136 um over a pin of
slice 3 at x = 565.6 um. The slices sit at x offsets of 1.296, 9.864, 6.432 and
3.6 um against the 10.8 um strap pitch, so no one set of pin positions misses
the straps in every column. P11 cuts each M7 strap across a band at each slice
edge with pins, from the halo's outer edge to 1 um inside the slice; the
pieces keep their M8 vias on both sides::

    M7 straps cut at the slices' north and south pins: 440 cuts, 165 vias removed
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Crossings held on M7 (X1)
-------------------------

A crossing is a net with pins on both sides of a slice row, one of them in the
edge strip over a slice's columns: 954 of them on F5, 535 over the north row
(descriptors of the south row) and 419 over the south row (requests of the
north row). The route stage now gives every crossing guides by rule after its
last global route: an M7 column over the row from the strip pin to the spine
row of the nearest spine pin, a run on M6 along that row, and via stacks at the
pins. The router's own guides are reported beside them
(``reports/6_1_crossings_router.txt``), and after detailed routing the wires of
every crossing are read back: a crossing with any wire below M7 inside its row
stops the stage, and the ECO passes check the same after each reroute.

X1 ran the check on F5's databases, where the router had chosen freely, and it
stopped on both::

    crossings (guides): 954, leaving M7 over a row: 41, worst length ratio 1.81
    crossings (wires): 954, leaving M7 over a row: 41, worst length ratio 1.70

Among them the descriptor crossings of slice 0 (for example ``net1941``,
231.7 um for 150.6 um on M5). With the rule applied to F5's guides the check
read 0 of 954 below M7; the worst ratio, 2.98, is a three-pin crossing whose
three columns count against one bounding box.

Clock tree by region (CT1 to CT3)
---------------------------------

C7's tree builder put all 92 clock gates of the top on one tree, clustered four
to a group and up to 296 um across, so the gates' branches arrived from 603 to
735 ps at SS. The early end is the punt arbiter's column-0 entries (618 ps),
which are T4's port-skew miss; the late end is the south strip's broadcast
registers behind a repair buffer (780 ps). The top's own sinks are now grouped
by region: registers in the spine over each column (or within 30 um of it),
clock gates with fewer than 64 registers, clock gates with 64 or more, and the
strips in 40 um stretches. Each group's root sits at the centre of its sinks
and is fed through one buffer beside its column's branch; after the tree each
group's delay chain is sized from its measured arrival at SS against the slice
taps plus the slices' own insertion. The three trials ran the clock-tree stage
alone on P10's placement, on placement parasitics:

====================================== ============== ============== ============ ==============
figure (ps)                            C7             CT1            CT2          CT3 (kept)
====================================== ============== ============== ============ ==============
port-register skew from mean, SS/TT/FF 56.9/39.1/29.3 32.8/31.7/30.8 13.2/8.6/7.3 22.8/17.9/14.9
slice taps + insertion spread, SS      3.2            40.5           6.1          7.5
top registers (5,188) spread, SS       176.2          240.6          71.5         36.3
top registers spread, FF               131.6          153.6          54.7         36.1
worst register clock slew at TT (60)   92.0           185.8          102.5        24.8
setup WNS / TNS at SS                  -24.2/-443.0   -35.9/-2,030   -29.1/-1,358 -32.2/-812.4
hold WNS at FF                         +15.7          +15.6          +15.3        +15.8
hold buffers (two passes)              204            2,089          1,966        233
cells                                  36,171         34,588         34,305       34,369
====================================== ============== ============== ============ ==============

CT1 grouped by region without a buffer per column: the tree builder's wire
repair split the column-0 net and put slice 4's tap 40 ps late, and a group
mixing strip and channel sinks reached 186 ps of slew. CT2 gave each column its
buffer and the wide gates a group of their own, but left the south strip's leaf
buffers in the channel, up to 100 um from their flops. CT3 moves sinks near the
spine into the spine group and cuts the strips into stretches.

CT3 clears the port skew and the clock slew at this stage but misses R10's
15 ps: the spine group of column 0 alone spreads from 681.7 to 706.4 ps. Setup
is 8 ps worse than C7's, because the port registers' mean now lies 14.4 ps
after the slices' (698.1 against 683.7 ps at SS), which costs the request and
credit inputs, and the punt outputs lost the early clock that the column-0
entries had. These are figures of the clock-tree stage, not of sign-off.

Slice sign-off with the die-area goal (S5)
------------------------------------------

The lock added a die-area goal of at most 17,000 um2 for the slice at RTL
freeze. S5 ran the sign-off command again on F3, unchanged, with the new
limits (excerpt in ``runs/signoff_mcr_slice.txt``)::

    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS mcr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``die_area_um2=16891``. The slice's abstract was written again from F3
(V9), so the top's runs from G10 on read the new obstruction.

Global route and the first detailed route (G10, D9)
---------------------------------------------------

G10 routed C8 (the CT3 tree on P11's placement) globally with no overflow; the
first global route needed 37 extra congestion passes (F4's 14), and its three
repair rounds read -20.8, -13.4 and -32.8 ps, the stage -49.3 ps (TNS
-381.9 ps) and hold +9.2 ps at FF. The worst endpoints are request crossings
into the north row (``g_slice[6]/req_group[27]`` -49.3 ps) and slew on long
broadcast wires (``wire2807/A``, 425 ps against 320 ps), both for the ECO
passes. The router's own guides sent 39 of 924 crossings below M7
(``reports/6_1_crossings_router.txt``); the rule left none.

D9 routed G10 in detail on 14 threads. Against D8 on the old abstract the
markers fell faster (pass 0 29,010, pass 1 3,350, pass 4 508; D8: 14,909,
8,336, 6,616), but stalled near 350: after ten passes 394 were left, 148 of
them M6 shorts over the slices, between crossing nets and the slices'
obstruction and VSS pins (``VSS net8601`` at (35.89, 17.28) um inside slice
0). Those crossings' far pins sat under a VDD and VSS strap pair, which fills
1.73 um of M7, and the rule's one-gcell (0.57 um) column left them no free
M7 track, so the router left the guides. D9 was stopped at pass 13 (344
markers). The rule now gives each column five gcells of width, and each M6
run three gcells of height, so that a landing can step past a strap.

The rule reads only the pins' positions, so G10's database took the new
guides in a session of its own (the same procedure that the stage now calls
after its last global route) instead of a second 55-minute global route; its
stamp was then written for the new scripts. D10 routes that database.

Flat timing on F5 and the slice's timing views (FL1)
----------------------------------------------------

FL1 ran the project's flat timing (the six sessions of ``scripts/ci.sh
flat_timing``) on F5 with F3's slice. The check failed every run:

=============== =========== =========== ==========================================================
run             setup (ps)  hold (ps)   worst path
=============== =========== =========== ==========================================================
flat func SS    -88.2       -9.8        ``desc_oif[70]`` (``wire2075``, 205.5 ps of wire)
flat func FF    +7.8        -19.1       ``desc_credit[4]`` into slice 4's ``credit_returned_reg``
flat shift FF   +5,630.8    -17.5       the same register
top func SS     -104.5      -10.6       ``desc_oif[70]``
top func FF     +2.3        -11.0       ``g_reset_slice[4]`` scan input (top only)
=============== =========== =========== ==========================================================

At the worst flat hold endpoint the top on the slice's views reads -10.8 ps
against flat -19.1 ps. Stage by stage the slice's model accounts for 10.5 ps
(the top's own stages give back 2.2 ps), in three parts:

* 8.2 ps: ``write_timing_model`` writes nominal checks whatever the derates
  say, and the top's derates reach the model's delay arcs but not its setup
  and hold checks, so the slice's own 5% OCV is missing at every input. The
  model's hold value (106.35 ps) equals the derate-free session's exactly,
  and it came out the same with derates of 1.0, 0.95/1.05 and 0.80/1.20.
* 3.6 ps: the model times the slice's clock pin at zero slew, while the top's
  taps deliver 14.2 to 15.0 ps at FF (24.5 to 25.3 ps at SS).
* -1.3 ps: the data pin, also at zero slew, on the pessimistic side.

A second fault adds the SDC's 4 fF output load to every clock-to-output arc on
top of the load that the top presents (5.5 ps at FF, 11.5 ps at SS), because
the SDC is read after the parasitics. The trap of several corners in one
session and of a driving cell on the clock was checked and does not apply: a
rebuild of the FF view with the committed script matched it byte for byte,
and its clock-to-output is the fast corner's (199.2 ps against 346.5 ps at SS).

A correction of the views' timing part (clock-pin slew of the taps, the
parasitics read again after the SDC, and every setup and hold check rewritten
from the session's derated paths) was tried on copies: the top on the
corrected views read FF hold -22.5 ps where flat read -19.1 ps, on the safe
side by 3.4 ps. It is now in the flow (``flow/views.tcl``); no top run has
been made on the corrected views yet, and every stage of the top reruns on
them.

IR item tried again (R1)
------------------------

R1 ran the sign-off command's ``ir`` item alone on F5 again, as the tool's
``tool:`` rows are to be tried again. It read the same figures as T4, with
each slice again one node of the report::

    fail drop/VDD: 3.1454 % (at most 2), 22 mV at g_slice[4].u_slice (86.211, 209.001)
    fail drop/VSS: 2.4753 % (at most 2), 17.3 mV at g_slice[5].u_slice (245.379, 208.617)

The row stays a ``tool:`` row, with ``scripts/ir_spread.py`` standing in.

Detailed route on the corrected rule (D11)
------------------------------------------

D11 routed G10 with the corrected rule (west pins of the table-write nets
reached down the channel) on 14 threads, bounded to six passes
(``ROUTE_END_ITER_kendal_mcr=5``) to fit the time available:

============ ======== ======== ======== ======== ======== ========
run          pass 0   pass 1   pass 3   pass 4   pass 5   pass 12
============ ======== ======== ======== ======== ======== ========
D8 (T4's)    14,909   8,336    \-       6,616    \-       \-
D9           29,010   3,350    602      508      \-       344
D10          26,638   2,660    \-       \-       470      323
D11          34,307   2,264    243      146      123      \-
============ ======== ======== ======== ======== ======== ========

Of D11's 123 markers, 68 lie at the slices' west edges, 42 over the slices,
11 at east edges and 2 at a south edge; by kind, 29 M7 spacing, 28 M6 shorts,
28 M7 shorts and 15 M6 end-of-line keep-outs. Then the stage's crossing check
stopped it, as it should, on one crossing below M7 over a slice::

    crossings (wires): 924, leaving M7 over a row: 1, worst length ratio 1.91
    Error: route.tcl, 89 1 crossings leave M7 over a row after detailed routing: net15201

``net15201`` (south row, 150.0 um for 147.4 um) ran a stretch on M6 over the
slice. The database was kept as ``6_route.failed.odb``; no picture, extraction
or timing was written. What remains: the markers over and
at the edges of the slices after a full detailed route, the one crossing that
left the guides, and then the ECO passes, the final stage and sign-off, all on
the corrected slice views, from the top's floorplan.

The top on the corrected slice views (P12 to T5)
------------------------------------------------

The slice's views were written again from F3 with the corrected timing part
(clock pin at the taps' slew, parasitics read again after the SDC, every check
rewritten from derated paths), one corner a session; the abstract came out
unchanged, so the top's floorplan and grid were the same bytes and only
placement onwards ran again (``make top-gds``, 8 threads, detailed routing on
14). Figures are each stage's own report:

=========== ======== ========== ======= ======== ====== ==========
run         WNS (ps) TNS (ps)   hold    overflow cells  area (um2)
=========== ======== ========== ======= ======== ====== ==========
P12 place   +0.2     0          -31.7   \-       30,709 4,243.5
C9 tree     -52.4    -4,841.4   +15.3   \-       35,167 4,823.8
G11 global  -21.1    -122.8     +10.2   0        35,325 4,874.1
=========== ======== ========== ======= ======== ====== ==========

C9 against C8 (-32.2 ps, -812.4 ps): the same tree (taps and insertion within
9.9 ps at SS, top registers 675.3 to 717.2 ps, spread 41.9 ps at SS and 35.2 ps
at FF), but the slice inputs now carry the slice's own 5% OCV, so 120
endpoints failed, led by the north row's ``req_valid`` (-52.4 ps into slice 7)
and the punt registers behind ``punt_ready`` (-43.2 ps). G11's three repair
rounds read -18.1, -25.7 and -23.2 ps on their fresh global routes (G10:
-20.8, -13.4, -32.8 ps), with no overflow. Its worst endpoints are north-row
request inputs (``req_source[27]`` into slice 5, -21.1 ps), the credit inputs
of slices 0 and 2 (-10.6 ps) and two south-row descriptor outputs (-7.0 ps);
three nets exceed the 320 ps slew limit on global-route parasitics (worst
``wire2732/A``, 449.7 ps). The router alone put no crossing below M7 on its
guides (952 crossings); the rule then held all 952 on M7.

D12 routed G11 in detail on 14 threads with no bound on its passes. Its
markers fell 30,919, 2,453, 1,587, 120 and 69 over passes 0 to 4 (51 minutes),
the 69 being M7 spacing 32, shorts 29 (M7 17, M6 12), M6 end-of-line 5, M6
spacing 2 and one V6 cut spacing.
The router's sixth pass, its first "guides tiles" iteration, grew from 14.7 GB
to 49 GB within two seconds and the machine's memory limit killed it::

    [INFO DRT-0195] Start 5th guides tiles iteration.
        Completing 20% with 69 violations.
        elapsed time = 00:00:01, memory = 20673.62 (MB).
    Killed

No database was written. D13 routes G11 again, bounded to five passes
(``ROUTE_END_ITER_kendal_mcr=4``), and the top's ECO pass is bounded the same
way (its hook wraps ``detailed_route`` with the stage's bound); with only one
ECO pass (``ECO_PASSES_kendal_mcr=1``) to fit the time available.

D13 routed G11 again with the bound: the same markers pass by pass as D12
(30,919, 2,453, 1,587, 120, 69), since a run repeats exactly at a fixed thread
count. The stage's crossing check then found one crossing of 952 below M7 over
a slice, routed it once more on the rule's guides, and stopped::

    crossings (wires): 952, leaving M7 over a row: 1, worst length ratio 1.92
    Error: route.tcl, 89 1 crossings leave M7 over a row after detailed routing: net16027

``net16027`` (south row, 148.8 um for 147.5 um) has the shape of D11's
``net15201``: it climbs slice 3 on M7 at x = 608.208 um, just outside its
guide column (605.34 to 608.19 um), jogs 0.64 um west on M6 at y = 114.64 um
(4.3 um inside the slice's north edge), and climbs on at x = 607.568 um. The
jog shorts the slice's VSS and its obstruction on M6. The second routing on
the rule's guides (pass 0 over the whole die, then passes 1 to 4: 482, 138,
138, 138, 138 markers) drew the same jog. The database is
``6_route.failed.odb``; no extraction, ECO pass, final stage or sign-off ran on
it.

Its 138 markers (M7 98, M6 38, V6 2; Metal Spacing 68, Short 58, end-of-line
12): 86 run the full height of a slice on M7, crossing columns beside or on
the top's M7 supply straps over the slices (18 shorts to VDD or VSS, each a
sliver 0.008 um wide along the strap, for example ``net1629`` on VDD at x =
608.792 um over slice 7); 40 lie at the slices' west edges, 6 elsewhere over a
slice and 6 at the other edges. Both faults point at the rule's M7 columns: a
column five gcells wide takes in the tracks next to a supply strap, where the
wide strap's spacing leaves no legal track, and the router, held to the
column, either shorts the strap or leaves the column. ``net16027``'s column
takes in the top's VSS strap over slice 3 (M7, x = 607.608 to 608.152 um, from
y = 5.992 to 117.944 um) and stops 0.6 um short of the VDD strap beside it
(608.792 um); the wire climbs in the 0.64 um between the two and crosses under
the VSS strap on M6 to the column's west part. The next fix is to place each column between straps,
clear of each strap by its wide-metal spacing, which the rule can compute
from the straps' positions over each slice.

Crossing columns clear of the supply straps (X2)
------------------------------------------------

The rule now takes for each crossing the nearest five-gcell M7 column that
keeps 0.1 um from every M7 supply strap (the top's straps are 0.544 um wide in
VDD and VSS pairs 1.728 um across, at a 10.8 um pitch, which leaves 9.07 um
between pairs), and runs M6 in the edge strip from the pin's gcell to that
column. X2 applied the old and the new rule to G11's database in sessions of
their own and counted the M7 column guides (taller than 20 um) that overlap a
strap:

======================= ===================== =============================
rule                    columns on a strap    crossings leaving M7 (guides)
======================= ===================== =============================
five gcells round pin   396 of 965            0 of 952
nearest clear column    0 of 965              0 of 952
======================= ===================== =============================

G11's database with the new rule's guides (the same procedure that the stage
calls after its last global route) became the global-route database, in place
of a second 55-minute global route, and its stamp was then written for the
new scripts, as was done for G10. D14 routes it.

D14 routed that database (14 threads, bounded to five passes). With the
columns clear of the straps its first pass left 16,553 markers against D13's
30,919, and passes 1 to 3 brought them to 2,345, 1,520 and 67 (D13: 2,453,
1,587, 120). Its pass 4 was the router's first guides-tiles iteration, which
grew to 41 GB within five seconds and was killed for memory, as D12's pass 5
had been::

    [INFO DRT-0195] Start 4th guides tiles iteration.
        Completing 10% with 67 violations.
        elapsed time = 00:00:05, memory = 41026.03 (MB).
    Killed

In both runs that iteration came on the pass after the markers fell below a
hundred. The top's routing is now bounded to four passes
(``ROUTE_END_ITER_kendal_mcr=3``), which stops D14 with 67 markers; the
markers' places, the crossing check and timing of D14 were not read, since no
database was written. The tail of the route (the guides-tiles iterations on
fewer threads, or the ECO pass's routing) has not run yet.

The top registers' spread against R10's 15 ps (CT4 to CT9)
----------------------------------------------------------

C11 (``runs/release.rst``) spreads the top's 5,188 registers over 42.9 ps at
SS. Its report gives the cause by group: the group means lie within 12 ps of
the slice taps, as the chains are sized to, but inside a group the spine
group of column 0 (954 registers) spreads 26.4 ps and the clock-gate group of
column 1 (640 registers behind its gates) 24.9 ps. Six trials ran the
clock-tree stage alone on P14's placement, each in a copy of the scripts
outside the repository, four threads, placement parasitics:

===== ================================================= ======= ======= ========= =====
trial change against C11                                SS (ps) FF (ps) WNS (ps)  hold
===== ================================================= ======= ======= ========= =====
C11   (the build's own tree)                            42.9    39.2    -39.5     +15.8
CT4   spine registers grouped by 40 um stretches        39.1    35.4    -44.1     +15.1
CT5   CT4, then the first chain buffer stepped through  42.0    36.5    -44.1     +15.3
      weaker or stronger sizes while a group lies 4 ps
      from the taps
CT6   CT4 with the tree builder's ``-balance_levels``   39.1    35.4    -44.1     +15.1
CT7   C11 with ``-balance_levels``                      42.9    39.2    -39.5     +15.8
CT8   CT4, clock gates grouped by fanout (up to 8, 9 to 37.9    35.1    -45.5     +13.4
      24, 25 to 63, 64 and more)
CT9   CT8, chain buffers of BUFx4 and a 6 ps threshold  191.6   130.3   (stopped)
===== ================================================= ======= ======= ========= =====

What they show: with the spine in stretches every spine group lies within
2 to 10 ps, so the spine's spread came from the size of its groups (CT4). The
clock-gate groups keep theirs (CT8's column-1 gates, 640 registers, still
684.8 to 709.7 ps), because nearly every gate drives 25 to 63 registers and
the tree builder builds each gated net on its own, so the subtrees below
different gates, at different distances from the group root, are not
balanced against each other; ``-balance_levels`` changed nothing (CT6, CT7).
The group means then set the rest: the chains step by one BUFx12, about
24 ps, so means lie up to 12 ps either side of the taps, and a group with no
chain that is late cannot be made earlier (CT8: 2_spine_9 +15.1 ps). Finer
steps do not converge as written: every chain hangs off its column's branch,
which also drives the column's taps, so sizing or adding a chain buffer moves
the taps and every other group on the column with it (CT5 oscillated
between -6 and -18 ps on column 0's groups; CT9 ran away to 191.6 ps and was
stopped).

None of the trials meets 15 ps, and none is taken into the flow: CT8's
5.0 ps less spread costs 6 ps of setup. R10's 15 ps stays missed with C11's
42.9 ps at SS (best trial 37.9 ps, CT8), limited by the subtrees below the
clock gates and the chains' step; a fix needs the gated subtrees balanced
together (one tree for each group's gates, or the gates' outputs timed as
sinks) and a trim element that does not load the column's branch.

The ECO pass's access points and the routing tail (E9, E10, RT1)
-----------------------------------------------------------------

These runs are stages of RL2 (``runs/release.rst``), the release build
resumed in RL1's clone on D16's routed database.

E9 ran the top's first ECO pass with the retry as a fresh process: the pass
names the cell of a pin left without an access point in its retry file and
fails, and the Makefile runs it again, which clears the wires of that cell's
nets before routing (``flow/access_retry.tcl``). Attempt 1 stopped where E7
had, 10% into the first pass; attempt 2 cleared the five nets of
``g_slice[3].u_counters.access_index[2]_reg`` and went past it with the same
count at that point (441, where E8's retry in one session had read 882), then
routed its first two passes (1,901 and 776 markers, 21.3 and 17.7 minutes on
14 threads) and stopped 30% into the third on another pin that no change had
touched::

    [ERROR DRT-1231] Pin g_slice\[4\].u_counters.count\[51\]_reg/SI does not have access point

The router's passes on a routed database rip every wire up (E8 and E9 took as
long a pass as D16 from guides), so the pass now clears every signal wire
before its detailed routing and keeps the guides, as the route stage routes
(D16 met no DRT-1231). Attempt 3 was stopped.

E10 is that pass: 38,405 nets' wires cleared, the repair as in E7 (-29.4 ps,
hold +5.1 ps), then four passes on 14 threads with 14,729, 1,924, 1,398 and 55
markers in 44.1 minutes (peak 21.0 GB), no DRT-1231, and all 943 crossings on
M7 over their rows (worst length ratio 1.75). Read fresh: -26.8 ps
(TNS -50.9 ps) at SS, hold +3.3 ps at FF, 35,183 cells.

RT1 is the routing tail (``flow/route_tail.tcl``) on E10's database, on six
threads, in single steps of the router (``detailed_route -single_step_dr``
and ``drt::step_dr``): a trial on a small block first showed that
``set_thread_count`` between steps does not change the router's threads, and
that steps in the DRC mode do nothing until a step has found the markers. Its
steps:

===== ============================== ======== ========= =========
step  mode                           markers  minutes   peak (GB)
===== ============================== ======== ========= =========
0     incremental, offset 0          708      30.9      16.5
1     DRC, offset -1                 32       36.5      17.3
2     DRC, offset -2, guides tiles   0        13.3      36.6
===== ============================== ======== ========= =========

The incremental step did not only find E10's 55 markers: it routed again
and left 708, which the first DRC step brought to 32. The second was the
router's guides-tiles iteration, which on 14 threads had been killed at 41 to
49 GB (D12, D14); on six it peaked at 36.6 GB and left no marker. The
crossing check then read all 943 crossings on M7 (worst ratio 1.74), and the
antenna check found nothing (the kit has no rules). Read fresh: -27.1 ps
(TNS -57.4 ps) at SS, hold +3.5 ps at FF. This is the router's own end with
no marker, reached for the first time at the top; the tail took 85 minutes
with its extraction.

T6, the top's sign-off on F7 (the final stage on RT1), passed routing, DRC and
LVS for the first time (those three checks failed only on their pending rows,
which nothing failed under any more, and the rows were removed). What stays
open: setup -23.8 ps at SS on the input ``desc_credit[0]`` into slice 0 and
-8.0 ps on eight south-row descriptor outputs (R10), 11 pins over the slew
limit, port skew 47.5 ps against 47.15 ps on one reset-gate register, and the
IR drop's ``tool:`` row (3.24% and 2.62% at the slices' single nodes). The
top had one ECO pass, whose repair runs before its route; no repair ran on
E10's or RT1's routed database, and a second pass (ECO_PASSES_kendal_mcr=2,
with a second tail) was not run for want of time.

The second ECO pass, its tail and the final stage's Vt swaps (E11, RT2, F8)
----------------------------------------------------------------------------

T6's paths gave the causes. The input ``desc_credit[0]`` had no buffer at its
pin: the port's own driver (the SDC's BUFx4) drove 127 um of M7 over the north
row, 36.4 fF, with 160.8 ps of slew at the far end and 85.1 ps of delay. The
port-skew miss was slice 0's north port gate, behind the registers' mean by
47.5 ps at SS in sign-off: the delay chains of the reset stages and port gates
have one length for every slice, balanced at placement, and routed, slice 0's
stood 35.3 ps behind the mean at SS, slices 4, 5 and 1 29.3, 23.9 and 19.4 ps.
The slew misses were BUFx2 cells from placement's repair driving a table-write
net to the west pins of slices 0 and 4, 150 um apart, that E10's route had
lengthened. The eight output misses were south-row crossings to the north
edge, 1 to 8 ps short.

The second pass (``ECO_PASSES_kendal_mcr = 2``) makes the edits in the top's
ECO hook (``flow/kendal_mcr/eco.tcl``), once the incremental global route has
started, so that they are legalized, routed and timed like the pass's own
repairs; the first pass is as E10 ran it. The hook changed after E10 only in
what the second pass does, so E10's database stood for the first pass: its
stage stamp was written again for the new hook by the Makefile's own stamp
command rather than by routing it again (a clean build runs the first pass
with the same code). E11, from E10's database (read: -21.7 ps at SS, hold
-0.1 ps at FF, 11 slew pins, one slow clock net):

* the chains of slices 0, 1, 4 and 5 lost their last buffer (a step of 33.8 to
  35.7 ps), since each stood behind the mean by more than half a step;
* ``desc_credit[0]`` (-21.7 ps) and ``desc_credit[1]`` (-0.9 ps), whose pins
  lie 127.1 and 125.3 um from their loads, got a BUFx12f beside the pin;
* slew and load repair at a 20% margin: 154 violations, 31 cells resized and
  73 buffers in 124 nets; one slow clock net split;
* setup repair (margin 10 ps): 31 cells resized, -10.0 to +10.2 ps on the
  estimate; hold repair to 12 ps: 363 endpoints from -33.5 ps (scan inputs
  that the shortened chains now launched into earlier), 262 buffers, to
  +7.4 ps; 525 cells legalized (at most 28.8 um);
* 2,448 nets of 1,253 changed or neighbouring cells routed again; the 943
  crossings' guides stayed on M7, so none needed the rule again.

Its detailed route counted 14,861, 1,926, 1,419 and 67 markers in 47.5
minutes (peak 21.2 GB), with no DRT-1231, and all 943 crossings lay on M7
(worst ratio 1.74). Read fresh: setup +2.0 ps (TNS 0) at SS, hold -5.0 ps at
FF on one scan input (``u_broadcast.g_column[2].upstream_op[1]_reg/SI``,
launched from the region group ``clk_region_0_south_1`` and captured 57 ps
later from ``clk_region_0_south_2``), 35,646 cells, 4,906.8 um2.

RT2, the tail on E11, counted 725, 30 and 0 markers in steps of 34.7, 38.7 and
14.8 minutes (peak 33.5 GB); the 943 crossings stayed on M7 (worst ratio
1.75). Read fresh: setup -4.9 ps at SS on ``desc_oif[322]``, hold -4.6 ps.

The final stage now swaps cells between the kit's LVT and SLVT flavours, which
keep a cell's outline and pins and need no routing (the top's hook
``flow/kendal_mcr/finish.tcl``): first on the worst setup path's own cells from
the endpoint back, then on the capture clock path of the worst hold endpoint
from the leaf up, each swap undone if it costs the other check. Its first run
on RT2 had only the hold step and left setup at -4.9 ps; with both steps, F8:
four setup swaps (``output11690`` and ``place9564`` on ``desc_oif[322]``, two
gates before ``punt_source[27]_reg`` and ``punt_group[15]_reg``) took setup
from -4.93 to +2.03 ps, and seven hold swaps on the branch of
``clk_region_0_south_2`` took hold from -4.57 to +3.25 ps. F8's own reading
after extraction: setup +2.0 ps at SS, hold +3.2 ps at FF.

Outputs with room for the flat reading, slice inputs by Vt (RT3, F9, F10)
--------------------------------------------------------------------------

FL3 read three south-row outputs 4.2, 1.35 and 1.01 ps short flat where the
top on the slice's views read them +13.1 ps and more. A single-corner session
on F8 at SS (the sign-off reading) and FL3's flat report put every output's
flat slack 17.3 ps below its views slack: the flat layout's mean clock
arrival, from which the port budgets count, takes in the slices' own
registers, which the tree clocks about 17 ps before the top's, so the
required time comes that much earlier (1,038.2 ps against 1,055.0). The
paths, read on F8: a BUFx3 in the spine drove the crossing's 40 fF of M7 with
130 to 165 ps of slew (26 ps in the cell, 70 ps on the wire, 58 ps in the far
buffer), and a BUFx2 drove the port (28 to 35 ps).

The top's routing-tail hook (``flow/kendal_mcr/route_tail.tcl``) now edits
E11's database before the tail routes: each output under 40 ps at SS (the
flat reading's 17.3 ps and as much again for the tail, which moved
``desc_oif[322]`` by 22.8 ps in RT2) gets, on its worst path's own cells, a
BUFx12f for a buffer that slews over 60 ps and for a weaker port buffer, and
SLVT for LVT. RT3: 59 outputs, 154 cells changed (78 resized), at most 1.4 um
of legalization, 222 nets routed again; timed on the old wires, the worst of
the 59 went from 14.4 to 15.2 ps (``desc_handle[17]``, whose path had nothing
left to change) and most gained 20 to 50 ps; the paths that gained least are
limited by the crossing's wire. The tail counted 859, 40 and 0 markers in
steps of 34.5, 40.1 and 12.2 minutes (90 minutes in all, peak 40.2 GB, the
highest yet on this 48 GB machine); the 943 crossings stayed on M7 (worst
ratio 1.75). Read fresh: setup +1.4 ps at SS, hold -4.6 ps at FF (the scan
input that F8's hold swaps mended). F9, the final stage on RT3: two setup
swaps, seven hold swaps, setup +2.1 ps, hold +3.2 ps. The picture
``runs/img/top_routed_RT3.png`` is RT3's database (``make top-picture``).

FL4, flat timing on F9: the outputs passed (worst ``desc_oif[261]`` +3.4 ps,
limited by its crossing's wire), but setup missed by 2.7 ps inside slice 0
(``oif_cmd_wdata[62]_reg``), launched by the top's table-write broadcast
register ``u_broadcast.g_column[1].upstream_valid_reg`` through an INVx2
driving 31 fF to ``g_slice[0].u_slice/tbl_valid``. The views read that pin at
+32.8 ps: with 291 ps of slew at the pin, the slice's timing model reads its
setup 35.5 ps optimistic. A flat trial with the INVx2 and the register in
SLVT read the path at +50.2 ps and the level's flat WNS at +3.4 ps. The
final stage now swaps, between its setup and hold steps, the top's cells on
the worst path into each slice input with over 200 ps of slew and under
100 ps of slack at SS, each swap kept only if the pin's slack improves and
setup and hold keep their floors. F10: six pins, nine swaps (slices 0 to 3's
``tbl_valid``; slice 0's pin from +32.8 to +84.3 ps on the views, and slice
4's with it, since the two share the broadcast register), setup +2.1 ps, hold
+3.2 ps after the hold step.

FL5, flat timing on F10 with the script that also judges slew and load:
setup and hold pass in every mode (flat +3.4 ps at SS, +3.2 ps hold at FF;
the views +1.0 and +3.2 ps). The electrical part fails: 54 pins over the
kit's 320 ps slew limit at SS (worst by 202.4 ps) and 4 at FF, every one an
input cell of a slice (hold buffers at ``tbl_wdata`` pins). The slice's
timing model carries no slew limit on its input pins, so neither the ECO
passes' slew repair nor sign-off's electrical check sees the slew that the
top brings to them: 201 slice pins read over 250 ps on F10's views (up to
522 ps at ``g_slice[0].u_slice/tbl_wdata[70]``), all fed by the table-write
broadcast, whose BUFx2 and BUFx3 from placement's repair, and INVx2, drive the
west pins of two slices 150 um apart. Those pins had 180 to 226 ps of hold
slack at FF.

T10, the top's sign-off on F10 (``bash scripts/ci.sh signoff_top`` in the
release build's clone at commit 28033b5, 95 minutes on four jobs, most of it
DRC; ``runs/signoff_kendal_mcr.txt``): SIGNOFF OPEN, 27 checks passed, the IR
drop's ``tool:`` item open with the same figures (3.24% and 2.62%). Setup
+2.13 ps at SS (``punt_ready`` to ``punt_group[16]_reg``), the outputs
+19.2 ps (``desc_oif[261]``; T7 on F8: +13.1 ps), hold +3.25 ps at FF, port
skew 38.3 ps, clock slew 34.8 ps, no pin over the slew limit (worst 0.313 ns),
routing, DRC and LVS pass; cell area 4,920.8 um2. A first T10 on F9 was
stopped in its thirteenth minute when FL4 found the miss above, and left no
result. IR1 is the IR item alone (``--only ir``, its own output folder) on F8,
tried again after the tool notes were revised: the same 3.24% and 2.62%, the
slices' current still at one node each. The same clone's checks on F10 passed:
scan shift of the top, four-state, Vt (SLVT 3.1% at the top, 1,115 of 35,646
cells), withdrawn shape, floorplan, channels and the IR spread (1.51% on VDD,
1.91% on VSS); the IR sum on T10's report fails at 3.89% and 3.26% as before.

RT4: drivers of the slow slice inputs resized (tried, not kept)
----------------------------------------------------------------

RT4 ran the tail again on E11's database, in a copy of the release build
folder, with a second rule in the hook: the driver of every slice input that
more than 250 ps of slew reached at SS (a buffer or an inverter) resized to
BUFx12f or INVx8. 201 drivers were resized (57 BUFx2, 25 BUFx3, 110 INVx2 and
a few more), 355 cells changed with the outputs' rule, at most 1.4 um of
legalization, 1,053 nets routed again. The tail counted 5,273, 159, 56 and 0
markers (37.3, 43.2, 2.0 and 18.5 minutes, peak 38.5 GB); all 943 crossings on
M7. Read fresh: setup +1.7 ps at SS, hold -3.5 ps at FF; F11, its final stage:
one setup swap, seven for three slow slice inputs, five hold swaps, setup
+2.5 ps, hold +3.1 ps. FL6, flat timing on F11: the slices' input cells over
the slew limit fell from 54 to 8 at SS (worst by 74.5 ps from 202.4, still on
slice 0's ``tbl_wdata`` inputs) and from 4 to 3 at FF, but setup missed flat
by 10.1 ps at SS on ``desc_handle[91]`` (-0.4 ps on ``desc_oif[261]``): the
outputs' flat required time came 7 ps earlier than on F10 (1,031.1 ps against
1,038.3) and the tail's new route lengthened that output's path by 13 ps. T11,
the top's sign-off on F11 with DRC, the bench, coverage, mutants and the RTL
checks left out (``--only``, its own output folder, 20 minutes): SIGNOFF
FAIL, 21 checks passed (setup +2.42 ps, hold +3.10 ps, routing and LVS
among them), the IR drop's ``tool:`` item open, and ``goals`` failed because
the bench that measures four of its figures had been left out of the run. Since F11 misses flat setup and
still has slew misses, the rule was taken out again and the flow builds F10;
RT4 is the first attempt at the slices' input slew. What it shows: resizing
the driver alone leaves the longest broadcast nets over the limit, and the
tail's reroute moves the outputs by more than the room left for it, so a next
attempt needs a buffer at the far slice's pin (or the limit in the slice's
views, so that the ECO pass's slew repair sees it) and more room on the
outputs.

HO3: ``make handoff`` in the release build folder after RT4 was set aside
wrote the top's hand-off views again from F10 (its abstract, netlist, and
Liberty and SPEF at SS, TT and FF, each corner in a session of its own; 3,796
of 3,804 check values rewritten with derates at each corner, as HO2) and kept
the slice's from F6. They were not read back by a top-level timing run.

IR2: the IR item tried again
----------------------------

IR2 is the IR item alone (``--only ir``, its own output folder, 685 s) on F10
with signoff 1.6d, tried again since every ``tool:`` row is to be tried again
when the tool notes change: the same 3.24% on VDD and 2.62% on VSS, the worst
nodes still the slices' centres (``g_slice[4]`` at (86.211, 209.001) um,
22.7 mV; ``g_slice[7]`` at (563.715, 208.617) um, 18.4 mV on VSS). The row
stands.

RT5: the slices' input slew repaired in the routing tail (tried, not kept)
--------------------------------------------------------------------------

What RT4 left was read on F10 first. The broadcast net into
``g_slice[0].u_slice/tbl_wdata[70]`` (``net8740``) runs from its BUFx3 in the
spine at (70, 145) um to the west pins of slices 0 and 4 at (12, 34) and
(12, 182) um: 43.6 fF of wire, 145 um of it on M3 and 33 um on M2 down the west
margin. The wire alone takes 170.7 ps and turns the BUFx3's 201 ps of slew
into 522 ps at the far pin. Of the 297 slice inputs over 250 ps on F10 (test
pins apart), 151 are driven by an INVx2, 97 by a BUFx2 and 43 by a BUFx3. On
the nets read (``net8740``, and ``net8781`` with 92 um of M3 and 20 of M2),
most of the slew comes from the thin layers' resistance, which a stronger
driver does not remove; that fits RT4, which left 8 pins over the limit.

RT5 tightens the level's slew limit to 250 ps for the tail's session
(``set_max_transition`` on the design, which reaches the slices' input pins,
whose model has no limit of its own) and runs the resizer's design repair
before the tail routes, after the outputs' rule of RT3; new and resized cells
are legalized with every other cell locked, and every net whose pins changed
is routed again with the neighbours' nets. A trial of the edits on E11's
database, timed on its old wires and the repair's estimates: 303 slice input
pins over 250 ps before, 6 after (the ``test_mode`` pins of six slices,
which every mode holds constant and to which nothing in the slice's netlist
is connected), 223 nets repaired with
356 buffers and 8 resized cells, 518 cells changed in all, 24.3 um of
legalization at most, 1,190 nets to route again. The tail counted 7,672
markers after its incremental step, then 144, 52, 2 and 0 after nine steps
(95 minutes, the router's peak 36.5 GB); the 942 crossings stayed on M7 (worst
ratio 1.73). Read fresh: setup -4.1 ps at SS, hold +0.7 ps at FF. F12, its
final stage: 13 setup swaps, no slice input left over 200 ps of slew with
under 100 ps of slack, 3 hold swaps; setup +2.12 ps at SS, hold +3.17 ps at
FF.

FL7, flat timing on F12 with F6's slice: the electrical part passes in every
mode and corner (no pin over its slew or load limit; FL5 on F10: 54 at SS and
4 at FF). Hold passes (+3.2 ps at FF), and so does setup inside the slices,
but two outputs miss flat at SS: ``desc_handle[90]`` by 11.2 ps and
``desc_handle[91]`` by 3.9 ps (the top on the slice's views reads +1.5 ps).
Read against F10 in the same kind of session: ``desc_handle[90]``, launched
in slice 3 and leaving at the north edge, ends in a net that runs up the
channel between slices 6 and 7 on M3 and M2 (92 um of M3 and 62 um of M2;
F10: 99 and 61) to its port buffer, and that arc went from 75.6 to 111.4 ps;
the channel now also holds the repair's buffers and nets for the west pins of
slices 3 and 7. And the flat required time came 6.2 ps earlier (1,032.1 ps
against 1,038.3): the port budgets count from the mean clock arrival, which
fell from 733.7 to 726.3 ps as the tail's routing changed the clock tree's
wires (the H-tree root 233.5 to 228.4 ps, the tap of slice 0 496.2 to
479.8 ps, of slice 3 483.4 to 481.7 ps).

T12, the top's sign-off on F12 (``bash scripts/ci.sh signoff_top`` in the
copy of the release build folder, 92 minutes on four jobs): SIGNOFF OPEN, 27
checks passed, only the IR drop's ``tool:`` item open (3.24% and 2.62%, as
before). Setup +1.92 ps at SS, hold +3.17 ps at FF, port skew 32.2 ps, clock
slew 35.4 ps, worst pin slew 0.300 ns, routing, DRC and LVS pass, cell area
4,946.9 um2; the outputs +2.78 ps on ``desc_handle[90]`` (T10 on F10:
+19.2 ps on ``desc_oif[261]``), the same loss that FL7 reads flat. The same
copy's checks on F12: scan shift, four-state, Vt (SLVT 4.1% at the top, 1,469
of 36,002 cells), withdrawn shape, floorplan, channels and the IR spread
(1.51% on VDD, 1.89% on VSS) pass; the IR sum on T12's report fails at 3.89%
and 3.26% as before.

RT5 is the second attempt at the slices' input slew, and it was taken out
again, since F12 misses flat setup on two outputs where F10 passes; the flow
builds F10. What it shows: the repair itself closes the slew (no pin over its
limit flat), but its buffers and nets go into the margin and the channels
that also carry outputs on M2 and M3, and the tail's routing moves the clock
tree's wires by several picoseconds. In RT5 the outputs' rule read the
outputs on E11's wires, before the repair's nets existed, so it could not
give room for them. A next attempt: the same session limit in the second ECO
pass, whose route starts from the guides with every signal wire removed, so
that the repair's nets are routed with the rest and the tail's outputs' rule
reads the outputs on those wires; and the outputs' last nets in the margin
and the channels held on the upper layers, as the crossings are over the
rows. It reruns the second ECO pass, the tail and the final stage.
