Kendal-MCR plan
===============

Kendal-MCR is the PIM-SM multicast replication lookup of the forwarding ASIC.
One block (``kendal_mcr``) serves eight ingress pipelines. Each pipeline has a
slice (``mcr_slice``), which takes one lookup request a cycle on the south
edge, finds the winning (S,G), (\*,G) or group-range entry, checks the packet's
incoming interface against it, and walks the entry's OIF list onto a credit
link on the north edge, one 128-bit descriptor a block. Punts and table access
go through a spine of shared logic between the two rows of slices, which holds
the APB slave and its clock crossing, the table-write broadcast, the punt
arbiters and token buckets, and the per-slice counters.

The block is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V and 100 C.
Because the memory release it is built on withdraws the 256x128 SRAM shape,
every table sits in ``fakeram_256x64`` macros, seven a slice. Ports, fields, hashes,
registers and ordering rules are in the interface specification (Kendal-MCR
interface). This page explains how the design meets them and fixes the
floorplan, clocking, power grid and timing budgets.

Design
------

The eight slices are identical and are hardened once. Slices 0 to 3 form the
south row (columns 0 to 3 from west to east) and slices 4 to 7 the north row,
with slice ``i+4`` above slice ``i``. All slices are placed in R0. A slice talks
to the outside world only through its pipeline's ``req_*`` and ``desc_*``
ports, which the top passes through without a register. Toward the spine it has
the ``tbl_*`` table interface, a ``punt_*`` port and ``evt_*`` counter events,
and it receives ``clk``, a synchronous ``rst_n`` and its scan ports.

The spine runs the width of the block between the rows. Table commands from
APB are broadcast along it to all slices, read data comes back along it, punts
are merged along it toward the punt port on the west edge, and counter events
are counted in it.

Slice pipeline
--------------

Cycle 0 is the cycle in which ``req_valid`` and ``req_ready`` are both high at
the block's south edge. The request passes through the top without a register
and is captured by the slice's south input register at the end of cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 6 14 56 24

   * - cycle
     - stage
     - work
     - registered at the end
   * - 1
     - hash
     - ``u_hash`` computes the two (S,G) sets and the (\*,G) index and drives
       address and enable of the five lookup macros. ``u_range`` matches all
       21 range entries and selects the longest prefix.
     - the range winner, and the address in the five lookup macros
   * - 2
     - read and compare
     - The five macros are read. Both ways and the (\*,G) entry are compared
       with the key, ``req_iif`` is compared with every candidate's expected
       interface in parallel, and the winner is selected (S,G) over (\*,G)
       over range.
     - the winner with its head, flags and RPF result
   * - 3
     - resolve
     - ``u_resolve`` applies the outcome table, sends the hit-bit set to
       ``u_hits``, pushes a punt to ``u_punts`` and raises the events.
     - the job register, the punt queue entry and the events
   * - 4
     - walk issue
     - The job register enters ``u_jobs``, which passes it straight through
       when empty. The walker picks a context, takes a credit and drives the
       OIF macro address.
     - the address in both OIF macros
   * - 5
     - OIF read
     - Both OIF macros are read.
     - the descriptor register and the context's next pointer
   * - 6
     - out
     - ``desc_valid`` with ``desc_first`` is at the slice's north pins and at
       the block's north edge.
     - 

An uncontended lookup gives its first descriptor in cycle 6, against the bound
of 8 in the requirements. The two spare cycles are kept as margin, and no
register is added on the top's request or descriptor paths. All contention is
resolved either before acceptance (``req_ready`` low) or after resolve, in the
job queue, the walker and the credit counter. The first six cycles do not
stall. The interface specification ("Latency") defines when a lookup is
uncontended.

Two stages carry the critical logic. In cycle 2 the macro's read data arrives
about 218 ps after the edge (typical view, 240 ps with the 10% derate on it),
which leaves about 650 ps for the 73-bit key compare, the RPF compare and the
three-way select. In the walker, a running list's next pointer is registered at
the end of its OIF read and must reach the macro address through the context
select in one cycle, against the macro's 50 ps setup time. That turn is what
lets one context read a block every two cycles.

Acceptance is controlled by the ``req_ready`` register. It is loaded low during
the table clear after reset, in the cycle before a lookup-table command uses its
macro, and while the job queue holds four or more of its eight entries,
counting a job that enters it in the same cycle. The queue cannot overflow: a lookup accepted in cycle ``a``
needs a count of at most 3 in cycle ``a-1``, and at most five more jobs can
arrive after that, which keeps the count at or below 8. The walk package keeps an
assertion that nothing is pushed into a full queue.

Units
-----

======================== ============================ ==============================================================
unit                     instance                     job
======================== ============================ ==============================================================
``mcr_hash``             ``u_hash``                   set and index hashes, macro address and enable in cycle 1
``mcr_range_table``      ``u_range``                  21 range entries in flops, prefix match and longest-prefix select
``mcr_sg_table``         ``u_sg_way0``, ``u_sg_way1`` one (S,G) way: key and data macros and the key compare
``mcr_star_table``       ``u_star``                   the (\*,G) macro and its compare
``mcr_resolve``          ``u_resolve``                outcome, events, job and punt
``mcr_hit_bits``         ``u_hits``                   789 hit bits in 25 clock-gated groups
``mcr_table_port``       ``u_table_port``             table commands, their slots against lookups, clear after reset, fence tag
``mcr_job_queue``        ``u_jobs``                   8-entry job queue with bypass and ``almost_full``
``mcr_oif_walker``       ``u_walker``                 two list contexts, the two OIF macros, slot priority, 256-block cut
``mcr_desc_link``        ``u_desc``                   descriptor register, credit counter, ``desc_link_reset``
``mcr_punt_queue``       ``u_punts``                  4-entry punt queue, drop and count when full
``mcr_apb_slave``        top                          APB protocol on ``apb_pclk``, wait states, error responses
``mcr_apb_bridge``       top                          four-phase crossing to ``clk``, core ready flag
``mcr_regs``             top                          core-side registers, entry staging, command sequencing
``mcr_broadcast``        top                          spine pipeline of commands to all slices and of reads from one
``mcr_punt_arbiter``     top, one a column            round-robin merge of a column's punts into the chain toward the west
``mcr_token_bucket``     top, two                     assert and register buckets at the head of the chain
``mcr_slice_counters``   top, one a slice             nine 32-bit event counters of the slice
``mcr_reset_sync``       top                          capture and release of both resets, stretch to 16 cycles
======================== ============================ ==============================================================

Three wrappers stand between the RTL and the kit: ``mcr_sram_256x64`` (the
fakeram), ``mcr_clock_gate`` (the ICG cell, opened by ``scan_en``) and
``mcr_sync`` (two-flop synchronizer). Only ``mcr_reset_sync`` uses flops with
an asynchronous reset. The other functional flops have a synchronous reset or
none, because ASAP7's scan flops have no asynchronous reset.

Memories and the rebank
-----------------------

The tables keep their entry counts. Each 128-bit row of the old plan becomes two
256x64 macros that share address and enables and are read in the same cycle,
so the pipeline above is unchanged.

============= ======= ================== ===================================================
table         entries before             now, per slice
============= ======= ================== ===================================================
(S,G) way 0   256     one 256x128        two 256x64 (``u_sg_way0.u_key``, ``u_sg_way0.u_data``)
(S,G) way 1   256     one 256x128        two 256x64 (``u_sg_way1.u_key``, ``u_sg_way1.u_data``)
(\*,G)        256     one 256x64         one 256x64 (``u_star.u_entry``)
OIF blocks    256     one 256x128        two 256x64 (``u_walker.u_oif_low``, ``u_walker.u_oif_high``)
============= ======= ================== ===================================================

That is seven macros a slice and 56 in the block, against 32 before. The bit
layout of each word, and where the flow keeps the withdrawn shape out, are in
the memory map (Kendal-MCR memory map).

Table writes use one macro cycle. A lookup accepted in cycle ``c`` addresses
the lookup macros at the end of cycle ``c+1``. A lookup-table command therefore
reaches the slice at least two cycles before its macro cycle ``m`` and
``req_ready`` is low in cycle ``m-1``. Lookups accepted up to cycle ``m-2``
read the old entry and lookups from cycle ``m`` on read the new one. An OIF
write takes one walker slot. After a core reset the table port and the walker
write zero to all words of the seven macros, one address a cycle for 256
cycles, before ``tbl_init_done`` rises.

Walker and credit link
----------------------

The walker has two list contexts sharing the OIF macros. Each reads one block
every two cycles, and together they read one a cycle. A new list's first block
takes the slot ahead of a running list, which then holds its registered pointer
for a cycle and has priority until it issues, below only a table command. The
first descriptor therefore never waits for another list's slot, and a
stream of new lists cannot starve a running one. Each context counts its
blocks and forces ``desc_last`` on the 256th. A looping or unwritten list then
ends, and ``evt_list_cut`` counts the cut unless that block ended the list
itself.

A read takes a credit in the cycle it is issued, two cycles before its
descriptor is at the pins. A returned credit is registered at the slice's pin
and can be spent in the following cycle. The slice's part of the credit loop is
therefore three cycles, and a credit is out of use for the port round trip plus
three cycles. With the counter's 32 credits, one block a cycle holds for a
round trip of up to 29 cycles at the ports. The receiver's duties, and what
happens on ``desc_link_reset``, are in the interface specification ("Credits").

Walk fence
~~~~~~~~~~

Software must not reuse an OIF block while a job or a context may still read
it, and a credit stall can hold one for any length of time. The table port
keeps a ``fence_tag`` bit and stamps it on every accepted lookup in the south
input register, and jobs carry the stamp. A fence flips the tag and sets
``fence_pending``. Pending clears, and ``tbl_fence_done`` rises, once no lookup
in cycles 1 to 3 and no job in the job register, the queue or a walker context
carries the old tag. The table port counts outstanding old-tag jobs from
``job_push_*`` and ``list_done_*``, and the slice supplies a flag for old-tag
lookups still in cycles 1 to 3.

Punts and token buckets
-----------------------

Punts never stall lookups. Each slice queues its punts in four entries and
drops a punt that finds the queue full, counting it by reason. In the spine,
one round-robin arbiter a column merges its two slices' punts with the chain
from the column to its east, and the chain is pipelined from column 3 toward
the west port. At the head, the assert and register buckets each hold a 16.16
fixed-point token count that gains ``RATE`` each cycle up to ``DEPTH``. A punt
that finds a token takes it and waits for ``punt_ready``. One that finds none is
dropped and counted. Because punt latency has no bound, the chain can have as
many register stages as the floorplan needs.

Resets and the clock crossing
-----------------------------

Core reset
~~~~~~~~~~

``rst_n`` is captured asynchronously by ``mcr_reset_sync`` and released
through its synchronizer to ``clk``. A counter behind it holds the internal
reset for at least 16 cycles however short the pulse at the pin, and the reset
is then carried to the slices over a register pipeline of equal depth for every
slice, so that all eight leave reset in the same cycle. Each slice sees the
reset a few cycles after the synchronizer does.

The port gates are ``clk`` registers at the block's ports. Closed, they hold
``req_ready``, ``desc_valid`` and ``punt_valid`` low and make the block ignore
``desc_credit``. They close at the first clock edge after the synchronizer
asserts, which is no later than the first cycle in which any logic behind them
is in reset, and they stay closed until every slice has left reset. The gates
must be registers because an asynchronous gate would cut ``desc_valid`` or
``req_ready`` in mid-cycle at a receiver that is not in reset.
``desc_link_reset`` is high while the gates are closed and for 64 cycles
after every slice has left reset. The tables are then cleared for 256 cycles
with ``req_ready`` low.

APB reset and the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``apb_presetn`` is captured and released the same way in the ``apb_pclk``
domain. ``apb_pready`` is low after the APB reset edge and until at least the eighth
rising edge of ``apb_pclk`` after ``apb_presetn`` rises (interface
specification, "APB reset alone").

An access crosses on a four-phase handshake. The APB side registers address,
data and direction, raises a request and inserts wait states. The core side
synchronizes the request, does the access, holds the read data and raises an
acknowledge. The APB side synchronizes that, ends the transfer with
``apb_pready`` and drops the request, and the core drops the acknowledge once
it sees the request low. Address, data and read data are held stable while
they are sampled, and they cross as qualified data.

Resets are part of this handshake. The core side sets a core ready flag only
after it has seen the request low following its release and after every
slice's ``tbl_init_done`` is high. No table command can then land during the
clear. The APB side raises a request only while the synchronized flag is high
and otherwise ends the access with ``apb_pslverr`` after one wait state,
without waiting for the core. A core reset
indication is stretched until the APB side has acknowledged it, so a pulse
shorter than an ``apb_pclk`` period still ends the pending access with
``apb_pslverr``, and a late acknowledge can never pair with the next access.
After an APB reset alone, the core completes any operation it had started and
drops its acknowledge when it sees the request low, and the response is
discarded.

Each crossing and each asynchronous reset input is constrained with
``set_max_delay -ignore_clock_latency`` of one core period (943 ps) and
``set_false_path -hold``. The bound keeps the skew between the bits of a
qualified word well inside the two cycles of synchronization.

Scan and clock gating
---------------------

All functional flops become ``SDFH`` scan flops after floorplan, by the
project's own odb script, and are stitched by location after global placement.
Chains invert, because ``SDFH`` has only ``QN``. Chains stay in one clock domain and
need no lockup latch. Each slice has four chains, and the top brings each slice
chain out on a separate ``scan_in``/``scan_out`` bit, with one more chain for the top's
``clk`` flops and one for its ``apb_pclk`` flops, 34 in all. The plan took
about 4,200 flops a slice. As built the slice has 3,917, so its chains hold 979
or 980 flops and load in 9.8 us at the 100 MHz shift clock. The longest chain
is the top's ``clk`` chain of 5,110 flops, which takes 51.1 us (project scan
check on F3's slice and F4's top). Reset and crossing synchronizers stay out of
the chains, and no chain ends on a synchronizer's first stage.

Clock gates are instantiated through ``mcr_clock_gate`` on the range entries,
the hit-bit groups, the counters and the configuration registers. Each gate
enable includes its domain's reset, which lets gated registers reset too. ``scan_en``
opens all gates, and ``test_mode`` replaces the synchronized resets by their
ports. In ``shift`` the constraints hold ``scan_en`` and ``test_mode`` at 1 and
run both clocks at 10 ns, and in ``func`` both are held at 0.

Floorplan
---------

Slice
~~~~~

The slice's size follows from its cells and macros at 53% utilization and a
1.3:1 outline. The floorplan stage computes it again from the synthesized
netlist each time: cells after the scan swap, 4% for repair, the taps and the
seven macros, over 0.53, with a core margin of 1.08 um on each side.

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - item
     - plan
     - first synthesis (16 entries)
     - release (21 entries, F3)
   * - standard cells
     - 25,000 at about 0.13 um2 (a sixth ``SDFHx1`` at 0.36 um2, the rest
       about 0.085 um2): 3,250 um2
     - 20,573 cells, 2,612 um2, of which 3,539 flops
     - 24,861 cells, 3,195 um2, of which 3,917 flops
   * - scan swap
     - in the average above
     - 258 um2
     - 286 um2
   * - repair and taps
     - not counted
     - 4%, and 119 um2 of taps
     - 4%, and 123 um2 of taps
   * - macros
     - 7 x 16.72 x 42.00 um = 4,916 um2
     - 4,916 um2
     - 4,916 um2
   * - core at 53%
     - 15,410 um2
     - 140.56 x 107.46 um = 15,105 um2
     - 146.07 x 111.78 um = 16,328 um2
   * - outline at 1.3:1
     - about 142 x 109 um
     - die 142.72 x 109.66 um (1.30:1)
     - die 148.23 x 113.95 um (1.301:1)

The die height is then rounded so that the top M6 track lies on the north
edge, where the north pins are. The range-table size (16 entries planned, 8 to
24 accepted) moves the cell count most. The first synthesis at 16 entries gave
21,014 cells, and 20, 21, 22 and 24 entries gave 23,325, 24,868, 25,342 and
27,777, so the release uses 21 entries, the nearest to the planned 25,000
(runs/sizing.rst).
The release column is the floorplan stage's own report (``reports/outline.txt``)
for the 21-entry synthesis that F3 was built from. Placement then filled 52.7%
of the core (P6), and the final slice 55.0%, fill left out (F3). Hold buffers
for the macro inputs come out of the same area: the macros need 50 ps of hold
at each corner, which takes up to about five buffers on each of a macro's 75
inputs.

Requests enter on the south edge, under the lookup macros, and descriptors and
credits leave on the north edge, over the walker. The spine interface, clock,
reset and scan pins are on the west edge, so both rows reach them alike
through the channel. Every signal pin is on M6, so that the top's M7 wires
drop onto the north and south pins from above.

The fakeram's signal pins are all on one side edge, with the address, enables
and clock toward its top in R0. The lookup macros therefore stand in one row
along the south band, turned R180 (pins east) or MX (pins west) so that the
address end faces down toward the hash logic, and each way's data and key
words face each other across a compare channel. The two OIF words face each
other across the walker in the same way, near the north edge, with the
next-pointer register beside the high word's pins. The floorplan script finds
each macro by instance name and refuses any master that is not an allowed SRAM.

=================================== ======= ========== ==================================
from west to east, south row        orient  width (um) holds
=================================== ======= ========== ==================================
west band                                   16.0       spine pins, table port, range table,
                                                       punt queue, event registers
``u_sg_way0.u_data.u_macro``        R180    16.72
compare channel                             12.0       way 0 key compare, hold buffers
``u_sg_way0.u_key.u_macro``         MX      16.72
gap                                         1.0
``u_sg_way1.u_data.u_macro``        R180    16.72
compare channel                             12.0       way 1 key compare, hold buffers
``u_sg_way1.u_key.u_macro``         MX      16.72
(\*,G) channel                              10.0       (\*,G) compare, hold buffers
``u_star.u_entry.u_macro``          MX      16.72
east margin                                 the rest   6.0 at the first synthesis, 11.47 in F3
=================================== ======= ========== ==================================

The south row stands 8 um above the core's south edge, which leaves a band for
the request pins, the south input register, the hash and the ``req_ready``
register. The OIF pair (``u_walker.u_oif_low.u_macro`` in R180,
``u_walker.u_oif_high.u_macro`` in MX) stands 6 um below the north edge, on
either side of a 14 um walker channel centred at 56% of the core's width. The
band between the two rows (about 9.5 um at the first synthesis, 13.8 um in F3)
holds resolve, the winner select, the hit bits and the job queue, and the north
band the descriptor register and the credit counter. Each macro has a halo of 2 um, and along each pin edge a 3 um
strip is kept at 40% density so that the hold buffers find room beside the
pins later. The cells fill about a third of the area outside the macros.

Top
~~~

From south to north the block has a strip for the ``req_*`` port buffers, the
south row, the spine, the north row and a strip for the ``desc_*`` port
buffers. The west margin holds the APB, punt, clock, reset and scan ports,
placed on the west edge level with the spine so that their wires enter it
directly. Column 3 ends about 2 um short of the block's east edge.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - item
     - plan, on the first synthesis's slice
     - release (F5, on F3's slice)
   * - height
     - strip 4.86 (18 rows) + slice 109.66 + spine 34.02 (126 rows) + slice
       109.66 + strip 4.86 = 263.07 um
     - strip 4.99 + slice 113.95 + spine 34.08 + slice 113.95 + strip 5.18 =
       272.16 um
   * - width
     - west margin 12.0 + 4 slices of 142.72 + 3 channels of 10.0 = 612.89 um,
       an outline of 2.33:1
     - west margin 12.10 + 4 slices of 148.23 + 3 channels of 10.94 + east
       margin 2.07 = 639.90 um, an outline of 2.351:1
   * - slice origins
     - x = 12.00, 164.72, 317.44 and 470.17 um, y = 4.86 (south row) and
       148.54 um (north row)
     - x = 12.10, 171.26, 330.43 and 489.60 um, y = 4.99 (south row) and
       153.02 um (north row)
   * - channels
     - 10 um, routing and repeaters only (12 um at most)
     - 10.94 um
   * - die area
     - 0.156 mm2
     - 0.174 mm2 (T4)
   * - top cells
     - 14,000 at about 0.13 um2, 1,820 um2, mainly in the spine
     - 25,459 synthesized (3,264 um2), 30,730 placed (4,245 um2, P10)

The plan column takes the slice of the first synthesis, and the release
column is read from F5's DEF. The top takes the slice's size from its abstract,
so the width and height follow it, and only the strips, spine, channels and
margins are fixed here.

The spine's width is set by its horizontal tracks, not by its cells, which take
about an eighth of it. M2, M4 and M6 run horizontally. The first routed tops had
a 26 um spine, which the global router filled at the kit's derating and the
detailed router could not finish, so the spine is 34 um. That keeps the
outline within 5% of 2.4:1.

============================================== =========
spine tracks in 34.02 um                       tracks
============================================== =========
M2 at 0.036 um, less one in 7.5 for the rails  819
M4 at 0.048 um                                 708
M6 at 0.064 um, less 10% for supply straps     478
global-route derating of 25%                   \-501
available                                      about 1,500
============================================== =========

The busiest cut is at the west end of the spine, beside column 0.

================================================== ========
signals across the west end of the spine           tracks
================================================== ========
merged punt bus (96 bits, valid, ready)            98
command broadcast (valid, op, table, index, data)  142
slice selects                                      8
read return (valid, 128 bits)                      129
init and fence done, one each a slice              16
counter read-out                                   40
scan chains of the slices, in and out, and enables 66
APB ports into the spine                           83
clock trunk and reset                              6
total                                              588
================================================== ========

That is about two fifths of the tracks, which leaves the rest for the top's cells
and the M7 drop-downs of the supply. Eight separate punt buses to one arbiter at
the west end would add 7 x 98 = 686 tracks, or 1,274 in all, most of what even
the wider spine holds, which is why each column has its own arbiter.

Requests for the north row cross the south row and the spine, and descriptors of
the south row cross the north row, on M7 over the slices with a repeater in the
spine. A column's crossing needs about 130 M7 tracks of the 2,200 that a
slice's width offers.

A slice's west edge has about 390 signal pins (table interface 274, punt 95,
events 9, clock, reset and scan 12). A 10 um channel offers 641 vertical tracks
on M3, M5 and M7, about 480 after derating. The spine end of a channel is
therefore about 80% full, and about 74% on the 10.94 um channels of the
release. The top may also route these nets on M7 over the slice's west band,
which brings that below 60%. The top's global routes G6 and G8 had no overflow,
and D8 left no router marker in the channels, only at the slice edges (design
review, L2).

Clocking
--------

``clk`` enters at the west edge level with the spine and is carried unbranched
along the spine to the centre of an H-tree. Each column's clock tap sits in the
channel west of it (column 0's in the west margin). On the first synthesis's
slice the plan put the taps at about x = 7, 160, 312 and 465 um, the centre at
x = 236 um, the first level's branches at x = 83 and 389 um and 229 um of wire
on each path. As built on F3's slice (F5), the taps stand at x = 9, 168, 328
and 487 um, and the centre at the mean of the eight slice clock pins,
x = 251 um and y = 136 um, in the spine above column 1 rather than the middle
of the die. The first level branches to x = 92 and 410 um, and each path from
the centre to a tap is 236 to 242 um long. From each tap, stubs of about 74 um
(68 um in the plan) run north and south in the channel to the clock pins of
the column's two slices, which sit halfway up their west edges. Because both
rows are in R0, the two stubs are equal.

The top's registers hang off the same tree through leaf trees, which
are balanced to the slice's internal insertion delay, so that the slice taps
and the top's register arrivals lie within 15 ps of each other at SS and at FF.
That spread is an item of the descriptor budget below. ``apb_pclk`` clocks only
the APB side next to its ports and gets a small separate tree.

=================================== ========== ============================================
figure                              at most    measured
=================================== ========== ============================================
spread of the slice taps            15 ps      8.6 ps at SS, 6.2 ps at FF (C11)
spread of the top's registers       15 ps      42.9 ps at SS, 39.2 ps at FF (C11), missed;
                                               C5, before the grouping: 159.9 and 113.4 ps
port skew of the top                47.2 ps    60.4 ps at SS (T4), missed
slice insertion delay                          254.2 ps at SS, 156.0 ps at FF (F6's views)
top registers' mean to the taps                1.2 ps at SS, 5.1 ps at FF, the taps with
                                               the slice's insertion (C11)
mean clock at the port registers               682.7 ps at SS (T4)
=================================== ========== ============================================

The tree builder's own tree over the spine's 450 um of logic spread the top's
registers over 159.9 ps (C5). The top's sinks are now grouped by region, each
group's root fed from its column's branch through a delay chain sized against
the slice taps (``flow/kendal_mcr/cts.tcl``), which brings every group's mean
within 12 ps of the taps. What remains is the spread inside the groups below
the clock gates, whose subtrees the tree builder balances net by net, and the
chains' step of one buffer (design review, L5; trials CT4 to CT9 in
``runs/top_closure.rst``).

Power
-----

The slice's grid has M1 and M2 rails and M5 and M6 straps. The M5 straps cross
the macros and reach their M4 supply stripes, and the M6 straps are the slice's
supply pins. At the top, M8 and M9 form the mesh, fed at the bump pads that the
sign-off configuration lists as sources. M7 carries signals and the straps that
bring the supply down to the slices' M6 pins and to the spine, strips and margin,
which have rails and straps like a slice.

The requirements allow 3% static drop per rail in all. Every IR-drop
percentage in this project is of 0.7 V, the supply of the typical corner at
which the sign-off command analyses power and drop; the project's checks take
the same supply. Because the drops of the two levels add, they are shared out
as follows.

================================= ====== ==================
level                             share  at 0.7 V
================================= ====== ==================
inside a slice, from its M6 pins  1.0%   7.0 mV
top, from the bumps to the pins   2.0%   14.0 mV
================================= ====== ==================

The drop analysis uses 3 mW for each SRAM at full rate, which is an estimate
because the fakeram's views are typical only. That is 21 mW a slice and 168 mW
for the block. The sign-off power analysis of the workload run at TT reads
47.3 mW a slice, 41.9 mW of it in the seven macros (F3), and 387.4 mW for the
block (T4), and the top's drop analysis counts each slice with the 47.3 mW of
its own run. These are estimates for the same reason.

The measured drops hold the split inside the slice. At the top the sign-off
command puts each slice's whole current into the one grid node nearest the
slice's centre, so its figure follows how far that centre lies from an M7
strap. The project's own analysis (``scripts/ir_spread.py``) stands in for it.
It puts each slice's current on the 2,268 crossings of the top's M7 straps
with the slices' M6 supply straps where the slice draws it: each instance of
the slice's sign-off power run goes to the crossing nearest it, and each macro
is cut into 0.5 um squares of its footprint, each to its nearest crossing, so
the macros' 41.9 mW lands at the crossings over and beside them (up to
0.52 mW at one crossing, against 0.17 mW when spread evenly). The V6 array at
each crossing (28 cuts of 8.2 ohms) is in series with that crossing's current,
so the figure is the drop at the slice's M6 pin. The drop along the slice's M6
straps between an instance and its crossing is counted at neither level, since
the slice's own analysis is fed over its whole pins.

=============================================== ====== ========================= ==================
drop                                            share  VDD, VSS                  run
=============================================== ====== ========================= ==================
inside a slice                                  1.0%   0.65%, 0.63%              F3, S12
top, sign-off analysis (one node a slice)       2.0%   3.24%, 2.62%, missed      T14, IR4 on F16
top, the slices' current where it is drawn      2.0%   1.41%, 1.48%              I3 on F16
both levels, with that top                      3%     1.89%, 2.05%              I3 and S14
both levels, sum check on the sign-off reports  3%     3.89%, 3.26%, missed      T14 and S9
=============================================== ====== ========================= ==================

I3 reads RL5's final top F16 with the top's own cells' power (9.4 mW) from
the sign-off command's power run of F16 (IR4); on the placed top with that
power spread evenly (I2) it read 1.24% and 1.42%.

Timing budgets
--------------

The top's port delays come from the requirements, with 28 ps of setup
uncertainty (8 ps for hold) and a 943 ps period.

====================== ============ =================================================
path                   port delay   left for the block
====================== ============ =================================================
``req_*`` in and out   424 ps       943 - 424 - 28 = 491 ps
``desc_*`` in and out  613 ps       943 - 613 - 28 = 302 ps
``punt_*`` in and out  377 ps       943 - 377 - 28 = 538 ps
``apb_*`` in and out   2,500 ps     5,000 - 2,500 - 28 = 2,472 ps (half the period)
====================== ============ =================================================

South-row descriptors
~~~~~~~~~~~~~~~~~~~~~

The tightest path leaves a south-row slice's descriptor register, crosses the
spine and the north row on M7, and passes the port gate and buffer in the north
strip.

=========================================================== ====== ======
item                                                        owner  ps
=========================================================== ====== ======
LVT descriptor register, clock to output                    slice  70
slice output stage and pin                                  slice  35
clock OCV on the slice's own tree                           slice  20
spine repeater and 135 um of M7                             top    58
port gate and port buffer                                   top    50
5% derate on the data path                                  top    8
clock OCV from the H-tree's centre to the slice pin         top    20
slice tap against the mean register arrival                 top    15
total                                                              276
margin of the 302 ps                                               26
=========================================================== ====== ======

The descriptor registers are LVT or SLVT. Slice views are written from an SDC
without a driving cell, because the abstract would otherwise count the driving
cell into each arc. If the path does not close, one spine register goes onto
each slice's descriptor path, and the latency becomes 7 cycles for all slices
alike.

The items were not measured one by one, but the path as a whole was. After
the clock tree, on placement parasitics, it met by 35.7 ps on ``desc_oif[81]``
(C5). At sign-off on F4, routed for three passes with no ECO pass, it missed
by 0.4 ps on one of 1,213 port endpoints (T3). On the final abstract one
crossing of slice 0 leaves M7 and runs 232 um round slice 4 on M2 to M5, and
its wire alone takes 205.5 ps. F5 read -102.8 ps, and T4 -104.5 ps on 27 port
endpoints. The 58 ps item for the repeater and M7 is therefore met only
while the crossing stays on M7 (design review, L3 and L4). The fallback
register is not taken, because that miss is a routing fault.

Requests, punts and APB
~~~~~~~~~~~~~~~~~~~~~~~

The request path is worst for the north row, whose requests cross the south row
and the spine (about 140 um of M7 with a spine repeater, 58 ps). An input takes
the port buffer (25), that route, derate (8), tap spread (15) and clock OCV (40),
and the slice's input stage and register setup (50), which is 196 of the 491 ps.
``req_ready`` takes the same items as a descriptor output, 276 of 491 ps.

The punt port is driven from the head register at the west end of the spine,
a short way from the pins. A punt output takes clock to output, about 30 um of
wire, the port buffer, derate, OCV and spread, about 190 of 538 ps.
``punt_ready`` reaches only the last chain stage and the buckets, and because
the chain can take more registers, it has no tight budget. The APB side is
registered at its ports, and half the APB period leaves it more than 2 ns.

Slice port budgets
~~~~~~~~~~~~~~~~~~

A slice port's budget is the top's budget less the top's share of the path,
taken for the worst slice. A group of ports takes the largest share among
them, so each budget covers the top's items with a little room.

=============================================== ===== ============= ==================================================
slice ports                                     mode  in and out    derivation
=============================================== ===== ============= ==================================================
``req_*``                                       func  580 ps        424 + 156, which covers an input (buffer 25, route
                                                                    58, derate 8, spread 15, OCV 20, 126 in all) and
                                                                    the gated ``req_ready`` (151)
``desc_*``                                      func  769 ps        613 + 156, which covers the 151 ps of top items
                                                                    in the descriptor budget above
``rst_n``, ``tbl_*``, ``punt_*``, ``evt_*``     func  350 ps        spine register or capture 70, wire 58, derate 8,
                                                                    clock OCV 40, spine logic 174
``scan_*``, ``test_mode``                       func  377 ps        40% of the period, as at the top
every port                                      shift 40%           4.0 ns, which leaves the top 2 ns of the 10 ns
=============================================== ===== ============= ==================================================

Every minimum input and output delay is 0, which is safe for hold because the
top only adds delay at these pins. A ``desc_*`` output then leaves the slice
943 - 28 - 769 = 146 ps, against its 125 ps of items. The slice ports take the
top's port driver (``BUFx4_ASAP7_75t_R``) and load (4 fF), which assumes a top
repeater within about 20 um of each slice output. The slice's clock uncertainty
is that of the top. These budgets stand in the slice's SDC and sign-off
configuration.

Vt
~~

SLVT is allowed on at most 25% of the cells at each level, and LVT is
unrestricted. As built SLVT is 1.9% of the slice's cells (566 of 29,858, F3)
and 2.3% of the top's (827 of 35,871, F4), by the project's Vt check. The
descriptor registers, the port gates and the OIF pointer turn are the first
places for SLVT.

As built
--------

The release has 21 range entries. Below, the plan's sizes are set against what
synthesis and layout measured, each figure with its run. Synthesis cells
exclude the macros (the slice's 24,868 in ``runs/sizing.rst`` count its seven),
and layout counts exclude taps, macros and fill.

========================= ========== ============ ============== =================
level                     estimate   synthesized  placed         routed, repaired
========================= ========== ============ ============== =================
slice                     25,000     24,861 (F3)  26,082 (P6)    29,858 (E4, F3)
top                       14,000     25,459 (T4)  30,730 (P10)   36,306 (D8, F5)
block (8 slices and top)  214,000    224,347      239,386        275,170
========================= ========== ============ ============== =================

The slice synthesized within 1% of its estimate, which is how the range count
was chosen. The top synthesized at 82% over its 14,000, and that carries the
block. As placed the block holds 239,386 cells, 12% over the estimate of about
214,000, and 275,170 after the clock trees, routing repair and the slice's
ECO passes, 29% over. In the slice, placement added 4.9% against the 4% that
the floorplan allows for repair, and the clock tree, routing repair and the two
ECO passes took it to 29,858 (28,681 at C1, 29,489 at G1). The top went from 30,730 placed to 36,171
after its tree (C7) and 36,306 after global routing (G8). The outlines hold
these cells, the slice at 55.0% utilization in its final layout (F3).

The synthesis statistics (``reports/synth_stat.txt`` of each level) count
cells by kind:

================ ========== ==========
cells            slice      top
================ ========== ==========
flops            3,917      5,251
clock gates      46         92
inverters        2,596      5,237
buffers          2,065      1,151
tie cells        1          2
other logic      16,236     13,726
total            24,861     25,459
================ ========== ==========

Synthesis flattens each level, so its statistics give no count by unit, and
logic cells by unit were not measured. Flops and clock gates keep their
register names in the netlist (``1_synth.v``), and counted by those names they
fall to the units as below. A register that drives a unit's output port is
named after the parent's net, so the rows "stage and output registers" hold
some of the units' own flops as well.

.. list-table::
   :header-rows: 1
   :widths: 34 42 12 12

   * - slice unit
     - instance
     - flops
     - clock gates
   * - ``mcr_range_table``
     - ``u_range``
     - 1,449
     - 21
   * - ``mcr_hit_bits``
     - ``u_hits``
     - 789
     - 25
   * - ``mcr_punt_queue``
     - ``u_punts``
     - 375
     - 0
   * - ``mcr_job_queue``
     - ``u_jobs``
     - 290
     - 0
   * - ``mcr_oif_walker``
     - ``u_walker``
     - 95
     - 0
   * - ``mcr_table_port``
     - ``u_table_port``
     - 24
     - 0
   * - ``mcr_resolve``
     - ``u_resolve``
     - 15
     - 0
   * - ``mcr_desc_link``
     - ``u_desc``
     - 13
     - 0
   * - stage and output registers of ``mcr_slice``
     - request, hash and compare stages, table data, descriptor
     - 867
     - 0
   * - total
     - 
     - 3,917
     - 46

The range table is the largest unit of the slice, 69 flops an entry, and the
hit bits are 789 at 21 entries (512 + 256 + 21).

.. list-table::
   :header-rows: 1
   :widths: 34 42 12 12

   * - top unit
     - instance
     - flops
     - clock gates
   * - ``mcr_slice_counters``, eight
     - ``g_slice[i].u_counters``
     - 2,412
     - 72
   * - ``mcr_broadcast``
     - ``u_broadcast``
     - 840
     - 0
   * - ``mcr_punt_arbiter``, four
     - ``g_punt_column[i].u_arbiter``
     - 805
     - 8
   * - ``mcr_regs``
     - ``u_regs``
     - 361
     - 12
   * - ``mcr_apb_bridge``
     - ``u_apb_bridge``
     - 92
     - 0
   * - ``mcr_token_bucket``, two
     - ``u_assert_bucket``, ``u_register_bucket``
     - 64
     - 0
   * - ``mcr_reset_sync``, two
     - ``u_core_reset``, ``u_apb_reset``
     - 20
     - 0
   * - stage and output registers of ``kendal_mcr``
     - APB slave outputs, spine pipeline, punt head, reset stages, scan entry
     - 657
     - 0
   * - total
     - 
     - 5,251
     - 92

The 72 counters, nine of 32 bits for each slice, are the largest unit of the
top: 2,304 count bits, 72 event registers, 36 read-access flops and one clock
gate a counter. That is 46% of the top's flops, before the counters'
incrementers and read-out are counted. The plan had put the top at 14,000 cells mainly in the
spine's pipelines. The kit's flops have only a QN output, and the synthesized
top holds 5,202 ``INVx1`` beside its 5,251 flops, so flops and inverters
alone make 10,488 of its cells.

Verification
------------

The self-checking top-level testbench is written from the interface
specification alone and runs all eight slices. A Python reference model
(``model/mcr_model.py``) follows the same specification. The testbench also
serves the slice, which the slice's sign-off runs on ``dut.g_slice[0].u_slice``
with the workload, rpf, credit_stall and core_reset runs.

============= ===============================================================================
run           what it shows
============= ===============================================================================
workload      every slice accepts one lookup and sends one block a cycle in a steady window,
              which prints ``FIGURE lookups_per_cycle`` and ``FIGURE blocks_per_cycle`` (slowest
              slice) and ``FIGURE latency_cycles`` (uncontended) and gives the activity for power
rpf           every row of the outcome table, a register-flagged entry that passes RPF both
              forwarding and trapping, first-hop misses, and the event counts
table_write   lookup-table writes in mid-traffic with lookups to that set in every cycle around
              the write, each seeing a whole old or new entry, and range and OIF writes
              against traffic
punt_bucket   every slice punting every cycle at full lookup rate, with lookups unaffected, the
              buckets' rate and depth, and punts raised equal to punts passed plus dropped
credit_stall  a receiver that holds credits, a core reset with credits in flight, credits during
              ``desc_link_reset`` discarded, an excess credit counted, and no overrun or hang
long_lists    a looping list and a list through an unwritten block, each cut at 256 blocks and
              counted, and a running list that keeps issuing under a stream of new lists while
              credits are scarce
fence         an entry moved and its blocks reused while credits are held, the fence staying
              open until the old walk ends, and no descriptor from a reused block
core_reset    ``rst_n`` in mid-traffic, with pulses shorter than a core clock period and than an
              APB period, no handshake at any port while the logic behind it is in reset, ports
              closed until every slice has left reset, and APB accesses ending with an error
apb_reset     ``apb_presetn`` alone in mid-traffic, with the core and its tables unaffected
first_access  a lookup in the first cycle ``req_ready`` is high, an APB access in the first
              cycle after each reset, and a table write right after the core is ready that
              survives
apb_regs      reset values, access types and ``apb_pslverr`` cases of each register, and the
              image of each table
contention    a new list issued into a running list's slot at both phases with the same latency
              as an idle one, and contended lookups that come later, never earlier
============= ===============================================================================

Every run that measures an uncontended latency prints ``latency_cycles``, and
the specification's limits take the largest (at most 8) and the spread over the
runs (0).

The project's own checks cover what the sign-off command does not measure.
Each of them fails when it cannot run or cannot read its input.

================================== ======================================================================
check                              passes when
================================== ======================================================================
scan shift                         a pattern shifted through each of the 34 chains comes out after the
                                   chain's length, with the inversion that its ``QN`` stages give
four-state run (Icarus)            no control output is unknown after reset, with a lookup that falls to
                                   the range table and a punt before any range or bucket write
flat timing                        both netlists with their parasitics, linked flat, meet setup at SS
                                   and hold at FF, ``desc_*`` of the south row included
withdrawn shape                    no netlist or database at either level names ``fakeram_256x128``
Vt share                           SLVT is at most 25% of the cells at each level
utilization                        the slice's utilization at global placement is 53%, within one point
outline                            slice 1.3:1 and top 2.4:1, within 2%
channels                           no gap between slices is wider than 12 um
summed IR drop                     the top's drop at each slice's pins plus that slice's own drop is at
                                   most 3% on each rail
floorplan and scan targets (CI)    placed design and flow settings hold the utilization, keep-outs, pin
                                   sides, macro orientation, chains and routing layers above
================================== ======================================================================

CI runs the lock, design and bench checks on each landing, the flow through
global placement of the slice, and the early sign-off check on both levels.
``make signoff`` rebuilds both levels from a clean checkout to GDS and runs the
sign-off command and these checks. Measured figures are kept in ``runs/``.
