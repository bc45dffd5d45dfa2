Kendal-MCR memory map
=====================

Every table of a slice is built from ``fakeram_256x64`` macros, the 256-word,
64-bit single-port shape of the ASAP7 kit. Each macro sits behind the wrapper
``mcr_sram_256x64``, whose kit instance is ``u_macro``. A slice has seven of them
and the block 56. A 128-bit entry is held as two 64-bit words in two macros at
the same address. Every table keeps its 256 entries and the lookup keeps its
latency. The group-range entries and the hit bits are flops, whose images
the interface specification gives in "Entry images".

Rebank
------

The architecture was drawn around the 256x128 shape, which the memory release
withdraws.

============= ======= ================= ===================================
table         entries before            now, per slice
============= ======= ================= ===================================
(S,G) way 0   256     one 256x128       key word and data word, two 256x64
(S,G) way 1   256     one 256x128       key word and data word, two 256x64
(\*,G)        256     one 256x64        one 256x64, unchanged
OIF blocks    256     one 256x128       low word and high word, two 256x64
in a slice            4 macros          7 macros
in the block          32 macros         56 macros
============= ======= ================= ===================================

Macros in the layout
--------------------

The names below are the instance names of the final layouts. The slice's DEF
(run F3) names each macro by its path in the slice. The top's DEF (run F5)
places the eight slices as ``g_slice\[N\].u_slice``, with the brackets escaped
as DEF writes them, and holds no macro of its own, since the macros stand
inside the slice's layout. In the block a macro is therefore named by its
slice and its path in the slice, as timing reports write it, for example
``g_slice[4].u_slice/u_walker.u_oif_high.u_macro``.

=================================== ================ ======= ============ ================= ======
instance in the slice               table            table   image bits   origin (um)       orient
                                                     code
=================================== ================ ======= ============ ================= ======
``u_sg_way0.u_key.u_macro``         (S,G) way 0 key  0       ``[63:0]``   45.800, 9.096     MX
``u_sg_way0.u_data.u_macro``        (S,G) way 0 data 0       ``[127:64]`` 17.080, 9.096     R180
``u_sg_way1.u_key.u_macro``         (S,G) way 1 key  1       ``[63:0]``   92.240, 9.096     MX
``u_sg_way1.u_data.u_macro``        (S,G) way 1 data 1       ``[127:64]`` 63.520, 9.096     R180
``u_star.u_entry.u_macro``          (\*,G)           2       ``[63:0]``   118.960, 9.096    MX
``u_walker.u_oif_low.u_macro``      OIF low          3       ``[63:0]``   59.159, 64.872    R180
``u_walker.u_oif_high.u_macro``     OIF high         3       ``[127:64]`` 89.879, 64.872    MX
=================================== ================ ======= ============ ================= ======

The table code is the one that ``COMMAND[2:0]`` and ``tbl_table`` carry.
"Image bits" are the bits of the 128-bit entry image that APB writes and reads
(``DATA3:DATA0``). Word bit ``b`` of a macro holds image bit ``b`` of a low word
or ``64 + b`` of a high word. The origin is the lower-left corner of the
macro's 16.72 x 42.00 um outline in the slice's 148.23 x 113.95 um die, and
the DEF writes R180 as ``S`` and MX as ``FS``.

The slices stand in R0 in the top (run F5), south row first:

======================== ====== ======= =================
slice                    row    column  origin (um)
======================== ====== ======= =================
``g_slice[0].u_slice``   south  0       12.096, 4.992
``g_slice[1].u_slice``   south  1       171.264, 4.992
``g_slice[2].u_slice``   south  2       330.432, 4.992
``g_slice[3].u_slice``   south  3       489.600, 4.992
``g_slice[4].u_slice``   north  0       12.096, 153.024
``g_slice[5].u_slice``   north  1       171.264, 153.024
``g_slice[6].u_slice``   north  2       330.432, 153.024
``g_slice[7].u_slice``   north  3       489.600, 153.024
======================== ====== ======= =================

Addresses
---------

Every macro has 256 words and an 8-bit address. Both macros of an entry take
the same address. On a lookup the address comes from the hash stage in cycle
1 and, for OIF, from the walker. On a table command it is the entry or block
number in ``COMMAND[15:8]`` (``tbl_index`` at the slice).

=========== ===================================================== ===================
table       address on a lookup                                   address on a command
=========== ===================================================== ===================
(S,G) way 0 way 0 set hash                                        ``COMMAND[15:8]``
(S,G) way 1 way 1 set hash                                        ``COMMAND[15:8]``
(\*,G)      (\*,G) entry hash                                     ``COMMAND[15:8]``
OIF         the winner's head block, then each block's next block ``COMMAND[15:8]``
=========== ===================================================== ===================

The hashes are those of the interface specification ("Keys and hashes"). Its
example (S = 10.1.2.3, G = 239.1.1.1, VRF 0) reads address 0xE4 of both way 0
macros, 0x63 of both way 1 macros and 0xEE of the (\*,G) macro. A write
command goes to the same address in every slice, and a read goes to the slice
in ``COMMAND[18:16]``.

Words
-----

The macro address is the set, entry or block number: the way's hash for an
(S,G) way, the (\*,G) hash for the (\*,G) table, and the block number for OIF.
Word bits that no field uses are written as given and read back as stored.

(S,G) key word, either way:

=========== ============
word bits   field
=========== ============
[31:0]      group
[63:32]     source
=========== ============

(S,G) data word, either way:

=========== ====================
word bits   field
=========== ====================
[0]         valid
[8:1]       VRF
[20:9]      expected interface
[21]        assert flag
[22]        register flag
[30:23]     OIF head block
[63:31]     not used
=========== ====================

The VRF and the valid bit are part of the key compare but sit in the data word,
so that the key word holds both 32-bit addresses whole. The compare reads both
words in the same cycle, and this costs nothing.

(\*,G) word:

=========== ====================
word bits   field
=========== ====================
[0]         valid
[8:1]       VRF
[40:9]      group
[52:41]     expected interface
[53]        assert flag
[54]        register flag
[62:55]     OIF head block
[63]        not used
=========== ====================

OIF low word:

=========== =========================================================
word bits   field
=========== =========================================================
[59:0]      interfaces 0 to 4, 12 bits each, interface ``k`` at ``[12k+11:12k]``
[63:60]     count of valid interfaces
=========== =========================================================

OIF high word:

=========== =========================================================
word bits   field
=========== =========================================================
[35:0]      interfaces 5 to 7, interface ``5+k`` at ``[12k+11:12k]``
[43:36]     next block
[44]        last flag
[63:45]     not used
=========== =========================================================

For example, a block that holds interfaces 3, 9 and 40 and ends its list is
written with this image, and the two macros at the block's address then hold
the words below.

============ ===================== ===============================
register     value                 word
============ ===================== ===============================
``DATA0``    0x2800_9003           low word 0x3000_0000_2800_9003
``DATA1``    0x3000_0000           (interfaces 0 to 2, count 3)
``DATA2``    0x0000_0000           high word 0x0000_1000_0000_0000
``DATA3``    0x0000_1000           (last flag, next block 0)
============ ===================== ===============================

Access and latency
------------------

Both words of an entry share the address, ``enable`` and ``write`` of their
macros, which are driven by the same nets. A write therefore changes
both words in the same macro cycle, and a lookup never sees half an entry. A
read enables both macros in the same cycle, and the kit's macros give read data
only in the cycle after an enabled read, so both words arrive together in the
next cycle and are used only then.

=============================================== ====================================
lookup step                                     cycle
=============================================== ====================================
request accepted at the south edge              0
address and enable to the five lookup macros    1
key, data and (\*,G) words read and compared    2
resolve, job register loaded                    3
address and enable to both OIF macros           4
low and high words read, descriptor registered  5
first descriptor at the north edge              6
=============================================== ====================================

The rebank adds no cycle, and the uncontended latency stays at 6 cycles,
against the bound of 8 in the requirements.

Measured latency
~~~~~~~~~~~~~~~~

The testbench times every uncontended forward from cycle 0 to its first
descriptor at the north edge. At the end of a run it prints the count and the
range in a ``NOTE`` line and the largest latency as ``FIGURE latency_cycles``,
but only if the run had an uncontended forward. The sign-off command runs the
twelve bench runs on the RTL in its bench check, and on the synthesized and
final netlists in its gate-level check, each netlist with four initial-value
settings (``seed1``, ``seed2``, ``seed3`` and ``ones``).

=========================================== ============== =========== ============ =========
netlist simulated                           run            runs with   uncontended  latency
                                                           the figure  forwards     (cycles)
=========================================== ============== =========== ============ =========
RTL                                         F3, bench      10 of 12    27,743       6
RTL                                         T4, bench      10 of 12    29,999       6
final slice netlist in every slice, RTL top F3, gate level 40 of 48    110,261      6
final top netlist of F5, RTL slices         T4, gate level 40 of 48    119,285      6
RTL                                         S6, bench      10 of 12    29,999       6
final slice netlist in every slice, RTL top S6, gate level 40 of 48    119,285      6
RTL                                         T6, bench      10 of 12    29,999       6
final top netlist of F7, RTL slices         T6, gate level 40 of 48    119,285      6
final top netlist of F8, RTL slices         T7, gate level 48 of 48    not counted  6
=========================================== ============== =========== ============ =========

Every run that prints the figure prints 6, with no spread, and every run
passes. The synthesized netlists of both levels give the same 6 in 40 of 48
runs each. The ``apb_regs`` and ``punt_bucket`` runs print no latency figure on
any netlist, the RTL included, because neither has an uncontended forward to
time. F3's bench predates the checks that runs B1 and B2 added, which is why
its ``fence`` and ``rpf`` runs count fewer forwards than T4's and S6's. S6 is
the slice's sign-off run on F6, the final slice of the release build RL1, whose
synthesized netlist also gave 6 in 40 of 48 runs; S7 repeated it in RL2.
T6 is the top's sign-off run on F7, the final top of the release build RL2.
T7 is the top's sign-off run on F8, the final top after the second ECO pass
(RL3): all 48 gate-level runs (12 tests from four starting states) passed,
and its figures read a latency of 6 cycles at least and at most; the forwards
and the runs that print the figure were not tallied for it.
T10, the top's sign-off run on F10, passed its bench and its gate-level runs
(16 and 24 items) with a latency of 6 cycles and no spread; its runs were not
tallied here either. T14, the top's sign-off run on F14, and S9, the slice's on
F6 again, passed their benches and gate-level runs (16 and 24, 15 and 24
items) with the same figures (``bench_latency_cycles=6``,
``latency_spread_cycles=0``); their runs were not tallied either.
Note that no run
simulates the two final netlists together. T4's and T6's gate-level runs take the slices
from the RTL, as ``signoff/kendal_mcr.toml`` models ``mcr_slice``, and F3's take
the top from the RTL.

Because the kit's simulation model ORs a write into the old word, the project
keeps its own model (``sim/fakeram_256x64.v``) with whole-word writes. Like the
kit's, it returns the old word after a write and unknown data after a disabled
cycle.
After a core reset every word of the seven macros is written with zero, one
address a cycle for 256 cycles, and no lookup reads an unwritten word.

Withdrawn shape
---------------

The RTL names only ``fakeram_256x64``, and only inside ``mcr_sram_256x64``.
The flow's technology set-up lists the SRAM views it reads (the LEF and the
Liberty of ``fakeram_256x64``) by name instead of taking every fakeram of the
platform, so ``fakeram_256x128`` is in no library that synthesis or layout can
map to. The floorplan stage stops if the withdrawn master is loaded at all, and
its macro placement refuses any master that is not an allowed SRAM. The
project's withdrawn-shape check (``scripts/check_withdrawn_shape.py``) then
reads the netlists, DEF files and databases of both levels and fails if any of
them names ``fakeram_256x128``.

On the release build RL3 it passed on all 28 files that it reads: every
stage database of both levels, the synthesized and final netlists and DEF of
each, and the netlists of both levels' views (slice F6, top F8; RL2 on F7
alike). The excerpt
is ``runs/withdrawn_shape.txt``. The check reads no LEF, Liberty, SPEF or
GDS, so the abstracts and timing views and the two GDS files were not checked
by it.
