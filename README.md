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
tan. The top's routed picture is `runs/img/top_routed.png` and its global-route
congestion map `runs/img/top_spine_congestion.png`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice at SS with 5% OCV and 28 ps uncertainty | 943 ps, WNS >= 0 | +8.49 ps (sign-off) | S6 on F6 (S5 on F3: +0.58 ps) |
| hold, slice, all corners | >= 0 | +3.62 ps (sign-off) | S6 on F6 (S5 on F3: +2.44 ps) |
| slice die area (at RTL freeze) | at most 17,000 um2 | 16,891 um2 (sign-off goal) | S5, S6 |
| core clock, top at SS | 943 ps, WNS >= 0 | -4.0 ps (sign-off, 1 endpoint); three routing passes, no ECO | T3 |
| south-row descriptor outputs at SS (R10) | 613 ps outside, WNS >= 0 | -0.4 ps (sign-off, 1 of 1,213 port endpoints); -104.5 ps on the newer abstract, one crossing routed round a slice | T3, T4 |
| hold, top | >= 0 | -11.0 ps at FF (sign-off, no ECO pass); T3: -3.2 ps | T4, T3 |
| flat timing across the hierarchy, SS and FF | WNS >= 0 | setup -88.2 ps at SS, hold -19.1 ps at FF on F5 (missed; F4: -5.8 and -10.7 ps) | FL1, project check |
| lookups per cycle, slowest slice | 1.0 | 1.0 | bench workload |
| blocks per cycle, slowest slice | 1.0 | 1.0 | bench workload |
| latency, request to first descriptor | at most 8 cycles, no spread | 6 cycles in every run, on the RTL and on both final netlists | bench and gate-level runs of S6 (F6) and T4 (F5) |
| withdrawn 256x128 shape | no instance at any level | none in the nine netlists, DEFs and databases of F3 and F5 (`runs/withdrawn_shape.txt`) | `scripts/check_withdrawn_shape.py` on F3, F5 |
| slice cells | about 25,000 (range entries 8 to 24) | 24,861 synthesized at 21 entries, 29,773 final without fill | S6, E6 (F6) |
| top cells | about 14,000 | 25,459 synthesized, 35,871 routed without fill | T3, D7 |
| slice outline and utilization | 1.3:1 at 53% | 1.301:1, 55.0% final (fill left out) | F6 |
| block outline | about 2.4:1 | 2.351:1 (639.90 x 272.16 um), 34 um spine | F4 |
| block die area (at RTL freeze) | at most 176,000 um2 | 174,155 um2 | F4, F5 |
| channels between slices | at most 12 um | 10.94 um | F4 |
| SLVT share | at most 25% | 1.6% slice, 2.3% top | RL1 on F6, F4 |
| static IR drop, each level | 1% slice, 2% top | slice 0.65% (S6); top 3.15% VDD, 2.48% VSS (missed; each slice's current enters the analysis at one node, see below), 1.30% and 1.89% with it spread | S6, T3, project analysis |
| static IR drop, levels summed | 3% per rail | 3.79% VDD, 3.10% VSS (missed; same one-node model), 1.55% and 2.03% with the slices' current spread | T3, F3, project checks |
| slice clock taps | within 15 ps at SS and FF | 8.6 ps SS, 6.2 ps FF with the slice's insertion | C11 |
| top registers with the taps | within 15 ps at SS and FF | 42.9 ps SS, 39.2 ps FF at the clock-tree stage (missed; three kinds of trial, best 37.9 ps at SS, see `runs/top_closure.rst`) | C11, CT4 to CT9 |
| port skew, top | at most 47.2 ps | 60.4 ps at SS (missed); 22.8 ps at the clock-tree stage of CT3 | T4, CT3 |
| power, bench workload at TT | | slice 47.3 mW, block 387 mW (estimates: typical-only SRAM views) | S6, T3 |
| coverage, lines and branches | 90% | 99.4% and 98.4%; in CI | T3 |
| mutants caught, top | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | B1 |
| mutants caught, slice | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | B2 |


## Status

**The slice is signed off; the block is not.** The figures come from runs on
commits up to this one, each named in the table and in `runs/runs.rst`.

The slice gave SIGNOFF PASS on its final database F6 in run S6 (27 checks;
setup +8.49 ps, hold +3.62 ps, die 16,891 um2 against 17,000). S6 is part of
RL1, `make signoff` started from a clean clone of commit 8658a47 with an empty
build folder (`runs/release.rst`); its excerpt is `runs/signoff_mcr_slice.txt`.
The slice rebuilt in RL1 repeats the earlier slice's placement and tree but
not its route (F3, signed off as F1 and S5 at +0.58 ps): the cause of that
difference was not found, and both builds pass.

The top's latest sign-off run is still T4 on F5 (SIGNOFF OPEN, 22 checks
passed, every failure in `signoff/pending`): router markers against the
slice's abstract at the slices' edges, 10 LVS shorts and four DRC rules at the
north and south pins, descriptor outputs -104.5 ps where one crossing detoured
round a slice on the thin layers, hold -11.0 ps with no ECO pass, port skew
60.4 ps against 47.2 ps, and the IR drop as a `tool:` item. The causes were
read from T4 and its databases, and each now has a fix in the flow
(`runs/top_closure.rst`):

* The slice's abstract covers the whole outline on M1 to M6 and states each
  layer's minimum width as the obstruction's design-rule width, which the
  router honours (A1: 8 markers without, none with); pins take their
  landings from M7 only.
* The top's M7 straps are cut at the slices' north and south pin edges, where
  T4's M7 shorts and bends lay.
* Every crossing of a slice row is held on M7 by guides set by rule after the
  last global route, each in the nearest M7 column clear of the top's supply
  straps (X2), and the route stage and the ECO passes stop on a crossing that
  runs below M7 over a slice.
* The top's clock sinks are grouped by region, each group's delay chain sized
  against the slice taps.
* The slice's timing views carry the slice's own OCV in their input checks
  and the taps' clock slew: flat timing on F5 (FL1) read hold -19.1 ps where
  the top on the old views read -11.0 ps.

The top has not yet been built to GDS and signed off with all of these. In
RL1 on F6's views it routed globally with no overflow and every crossing on
M7 by rule (G13: -20.3 ps), and its detailed routing, pinned at four passes
on 14 threads, left 70 markers (D16) with all 944 crossings on M7 over the
rows: 19 M7 shorts where crossing columns meet the pin landings at the north
row's edges, 13 M6 shorts at the slices' west pins, and 38 M2 and M3 faults
in the spine (`runs/release.rst`). Read fresh, D16 is -37.5 ps at SS and
-2.1 ps of hold at FF; its first ECO pass (E7) repaired them to -29.4 and
+5.1 ps, and its detailed route then stopped on a top register's pin without
an access point (DRT-1231), so RL1's top build failed there and its top
sign-off and top checks failed for want of a final database (6 steps passed,
9 failed, `runs/release_summary.txt`). The top's ECO hook now clears that
cell's nets and routes again; in E8 the retry went past the point where E7
stopped, and that pass had not ended when this status was written. The router's passes beyond the fourth are bounded because its first
"guides tiles" iteration, a worker over each faulty net's guides, grew past
this machine's 48 GB on 14 threads (D12, D14); the faulty nets' guides span up
to 67 x 148 um, about 2 GB a worker, so those iterations are next to run on
fewer threads. The top's final stage, GDS, sign-off run and the project's
checks on it have not run on the corrected views.

The top registers' spread against the slice taps misses review finding R10's
15 ps: 42.9 ps at SS and 39.2 ps at FF at the release build's clock-tree
stage (C11). Three kinds of trial, finer groups, a finer trim of the chains
and the tree builder's level balancing (CT4 to CT9), reached 37.9 ps at best;
what limits it is the subtrees below different clock gates, which the tree
builder balances net by net, and the chains' step of one buffer, about 24 ps.

The top's IR drop (T3 and T4: 3.15% on VDD against 2%) stays a `tool:` item:
the sign-off command's analysis puts each slice's whole current into the one
grid node nearest the slice's centre, so the figure follows how far that centre
lies from an M7 strap rather than the grid over the slice's area. The
project's own analysis stands in (`scripts/ir_spread.py`, `bash scripts/ci.sh
ir_spread`): on T3's database, with each slice's current spread over the 2,268
crossings of the top's M7 straps with the slices' M6 supply straps, it reads
1.30% on VDD and 1.89% on VSS, and with the slice's own drop the levels sum to
1.55% and 2.03%, within 3%. It was seen to fail on a bad input
(`tests/cases/bad_ir_spread`). The project's IR sum check reads the sign-off
report as it is and fails at 3.79%.

RTL freeze is **declared at commit 2841324**, the RTL's last change (the
scan entry flops that the top's equiv check asked for); `runs/runs.rst` records
it. Coverage, in CI, is 99.4% of lines and 98.4% of branches at the top and
100% of both in the slice (runs B1 and B2). The review's fallback for the
south-row descriptor outputs (R10: one spine register on every descriptor path,
latency 7) is not taken: they met their budget after the clock tree (C5), and
sign-off read -0.4 ps on one of 1,213 port endpoints (T3) on a route bounded to
three passes with no ECO pass, a miss that layout repair, not the RTL, is to
close. F5's -102.8 ps on the same outputs comes from one crossing routed round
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
sign-off of both levels, and the project's floorplan and withdrawn-shape
checks, and closes with a line `N passed, M failed`.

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
had, and `ECO_PASSES_kendal_mcr` to 1). The top's detailed routing is pinned
at 14 threads and four passes (`ROUTE_THREADS_kendal_mcr=14`,
`ROUTE_END_ITER_kendal_mcr=3`, bounding its ECO pass too): in runs D12 and D14
the router's first guides-tiles iteration came on the pass after its markers
fell below a hundred (pass 5 of D12, pass 4 of D14), grew to 41 to 49 GB at
14 threads and was killed for memory on this 48 GB machine. `make handoff` writes the hand-off views of both levels from their final
databases into `build/handoff/` (`doc/integration.rst` lists them). `make signoff` rebuilds both levels to
GDS from a clean checkout, runs the sign-off command on each (the slice
first, on six jobs beside the top's build, which reads only the slice's views
and GDS) and the project's own checks, and writes `build/signoff/summary.txt`.
In RL1 the slice took 2 h 31 min to GDS and views, and its sign-off run
19 minutes; the top takes about three hours more to GDS.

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
