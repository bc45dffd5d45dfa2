Kendal-MCR integration notes
============================

Kendal-MCR (``kendal_mcr``) is a hard block of about 640 x 272 um that serves
eight ingress pipelines, one slice each. The chip has two, one per die half, and
they share nothing. Each pipeline offers lookups on the south edge and receives
OIF descriptors on a credit link on the north edge. Punts, APB, clocks, resets
and scan are on the west edge. The fields of every port, the register map and
the ordering rules are in the interface specification (Kendal-MCR interface).
These notes cover what the chip around the block has to provide.

Ports
-----

The block is timed against the delays below, with a ``BUFx4_ASAP7_75t_R``
driving each input and 4 fF on each output. Setup uncertainty is 28 ps and hold
uncertainty 8 ps. Every port switches through a buffer in the block's edge
strips or west margin.

.. list-table::
   :header-rows: 1
   :widths: 8 46 14 10 22

   * - edge
     - ports
     - pins
     - clock
     - delay, in and out
   * - south
     - ``req_valid``, ``req_vrf``, ``req_source``, ``req_group``, ``req_iif``, ``req_handle``, ``req_class``, ``req_direct``, ``req_dr``
     - 904 in
     - ``clk``
     - 424 ps
   * - south
     - ``req_ready``
     - 8 out
     - ``clk``
     - 424 ps
   * - north
     - ``desc_valid``, ``desc_handle``, ``desc_class``, ``desc_first``, ``desc_last``, ``desc_count``, ``desc_oif``, ``desc_link_reset``
     - 1,040 out
     - ``clk``
     - 613 ps
   * - north
     - ``desc_credit``
     - 8 in
     - ``clk``
     - 613 ps
   * - west
     - ``punt_*``
     - 97 out, 1 in
     - ``clk``
     - 377 ps
   * - west
     - ``apb_*``, with ``apb_pclk`` and ``apb_presetn``
     - 81 and the clock and reset
     - ``apb_pclk``
     - half the APB period (2.5 ns)
   * - west
     - ``clk``, ``rst_n``
     - 2 in
     - 
     - clock, and a reset asserted asynchronously
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 36 in, 34 out
     - both
     - 40% of the period in each mode

The pins, as the top's floorplan places them (``flow/kendal_mcr/pins.tcl``):

============ ====== ============================= ==================================================
edge         layer  pin shape                     placement
============ ====== ============================= ==================================================
south        M7     0.032 x 0.200 um              each ``req_*`` bit straight under its slice pin, on
                                                  the 0.064 um grid; the north row's bits 0.24 um
                                                  east of the south row's
north        M7     0.032 x 0.200 um              each ``desc_*`` bit straight over its slice pin,
                                                  the same way
west         M4     0.200 x 0.024 um              every other M4 track (0.096 um) across the middle
                                                  of the spine, ``clk`` in the middle of the group
============ ====== ============================= ==================================================

Slice ``i`` of a top-level bus occupies bits ``[i*W +: W]``. Slices 0 to 3 are
the south row from west to east, and slice ``i+4`` sits above slice ``i``. The
pins of a slice's bits lie along its column, and pipeline ``i`` is best placed
to reach them. The supply is taken from M8 and M9 over the whole block, and signals use
M1 to M7. The pin order along each edge is given by the block's LEF.

Clocks and resets
-----------------

============== =============================== ==============================================
clock          frequency                       notes
============== =============================== ==============================================
``clk``        1.06 GHz (943 ps)               core, enters at the west edge level with the spine
``apb_pclk``   200 MHz (5 ns)                  asynchronous to ``clk``
both, shift    100 MHz (10 ns)                 with ``scan_en`` and ``test_mode`` at 1
============== =============================== ==============================================

Either clock may run slower than its rated frequency, at any ratio to the
other. The core runs without ``apb_pclk``, and an APB reset given while
``apb_pclk`` is stopped takes effect once it runs.

Both resets are active low and may be asserted at any time, for any length,
without regard to either clock. The block captures each one asynchronously and
releases it through a synchronizer in its own domain. With ``test_mode`` at 1
the synchronized resets are replaced by their ports.

Core reset alone (``rst_n``)
  The block holds its core in reset for at least 16 cycles, however short the
  pulse. At the third clock edge after ``rst_n`` falls (the fourth when it
  falls close to an edge), ``req_ready``,
  ``desc_valid`` and ``punt_valid`` go low and ``desc_credit`` is ignored, and
  they stay so until every slice has left reset. ``desc_link_reset`` is high
  over the same span and 64 cycles longer. Lookups, jobs, lists, punts and
  credits in flight are lost. Every table is then cleared, with ``req_ready``
  low, and all core registers, buckets and counters return to their reset
  values. The block is ready again 280 or 281 cycles after ``rst_n`` rises
  (``req_ready`` high; run RP1), most of that for the clear.
  Until then every APB access ends with ``apb_pslverr`` after one wait state,
  without waiting for the core, and one that
  was in progress when the reset came also ends with ``apb_pslverr``.

APB reset alone (``apb_presetn``)
  ``apb_pready`` is low during the reset and until at least the eighth rising
  edge of ``apb_pclk`` after ``apb_presetn`` rises, and an access in that time
  waits and is then served. Lookups, tables and
  core registers are not affected. An operation that the core had already
  started for an access cut off by the reset is completed, and its response is
  discarded, so software cannot tell whether such a write took effect.

Credit link receiver
--------------------

Each of the eight links needs a receiver at the replication engine. There is
no ready signal. The slice sends a descriptor only when it holds a credit, and
the receiver must take every descriptor it is sent.

* The receiver may have up to 32 entries. It returns one credit on
  ``desc_credit`` for each entry it frees, at most one a cycle, and never more
  in all than it has entries. A credit that finds the slice's counter at 32 is
  dropped and counted in ``CREDIT_EXCESS``, which points to a receiver fault.
* The slice supports a round trip of up to 32 cycles from ``desc_valid`` to
  ``desc_credit`` at the ports. The slice adds three cycles to each
  credit's loop, and a receiver keeps one block a cycle only if its entries
  cover the round trip plus three. With 32 entries that is a round trip of 29
  cycles or less.
* While ``desc_link_reset`` is high the receiver returns no credit, and any
  credit it does return is discarded. It drops every list whose last
  descriptor it has not received, because those packets are lost with the
  reset. After ``desc_link_reset`` falls it returns one credit for each free
  entry and then one for each entry it frees.
* Descriptors of one list arrive in list order, from ``desc_first`` to
  ``desc_last``. At most two lists are open on a link at a time, and their
  blocks interleave. A later lookup's list can finish before an earlier one's,
  so lists are told apart by ``desc_handle``.
* ``desc_count`` gives the number of valid interfaces in ``desc_oif``. Fields
  at and above it carry no meaning.

Punt receiver
-------------

The punt port is one valid/ready port for all eight slices. A punt carries the
reason (assert punt or register trap), the slice, and the packet's VRF,
handle, source and group (``punt_group`` is ``req_group[27:0]``, because an IPv4
group always begins 1110). The ingress pipeline keeps the packet's incoming
interface and class with the handle.

Punts of one slice arrive in order, and the order between slices is free. Punt
latency has no bound, and ``punt_ready`` may stay low as long as needed without
slowing lookups. A punt can be dropped, either at a full slice queue or by the
token bucket of its reason, and the drop is only counted (``PUNT_DROP_A``,
``PUNT_DROP_R``, ``BUCKET_DROP_A``, ``BUCKET_DROP_R``). The block gives no
notice of a drop at its ports, so whatever holds a packet for its punt must be
able to release it without one.

Software rules
--------------

* Place an (S,G) entry in either way at the set given by that way's hash, and a
  (\*,G) entry at its hash, using the functions in the interface specification
  ("Keys and hashes"). A key whose two sets are both taken cannot be placed in
  the (S,G) table.
* Write an entry by writing ``DATA0`` to ``DATA3`` and then ``COMMAND``. The
  ``COMMAND`` write ends only when every slice has done the command, so
  commands are serialized by the APB transfer itself, and ``DATA`` may be
  rewritten once it has ended. A read command leaves the image in ``RDATA0``
  to ``RDATA3``.
* To move an entry to a new list, write the new list's blocks, then the entry,
  then ``FENCE``. Reuse the old blocks only when ``STATUS`` shows the fence
  done in all eight slices. Write ``FENCE`` only while no fence is pending,
  because the slices ignore a fence that arrives while one is pending, and it
  would not cover the entries changed since the first.
* After a core reset, wait until an access ends without ``apb_pslverr``. Every
  table is then zero and every register at its reset value, and software loads
  the tables and the bucket settings again.
* After an APB reset alone, repeat any write that was in progress. Repeating
  is harmless for ``DATA``, ``RATE``, ``DEPTH`` and a table write or read. A
  repeated counter clear or hit-bit clear also clears what was counted or set
  between the two, and a repeated ``FENCE`` ends with ``apb_pslverr`` while the
  first is pending.
* Counters are 32 bits and wrap, and a write clears one. ``LOOKUPS`` wraps
  after about 4 s at one lookup a cycle, so it must be read more often than
  that.
* The lowest non-zero ``RATE`` is one token every 65,536 cycles, about 16,200
  punts a second at 1.06 GHz. ``RATE`` = 0 stops a reason's punts once its
  ``DEPTH`` tokens are spent.

Power
-----

The block is designed for 3% static drop per rail from its bump pads to its
cells, shared as 2.0% from the bumps to the slices' pins and 1.0% inside each
slice.
The package, bumps and the chip's grid come on top of that. The analysis
takes 3 mW for each of the 56 SRAMs at full rate, an estimate because the
kit's SRAM views are typical only.

The block's supply pins are ``VDD`` and ``VSS`` on M9. Its grid, as
``flow/kendal_mcr/pdn.tcl`` builds it from the settings in
``flow/kendal_mcr/config.tcl``:

======= ==================================================================================
layer   straps
======= ==================================================================================
M9      under each bump column, four straps 1.6 um wide of the column's rail, 6 and 2 um
        either side of its centre; columns 25 um apart from x = 17.5 um, VDD first, so
        that each rail's columns are 50 um apart
M8      1.6 um wide at a 10 um pitch across the block
M7      0.544 um wide in VDD and VSS pairs 1.728 um across, at a 10.8 um pitch over the
        whole block; joined to each slice's M6 supply straps where they cross, and cut
        across a band at each slice's north and south pin edge
M5, M6  0.12 and 0.288 um wide at a 5.4 um pitch over the top's own rows
M1, M2  rails of the top's rows
======= ==================================================================================

Each slice takes its supply only from the top's M7 straps, through its M6
straps (0.288 um wide, 5.4 um pitch), which are its supply pins; the slice has
no grid above M6.

The block was analysed with bump pads of 16 um in rows 50 um apart, each pad
over the four M9 straps of its column (``flow/kendal_mcr/bumps.py`` writes three
feed points on each strap under each pad as the sign-off analysis's sources).
The chip's bumps, or its own mesh, must feed every strap group of each rail at
that pitch or closer; a sparser feed adds its own drop to the 2% that the top
is designed for.

Static drop as measured, in percent of 0.7 V, the typical corner's supply at
which power and drop are analysed (the top's figure is open, see the open
items):

================================ ============== ============== ==================
level                            VDD            VSS            run
================================ ============== ============== ==================
slice, sign-off analysis         0.65%          0.63%          F3, S12 (4.52 and 4.40 mV)
top, sign-off analysis           3.24%          2.62%          T14, IR4 (the slices' current at one node each)
top, the project's analysis      1.41%          1.48%          I3, on F16 (9.86 and 10.38 mV)
levels summed (project)          1.89%          2.05%          I3 and S14
================================ ============== ============== ==================

The project's analysis puts each slice's current at the crossings of the top's
M7 straps with the slice's M6 straps where the slice draws it, with the
M6-to-M7 vias in series (plan, Power). I3 read RL5's final top F16, with the
top's own cells' power from the sign-off command's power run of it; the worst
drop is at top cells on the west margin, the slices' M6 pins read 8.68 and
9.93 mV.

Hand-off views
--------------

The chip team receives the views below for both levels. ``make handoff``
collects them into ``build/handoff/mcr_slice/`` and ``build/handoff/kendal_mcr/``.
It takes each level's final database and GDS, and the slice's views in
``build/mcr_slice/views/`` (the ones the top is built on), as they stand, and
builds only those that are missing. After a change to either level, run
``make slice-gds slice-views top-gds`` first. The top's own views are written
again whenever the content of the top's final database, the slice's views,
the top's SDC or the scripts changes.

Each Liberty view is written in an OpenROAD session that loads its own corner
alone, from the functional SDC without its driving cell, because the model
would otherwise count the port driver into every arc. The slice's SDC leaves
out the driver itself while views are written. The top's SDC has no such
switch, so make writes a copy without its ``set_driving_cell`` line to
``build/kendal_mcr/views/kendal_mcr.model.sdc``, and the top's models are
written from that copy. The SPEF of each corner is extracted in the same
session. The kit's extraction rules have a single process corner, so the
three SPEF files of a level carry the same parasitics.

The top's model takes its input checks with each input driven by the SDC's
``BUFx4_ASAP7_75t_R``, less that cell's own delay, so that a scalar check
holds at the slew that the chip presents behind such a driver. Each corner
also has a model for early paths, ``kendal_mcr.CORNER.min.lib``: the same
model with each output's clock-to-output tables less the difference between
its late and early arrivals, since ``write_timing_model`` gives each arc the
late path's delay. Read it with ``read_liberty -min`` beside the model with
``-max``; read alone, the model reads output hold optimistic.

The project reads the top's views back (``scripts/check_views_readback.py``):
the LEF and the SS and FF Liberty (with the early-path model where there is
one) in a fresh session, the block alone with its SDC's port budgets, each
port's slack against the top's sign-off run within 5 ps. The views written
from F14 (HO4), before those two changes, passed 13 of its 16 items: input
setup read up to 10.0 ps better than sign-off at SS, and output hold up to
10.8 ps better at SS and 5.8 ps at FF; copies written with an earlier version of
both changes passed 18 of
18. On the views of the release's top F16 with both (HO5), 17 of 18 items
passed: output setup and hold within 3.4 ps, input setup at FF within
0.5 ps; input setup at SS at ``req_valid[4]``, whose pin drives 27.4 fF, read
39.2 ps pessimistic, since its check keeps the SDC driver's delay into the
wire (``runs/release.rst``). Until the read-back passes, time
the input paths on the block's netlist and SPEF where that margin matters.

The slice's abstract cuts windows round its pins so that the top's router can
reach them. The top's abstract covers its whole outline on every layer that it
uses, M1 to M9. Its signal pins lie on its edges, on M7 on the north and south
edges and on M4 on the west edge, and VDD and VSS are on M9.

The SDC files are the sign-off modes' own constraints. They source
``/opt/signoff/sdc.tcl`` of the sign-off installation, which sets the port
delays against the layout's mean clock arrival, so they must be read where
that installation is present.

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 12 28

   * - view
     - file
     - level
     - corner or mode
     - made by
   * - database
     - ``final.odb``
     - both
     - 
     - ``make slice-final``, ``make top-final`` (``flow/finish.tcl``)
   * - GDS
     - ``final.gds``
     - both
     - 
     - ``make slice-gds``, ``make top-gds`` (``flow/finish.tcl``, ``flow/stream.py``)
   * - LEF abstract
     - ``mcr_slice.lef``
     - ``mcr_slice``
     - 
     - ``make slice-views`` (``flow/views.tcl``)
   * - LEF abstract
     - ``kendal_mcr.lef``
     - ``kendal_mcr``
     - 
     - ``make handoff`` (``flow/handoff.tcl``)
   * - Liberty
     - ``mcr_slice.SS.lib``, ``.TT.lib``, ``.FF.lib``
     - ``mcr_slice``
     - SS, TT, FF
     - ``make slice-views`` (``flow/views.tcl``)
   * - Liberty
     - ``kendal_mcr.SS.lib``, ``.TT.lib``, ``.FF.lib``
     - ``kendal_mcr``
     - SS, TT, FF
     - ``make handoff`` (``flow/views.tcl``)
   * - Liberty, early paths
     - ``kendal_mcr.SS.min.lib``, ``.TT.min.lib``, ``.FF.min.lib``
     - ``kendal_mcr``
     - SS, TT, FF
     - ``make handoff`` (``flow/views.tcl``)
   * - netlist (Verilog)
     - ``mcr_slice.v``
     - ``mcr_slice``
     - 
     - ``make slice-views`` (``flow/views.tcl``)
   * - netlist (Verilog)
     - ``kendal_mcr.v``
     - ``kendal_mcr``
     - 
     - ``make handoff`` (``flow/handoff.tcl``)
   * - SPEF
     - ``mcr_slice.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - ``mcr_slice``
     - SS, TT, FF
     - ``make slice-views`` (``flow/views.tcl``)
   * - SPEF
     - ``kendal_mcr.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - ``kendal_mcr``
     - SS, TT, FF
     - ``make handoff`` (``flow/views.tcl``)
   * - SDC
     - ``mcr_slice.func.sdc``, ``mcr_slice.shift.sdc``
     - ``mcr_slice``
     - ``func``, ``shift``
     - copied from ``constraints/`` by ``make handoff``
   * - SDC
     - ``kendal_mcr.func.sdc``, ``kendal_mcr.shift.sdc``
     - ``kendal_mcr``
     - ``func``, ``shift``
     - copied from ``constraints/`` by ``make handoff``

The kit's ``fakeram_256x64`` has LEF, a typical Liberty view and a simulation
model but no layout. The GDS therefore holds each SRAM as an empty cell of that
name, and timing through the SRAMs is an estimate.

Figures
-------

Each figure names its run (``runs/runs.rst``). The top's figures are from its
latest sign-off run T14, on the final database F14 of the release build, or
from RL1's clock-tree stage C11, until the top is signed off.

================================= ==========================================================
figure                            value
================================= ==========================================================
lookups a cycle, each slice       1.0 (bench run workload, RTL)
blocks a cycle, each slice        1.0 (bench run workload, RTL)
uncontended latency               6 cycles in every bench run, on the RTL and on the final
                                  netlists (S7 and S9 on F6, T10 on F10, T14 on F14;
                                  ``doc/memory_map.rst``)
setup and hold slack, slice       +8.49 ps at SS, +3.62 ps (sign-off S6 and S9 on F6)
setup and hold slack, top         +2.91 ps at SS, the outputs +20.4 ps; hold +3.04 ps
                                  (T14 on F14); flat: +4.7 ps and +3.0 ps, no pin over its
                                  slew or load limit (FL9)
clock insertion, ``clk`` port to  690.0 ps at SS and 426.2 ps at FF on average; to the
the top's registers               slices' flops, taps and the slice's own insertion,
                                  691.2 and 431.2 ps (C11, placement parasitics)
power at the workload, TT         47.3 mW a slice (S7), 387.9 mW the block (T14); estimates,
                                  since the SRAM views are typical only
static IR drop                    see Power above
================================= ==========================================================

Open items
----------

The block is not signed off. ``signoff/pending`` lists every item that the
top's latest sign-off run T14 (on F14) and the project's checks left open,
each with its figure. Setup, hold, port skew, slew, routing, DRC and LVS pass
there, and so does the project's flat timing across the hierarchy (FL9: +4.7 ps
at SS, hold +3.0 ps at FF, no pin over its slew or load limit). The slice's
timing model carries no slew limit on its input pins: the top repairs their slew
against 250 ps in its routing tail (RT6), and an integrator reading
the slice by its views should do the same. Open: the
top's IR drop, which the sign-off command's analysis reads at 3.24% with each
slice's current at one node (the project's own analysis, with each slice's
current where it is drawn, on F16: 1.41% on VDD and 1.48% on VSS, I3); the IR sum on the one-node figures; and the top registers' spread against the slice taps
(42.9 ps at SS against review finding R10's 15 ps, C11). The top's
views are written with the APB inputs' checks as the timing model gives
them, without the derated rewrite that the other inputs get, since their
input delays name a reference pin, and with ``scan_en`` and ``test_mode``'s
checks as modelled, since no single path leaves them in the functional mode
(``flow/views.tcl``; 3,796 of 3,804 check values rewritten at SS).
