Kendal-MCR interface
====================

This page defines what is seen at the ports and registers of the block
(``kendal_mcr``) and of its hardened slice (``mcr_slice``). It is written so that
the design can be verified from it alone. Where two requests can meet on one
address or resource, the outcome is stated, or the order is stated to be free.

Conventions
-----------

All core-side ports are synchronous to ``clk`` (943 ps). The APB ports are
synchronous to ``apb_pclk`` (5 ns), which is asynchronous to ``clk``. A
valid/ready transfer completes at a rising edge of its clock at which both
valid and ready are high. Slice ``i`` (0 to 7) of a top-level bus occupies bits
``[i*W +: W]``, where ``W`` is the width of the slice's field. Slices 0 to 3 form
the south row (columns 0 to 3 from west to east) and slices 4 to 7 the north
row, with slice ``i+4`` above slice ``i``.

Bit fields are written ``[msb:lsb]``. "Set" is 1 and "clear" is 0. Every
register resets to the value given in its table.

Top-level ports
---------------

Lookup request, south edge (one interface a slice)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request carries 112 bits of information.

============== ===== ====== ==========================================================
port           width dir    meaning
============== ===== ====== ==========================================================
req_valid      8     in     request valid, one bit a slice
req_ready      8     out    slice accepts a request in this cycle
req_vrf        64    in     8 bits a slice: VRF of the packet, part of every key
req_source     256   in     32 bits a slice: IPv4 source address (S)
req_group      256   in     32 bits a slice: IPv4 destination group (G)
req_iif        96    in     12 bits a slice: incoming interface
req_handle     192   in     24 bits a slice: packet handle, returned in descriptors and punts
req_class      16    in     2 bits a slice: traffic class, returned in descriptors
req_direct     8     in     the source is on a subnet directly attached to ``req_iif``
req_dr         8     in     this router is the designated router on ``req_iif``
============== ===== ====== ==========================================================

Per slice: 8 + 32 + 32 + 12 + 24 + 2 + 1 + 1 = 112 bits.

Descriptor credit link, north edge (one link a slice)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor carries 128 bits: one OIF block with the request's handle and class.

================ ===== ==== ===========================================================
port             width dir  meaning
================ ===== ==== ===========================================================
desc_valid       8     out  a descriptor is sent in this cycle (no ready; it spends a credit)
desc_handle      192   out  24 bits a slice: ``req_handle`` of the lookup
desc_class       16    out  2 bits a slice: ``req_class`` of the lookup
desc_first       8     out  first block of the list
desc_last        8     out  last block of the list (block's last flag, or forced)
desc_count       32    out  4 bits a slice: number of valid interfaces, 0 to 8, taken from the block
desc_oif         768   out  96 bits a slice: interfaces 0 to 7, interface ``k`` at ``[12k+11:12k]``
desc_link_reset  8     out  the link is in reset; the receiver must return no credit while it is high
desc_credit      8     in   one credit returned in this cycle
================ ===== ==== ===========================================================

Per slice: 24 + 2 + 1 + 1 + 4 + 96 = 128 bits. While ``desc_valid`` is low the
descriptor fields hold the last descriptor sent (unknown before the first after a core reset). ``desc_oif`` carries all eight
fields of the block as written; fields at and above ``desc_count`` carry no
meaning for the receiver but are sent unchanged. A count above 8 is sent as
written.

Punt port, west edge
~~~~~~~~~~~~~~~~~~~~

One merged port for all slices. A punt carries 96 bits.

============ ===== ==== ==============================================================
port         width dir  meaning
============ ===== ==== ==============================================================
punt_valid   1     out  punt valid
punt_ready   1     in   receiver accepts the punt
punt_reason  1     out  0: assert punt; 1: register trap
punt_slice   3     out  slice that raised it
punt_vrf     8     out  ``req_vrf``
punt_handle  24    out  ``req_handle``
punt_source  32    out  ``req_source``
punt_group   28    out  ``req_group[27:0]``; an IPv4 group always has ``[31:28]`` = 1110
============ ===== ==== ==============================================================

1 + 3 + 8 + 24 + 32 + 28 = 96 bits. The punted packet's incoming interface and
class are held by the ingress pipeline with the handle. A punt holds
``punt_valid`` and its fields until ``punt_ready``, or until a core reset closes
the port.

APB, west edge
~~~~~~~~~~~~~~

AMBA APB with ``pready`` and ``pslverr``. A transfer starts in the access phase
(``apb_psel`` and ``apb_penable`` both high) and ends at the rising edge of
``apb_pclk`` at which ``apb_pready`` is high.

=========== ===== ==== =========================================================
port        width dir  meaning
=========== ===== ==== =========================================================
apb_pclk    1     in   APB clock, 200 MHz
apb_presetn 1     in   APB reset, active low, asynchronous assertion
apb_psel    1     in   select
apb_penable 1     in   enable (access phase)
apb_pwrite  1     in   1: write, 0: read
apb_paddr   12    in   byte address; bits [1:0] are ignored
apb_pwdata  32    in   write data
apb_prdata  32    out  read data, valid with ``apb_pready``
apb_pready  1     out  transfer ends
apb_pslverr 1     out  transfer failed, valid with ``apb_pready``
=========== ===== ==== =========================================================

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

========= ===== ==== =====================================================================
port      width dir  meaning
========= ===== ==== =====================================================================
clk       1     in   core clock, 1.06 GHz
rst_n     1     in   core reset, active low, asynchronous assertion
scan_en   1     in   scan shift enable; also opens every clock gate
test_mode 1     in   test mode: the synchronized resets are replaced by their ports
scan_in   34    in   chains 0 to 31: slice ``i`` chain ``c`` on bit ``4i+c``; 32: top ``clk``; 33: top ``apb_pclk``
scan_out  34    out  as ``scan_in``
========= ===== ==== =====================================================================

``scan_en`` and ``test_mode`` are 0 in functional operation.

Slice ports
-----------

The slice has the ``req_*`` and ``desc_*`` ports of one pipeline with the
widths above for one slice, plus the following.

=================== ===== ==== ==============================================================
port                width dir  meaning
=================== ===== ==== ==============================================================
clk                 1     in   core clock
rst_n               1     in   synchronous reset from the spine, active low
tbl_valid           1     in   table command valid (broadcast)
tbl_sel             1     in   this slice is the target of a read or a hit-bit clear
tbl_op              2     in   0: write, 1: read, 2: hit-bit clear, 3: walk fence
tbl_table           3     in   0: (S,G) way 0, 1: (S,G) way 1, 2: (\*,G), 3: OIF, 4: range, 5: hit bits
tbl_index           8     in   entry, block or hit-bit group
tbl_wdata           128   in   entry image (write) or clear mask in ``[31:0]`` (hit-bit clear)
tbl_rvalid          1     out  read data valid, one cycle
tbl_rdata           128   out  entry image; zero when ``tbl_rvalid`` is low
tbl_init_done       1     out  the clear after reset has finished
tbl_fence_done      1     out  no job accepted before the last fence is still walking; high after reset
punt_valid          1     out  punt valid
punt_ready          1     in   spine accepts the punt
punt_reason         1     out  as at the top
punt_vrf            8     out  as at the top
punt_handle         24    out  as at the top
punt_source         32    out  as at the top
punt_group          28    out  as at the top
evt_lookup          1     out  a lookup was resolved
evt_forward         1     out  the lookup forwards (a job was queued)
evt_assert          1     out  the lookup raised an assert punt
evt_register        1     out  the lookup raised a register trap
evt_drop            1     out  the lookup was dropped
evt_punt_drop       2     out  a punt was dropped at the full punt queue; bit 0 assert, bit 1 register
evt_list_cut        1     out  a list was cut at its 256th block
evt_credit_excess   1     out  a returned credit was dropped because the counter was full
scan_en             1     in   as at the top
test_mode           1     in   as at the top
scan_in             4     in   the slice's four chains
scan_out            4     out  the slice's four chains
=================== ===== ==== ==============================================================

Event outputs are one-cycle pulses, registered in the slice. The events of a
lookup, ``evt_punt_drop`` included, pulse in the cycle of its ``evt_lookup``.
The spine counts them (see `Counters`_).

Lookup
------

Keys and hashes
~~~~~~~~~~~~~~~

``fold8(x)`` is the XOR of the four bytes of a 32-bit value, and ``rotl8(b, n)``
rotates a byte left by ``n`` bits. For a request with VRF ``V``, source ``S``
and group ``G``:

==================== =============================================================
index                function
==================== =============================================================
(S,G) way 0 set      ``fold8(S) ^ fold8(G) ^ V``
(S,G) way 1 set      ``rotl8(fold8(S), 1) ^ rotl8(fold8(G), 3) ^ rotl8(V, 5)``
(\*,G) entry          ``fold8(G) ^ V``
==================== =============================================================

Software places an (S,G) entry in either way at the set given by that way's
hash, and a (\*,G) entry at its hash. Example: S = 10.1.2.3 (0x0A010203), G =
239.1.1.1 (0xEF010101), V = 0: ``fold8(S)`` = 0x0A, ``fold8(G)`` = 0xEE, way 0 set
0xE4, way 1 set ``rotl8(0x0A,1) ^ rotl8(0xEE,3)`` = 0x14 ^ 0x77 = 0x63, (\*,G)
entry 0xEE.

Match
~~~~~

* An (S,G) way hits when its entry is valid and its VRF, source and group equal
  the request's. If both ways hit, way 0 wins.
* The (\*,G) table hits when its entry is valid and its VRF and group equal the
  request's.
* A range entry hits when it is valid, its VRF equals the request's, and the top
  ``len`` bits of its prefix equal those of the group (``len`` 0 matches every
  group). Of the hitting entries, the longest ``len`` wins, and among equal
  lengths the lowest entry number. A ``len`` above 32 acts as 32 in the match
  and in the choice of the longest.

The winner is the (S,G) hit if there is one, else the (\*,G) hit, else the range
hit, else there is none.

Outcome
~~~~~~~

Let ``hit`` say that a winner exists, ``rpf`` that the winner's expected
interface equals ``req_iif``, ``A`` and ``R`` the winner's assert and register
flags, and ``fhm`` (first-hop miss) that ``req_direct`` and ``req_dr`` are both
set and no (S,G) way hit.

===== ===== === === ===== ============================== ==================
hit   rpf   A   R   fhm   outcome                        event
===== ===== === === ===== ============================== ==================
0     \-    \-  \-  0     drop                           drop
0     \-    \-  \-  1     register trap                  register
1     1     x   0   0     forward                        forward
1     1     x   1   x     forward and register trap      forward, register
1     1     x   0   1     forward and register trap      forward, register
1     0     1   x   x     assert punt                    assert
1     0     0   1   x     register trap                  register
1     0     0   0   1     register trap                  register
1     0     0   0   0     drop                           drop
===== ===== === === ===== ============================== ==================

A lookup raises at most one punt. A matching register-flagged entry both
forwards and traps, because local receivers and the rendezvous point both need
the packet. Every lookup gives exactly one ``evt_lookup`` and at least one of
forward, assert, register or drop, as in the last column.

The winning entry's hit bit is set, whatever the outcome.

Forwarding walks the OIF list that starts at the winner's head block. Each
block becomes one descriptor.

Latency
~~~~~~~

Cycle 0 is the cycle in which ``req_valid`` and ``req_ready`` are both high at
the block's south edge. An uncontended forward gives its first descriptor
(``desc_valid`` with ``desc_first``) in cycle 6, and its later blocks follow
at most one every two cycles. A lookup is uncontended when, as its job reaches
the walker in cycle 4, the job queue is empty, a walker context is free, a
credit is free, no OIF table command is waiting, and no running list is holding
a lost slot. Every uncontended forward has exactly this latency. A contended one
is later, never earlier. A punt leaves the slice's punt queue in cycle 4 at the
earliest; punt latency to the west port is not bounded.

Acceptance
~~~~~~~~~~

``req_ready`` is driven from a register in the slice and gated at the top (see
`Resets`_). A slice drops ``req_ready``:

* during the table clear after a core reset (256 cycles and more);
* in the cycle before a lookup-table write or read uses its macro (one cycle
  per command);
* while the job queue cannot take the jobs of every lookup already in the
  pipeline (queue depth 8; ready low at 4 or more entries, counting a job that
  enters the queue in the same cycle).

A slice accepts one lookup a cycle otherwise. Punts never lower ``req_ready``.

OIF walk and credit link
------------------------

The walker has two list contexts that share the OIF macros. A context reads one
block every two cycles; together they read one block a cycle. Slot priority in
each cycle, highest first:

1. an OIF table command (write or read);
2. a running list that was due and has not issued, for want of a slot or a
   credit (it holds its pointer);
3. the first block of a new list;
4. a running list whose pointer is due.

A read takes a credit in the cycle it is issued. With no credit, nothing but a
table command is issued. A list that lost a slot keeps priority until it has
issued, so a steady stream of new lists can never starve a running one.

Each context counts the blocks of its list. On the 256th block it forces
``desc_last`` and ends the list, so a looping or unwritten list ends. It pulses
``evt_list_cut`` when that block's own last flag is clear, so a list of exactly
256 blocks that ends itself counts no cut.

Lists start in the order in which their lookups were accepted.

Descriptor order: the blocks of one list leave in list order. Blocks of the two
contexts interleave, in the order in which their reads were issued. A later
lookup's list can finish before an earlier one's.

Credits
~~~~~~~

The link starts with zero credits after a core reset. ``desc_link_reset`` is
high from the first cycle of the core reset until 64 cycles after the slice
leaves reset. While it is high, ``desc_credit`` is discarded. The receiver must
return one credit for each free entry only after ``desc_link_reset`` falls, and
one for each entry it frees after that. A credit may be returned every cycle.

The slice supports a receiver of up to 32 entries. With 32 entries it sustains
one block a cycle when a credit returns at most 29 cycles after the descriptor
that freed it (cycle of ``desc_valid`` to cycle of ``desc_credit``, both at the
north edge). The other three cycles of the 32 are spent inside the slice, from
the read that takes the credit to ``desc_valid``, and in the credit's input
register. The credit counter holds at most 32; a credit that finds it full is
dropped and pulses ``evt_credit_excess``, even when a read takes a credit in the
same cycle.

On ``desc_link_reset`` the receiver discards every list whose last descriptor
it has not received; the packets are lost with the reset.

Walk fence
~~~~~~~~~~

A fence command (``tbl_op`` 3, broadcast) marks every forward job accepted
before it or in the cycle in which it arrives. ``tbl_fence_done`` falls in the cycle after the command arrives and
rises once every marked job has sent its last descriptor (at once if there is
none). A fence that arrives while one is pending is ignored. Software moves an
entry to a new list, fences, and frees the old blocks only when every slice
reports done (register ``STATUS``). Jobs accepted after the fence never delay
it.

Table commands
--------------

Commands arrive on ``tbl_*``, at least 16 cycles apart; the top keeps that
spacing whatever the APB timing. A slice completes each within 8 cycles of its
arrival.

=================== =========================================================================
command             effect in a slice
=================== =========================================================================
write (S,G), (\*,G)  both words of the entry are written in one macro cycle, two or more cycles after arrival; ``req_ready`` is low in the cycle before
write OIF           both words of the block are written in one walker slot
write range         the entry's flops are written; a lookup in its hash cycle sees old or new, never a mix
read                the selected slice returns the image on ``tbl_rdata`` with ``tbl_rvalid``
hit-bit clear       the selected slice clears the bits of group ``tbl_index`` that are set in ``tbl_wdata[31:0]``
fence               see `Walk fence`_
=================== =========================================================================

A lookup accepted in cycle 0 sets its hit bit at the end of cycle 3. A range
write, a hit-bit read and a hit-bit clear act in the cycle after the command
arrives at the slice, and a range entry holds its new image from the end of
that cycle, so a lookup whose hash cycle is that cycle or earlier sees the old
entry. An OIF command takes the walker slot in the cycle after it arrives.

Where requests meet
~~~~~~~~~~~~~~~~~~~

========================================== ================================================================
case                                       outcome
========================================== ================================================================
lookup-table write against lookups         a lookup accepted before the blocked cycle sees the whole old entry; from the cycle after it, the whole new one
OIF write against a walk of that block     the walk reads the whole old or the whole new block, by slot order
range-entry write against lookups          a lookup whose hash cycle is before the write's cycle sees the old entry, later ones the new
hit-bit read against a set                 the read returns the group as it stood before that cycle's set
hit-bit set and clear in one cycle         the set wins: the bit stays set
two contexts' descriptors                  per list in order; between lists free (slot order)
punts of several slices                    per slice in order; between slices free
credit returned in reset                   discarded while ``desc_link_reset`` is high
fence against traffic                      done depends only on jobs accepted before the fence reached the slice
table command during the clear after reset never happens: the APB side is not ready until every slice's clear is done
========================================== ================================================================

A write reaches the columns one cycle apart, so slices in different columns can
switch from the old to the new entry in different cycles.

Entry images
------------

Images are 128 bits, ``DATA3:DATA0`` in the register map. Bits not listed are
written as given and read back as stored for SRAM tables, and read as zero for
range entries.

(S,G) entry, either way: ``[63:0]`` is the key word and ``[127:64]`` the data word.

======== ================= 
bits     field
======== =================
[31:0]   group
[63:32]  source
[64]     valid
[72:65]  VRF
[84:73]  expected interface
[85]     assert flag
[86]     register flag
[94:87]  OIF head block
======== =================

(\*,G) entry: one word, ``[63:0]``; ``[127:64]`` is ignored and reads as zero.

======== =================
bits     field
======== =================
[0]      valid
[8:1]    VRF
[40:9]   group
[52:41]  expected interface
[53]     assert flag
[54]     register flag
[62:55]  OIF head block
======== =================

OIF block: ``[63:0]`` is the low word and ``[127:64]`` the high word.

========== ==========================
bits       field
========== ==========================
[59:0]     interfaces 0 to 4, 12 bits each, interface 0 at [11:0]
[63:60]    count of valid interfaces
[99:64]    interfaces 5 to 7
[107:100]  next block
[108]      last flag
========== ==========================

Range entry ``n`` (0 to ``RANGE_ENTRIES`` - 1):

======== =================
bits     field
======== =================
[0]      valid
[8:1]    VRF
[40:9]   group prefix
[46:41]  prefix length
[58:47]  expected interface
[59]     assert flag
[60]     register flag
[68:61]  OIF head block
======== =================

Hit bits: bit ``b`` of the slice's hit vector is (S,G) way ``w`` set ``s`` for
``b = 256w + s``, (\*,G) entry ``e`` for ``b = 512 + e``, and range entry ``n`` for
``b = 768 + n``, so up to 32 range entries fit. Group ``g`` (0 to 24) holds bits ``32g`` to ``32g+31``; a hit
read returns the group in ``[31:0]`` and zero above (``tbl_rdata``, and
``RDATA1`` to ``RDATA3``).

After a core reset every SRAM word is zero, every range entry and hit bit is
clear, and so every lookup misses.

Registers
---------

32-bit registers on APB. An access to an address not listed, a write to a
read-only register, or a command that the table below does not allow ends with
``apb_pslverr`` and changes nothing; a failed read returns zero. A read of
``FENCE`` or ``COMMAND`` returns zero.

====== ================ ==== ============= ===========================================================
offset name             type reset         fields
====== ================ ==== ============= ===========================================================
0x000  ID               RO   0x4B4D4301    block identifier
0x004  STATUS           RO   \-            [0] core ready; [1] fence pending; [15:8] fence done per slice
0x008  FENCE            WO   \-            a write starts a walk fence in every slice
0x010  DATA0            RW   0             entry image [31:0]
0x014  DATA1            RW   0             entry image [63:32]
0x018  DATA2            RW   0             entry image [95:64]
0x01C  DATA3            RW   0             entry image [127:96]
0x020  COMMAND          WO   \-            [2:0] table; [4:3] op (0 write, 1 read, 2 hit-bit clear); [15:8] index; [18:16] slice
0x030  RDATA0           RO   0             last read image [31:0]
0x034  RDATA1           RO   0             [63:32]
0x038  RDATA2           RO   0             [95:64]
0x03C  RDATA3           RO   0             [127:96]
0x040  ASSERT_RATE      RW   0x10000       [16:0] tokens added per cycle, in units of 2^-16
0x044  ASSERT_DEPTH     RW   16            [15:0] bucket size in tokens
0x048  REGISTER_RATE    RW   0x10000       as ASSERT_RATE
0x04C  REGISTER_DEPTH   RW   16            as ASSERT_DEPTH
0x050  PUNT_PASSED      CNT  0             punts sent on the punt port
0x054  BUCKET_DROP_A    CNT  0             assert punts dropped by the bucket
0x058  BUCKET_DROP_R    CNT  0             register traps dropped by the bucket
0x100  slice counters   CNT  0             slice ``i`` counter ``k`` at 0x100 + 0x40i + 4k
====== ================ ==== ============= ===========================================================

Type CNT: a read returns the count, and a write of any value clears it. An
event in the same cycle as the clear is counted, so the count then reads 1.

STATUS[0] is set once the core is ready. Because an access while the core is
not ready ends with ``apb_pslverr``, software sees a core that is not ready as
that error rather than as a zero in this bit. STATUS[1] is set by a FENCE write
and clears when all eight slices report done. A FENCE write while STATUS[1] is
set ends with ``apb_pslverr`` and changes nothing. A RATE or DEPTH write takes
effect in the bucket's next update, one cycle after the write reaches the core.

COMMAND: a write ends only when the command is done, so a read of RDATA after a
read command returns its image. A write command goes to every slice (the slice
field is ignored). A read or a hit-bit clear goes to the slice named. Allowed:
write and read of tables 0 to 4, read of table 5, and hit-bit clear of table 5.
Index limits: range 0 to ``RANGE_ENTRIES`` - 1 (21 entries in this
release), hit group 0 to 24, others 0 to 255. A clear takes
its mask from DATA0.

Counters
~~~~~~~~

Each counter is 32 bits and wraps.

== ================= =============================================
k  name              counts
== ================= =============================================
0  LOOKUPS           ``evt_lookup``
1  FORWARDS          ``evt_forward``
2  ASSERTS           ``evt_assert``
3  REGISTERS         ``evt_register``
4  DROPS             ``evt_drop``
5  PUNT_DROP_A       ``evt_punt_drop[0]``
6  PUNT_DROP_R       ``evt_punt_drop[1]``
7  LIST_CUTS         ``evt_list_cut``
8  CREDIT_EXCESS     ``evt_credit_excess``
== ================= =============================================

For every slice, assert plus register punts raised equal punts that reached the
spine plus ``PUNT_DROP_A`` and ``PUNT_DROP_R``; at the top, punts that reached the
head equal ``PUNT_PASSED`` plus the two bucket drops.

Punts and token buckets
-----------------------

Each slice queues its punts (4 entries). A punt that finds the queue full is
dropped, even when the head leaves in that cycle, and counted by reason;
lookups never wait for punts. The spine merges
the slices' punts with one round-robin arbiter per column, chained from column
3 toward the west port. At the head, each reason has a token bucket: a 16.16
fixed-point count that gains ``RATE`` every cycle up to ``DEPTH`` tokens. A
count above a lowered ``DEPTH`` is cut to ``DEPTH`` in the next update. A punt
that finds at least one token takes one and waits for ``punt_ready``; one that
finds none is dropped and counted. The buckets are full after reset.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

The core reset is captured asynchronously and then synchronized to ``clk``, in
its assertion as well as its release. It takes effect at the third or fourth
rising edge of ``clk`` after ``rst_n`` falls (the fourth when the fall comes too
close to an edge for the first synchronizer stage); that edge is called the reset
edge. A transfer at the reset edge still completes, and none completes after it.
The reset is held inside for at least 16 cycles, however short the pulse at ``rst_n``, and
then spread to the slices over a register pipeline of the same depth to every
slice, so all slices enter and leave reset in the same cycle. The port gates are registers
clocked by ``clk``: ``req_ready``, ``desc_valid`` and ``punt_valid`` are low,
and ``desc_credit`` is ignored, from the cycle after the reset edge, which is no
later than the first cycle in which any logic behind them is in reset, and they
stay so until every slice has left reset. The slices enter reset three cycles
after the reset edge (their registers take the reset at the third edge after
the reset edge). ``desc_link_reset`` is high over the same span and 64
cycles more. Because the port gates are registers, no port output changes
between clock edges, so a receiver that is not in reset never samples a moving
edge.

Everything in flight is lost: lookups, jobs, lists, punts and credits. Every
SRAM word is cleared afterwards (256 cycles, ``req_ready`` low), the range
entries, hit bits, buckets, counters and registers return to their reset
values, and the APB side reports the core not ready until the clear is done.

An APB access that is in progress when the core is reset ends with
``apb_pslverr``, unless the core had already answered it; its effect is then
undone by the reset like any other. One that starts while the core is not ready ends with
``apb_pslverr`` after one wait state, without waiting for the core. No access is lost, repeated or answered with another's data.

APB reset alone
~~~~~~~~~~~~~~~

The APB reset is taken into the ``apb_pclk`` domain like the core reset: it
takes effect at the third or fourth rising edge of ``apb_pclk`` after
``apb_presetn`` falls (the APB reset edge), and an access can still end at that
edge. ``apb_pready`` is low after the APB reset edge and until at least the
eighth rising edge after ``apb_presetn`` rises, however short the pulse. An
access in that time waits and is then served normally. A core operation already started by an access that the
APB reset cut off is completed by the core; its response is discarded. The core
side and its tables are not affected.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup offered in the first cycle in which ``req_ready`` is high is accepted.
An APB access in the first cycle after ``apb_presetn`` rises waits as above and
completes. An APB access in the first cycle after the core is ready completes
normally.
