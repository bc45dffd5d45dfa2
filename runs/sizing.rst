Slice sizing
============

The group-range entry count (``RANGE_ENTRIES`` of ``mcr_slice``, 8 to 24
accepted) moves the slice's size most, so we synthesized the slice at four
counts with the project flow (``flow/synth.tcl``, ASAP7 LVT, delay mapping) and
took the count that comes nearest to the planned 25,000 cells a slice. The
figures are Yosys's cell counts of ``1_synth.v``, macros and clock gates
included, before scan swap, taps and repair.

=============== ======== ============ =========================
range entries   cells    area (um2)   against 25,000
=============== ======== ============ =========================
16              21,014   7,569        -16%
20              23,325   7,830        -7%
22              25,342   8,050        +1.4%
24              27,777   8,360        +11%
=============== ======== ============ =========================

Each entry adds about 580 cells: 69 flops, its prefix and VRF compare, and its
share of the pairwise length compare of the longest-prefix select, which grows
with the square of the count. The release uses 22 entries. The area column
includes the seven macros (4,916 um2).

The 16-entry run is the flow's first synthesis of the slice; the 20, 22 and 24
entry runs used copies of the same RTL with only the parameter's default
changed, in ``build/size/``.
