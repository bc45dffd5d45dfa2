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
among them (``runs/signoff_mcr_slice_release.txt``). The top's release bars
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
