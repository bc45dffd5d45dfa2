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

![placed slice](runs/img/slice_place_r22.png)

The picture is the slice after placement, with 22 range entries (run P3 in `runs/runs.rst`): the
(S,G), (*,G) and OIF macros in grey, cells coloured by unit.

## Status

**Not signed off.** The specification, RTL, testbench, constraints, and both
levels through placement are done. The slice has its clock tree and global
route; its detailed routing, the top's clock tree and routing, the GDS of both
levels and their whole sign-off runs are still open. `signoff/pending` lists
every open item with its figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice at SS with 5% OCV and 28 ps uncertainty | 943 ps, WNS >= 0 | +1.1 ps placed, +4.4 ps after the tree, -6.8 ps at global route | P3, C1, G1 |
| core clock, top at SS | 943 ps, WNS >= 0 | -274 ps placed; the cause is fixed in the RTL, not yet rerun | P4 |
| hold at FF, slice | >= 0 | +1.4 ps at global route | G1 |
| lookups per cycle, slowest slice | 1.0 | 1.0 | bench workload |
| blocks per cycle, slowest slice | 1.0 | 1.0 | bench workload |
| latency, request to first descriptor | at most 8 cycles, no spread | 6 cycles in every run | bench, every run |
| withdrawn 256x128 shape | no instance at any level | none found | `scripts/check_withdrawn_shape.py` |
| slice cells | about 25,000 (range entries 8 to 24) | 24,868 synthesized at 21 entries | S1, runs/sizing.rst |
| top cells | about 14,000 | 25,325 synthesized | P4 |
| slice outline and utilization | 1.3:1 at 53% | 1.298:1, 52.6% placed | P3 |
| block outline | about 2.4:1 | 2.39:1 | P4 |
| channels between slices | at most 12 um | 10.2 um | P4 |
| SLVT share | at most 25% | 0.2% slice, 0.9% top | P3, P4 |
| static IR drop | 3% per rail (1% slice, 2% top) | not yet measured | |
| slice clock taps and top registers | within 15 ps at SS and FF | not yet built | |
| coverage, lines and branches | 90% | 99.4% and 98.4% | signoff coverage, top |
| mutants caught, top | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | signoff mutants |
| mutants caught, slice | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | signoff mutants |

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
content of its inputs changes. Three settings shorten a run and are recorded
in the stamps of the stages they touch: `SLICE_VIEWS_FROM=<stage>` gives the
top the slice's views from an earlier slice stage, `ROUTE_END_ITER_<level>=N`
stops a level's detailed routing after pass N, and `ECO_PASSES=N` runs only
the first N of the three ECO passes. `make signoff` rebuilds both levels to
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
