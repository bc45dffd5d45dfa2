# Kendal-MCR

Kendal-MCR is the PIM-SM multicast replication lookup of a core-router
forwarding ASIC, built in ASAP7 for 1.06 GHz (943 ps). One block serves eight
ingress pipelines through eight identical hardened slices (`mcr_slice`) and a
top spine (`kendal_mcr`). Each slice takes one 112-bit lookup a cycle, matches
it against a two-way (S,G) table, a (*,G) table and a group-range table, makes
the RPF decision, and walks the winner's OIF list into 128-bit descriptors on a
credit link, one block a cycle. The spine holds the APB slave and its clock
crossing, the table-write broadcast, the punt merge with its token buckets and
the per-slice counters. The memory release withdraws the 256x128 SRAM, so every
table sits in `fakeram_256x64` macros: seven a slice, 56 in the block, at the
same six-cycle lookup latency.

![routed slice](runs/img/slice_routed.png)

The picture is the routed slice of the release build (run D15 in `runs/runs.rst`, final F6): the (S,G),
(*,G) and OIF macros in grey, cells coloured by unit, the M5 and M6 straps in
tan. The top's routed picture is `runs/img/top_routed.png` (D16, the route
stage of the release build; the ECO pass and the tail routed it again from the
same guides) and its global-route congestion map `runs/img/top_spine_congestion.png`; `runs/img/top_routed_RT6.png` is the database that F14 was finished from (RT6, `make top-picture`, drawn before fill); `runs/img/top_routed_RT3.png` is F10's.

## Targets

Each figure names its run (`runs/runs.rst`). The top's figures of runs RT6,
F14, FL9, T14 and HO4 come from the flow at commit 3f7b5ed; the slice's
stages and its sign-off from RL3 (commit 51d3697's tree) and S9 beside T14;
older runs name their own database.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice at SS with 5% OCV and 28 ps uncertainty | 943 ps, WNS >= 0 | +8.49 ps (sign-off) | S6 on F6 (S5 on F3: +0.58 ps) |
| hold, slice, all corners | >= 0 | +3.62 ps (sign-off) | S6 on F6 (S5 on F3: +2.44 ps) |
| slice die area (at RTL freeze) | at most 17,000 um2 | 16,891 um2 (sign-off goal) | S5, S6 |
| core clock, top at SS | 943 ps, WNS >= 0 | +2.91 ps (sign-off; T10 on F10: +2.13 ps, T6 on F7: -23.8 ps) | T14 on F14 |
| south-row descriptor outputs at SS (R10) | 613 ps outside, WNS >= 0 | +20.4 ps (sign-off, `desc_oif[147]`); flat +4.7 ps (FL8 on F13: -0.5 ps, FL3 on F8: -4.2 ps) | T14 on F14, FL9 |
| hold, top | >= 0 | +3.04 ps (sign-off) | T14 on F14 |
| routing, DRC and LVS, top | no marker, no judged DRC rule, no short or open | router: 0 markers at its own end; sign-off routing, DRC and LVS pass | RT6, T14 |
| flat timing across the hierarchy, SS and FF | WNS >= 0, no pin over its slew or load limit | setup +4.7 ps at SS, hold +3.0 ps at FF in both modes, no pin over its slew or load limit (FL5 on F10: 54 of the slices' input cells over the slew limit) | FL9 on F14 and F6, project check |
| lookups per cycle, slowest slice | 1.0 | 1.0 | bench workload |
| blocks per cycle, slowest slice | 1.0 | 1.0 | bench workload |
| latency, request to first descriptor | at most 8 cycles, no spread | 6 cycles in every run, on the RTL and on both final netlists | bench and gate-level runs of S9 (F6) and T14 (F14) |
| withdrawn 256x128 shape | no instance at any level | none in the 28 netlists, DEFs and databases of F6 and F14 | `scripts/check_withdrawn_shape.py` in RL3 (F8, `runs/withdrawn_shape.txt`) and on F14 (FL9's run) |
| slice cells | about 25,000 (range entries 8 to 24) | 24,861 synthesized at 21 entries, 29,773 final without fill | S6, E6 (F6) |
| top cells | about 14,000 | 25,459 synthesized, 36,002 routed without fill | T14, F14 |
| slice outline and utilization | 1.3:1 at 53% | 1.301:1, 55.0% final (fill left out) | F6 |
| block outline | about 2.4:1 | 2.351:1 (639.90 x 272.16 um), 34 um spine | F4 |
| block die area (at RTL freeze) | at most 176,000 um2 | 174,155 um2 (sign-off goal) | T6 on F7 |
| channels between slices | at most 12 um | 10.94 um | F4 |
| SLVT share | at most 25% | 1.6% slice, 4.1% top | `scripts/check_vt.py` on F6 and F14 |
| static IR drop, each level (of 0.7 V) | 1% slice, 2% top | slice 0.65% (S6, S7, S12, S14); top 3.24% VDD, 2.62% VSS in the sign-off command (missed; each slice's current enters its analysis at one node, see below), 1.41% and 1.48% with it where the slice draws it (project analysis) | S12, S14, IR4 on F16, project analysis I3 on F16 |
| static IR drop, levels summed (of 0.7 V) | 3% per rail | 3.89% VDD, 3.26% VSS (missed; same one-node model), 1.89% and 2.05% with the slices' current where it is drawn | project check on T14, I3 on F16 with S14 |
| slice clock taps | within 15 ps at SS and FF | 8.6 ps SS, 6.2 ps FF with the slice's insertion | C11 |
| top registers with the taps | within 15 ps at SS and FF | 42.9 ps SS, 39.2 ps FF at the clock-tree stage (missed; three kinds of trial, best 37.9 ps at SS, see `runs/top_closure.rst`) | C11, CT4 to CT9 |
| port skew, top | at most 47.2 ps (47.15) | 32.3 ps at SS (T10: 38.3 ps, T6: 47.5 ps) | T14 |
| slew, top | at most 0.32 ns | 0.300 ns, no pin over (T6: 11 pins, 0.363 ns); the slices' own input cells are not seen here (flat timing row) | T14 |
| power, bench workload at TT | | slice 47.3 mW, block 387.9 mW (estimates: typical-only SRAM views) | S9, T14 |
| coverage, lines and branches | 90% | 99.4% and 98.4%; in CI | T3 |
| mutants caught, top | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | B1 |
| mutants caught, slice | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | B2 |


## Status

**The slice is signed off; the block is not, and what it lacks is the IR
drop's `tool:` item alone.** Every other sign-off check of the top passes, and
so do the project's flat timing across the hierarchy and its other checks on
the final databases; the IR sum, which reads the sign-off's one-node figures,
and review finding R10's register spread stay open (below). The slice's
figures come from S9 and the top's from T14, both run in one build folder
(S9 started 35 minutes after T14 and ran beside it; the slice's F6 had been
signed off in S6 to S8 and RL3 before the top was built on its views): the
release build, whose top was rebuilt from its routing tail (RT6, F14) with
the flow of commit 3f7b5ed, which records these runs. Every stage's stamp in
that folder matches the flow at that commit. The slice's
stages come from RL3 (`make signoff` resumed in the release build's clone
with the tree of commit 51d3697; `runs/release.rst`, summary excerpt
`runs/release_summary.txt`). The rest come from the runs named in the table
and in `runs/runs.rst`.

The slice gave SIGNOFF PASS on its final database F6 in S6 (RL1), in S7
(RL2), in RL3, again in S9, and under the release bars in S8 from the
project's root beside the locked limits; release 1.0's build RL4 made F6
again, file for file, and signed it off in S10 (28 checks, the lock judged)
and under the release bars in S11 from its clone beside the locked limits
(29 checks, the lock and record among them;
`runs/signoff_mcr_slice_release.txt`): setup +8.49 ps, hold +3.62 ps, die
16,891 um2 against 17,000. The slice rebuilt in RL1 repeats the earlier
slice's placement and tree but not its route (F3, signed off as F1 and S5 at
+0.58 ps), and RL4 repeated RL1's slice exactly at the pinned thread count.
RL5, on a replaced machine, repeats F3's figures instead (F3's files are
gone, so only its figures were compared), so with the same scripts and thread
count the slice's build has repeated on one machine but not across machines;
the two builds part at the global-route stage.

The top's sign-off T14 on F14 gave SIGNOFF OPEN: 27 checks passed, and only
the IR drop's `tool:` item is open (`runs/signoff_kendal_mcr.txt`). Setup
+2.91 ps and hold +3.04 ps at every corner of both modes, the south-row
outputs +20.4 ps, port skew 32.3 ps, no pin over the slew limit (worst
0.300 ns), routing, DRC and LVS. The project's flat timing on F14 and F6
(FL9) passes in every mode and corner: setup +4.7 ps at SS, hold +3.0 ps at
FF, no pin over its slew or load limit. What closed the top since T6
(`runs/top_closure.rst`): a second ECO pass (E11) that shortened the delay
chains of four slices' reset stages and port gates, put a buffer beside the
two input pins that drove a crossing unbuffered, repaired slew with a margin
and hold to 12 ps, and routed from the guides; edits in the routing tail's
hook that give the outputs room for the flat reading, whose port budgets
count from a mean clock arrival 15 to 17 ps earlier (the slices' own
registers included): a BUFx12f for each crossing driver that slewed over
60 ps and for each weak port buffer, on the outputs under 40 ps (RT3); the
resizer's design repair under a session slew limit of 250 ps, which reaches
the slices' input pins, whose timing model carries no limit of its own, so
that the table-write broadcast's thin-layer wires down the margins no longer
bring more than the kit's 320 ps to the slices' input cells (RT5, RT6); the
last nets of outputs that leave a channel held on M7 by rule, since the
tail's rip-up had moved two of them from M7 to M3 and M2 in the channel
beside the repair's nets (RT6); and the final stage's swaps between LVT and
SLVT cells, which need no routing, for the last setup and hold misses, for
the top's cells in front of slice inputs that a slow slew reaches (F10), and
for the clock tap of a slice whose output the flat reading puts under the
setup target (F14: slice 2's tap, `desc_oif[261]` from -0.5 to +8.1 ps
flat). The slices' input slew took three attempts: RT4 (drivers resized, 8
pins left over, an output -10.1 ps flat) and RT5 (the repair alone, no pin
left over, an output -11.2 ps flat) were taken out again; RT6 with F14's
step closed it. What stays open, each row in `signoff/pending`:

* the IR drop as a `tool:` item (below);
* the IR sum on the one-node figures, a `tool:` row too, since it reads the
  sign-off's figure for the top (with the slices' current where it is drawn,
  on RL5's final top F16, the levels sum to 1.89% and 2.05%, I3);
* review finding R10's 15 ps for the top registers against the slice taps
  (below).

`make handoff` wrote the views of both levels from F6 and F8 (HO2,
`runs/release.rst`), the top's again from F10 (HO3) and from F14 (HO4, each
corner in a session of its own, check values rewritten with derates). The
project's read-back of the top's views (`scripts/check_views_readback.py`:
the LEF and the SS and FF Liberty in a fresh session, the block alone with
its SDC's port budgets, port slacks compared with the sign-off run's within
5 ps) passes 13 of its 16 items on HO4 against T14. The model reads input
setup 10.0 ps better than sign-off at SS, since its scalar input checks were
written at an ideal input slew, and output hold 10.8 ps and 5.8 ps better at
SS and FF, since its clock-to-output arcs carry the late paths only. With
the SS model in the FF model's place it fails 6 items. A fix of both causes,
tried on copies of HO4 (each input check carries the slew of the SDC's
driving cell, and a second model serves early paths), passed 18 of 18. That
patch was lost with the old machine; the fix was written again in
`flow/views.tcl`, set for the top's views only (`INPUT_DRIVER`,
`MIN_VIEW` in `flow/handoff.mk`). The slice's SS model written by the
changed script is byte for byte F15's (VF1), so no slice or top stage
changes. On F16's views (HO5) the read-back passes 17 of 18 items: output
setup and hold within 3.4 ps of sign-off at SS and FF, input setup at FF
+0.5 ps; it fails input setup at SS, where the model reads `req_valid[4]`
(F16's failing input, whose pin drives 27.4 fF) at -43.9 ps against
sign-off's -4.7 ps, 39.2 ps pessimistic: its check keeps the SDC driver's
delay, which the level above counts again; the fix (leave out the driver's
delay into the model's pin capacitance) is not yet written
(`runs/release.rst`, VF2).

Release 1.0 is being built. RL4 (`runs/release.rst`), one `make signoff`
from a fresh clone of commit 5c3577d, built and signed off the slice (S10,
S11) and took the top through its first ECO pass in its first sitting; its
folder was lost with the machine before the second, so the release build
started over as RL5: `make signoff` in a fresh clone of commit ccaafed (the
same stage inputs as 5c3577d) with an empty build folder and the locked
limits beside it, on a replaced machine. On this machine the slice's build
does not give F6 again: from global routing on it repeats the older slice
F3 figure for figure (G1's cells, D3's marker count in every pass, E3's and
E4's timing), and its final F15 was signed off in S12 with F3's figures
(SIGNOFF PASS, 28 checks, the `lock` item judged; setup +0.58 ps, hold
+2.44 ps). The top is being built on F15's views; the first sitting took it
through its detailed route (D17: 67 markers after four passes). In the
second, its second ECO pass (E13) missed setup by 60.8 ps at three slice
inputs, through buffers that the pass's own hold repair had placed on nets
timed without wire (design review row L13); the routing tail now removes such
buffers where hold allows. With that, the tail (RT9) passed those inputs and
the final stage gave F16 at setup -3.5 ps at SS, hold +3.5 ps at FF: one
input, `req_valid[4]`, whose pin drives 27.4 fF to its repeater, still
misses. Its sign-off run T15 passed 27 checks, DRC and LVS among them, and
failed on that input's setup alone (-4.71 ps, `runs/signoff_kendal_mcr_T15.txt`),
the IR item open on its `tool:` row. The tail now also gives such inputs a buffer beside the pin; that is
not yet routed, and the release's next sitting runs the tail and the stages
after it again. Until the top is signed off, its figures below come from F14
and T14, built on F6.

The fixes that got the top here, read from T4 and the later runs, are in
`runs/top_closure.rst`: the slice's abstract covers the outline on M1 to M6
with the obstruction's design-rule width stated (A1), the top's M7 straps are
cut at the slices' pin edges, every crossing of a slice row is held on M7 by
rule in a column clear of the supply straps (X2; 943 crossings on M7 in RT2),
the top's clock sinks are grouped by region, and the slice's views carry its
OCV in their input checks and the taps' clock slew.

The top registers' spread against the slice taps misses review finding R10's
15 ps: 42.9 ps at SS and 39.2 ps at FF at the release build's clock-tree
stage (C11). Three kinds of trial, finer groups, a finer trim of the chains
and the tree builder's level balancing (CT4 to CT9), reached 37.9 ps at best;
what limits it is the subtrees below different clock gates, which the tree
builder balances net by net, and the chains' step of one buffer, about 24 ps.

The top's IR drop (T6 on F7, T7 on F8, T10 on F10, T14 on F14 and IR4 on F16: 3.24% on VDD and
2.62% on VSS against 2%; T3 and T4 read 3.15%) stays a `tool:` item, tried again in T7, IR1, IR2
(on F10), T14 and IR4 (on F16) with signoff 1.6d:
the sign-off command's analysis puts each slice's whole current into the one
grid node nearest the slice's centre, so the figure follows how far that centre
lies from an M7 strap rather than the grid over the slice's area. The
project's own analysis stands in (`scripts/ir_spread.py`, `bash scripts/ci.sh
ir_spread`). It puts each slice's current on the 2,268 crossings of the top's
M7 straps with the slices' M6 supply straps where the slice draws it: each
instance of the slice's sign-off power run to the crossing nearest it, each
macro cut into 0.5 um squares of its footprint, each to its nearest crossing,
so that the macros' 41.9 mW of the slice's 47.3 mW lands at the crossings over
and beside them (up to 0.52 mW at one crossing, against 0.17 mW spread
evenly). The M6-to-M7 via array at each crossing (28 cuts of 8.2 ohms) is in
series with the crossing's current, so the figure is the drop at the slice's
M6 pin. Every IR-drop percentage here is of 0.7 V, the typical corner's
supply, at which the sign-off command analyses power and drop, as in the plan
and the checks. On RL5's final top F16 (I3), with the top's own 9.4 mW at its
cells from the sign-off command's power run of F16 (IR4) and the slice's
power from S14, it reads 1.41% on VDD (9.86 mV) and 1.48% on VSS (10.38 mV),
the worst at top cells on the west margin (the slices' M6 pins: 8.68 and
9.93 mV), and with the slice's own drop (4.52 and 4.40 mV) the levels sum to
1.89% and 2.05%. Fed from one bump point a rail
(`tests/cases/bad_ir_spread`) it fails on F16 at 289.5% on VDD and 341.4% on
VSS.
F16 is the release's final top as it stands; the routing tail's input
buffers, which its next sitting routes, change a few cells and neither the
grid nor the slices, and the release's `ir_spread` step reads the figure
again then. The drop along the slices' M6 straps
from an instance to its crossing is counted at neither level, since the
slice's own analysis is fed over its whole pins. The project's IR sum check
reads the sign-off report as it is and fails at 3.89%.

RTL freeze is **declared at commit 2841324**, the RTL's last change (the
scan entry flops that the top's equiv check asked for); `runs/runs.rst` records
it. Coverage, in CI, is 99.4% of lines and 98.4% of branches at the top and
100% of both in the slice (runs B1 and B2). The review's fallback for the
south-row descriptor outputs (R10: one spine register on every descriptor path,
latency 7) is not taken: they met their budget after the clock tree (C5), and
sign-off read -0.4 ps on one of 1,213 port endpoints (T3), -8.0 ps on eight
(T6, one ECO pass), +13.1 ps after the second pass (T7) and +19.2 ps with
stronger crossing drivers (T10, +20.4 ps in T14), so layout repair, not the RTL,
closed it; flat timing reads +4.7 ps on them (FL9; FL3: -4.2 ps). F5's -102.8 ps on the same outputs comes from one crossing routed round
a slice on the thin layers (232 um of wire for 150 um), a routing fault. A later RTL change needs a reason from a report, a review or a failing
test; should a fully routed and repaired top miss R10, that report is the
reason for the fallback.

Run names refer to `runs/runs.rst`. Known mutant survivors, each a weakness of
the tests not yet answered by a better test (runs B1 and B2): in the top's run,
the APB direction register's hold path (the core samples it within three core
cycles, 2.83 ns, before the next APB edge at 5 ns can change it, so only a
clock ratio outside the specification would show it) and the slice-reset term
of the punt port gate (it opens the port three cycles early, while the slices'
punt queues are held empty); in the slice's run, the OIF command accept term
during the clear after reset (no table command can arrive then) and the
walker's reset term of the list-cut event (the counters are already held in
reset for that cycle). The survivors of T3 and F3 that runs B1 and B2 catch:
a counter bit above 2^17 (the APB register run now counts 2^17 + 256 lookups on
every slice), the range-table term of a slice's flop-read select (range images
are read back slice by slice), the compare stage's term of the fence's
stage-old flag (a fence in continuous traffic must complete), and the two
pairwise length compares of the range select (a range-order check over all 21
entries on one VRF).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the RTL and testbench (`lock`, `design`, `bench`, `coverage`,
`mutants`), the slice flow through placement with its gate, the early
sign-off of both levels, the project's floorplan and withdrawn-shape
checks, the four-state run of the RTL (no control output unknown after
reset), and each project check on its bad input, which it must fail
(`bad_inputs`), and closes with a line `N passed, M failed`.

`make all` builds both levels through placement. `make slice-gds
slice-views` takes the slice to GDS and writes its hand-off views (abstract
LEF, netlist, and a Liberty and SPEF for each corner, each corner in an
OpenROAD session of its own, from the SDC without its driving cell);
`make top-gds` then builds the top on those views. Each stage reruns when the
content of its inputs changes, and every stage runs on `NUM_THREADS` (8)
threads, since a run repeats exactly only at a fixed count. These settings
shorten a run and are recorded in the stamps of the stages they touch:
`SLICE_VIEWS_FROM=<stage>` gives the top the slice's views from an earlier
slice stage, `ROUTE_END_ITER_<level>=N` stops a level's detailed routing after
pass N, `ROUTE_THREADS_<level>=N` runs its detailed routing on N threads, and
`ECO_PASSES=N` runs only the first N of the three ECO passes
(`ECO_PASSES_mcr_slice` defaults to 2, the passes that the signed-off slice
had, and `ECO_PASSES_kendal_mcr` to 2: the second pass makes the top's edits from sign-off's paths, run E11). The top's detailed routing is pinned
at 14 threads and four passes (`ROUTE_THREADS_kendal_mcr=14`,
`ROUTE_END_ITER_kendal_mcr=3`, bounding its ECO pass too): in runs D12 and D14
the router's first guides-tiles iteration came on the pass after its markers
fell below a hundred (pass 5 of D12, pass 4 of D14), grew to 41 to 49 GB at
14 threads and was killed for memory on this 48 GB machine. The passes after
those run as the routing tail in the third ECO slot (`flow/route_tail.tcl`,
`TAIL_THREADS_kendal_mcr=6`; set it empty to leave the tail out), single steps
of the router on six threads, which in RL2 ended with no marker. A stage that
routes a routed database (the ECO passes, the tail) runs again in a fresh
process when the router stops on a pin without an access point (DRT-1231),
with that pin's cell's nets cleared, at most five times. The top's final stage swaps cells between the LVT and SLVT flavours, which share outlines and pins, for the routed database's last setup and hold misses and for the cells in front of slice inputs that a slow slew reaches (`flow/kendal_mcr/finish.tcl`, F8 to F10); the tail's hook (`flow/kendal_mcr/route_tail.tcl`) strengthens the output paths before the tail routes. `make handoff` writes the hand-off views of both levels from their final
databases into `build/handoff/` (`doc/integration.rst` lists them). `make signoff` rebuilds both levels to
GDS from a clean checkout, runs the sign-off command on each (the slice
first, on six jobs beside the top's build, which reads only the slice's views
and GDS) and the project's own checks, and writes `build/signoff/summary.txt`.
In RL1 the slice took 2 h 31 min to GDS and views, and its sign-off run
19 minutes; the top's build ran 1 h 53 min in RL1 (to D16 and the ECO pass that
stopped) and 2 h 13 min from D16 to GDS in RL2 (ECO pass 44 minutes of routing, tail 85 minutes), and its
sign-off run 52 minutes.

## Tools

The project needs the `signoff` command installed on the machine; only its
SIGNOFF PASS counts as signed off, and the project writes no copy or wrapper of
its checks. It also needs Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout and OpenROAD-flow-scripts' ASAP7 platform, which the flow reads
where it lies.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the self-checking top-level testbench, and the project's scan-shift and four-state benches |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the technology set-up |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks and CI steps |
| `doc/` | specification (`plan.rst`, `interface.rst`, `memory_map.rst`), review, integration notes |
| `runs/` | the table of runs, run records, pictures and report excerpts |
