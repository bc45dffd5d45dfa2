The release build from a clean checkout (RL1)
=============================================

RL1 is ``make signoff`` in a fresh clone of commit 8658a47 with no build folder,
started at 00:14 on 2026-12-24 on this machine (15 cores, 48 GB), with the
pinned settings and no variable given: eight threads a stage, the top's
detailed routing on 14 threads and four passes, two ECO passes on the slice
and one on the top. The build folder of the earlier runs was not on the
machine, so every figure below was made again from committed files.

The release script runs the slice to GDS and its views (step ``build_slice``),
then the slice's sign-off run on six jobs in the background beside the top's
build (step ``build_top``), then the top's sign-off run and the project's
checks. Its summary is ``build/signoff/summary.txt``.

The slice: runs P13 to F6 and sign-off S6
-----------------------------------------

``build_slice`` passed in 9,049 s (2 h 31 min). Each stage's own report:

=========== ====== ========== ======== ======== =======
run         cells  area (um2) WNS (ps) TNS (ps) hold
=========== ====== ========== ======== ======== =======
P13 place   26,082 3,589.4    -1.1     -1.1     +3.5
C10 tree    28,681 3,875.5    +4.4     0        +0.9
G12 global  29,478 3,936.0    -9.5     -22.2    +1.0
D15 detail  29,478 3,936.0    +29.1    0        -31.3
E5 ECO 1    29,580 3,945.3    -9.6     -36.7    -4.8
E6 ECO 2    29,773 3,959.8    +8.4     0        +3.9
=========== ====== ========== ======== ======== =======

P13 and C10 repeat P6 and C1 to the tenth. From global routing on, the build
did not repeat the earlier slice: G12 has 29,478 cells where G1 had 29,489,
D15's router counted 12,306, 2,244, 1,962, 96, 14, 11, 11, 2 and 0 markers
over nine passes in 66 minutes (D3: 12,226, 2,548, 2,181, 113, 12, 3, 2, 2,
1, 1, 1, 0), and E5 read -9.6 and -4.8 ps where E3 read -8.4 and -5.1 ps. The
scripts that these stages read did not change between the two builds; the
cause was not found. D15's own reading after extraction (+29.1 ps, -31.3 ps)
equals D3's. D15's peak memory was 18.0 GB; its guides-tiles passes (4, 5, 6
and 8) added about 1.5 GB on eight threads. The ECO passes' detailed routes
counted 3,025, 458, 428, 11, 2, 2, 0 (E5) and 4,794, 499, 403, 5, 2, 2, 0 (E6).

F6 is the final slice: 29,773 cells, 3,959.8 um2, setup +8.4 ps at SS and
hold +3.9 ps at FF in the ECO stage's reading (F3: +0.6 and +2.4 ps).

S6 is the slice's sign-off run on F6 (``signoff run signoff/mcr_slice.toml
--record -j 6``, excerpt in ``runs/signoff_mcr_slice.txt``): SIGNOFF PASS,
27 checks passed, setup +8.49 ps, hold +3.62 ps, die 16,891 um2 against the
goal of 17,000, cell area 3,959.8 um2, power 47.3 mW, static drop 4.56 mV on
VDD (0.65%) and 4.43 mV on VSS (0.63%), bench latency 6 cycles on the RTL and
in the gate-level runs (24 of 24 items). Its ``lock`` item was not applicable
in the clone, since the sign-off command looks for the locked limits beside
the checkout and the clone lay elsewhere; S5 passed that item on the same
files.

The top: runs P14, C11, G13 and D16
-----------------------------------

The top was synthesized, floorplanned, gridded and placed in 4 minutes on
F6's views. Each stage's own report:

=========== ====== ========== ======== ========== =======
run         cells  area (um2) WNS (ps) TNS (ps)   hold
=========== ====== ========== ======== ========== =======
P14 place   30,695 4,241.7    +1.0     0          -30.9
C11 tree    34,966 4,812.0    -39.5    -1,231.0   +15.8
G13 global  35,141 4,867.0    -20.3    -132.5     +11.5
=========== ====== ========== ======== ========== =======

C11's clock (report ``5_cts.clock_taps.txt``): the slice taps with the
slice's own insertion (254.2 ps at SS, 156.0 ps at FF) lie from 686.9 to
695.5 ps at SS (spread 8.6 ps) and from 428.0 to 434.2 ps at FF (6.2 ps); the
top's 5,188 registers from 670.7 to 713.6 ps at SS (42.9 ps) and from 412.7
to 451.9 ps at FF (39.2 ps), their mean 1.2 ps and 5.1 ps before the taps'.
C9 on F3's views read 41.9 and 35.2 ps.

G13 routed globally with no overflow on any layer (M7 at 17.1% of its
resource) in 50 minutes, its three repair rounds reading -11.1, -17.0 and
-19.0 ps on their fresh global routes (G11: -18.1, -25.7 and -23.2 ps). The
router's own guides put none of the 944 crossings below M7 over a row (worst
length ratio 2.03 against the Manhattan distance); the rule then held all 944
on M7 (worst ratio 3.08, ``reports/6_1_crossings.txt``).

D16 routed G13 in detail on 14 threads, bounded to four passes as pinned: the
router counted 14,523, 2,065, 1,234 and 70 markers (D14 on F3's views: 16,553,
2,345, 1,520 and 67) in 42.6 minutes, peak memory 18.8 GB, and the crossing
check found all 944 crossings on M7 over the rows (worst length ratio 1.75).
The routing session's own reading after extraction was setup +58.3 ps and
hold -19.6 ps; the ECO stage's fresh session read the same SPEF as setup
-37.5 ps at SS (``desc_handle[14]``, and the credit input of slice 0), hold
-2.1 ps at FF, 28 pins over the slew or load limits and 4 clock nets too
slow, which is the figure the table keeps (G13 read -20.3 ps on its global
routes). The picture is ``runs/img/top_routed.png``.

Where the 70 markers lie, from ``reports/6_route_drc.rpt`` read against the
database (the slices span x = 12.096 to 160.326 um in column 0, y = 4.992 to
118.944 um in the south row and 153.024 to 266.976 um in the north row):

===== ======================================================================
count place
===== ======================================================================
11    M7 shorts at the north row's north pins (y = 266.87 to 266.90 um): a
      south-row descriptor crossing on its M7 column against the landing of
      a north-row slice's own descriptor pin (nets with guides 0.6 x 4.6 um)
6     M7 shorts at the north row's south pins (y = 152.76 to 152.88 um),
      crossings against the landings of the request pins there
2     M7 shorts elsewhere (one at the south edge's ``req_handle[129]`` port)
13    M6 shorts at the slices' west pin edges (x = 11.85 to 11.99 um for
      column 0, and at x = 160.25 and 319.41 um), on the table-write and
      read-back nets whose rule gives a column down the channel; 9 on one net
8     M2 and M3 end-of-line, spacing and shorts in the spine's west end
      (x below 25 um), beside the west ports
30    M2 and M3 end-of-line keep-out, spacing and shorts elsewhere in the
      spine, 5 of them against VDD and 4 against VSS
===== ======================================================================

The 77 source nets' guides span up to 123 x 7 um in the spine and up to 67 x
148 um for the table-write nets; the crossings' own guides are 3 to 6 um wide
and 151 um tall. In D12 and D14 the guides-tiles iteration, which gives each
net with a marker a worker over its guides, grew by 26 GB within five seconds
on 14 threads, about 2 GB a worker; on the slice (D15) the same iterations
added 1.5 GB on eight threads. At that rate six threads would hold
some 12 GB in those iterations, which this machine has room for; that is the
next trial for the tail of the top's route.

The ECO pass E7 started on D16 at eight threads. Its repair split four slow
gated clock nets, repaired 23 slew violations with 10 buffers, brought setup
from -37.5 to -29.4 ps at SS (5 endpoints left, led by slice 0's credit input)
and hold from -2.1 to +5.1 ps with 28 buffers. Its detailed route over the
whole die then stopped three minutes into its first pass::

    [ERROR DRT-1231] Pin g_slice\[3\].u_counters.access_index\[2\]_reg/SE does not have access point
    Error: eco.tcl, 210 DRT-1231

on a top register whose nets the pass had not rerouted. The ECO stage routes
again the nets of every changed cell and of its neighbours in the same row
within 0.5 um, which the slice's ECO passes needed; this pin lies outside that
reach. No database was written, so ``build_top`` failed after 6,758 s.

How RL1 ended
-------------

RL1's summary (excerpt in ``runs/release_summary.txt``): 6 steps passed and
9 failed. ``build_slice``, ``signoff_slice`` (S6, SIGNOFF PASS),
``four_state``, ``scan_slice`` (four chains of 979 to 980 flops),
``withdrawn_shape_final`` (21 files of both levels, as far as they were built)
and ``floorplan_slice`` passed; ``vt`` passed the slice (SLVT 473 of 29,773
cells, 1.6%) and failed on the top's missing final database. ``build_top``
failed at E7, and every step that reads the top's final database failed for
want of it: the top's sign-off run (SIGNOFF FAIL, 5 checks passed: size,
design, bench, coverage, mutants; the rest errors for the missing files),
flat timing, the top's scan shift, floorplan, channels, IR sum and IR spread.

E8: the ECO pass with a retry on DRT-1231
-----------------------------------------

The top's ECO hook (``flow/kendal_mcr/eco.tcl``) now wraps the pass's detailed
route: when it stops on a pin without an access point, the wires of every net
on that pin's cell are cleared and the route runs again, at most five times.
The slice's ECO stages do not read the hook, so their inputs are unchanged.
E8 ran the top's ECO pass with it on D16's database, outside the build (same
stage script, eight threads): the repair came out as E7's, the first attempt
stopped on the same pin, the retry cleared the five nets of that register
(a clock leaf net among them) and its first pass went past the point where E7
had stopped. Its count at 10% of that pass read 882 markers, twice E7's 441,
which suggests the stopped attempt's markers stay in the router's count; the
pass had not ended when this was written, so whether the retry yields a clean
database is not known.

RL2: the release build resumed
------------------------------

RL2 is ``make signoff`` started again at 07:19 in RL1's clone, pulled to
commit b3cc8c8, with RL1's build folder and the pinned settings. Each stage
whose inputs' content was unchanged kept RL1's result (the slice to GDS and
views, the top to D16); the top's ECO pass, its new routing tail, final stage
and GDS ran, then both sign-off runs and every project check. The commits
between RL1 and RL2 changed the top's ECO and tail only
(``flow/kendal_mcr/eco.tcl``, ``flow/route_tail.tcl``,
``flow/access_retry.tcl``, the Makefile's ``retry_stage``); the slice's stamps
are unchanged. Two earlier starts of RL2 were stopped by hand: the first
during E9 (the ECO pass retrying on DRT-1231 in fresh processes, stopped in
its third attempt), the second two minutes in, to add the retry to the tail.
The runs are recorded in ``runs/top_closure.rst`` (E9, E10, RT1) and
``runs/runs.rst``.

RL2's summary (excerpt in ``runs/release_summary.txt``): 12 steps passed and
3 failed.

* ``build_top`` passed in 7,984 s: E10 (ECO pass, 55 markers after four
  passes on 14 threads), RT1 (routing tail on six threads, no marker), the
  final stage F7 (-27.1 ps, hold +3.5 ps before fill) and its GDS.
* ``signoff_slice`` (S7): SIGNOFF PASS, 27 checks, as S6.
* ``signoff_top`` (T6, 52 minutes on eight jobs): SIGNOFF FAIL, 21 checks
  passed. Routing, DRC and LVS passed every item and failed only because their
  pending rows had nothing under them any more; those rows are removed.
  Open: setup -23.8 ps at SS (2 endpoints, ``desc_credit[0]`` into slice 0),
  output setup -8.0 ps (8 of 1,213 port endpoints), 11 pins over the slew
  limit, port skew 47.5 ps against 47.15 ps (one register), and the IR drop's
  ``tool:`` row (3.24% and 2.62%). Hold +3.1 ps passed, latency 6 cycles on
  the RTL and the gate-level netlist, SLVT 2.5%.
* ``flat_timing`` (FL2) failed: flat setup -21.3 ps at SS (``desc_oif[147]``
  and the south-row descriptor outputs) and hold -2.1 ps at FF on
  ``g_slice[6].scan_in_stage[3]_reg/SI`` (-1.5 ps in shift mode), where the
  top on the slice's views reads -26.1 ps and +3.2 ps: inside the block, flat
  hold reads about 5 ps worse than the views.
* ``ir_sum`` failed on the sign-off report's one-node figures (3.89% and
  3.26%); ``ir_spread`` passed (1.50% on VDD, 1.81% on VSS), which with the
  slice's own 0.65% and 0.63% sums to 2.15% and 2.44%, within 3%.
* The scan shift of both levels (34 chains at the top), four-state, Vt,
  floorplan of both levels, channels and the withdrawn shape on 28 files of
  both levels (``runs/withdrawn_shape.txt``) passed.

The slice's release bars (S8) ran from the project's root beside the locked
limits on the same F6: SIGNOFF PASS with 29 checks, the lock and record
among them (the excerpt that ``runs/signoff_mcr_slice_release.txt`` held is now S11's, the same
bars on the same F6 in RL4). The top's release bars
were not run, since items stay open on it.

Hand-off views (HO1)
--------------------

``make handoff`` in RL2's clone, after RL2, wrote every view of both levels
into ``build/handoff/``: for ``mcr_slice`` the final database and GDS, the
abstract, the netlist, Liberty and SPEF at SS, TT and FF and both SDC files
(copied from F6's views); for ``kendal_mcr`` the same from F7, its abstract
and netlist by ``flow/handoff.tcl`` and each corner's Liberty and SPEF in an
OpenROAD session of its own from the SDC without its driving cell. Its first
two starts stopped on the top's APB inputs, whose input delays name a
reference pin, which OpenSTA cannot replace for the derated rewrite of the
model's checks; those inputs, and ``scan_en`` and ``test_mode`` (no single
path in the functional mode), now keep the model's checks, and the log lists
them (3,796 of 3,804 check values rewritten at SS). The views were not read
back by a top-level timing run here.

RL3: the release build resumed after the top's second ECO pass
--------------------------------------------------------------

RL3 is ``make signoff`` (``bash scripts/ci.sh release``) in RL2's clone with
the tree of commit 51d3697, started at 17:32 once E11 (the top's second ECO
pass), RT2 (its tail) and the final stage had run there (``runs/top_closure.rst``).
Before E11, ``make slice-views`` wrote the slice's views again, since the
views script had changed after RL2: the abstract, netlist and Liberty files
came out byte for byte as before (the SPEF files differ in their header's
date only), so no stage of the top saw a change. The first pass's stamp was
written again for the new ECO hook, whose first-pass path is unchanged (see
E11). The final stage ran twice: its first run on RT2 had the hold step only
and read setup -4.9 ps; the setup step was added and the stage ran again
before the top's sign-off started, which read the second run's files (F8).

RL3's summary (excerpt in ``runs/release_summary.txt``): 12 steps passed and
3 failed.

* ``signoff_slice``: SIGNOFF PASS, 27 checks, as S6 and S7.
* ``signoff_top`` (T7, 46 minutes on eight jobs): SIGNOFF FAIL, 24 checks
  passed. Slack, clocks and electrical passed every item and failed only on
  their pending rows, under which nothing failed any more: setup +0.64 ps at
  SS (``punt_ready`` into ``punt_group[16]_reg``), the outputs +13.1 ps, hold
  +3.25 ps at FF, port skew 38.3 ps against 47.15 ps, clock slew 34.8 ps,
  slew at most 0.313 ns against 0.32 ns. Open: the IR drop's ``tool:`` row
  (3.24% and 2.62%, tried again with signoff 1.6d). Routing, DRC (258 rules)
  and LVS passed; latency 6 cycles on the RTL and the gate-level netlist;
  power 387.9 mW; 35,646 cells, 4,906.8 um2.
* ``flat_timing`` (FL3) failed on setup only: -4.2 ps at SS in the functional
  mode on ``desc_oif[322]`` (-1.35 ps on ``desc_oif[261]``, -1.01 ps on
  ``desc_oif[361]``), where the top on the slice's views reads +1.1 ps; the
  flat reading puts those outputs' required time at 1,038.2 ps against
  1,055.0 ps on the views. Flat hold passes (+3.2 ps at FF; FL2: -2.1 ps), and
  the shift mode passes.
* ``ir_sum`` failed on the sign-off report's one-node figures (3.89% and
  3.26%); ``ir_spread`` passed (1.50% on VDD, 1.91% on VSS), which with the
  slice's own 0.65% and 0.63% sums to 2.15% and 2.54%.
* The scan shift of both levels, four-state, Vt (SLVT 2.7% at the top, 967
  of 35,646 cells), floorplans, channels and the withdrawn shape on 28 files
  of both levels (``runs/withdrawn_shape.txt``) passed.

T8 ran ``signoff run signoff/kendal_mcr.toml --only slack,electrical,clocks``
on F8 from a clone of the project with the three rows removed (its own
output folder): the three passed (SIGNOFF PARTIAL, as ``--only`` gives). T9
is the top's whole sign-off run again on F8 from that clone, with the rows
removed (``--record``, 51 minutes; ``runs/signoff_kendal_mcr.txt``): SIGNOFF
OPEN, 27 checks passed, the IR drop's ``tool:`` item open (3.24% and 2.62%),
the same figures as T7. Its recorded figures are in ``runs/signoff.csv``.

Hand-off views (HO2)
--------------------

``make handoff`` in the same clone after F8 wrote the top's views from F8
(its abstract, netlist, and Liberty and SPEF at SS, TT and FF, each corner in
a session of its own; 3,796 of 3,804 check values rewritten with derates at
each corner, as HO1) and copied the slice's from F6, into ``build/handoff/``.
The views were not read back by a top-level timing run here.

Release 1.0: RL4, one ``make signoff`` from a fresh clone
---------------------------------------------------------

RL4 is ``make signoff`` in a fresh clone of commit 5c3577d, the release
candidate, made in a new folder of the machine's cache (not the work tree,
which is laid anew each session) with an empty build folder and the locked
limits copied beside the clone, where the sign-off command looks for them, so
that the ``lock`` item is judged (it passed in S10 and S11; RL1 to RL3 and
T14 read it N/A). It started at 13:37:49 on 2026-12-25 with the pinned
settings and no variable given, in an environment that held only ``PATH``,
``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``. No stage's stamp
was written by hand or by the stamp command outside make; every stage log in
the clone's build folder comes from RL4.

The candidate differs from the flow that built F14 (commit 3f7b5ed) in one
place that runs: the release script's bound on the top's build step, raised
from 300 to 420 minutes, since the top's stages took about five and a half
hours in the closure runs and the old bound would have stopped a one-sitting
release in the routing tail. From the candidate on, no commit changed a file
that a stage or step of ``make signoff`` reads: the commits made while RL4
ran added the read-back of the top's views (``scripts/check_views_readback.py``
and ``scripts/readback_views.tcl``, which no stage or step names) and records.

Sitting 1: the slice, its sign-off runs and the top to its first ECO pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage's start and end are its log's creation and last write:

=========== ==================== ======== ======== =========
level       stage                start    end      minutes
=========== ==================== ======== ======== =========
mcr_slice   1_synth              13:37:50 13:38:16       0.4
mcr_slice   2_floorplan          13:38:16 13:38:30       0.2
mcr_slice   3_pdn                13:38:30 13:38:49       0.3
mcr_slice   4_place              13:38:50 13:41:10       2.3
mcr_slice   5_cts                13:41:15 13:42:52       1.6
mcr_slice   6_1_global           13:42:58 13:51:26       8.5
mcr_slice   6_route              13:51:35 15:01:04      69.5
mcr_slice   7_1_eco              15:01:09 15:32:56      31.8
mcr_slice   7_2_eco              15:33:18 16:06:56      33.6
mcr_slice   8_final              16:07:18 16:07:43       0.4
mcr_slice   8_gds                16:08:05 16:08:10       0.1
mcr_slice   views_abstract       16:08:10 16:08:15       0.1
mcr_slice   views_SS             16:08:15 16:09:14       1.0
mcr_slice   views_TT             16:09:14 16:10:09       0.9
mcr_slice   views_FF             16:10:09 16:11:12       1.0
kendal_mcr  1_synth              16:11:13 16:11:30       0.3
kendal_mcr  2_floorplan          16:11:31 16:11:44       0.2
kendal_mcr  3_pdn                16:11:45 16:13:07       1.4
kendal_mcr  4_place              16:13:08 16:15:34       2.4
kendal_mcr  5_cts                16:15:41 16:20:33       4.9
kendal_mcr  6_1_global           16:20:46 17:07:07      46.3
kendal_mcr  6_route              17:07:20 17:45:26      38.1
kendal_mcr  7_1_eco              17:45:36 18:24:12      38.6
=========== ==================== ======== ======== =========

``build_slice`` passed in 9,202 s (2 h 33 min). The slice's own reports give
P13's, C10's, G12's, D15's, E5's and E6's figures again, to the tenth: the
router counted 12,306, 2,244, 1,962, 96, 14, 11, 11, 2 and 0 markers, as
D15 did, and the final slice reads setup +8.4 ps at SS and hold +3.9 ps at
FF, as F6 did.

Every stage's output was compared with the closure build, the folder that
holds F6, F14 and T14 (probe script, not part of the project: bytes first;
where the bytes of a database differ, the DEF written from each; SPEF
without its ``*DATE`` line; GDS by KLayout's ``LayoutDiff``):

============================== ==========================================
file                           against the closure build
============================== ==========================================
``1_synth.v``                  the same bytes
``2_floorplan.odb``            the same bytes
``3_pdn.odb``                  the same bytes
``4_place.odb``                the same bytes
``4_place.shapes``             the same bytes
``5_cts.odb``                  the same bytes
``6_1_global.odb``             the same DEF; the database's bytes differ
``6_route.odb``                the same DEF; the database's bytes differ
``6_route.shapes``             the same bytes
``6_route.spef``               the same but for the date line
``7_1_eco.odb``                the same DEF; the database's bytes differ
``7_1_eco.spef``               the same but for the date line
``7_2_eco.odb``                the same DEF; the database's bytes differ
``7_2_eco.spef``               the same but for the date line
``7_eco.odb``                  the same DEF; the database's bytes differ
``7_eco.spef``                 the same but for the date line
``final.odb``                  the same DEF; the database's bytes differ
``final.def``                  the same bytes
``final.v``                    the same bytes
``final.spef``                 the same but for the date line
``final.gds``                  the same layout (KLayout's LayoutDiff)
``views/mcr_slice.lef``        the same bytes
``views/mcr_slice.v``          the same bytes
``views/mcr_slice.SS.lib``     the same bytes
``views/mcr_slice.TT.lib``     the same bytes
``views/mcr_slice.FF.lib``     the same bytes
``views/mcr_slice.SS.spef``    the same but for the date line
============================== ==========================================

So the whole slice of RL4 is F6 again, from the synthesised netlist to the
GDS and the views the top reads. RL1 had found the slice's route not to
repeat F3's (G12 against G1, D15 against D3) with the same scripts; RL4
repeats RL1 marker for marker and file for file at the pinned eight threads,
so the slice's build repeats from a clean checkout. F3's build folder is no
longer on the machine, and why F3 differed stays unknown (the record of those
runs gives the scripts, not the tools' builds).

S10 is the slice's sign-off run that the release script starts in the
background once the slice is built (``signoff run signoff/mcr_slice.toml
--record -j 6``, 20 minutes beside the top's build): SIGNOFF PASS, 28 checks
passed, the ``lock`` item among them, setup +8.49 ps, hold +3.62 ps, die
16,891 um2, power 47.3 mW, latency 6 cycles; the 16 figures it wrote to the clone's
``runs/signoff.csv`` left that file as committed (S9's figures). S11 is the slice's release bars from the
clone beside the locked limits (``signoff run signoff/mcr_slice.toml
--release -j 6`` with its own output folder, 20 minutes, run during the top's
global route): SIGNOFF PASS, 29 checks passed, ``lock`` and ``record`` among
them (``runs/signoff_mcr_slice_release.txt``).

The top, built on those views, repeats RL1's P14, C11 and G13 in every
figure of its stage reports (P14: +1.0 ps, hold -30.9 ps; C11: -39.5 ps,
TNS -1,231.0 ps, hold +15.8 ps; G13: -20.3 ps, TNS -132.5 ps, hold
+11.5 ps, no overflow), and its files equal the closure build's:

============================== ==========================================
file                           against the closure build
============================== ==========================================
``1_synth.v``                  the same bytes
``2_floorplan.odb``            the same bytes
``3_pdn.odb``                  the same bytes
``4_place.odb``                the same bytes
``4_place.shapes``             the same bytes
``5_cts.odb``                  the same bytes
``6_1_global.odb``             the same bytes
``6_route.odb``                the same bytes
``6_route.shapes``             the same bytes
``6_route.spef``               the same but for the date line
``7_1_eco.odb``                the same bytes
``7_1_eco.spef``               the same but for the date line
============================== ==========================================

The top's first ECO pass repeats E10 (RL2) to the byte: 14,729, 1,924, 1,398
and 55 markers, -26.8 ps (TNS -50.9 ps) at SS, hold +3.3 ps at FF, 35,183
cells. E10 ran at commit b3cc8c8's ECO hook, and the pass's stamp was later
rewritten for the hook of commit 51d3697 on the claim that the first pass's
path was unchanged (RL3); RL4 confirms that claim. So, through the first ECO
pass, RL4's top is the closure build's, and the top first differs, if at all,
after it.

How sitting 1 ended: the release script runs the slice's stages (2 h 33 min),
the slice's sign-off run in the background beside the top's build, and the
top's stages. At 18:24:38, one second after the top's second ECO pass had
started (its stamp and log written, no database), a watcher script stopped
``make signoff`` and every process below it: the top's first ECO pass was
complete (``7_1_eco.odb`` written at 18:23:59). That is 4 h 47 min after the
start; the second pass would have ended too close to the session's landing
time. The logs of the release script's steps in sitting 1
(``build_slice``, ``build_top``, the background sign-off) were copied aside in
the machine's cache folder before sitting 2, since the script writes them
anew. ``build_top`` was stopped after 8,006 s (2 h 13 min); no step after it ran.

Sitting 2 resumes ``make signoff`` in the same clone, after checking that
the candidate commit's stage inputs equal those of the commit then current.
Left to run: the top's second ECO pass, routing tail, final stage and GDS,
the top's sign-off run (the slice's runs again, in the background), and the
project's checks; from the closure runs, about four hours.

Read-back of the top's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_views_readback.py`` reads the top's hand-off views back: the
LEF and the Liberty model at SS and at FF, each corner in a fresh OpenROAD
session (``scripts/readback_views.tcl``), with the block alone in a wrapper
netlist, port for port, and the block's functional SDC around it, which
states the specification's port budgets. The SDC counts each budget from the
register nearest the mean clock arrival (the sign-off command's
``at_mean_arrival``), whose late arrival the timer uses in a setup check and
whose early arrival in a hold check; the model hides that register, so the
script reads both arrivals from the required times of the descriptor outputs
in the top's own timing report of the same database (the release's
``flat_timing`` step, ``timing_top.func.CORNER.txt``: 744.85 and 655.99 ps
at SS, 456.58 and 403.81 ps at FF on F14, against the sign-off run's mean of
700.8 and 430.4 ps), and virtual clocks with those latencies carry the
budgets. It compares the model's slack at each port that starts or ends the
sign-off run's worst path of a kind (setup and hold from the inputs, setup
and hold to the outputs, functional mode, SS and FF) with that path's slack;
where the worst path is internal, the model's worst port of that kind must
not be worse. It also checks that the LEF's and the Liberty's pins agree and
that every port has a timed path, save the clocks, the unread inputs that the
sign-off configuration allows and the ports that the SDC holds or cuts.

The tolerance is 5 ps either way. Two of the project's timing sessions on
one routed database agree on a port's slack within about 1 ps (the top's own
timing report against T14: 0.8 ps on ``desc_oif[147]``), and a port budget
is stated to the picosecond; a model off by more than 5 ps would have an
integrator's margin at the block's edge rest on the model rather than on the
layout.

On HO4 (the views of F14) against T14, 13 of 16 items passed:

================== ====================== ========== ========== ==========
kind, corner       port                   model      sign-off   difference
================== ====================== ========== ========== ==========
input setup, SS    ``req_source[128]``    +12.9 ps   +2.9 ps    +10.0 ps
output setup, SS   ``desc_oif[147]``      +18.9 ps   +20.4 ps   -1.6 ps
output hold, SS    ``desc_handle[148]``   +104.1 ps  +93.3 ps   +10.8 ps
input setup, FF    ``desc_credit[0]``     +136.5 ps  +132.6 ps  +3.9 ps
output setup, FF   ``desc_oif[261]``      +85.6 ps   +86.6 ps   -1.1 ps
output hold, FF    ``desc_handle[148]``   +51.6 ps   +45.8 ps   +5.8 ps
================== ====================== ========== ========== ==========

(Input hold at both corners is bounded by the sign-off run's internal worst
and passed: the model's worst input hold is +41.3 ps at SS and +6.4 ps at
FF.) The three misses are optimistic, and each has its cause, read in the
session that writes the views (``flow/views.tcl``) on F14:

* Input setup: the model's input checks are scalars, written from paths whose
  input has no driver and so an ideal slew. Behind the SDC's driving cell,
  ``req_source[128]`` has a 26 ps slew; with that slew set in the views
  session its check moved by 8.2 ps (-273.0 to -264.8 ps, falling), most of
  the 10.0 ps.
* Output hold: write_timing_model gives each clock-to-output arc one table,
  from the late path, and the level above derates that table for its early
  paths too. At ``desc_handle[148]`` the views session reads 847.3 ps late and
  758.9 ps early, derated; the model's table at the 4 fF budget load gives
  about 805 ps, the late path's nominal delay, which the early derate makes
  765 ps, 6 ps later than the early path itself.

With the SS model copied into the FF model's place (a fast view written with
the slow corner's delays, the trap that one corner a session avoids), the
check failed 6 items, the FF setup of ``desc_credit[0]`` by +181.5 ps and the
FF output setup of ``desc_oif[261]`` by -350.8 ps among them.

A fix of both causes was tried on copies of HO4's inputs (F14's final
database, the slice views, a scratch folder; the patch is kept outside the
repository until RL4 ends, since ``flow/views.tcl`` is an input of the
slice's views stage): where ``INPUT_DRIVER`` names the SDC's driving cell,
the inputs whose checks are rewritten are driven by it and each check leaves
out the cell's own delay (the time from the input to the first pin it
drives), and where ``MIN_VIEW`` is set, a second model
(``kendal_mcr.CORNER.min.lib``, for ``read_liberty -min``) takes each
output's clock-to-output tables less the difference between its late and
early nominal arrival (up to 105 ps at SS, where an output has a shorter path
of its own). The make file would set both for the top only. On those views
the read-back passed 18 of 18 items: input setup +3.4 ps at SS and +2.0 ps at
FF, output setup -1.6 and -1.1 ps, output hold +4.6 and +2.1 ps. The slice's
SS model written with the patched script and neither setting is byte for
byte F6's. The slice's own views carry the same two effects; the top's flat
timing (FL9), which times the slice's cells themselves, covers them at the
top.

What the read-back leaves out: the APB ports' budgets are counted from the
sign-off run's mean ``apb_pclk`` arrival, early and late alike, and no APB
port is compared, since none starts or ends a sign-off worst path; the TT
model is not read; the model lists
``VDD`` and ``VSS`` as plain inputs, which the wrapper leaves unconnected.

Release 1.0: RL5, the build started over
----------------------------------------

RL4's clone and build folder, in the machine's cache folder, were gone at the
start of the next session: the machine had been replaced, and its cache with
it. So RL4 ends with its first sitting, and the release build starts over as
RL5: ``make signoff`` in a fresh clone of commit ccaafed, made in a new folder
of the cache, with an empty build folder and the locked limits copied beside
the clone (``signoff lock``: LOCK PASS there). Between 5c3577d, RL4's
candidate, and ccaafed no file that a stage or step of ``make signoff`` reads
changed (``git diff 5c3577d ccaafed --stat`` over ``rtl``, ``constraints``,
``flow``, ``Makefile``, ``design.json``, ``designs``, ``sim``, ``model`` and
``signoff`` is empty, and ``scripts`` gains only the read-back of the top's
views, which no stage or step names). RL5 started at 01:31:31 on 2026-12-26
with the pinned settings and no variable given, in an environment that held
only ``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and
``LANG``. No stage's stamp was written by hand or by the stamp command outside
make.

The commits made while RL5 ran change no stage input either: the CI script's
default steps and bad inputs (``scripts/ci.sh``, which the release run reads
from its own clone), documents, records, and ``scripts/ir_spread.py``, the
project's IR analysis, which the release's last step runs. The clone runs the
script of its own commit until it is brought up to date between sittings;
the record of the second sitting says at which commit each step ran.

Sitting 1
~~~~~~~~~

Each stage's start and end are its log's creation and last write:

=========== ==================== ======== ======== =========
level       stage                start    end      minutes
=========== ==================== ======== ======== =========
mcr_slice   1_synth              01:31:32 01:31:55       0.4
mcr_slice   2_floorplan          01:31:55 01:32:07       0.2
mcr_slice   3_pdn                01:32:07 01:32:22       0.2
mcr_slice   4_place              01:32:22 01:34:15       1.9
mcr_slice   5_cts                01:34:18 01:35:28       1.2
mcr_slice   6_1_global           01:35:34 01:42:32       7.0
mcr_slice   6_route              01:42:38 02:30:53      48.2
mcr_slice   7_1_eco              02:31:00 03:02:42      31.7
mcr_slice   7_2_eco              03:03:04 03:57:20      54.3
mcr_slice   8_final              03:57:43 03:58:07       0.4
mcr_slice   8_gds                03:58:25 03:58:29       0.1
mcr_slice   views_abstract       03:58:29 03:58:34       0.1
mcr_slice   views_SS             03:58:34 03:59:23       0.8
mcr_slice   views_TT             03:59:23 04:00:16       0.9
mcr_slice   views_FF             04:00:16 04:01:07       0.9
kendal_mcr  1_synth              04:01:07 04:01:24       0.3
kendal_mcr  2_floorplan          04:01:25 04:01:39       0.2
kendal_mcr  3_pdn                04:01:39 04:03:01       1.4
kendal_mcr  4_place              04:03:02 04:05:12       2.2
kendal_mcr  5_cts                04:05:18 04:09:59       4.7
kendal_mcr  6_1_global           04:10:11 05:41:19      91.1
kendal_mcr  6_route              05:41:30 06:21:18      39.8
=========== ==================== ======== ======== =========

``build_slice`` passed in 8,975 s (2 h 30 min). The slice does not repeat
RL4's (F6): its stage reports and router give the older slice's figures
instead, the one that F1 to F3 were made from (``runs/slice_route.rst``).

=========== ====== ========== ======== ======== ======= ==================================
stage       cells  area (um2) WNS (ps) TNS (ps) hold    figures of
=========== ====== ========== ======== ======== ======= ==================================
placement   26,082 3,589.4    -1.1     -1.1     +3.5    P6, P13 (RL1, RL4)
clock tree  28,681 3,875.5    +4.4     0        +0.9    C1, C10 (RL1, RL4)
global      29,489 3,936.9    -6.8     -29.4    +1.4    G1 (RL4's G12: 29,478 cells, -9.5)
detail      29,489 3,936.9    +29.1    0        -31.3   D3, D15
ECO 1       29,608 3,947.1    -8.4     -30.7    -5.1    E3 (RL4's E5: -9.6, -4.8)
ECO 2       29,858 3,966.2    +0.6     0        +2.4    E4 (RL4's E6: +8.4, +3.9)
=========== ====== ========== ======== ======== ======= ==================================

The detailed router counted 12,226, 2,548, 2,181, 113, 12, 3, 2, 2, 1, 1, 1
and 0 markers over twelve passes, D3's count in every pass, where RL1's and
RL4's D15 counted 12,306, 2,244, 1,962, 96, 14, 11, 11, 2 and 0. The final
slice F15 reads as F3 (setup +0.6 ps at SS, hold +2.4 ps at FF). F3's build
folder is gone, so only figures could be compared, not files. So the two
slices are the builds of two machines: at the same scripts and the same
pinned thread count, RL1 and RL4 gave F6 on one machine, and RL5 gives F3's
figures on this one; they part at the global-route stage, and what in the
tools makes them part is not known.

S12 is the slice's sign-off run that the release script started in the
background once the slice was built (``signoff run signoff/mcr_slice.toml
--record -j 6``, about 18 minutes): SIGNOFF PASS, 28 checks passed, the
``lock`` item among them, setup +0.58 ps at SS, hold +2.44 ps at FF, die
16,891 um2, power 47.3 mW (41.9 mW in the macros), IR drop 0.65% (4.52 mV)
on VDD; S5 on F3 read the same timing. The 16 figures that it wrote to the
clone's ``runs/signoff.csv`` are F15's, not the committed file's.

The top, built on F15's views, differs from RL4's from its placement on
(P15: +0.2 ps, hold -31.7 ps, against P14's +1.0 and -30.9 ps; C12: -52.4 ps,
TNS -4,841.4 ps, hold +15.3 ps, against C11's -39.5 ps, -1,231.0 ps and
+15.8 ps).
G14's repair took all three of its rounds (setup -18.1, -25.7 and -23.2 ps
after them, where G13 had stopped earlier), so the stage ran 91 minutes
against G13's 46: G14 reads -21.1 ps (TNS -122.8 ps) at SS and hold +10.2 ps
at FF, no overflow (G13: -20.3 ps, -132.5 ps, +11.5 ps). D17, the detailed
route on 14 threads for four passes, counted 16,553, 2,345, 1,520 and 67
markers (D16 ended its four passes at 70), in 38 minutes at a peak of
18.9 GB; its own reading after extraction is +55.2 ps at SS and hold
-28.7 ps at FF.

How sitting 1 ended: a watcher script stopped ``make signoff`` and every
process below it at 06:21:29, one second after the top's first ECO pass had
started (its stamp and log written, no database); the detailed route was
complete (``6_route.odb`` written at 06:21). That is 4 h 50 min after the
start; the ECO pass would have ended too close to the session's landing
time. ``build_top`` was stopped after 8,422 s (2 h 20 min); no step after it
ran. The release script's step logs of sitting 1 (``build_slice``,
``build_top``, the background sign-off) and the top's stage logs were copied
aside in the machine's cache folder, since the script writes them anew.

Sitting 2 brings the clone up to date with main between sittings (from
ccaafed on, the commits change the CI script's default steps, the IR analysis
and documents, and no stage input: a ``git diff`` over the stage inputs is
quoted then), and runs ``make signoff`` again in it. Left to run: the top's two
ECO passes, routing tail, final stage and GDS, the top's sign-off run (the
slice's again, in the background), and the project's checks, the weighted IR
analysis on the final top among them; from the closure runs, about five
hours. If the cache folder is gone again, RL5 starts over.

Sitting 2
~~~~~~~~~

The cache folder was still there at the start of the next session. The clone
was brought from ccaafed to 106dc75 by a fast-forward merge. Over the stage
inputs the difference is::

    $ git diff --stat ccaafed..106dc75 -- rtl constraints flow Makefile design.json designs sim model signoff scripts tests .ci
     scripts/ci.sh        |  13 +-
     scripts/ir_spread.py | 483 +++++++++++++++++++++++++++++++++++++++------------
     signoff/pending      |   4 +-

``scripts/ci.sh`` and ``scripts/ir_spread.py`` are read by the release's
steps, not by a stage, and ``signoff/pending`` by the sign-off runs, which had
not run for the top. The clone's ``runs/signoff.csv``, which sitting 1's
slice sign-off had written, was set aside for the merge and put back.
``make signoff`` started again at 07:02:49, in the same environment. The
``four_state`` step, new in the release's list since ccaafed, passed (4 s);
``build_slice`` passed in 1 s, running no stage; and ``build_top`` began at the
first ECO pass: the logs of the top's finished stages kept their times (the
detailed route's last written at 06:21:18), so no finished stage ran again.

=========== ==================== ======== ======== =========
level       stage                start    end      minutes
=========== ==================== ======== ======== =========
kendal_mcr  7_1_eco              07:02:50 07:51:15      48.4
kendal_mcr  7_2_eco              07:51:43 08:32:47      41.1
kendal_mcr  7_eco (RT7, stopped) 08:33:15 09:03:37      30.4
=========== ==================== ======== ======== =========

E12, the first ECO pass, read -35.4 ps at SS and hold -6.2 ps at FF on D17's
database and repaired to -31.5 ps (setup; 7 endpoints) and +5.1 ps (hold, 20
buffers); routed and extracted it reads -35.0 ps (TNS -181.3 ps) and hold
+2.7 ps, 97 markers after its four passes (E10 on RL4's and the closure
build's database: -26.8 ps, 55 markers). E13, the second pass, shortened the
chains of slices 0, 1, 4 and 5 by a buffer, gave ``desc_credit[0]`` a BUFx12f
beside its pin, repaired slew (91 buffers in 128 nets) and setup (from
-17.8 ps to +1.5 ps in its own reading), then hold: 157 endpoints from
-20.4 ps, 210 buffers. Routed and extracted, E13 reads **-60.8 ps** at SS (TNS
-82.8 ps, three endpoints) and hold +1.9 ps, 120 markers; E11, the second
pass of the closure build, had read +2.0 ps.

The three endpoints are slice inputs fed from input ports
(``g_slice[5]``'s ``req_valid`` -60.8 ps and ``req_group[1]`` -19.5 ps,
``g_slice[0]``'s ``desc_credit`` -2.5 ps), and each worst path holds a BUFx2
that E13's hold repair inserted. ``hold16427`` sits halfway between the port
``req_valid[5]`` and its repeater ``wire7013``, and drives 19.9 fF of wire
with 103 ps of slew (65 ps in the cell, 63 ps in the repeater behind it). Read
on E12's database (trial TB1 below), without those buffers, the three paths
had +36.7, +158.4 and -35.0 ps of setup (the last mended by E13's port
buffer) and +12.1, +13.7 and +59.3 ps of hold at FF. The ECO passes time the
routed level with its extracted parasitics, and a net that their repairs
create or split has none (EST-0027): it is timed without wire. Nets that
E13's port buffer and slew repair had made therefore read too fast, hold
repair buffered them against its 12 ps margin, and each new BUFx2, timed
without the wire that it then drove, cost setup that the repair could not
see.

Trial TB1, on copies of E13's database and its parasitics (three sessions of
OpenROAD, outside the build): resizing the three buffers to BUFx12f left
-29.1 ps at ``req_valid[5]``. Removed, with the joined net given no wire, the
paths read +63.5 ps of setup and -6.3 ps of hold; with placement estimates
for it (``estimate_parasitics -placement`` before the parasitics were read),
-15.7 ps and +56.3 ps; with both old nets' extracted wire capacitance as a
lumped load on it (30.6 fF at ``req_valid[5]``), +22.7 ps and +13.7 ps, the
nearest to E12's reading of the same path with no buffer (+36.7 and
+12.1 ps). From that the routing tail got a step of its own, "hold buffers
that cost setup" (``flow/kendal_mcr/route_tail.tcl``): each buffer of the
hold repair on the worst path of an endpoint under 10 ps at SS is removed, a
path's buffers in order until the path reaches the room; the joined net is
read with the lumped load, and where a path through it then reads hold under
5 ps at FF or SS, the buffer is put back, of its master and at its place. On
E13's copy it removed six (``hold16427``, ``hold16442``, ``hold16297`` and one
each on ``desc_credit[1]``, ``[6]`` and ``[7]``) and kept none, setup
+2.45 ps at SS, hold unchanged at +1.9 ps.

The tail that was running (RT7) was stopped at 09:04:02, 30 minutes in, and
the clone brought to cf050a6, whose stage inputs differ from 106dc75's in
``flow/views.tcl``, ``flow/handoff.mk`` (the views fix, VF1) and
``flow/kendal_mcr/route_tail.tcl``. The slice's views stage ran again and
wrote the same LEF, netlist and Liberty, byte for byte (the SPEF differ in
their date line only, and no stage reads them), so no slice or top stage
before the tail ran again. The tail (RT8) then stopped at 09:07:48 in its
first step, with GRT-0703 from the resizer's ``remove_buffers`` inside the
incremental global route (the joined net's route does not reach its new
pins); the release script went on to the slice's sign-off step, and the run
was stopped at 09:08:14. The step now makes the removal, and the buffer's
return, in the database. A trial of the tail's first step on E13's copy
(TB1) removed the same six buffers, and the incremental route gave the three
joined nets their guides; with the hold target raised to 30 ps in a copy of
the scripts, it put eight back and ran through. The clone was brought to
ae42732 (only the tail's hook changed) and ``make signoff`` started a third
time at 09:16:36; ``build_slice`` passed in 1 s, and the tail (RT9) removed
the six buffers as in the trial (setup +2.45 ps at SS, hold -3.08 ps at FF
after all its edits on the old wires, which RT7 had read at -60.80 and
-3.08 ps) and routes 1,063 nets again.

RT9 ran 84 minutes (09:16:50 to 10:40:46): 7,597 markers after its
incremental step, then 133, 39 and 0 after three steps. Its own report read
setup -3.5 ps at SS and hold -12.9 ps at FF, but that hold figure is the
tail's own doing: the step's lumped loads stayed in force over the
parasitics that the tail extracted, and at the end of its first step the
step had set them to zero, which left the six joined nets without wire
(in a fresh session on RT9's database and parasitics: setup -3.50 ps, hold
+2.45 ps; with those six loads set to zero again, hold -12.87 ps at
``req_valid[5]``). Read fresh, the three slice inputs of E13 pass: setup
+39.9, +105.0 and +14.2 ps and hold +12.0, +46.2 and +29.6 ps at FF, and the
three further credit inputs +20.5 to +27.3 ps of setup and +17.3 to +22.9 ps
of hold. What is left is ``req_valid[4]``: the pin, driven by the SDC's
BUFx4, drives 27.4 fF over 135 um to the repeater beside ``g_slice[4]``
(96 ps of slew, 60 ps), and the path misses by 3.5 ps, where the tail's
reading before routing had +2.4 ps; its path holds no hold buffer.

The final stage then stopped (10:44) in its step "hold by Vt": walking up the
capture clock of ``g_slice[5].u_counters.count[13]_reg``, it looked a
clock buffer up by the timer's name, which lacks the database's escapes
(``clkbuf_2_1__f_g_slice[5]...``), and got no instance. The release script
went on to the slice's sign-off and the top's, which had no final database;
the run was stopped at 10:44:24. The stage now finds each cell by object
(commit c0afd5d, which changes only ``flow/kendal_mcr/finish.tcl``); the
clone was brought to it and ``make signoff`` started a fourth time at
10:50:17. The final stage ran again on RT9's database (10:50 to 10:51:48)
and the GDS was written at 10:52:38: **F16**, setup -3.5 ps at SS (TNS
-3.5 ps, ``req_valid[4]``), hold +3.5 ps at FF, after one tap swapped for an
output, four cells for slow slice inputs and one clock buffer for hold. The
final stage's swaps between Vt flavours cannot mend ``req_valid[4]``, whose
path has no LVT cell. ``build_top`` passed (135 s); the slice's sign-off ran
again in the background (S14) and the top's sign-off run (T15) followed it.

The routing tail has since two more changes (commit d036e47), which RL5
takes in its next sitting, when the tail and the stages after it run again:
an input under 10 ps at SS whose pin drives a long wire (over 40 um to the
far corner of its net's pins) gets a BUFx12f beside the pin, as the second
ECO pass does for inputs that miss; and the tail's report is made in a
session of its own (``flow/report_stage.tcl``; on RT9's database it reads
hold +2.5 ps). A trial of the tail's first step with both on E13's copy
(TB1) buffered five inputs, ``req_valid[4]``, ``[6]`` and ``[7]``,
``req_group[210]`` and ``desc_credit[2]``, and read setup +4.35 ps at SS on
the old wires, the new nets read without wire.
