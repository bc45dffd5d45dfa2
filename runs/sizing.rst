Slice sizing
============

The group-range entry count (``RANGE_ENTRIES`` of ``mcr_slice``, 8 to 24
accepted) moves the slice's size most, so the slice was synthesized at several
counts with the project flow (``flow/synth.tcl``, ASAP7 LVT, delay mapping), and
the release takes the count that comes nearest to the planned 25,000 cells a slice. The
figures are Yosys's cell counts of ``1_synth.v``, macros and clock gates
included, before scan swap, taps and repair.

=============== ======== ===================
range entries   cells    against 25,000
=============== ======== ===================
8               16,900   -32%
16              21,014   -16%
20              23,325   -7%
21              24,868   -0.5%
22              25,342   +1.4%
24              27,777   +11%
=============== ======== ===================

Each entry adds about 500 to 600 cells: 69 flops, its prefix and VRF compare,
and its share of the pairwise length compare of the longest-prefix select,
which grows with the square of the count. The release uses 21 entries. The first
setting was 22, from a sweep that skipped 21; it moved to 21 once that count was
known. Placement adds about 4% (repair buffers and scan), which the count
above leaves out: the 22-entry slice placed at 26,430 cells.

The 16-entry run is the flow's first synthesis of the slice. The other runs
used copies of the same RTL with only the parameter's default changed.
