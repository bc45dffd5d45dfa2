Kendal-MCR memory map
=====================

Every table of a slice is built from ``fakeram_256x64`` macros, the 256-word,
64-bit single-port shape of the ASAP7 kit. Each macro sits behind the wrapper
``mcr_sram_256x64``, whose kit instance is ``u_macro``. A slice has seven of them
and the block 56. A 128-bit entry is held as two 64-bit words in two macros at
the same address. Every table keeps its 256 entries and the lookup keeps its
latency.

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

The macros of a slice, by instance:

========================================== ==================== ========================
instance                                   table                image bits
========================================== ==================== ========================
``u_sg_way0.u_key.u_macro``                (S,G) way 0 key      ``[63:0]``
``u_sg_way0.u_data.u_macro``               (S,G) way 0 data     ``[127:64]``
``u_sg_way1.u_key.u_macro``                (S,G) way 1 key      ``[63:0]``
``u_sg_way1.u_data.u_macro``               (S,G) way 1 data     ``[127:64]``
``u_star.u_entry.u_macro``                 (\*,G)               ``[63:0]``
``u_walker.u_oif_low.u_macro``             OIF low              ``[63:0]``
``u_walker.u_oif_high.u_macro``            OIF high             ``[127:64]``
========================================== ==================== ========================

In the block each name sits below ``g_slice[i].u_slice``. "Image bits" are the
bits of the 128-bit entry image that APB writes and reads (``DATA3:DATA0``), as
the interface specification gives them in "Entry images". Word bit ``b`` of a
macro holds image bit ``b`` of a low word or ``64 + b`` of a high word.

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

=============================================== ====================================
latency figure                                  value
=============================================== ====================================
designed latency                                6 cycles
bound                                           8 cycles
measured latency (bench, every run)             6 cycles, no spread (``FIGURE latency_cycles``)
=============================================== ====================================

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
reads every netlist and database at both levels and fails if any of them names
``fakeram_256x128``.
