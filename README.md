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

The picture is the final slice (run F1 in `runs/runs.rst`): the (S,G), (*,G)
and OIF macros in grey, cells coloured by unit, the M5 and M6 straps in tan.
The top's routed picture is `runs/img/top_routed.png`.

## Status

**The slice is signed off; the block is not.** `signoff run
signoff/mcr_slice.toml --record` gave SIGNOFF PASS on the final slice (run F1,
excerpt in `runs/signoff_mcr_slice.txt`). The top has a routed database and a
GDS, but its detailed routing ran one pass only (run D6: 24,871 router
violations left), so its sign-off run fails on routing, DRC, LVS shorts, hold,
slew and clock skew. The likely cause is the spine's routing capacity (see
`runs/top_route.rst`). `signoff/pending` lists every open item with its
figure and run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice at SS with 5% OCV and 28 ps uncertainty | 943 ps, WNS >= 0 | +0.58 ps (sign-off) | F1 |
| hold, slice, all corners | >= 0 | +2.44 ps (sign-off) | F1 |
| core clock, top at SS | 943 ps, WNS >= 0 | -84.6 ps final, one routing pass, no ECO | D6, F2 |
| hold at FF, top | >= 0 | -10.3 ps final (flow's report); sign-off figures in `signoff/pending` | F2, T2 |
| lookups per cycle, slowest slice | 1.0 | 1.0 | bench workload |
| blocks per cycle, slowest slice | 1.0 | 1.0 | bench workload |
| latency, request to first descriptor | at most 8 cycles, no spread | 6 cycles in every run | bench, every run |
| withdrawn 256x128 shape | no instance at any level | none found in any netlist, DEF or database | `scripts/check_withdrawn_shape.py`, after F2 |
| slice cells | about 25,000 (range entries 8 to 24) | 24,868 synthesized at 21 entries, 29,858 final without fill | S1, F1 |
| top cells | about 14,000 | 25,407 synthesized, 36,231 routed | P7, D6 |
| slice outline and utilization | 1.3:1 at 53% | 1.301:1, 55.0% final (fill left out) | F1 |
| block outline | about 2.4:1 | 2.423:1 (639.90 x 264.06 um) | F2 |
| channels between slices | at most 12 um | 10.94 um | F2 |
| SLVT share | at most 25% | 1.9% slice, 1.1% top | F1, F2 |
| static IR drop | 3% per rail (1% slice, 2% top) | slice 0.65%; top in `signoff/pending` | F1, T2 |
| slice clock taps | within 15 ps at SS and FF | 3.0 ps SS, 2.7 ps FF | C4 |
| top registers with the taps | within 15 ps at SS and FF | 125.8 ps SS, 81.9 ps FF (missed) | C4 |
| power, slice, bench workload at TT | | 47.3 mW (estimate: typical-only SRAM views) | F1 |
| coverage, lines and branches | 90% | 99.4% and 98.4%; in CI | signoff coverage, top |
| mutants caught, top | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | signoff mutants |
| mutants caught, slice | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | signoff mutants |

RTL freeze is **not declared**. The RTL last changed at commit b97e487. The
top's sign-off run T2 misses the south-row descriptor outputs by 83 ps at SS
(review finding R10), on a top routed for one pass with no ECO; if a fully
routed top still misses, the review's fallback (one spine register on every
descriptor path, latency 7) is an RTL change, so the freeze waits for that
route.

Run names refer to `runs/runs.rst`. Known mutant survivors: a counter bit above
2^17 that no short run reaches, the APB direction register's hold path (the core
samples it within three core cycles, before an APB edge can change it), the
slice-reset term of the punt port gate (the slices and the spine leave reset in
the same cycle, so it changes nothing that a port shows), two pairwise length
compares of the range select, and two walker terms. Each is a weakness of the
tests, listed here and not yet answered by a better test.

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
had). `make signoff` rebuilds both levels to
GDS from a clean checkout, runs the sign-off command on each (the slice
first) and the project's own checks, and writes `build/signoff/summary.txt`.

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
