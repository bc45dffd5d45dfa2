Kendal-MCR design review
========================

The plan was reviewed, against the requirements alone, by reviewers who had no
part in it and who worked concrete cases through it step by step. Rows R1 to
R11 are the faults they showed, each with its failing case. Rows S1 to S6 were
found afterwards by reading the plan against the requirements. Every fix of
those rows is in the plan or in the interface specification. Rows L1 to L13 are
faults that the layout runs and the project's checks showed after RTL freeze,
each stated as it stands now. Runs are named as in ``runs/runs.rst``.

A bench run is named as the sign-off command names it (``test=NAME``). Every
bench run passes on the RTL in the bench check and on the synthesized and final
netlists in the gate-level check of the slice's sign-off runs F3 and S6 and of the
top's T4.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A list is stalled by credit back-pressure while software moves its entry
       to a new list and reuses one of its blocks for another group. When the
       credits return, the stalled context reads the reused block and sends the
       packet to the other group's interfaces. A stall has no bound, so no
       waiting time is safe.
     - high
     - Walk fence in every slice, done once every job accepted before it has
       sent its last descriptor. Blocks are freed only when all eight slices
       report done.
     - ``test=fence``
   * - R2
     - Two slices raise an assert punt every cycle. The single punt port drains
       one a cycle, the punt queues fill, and if a full queue holds
       ``req_ready`` low each slice falls to half a lookup a cycle.
     - high
     - Punts never stall lookups. A full punt queue drops and counts by reason,
       and the buckets act at the head of the merged chain.
     - ``test=punt_bucket``
   * - R3
     - ``rst_n`` falls while traffic runs. The slices see the pipelined reset a
       few cycles later, so ``req_ready`` and ``desc_valid`` stay high and
       requests are accepted into logic that is then reset. An APB access that
       lands while the APB side is in reset completes or hangs.
     - high
     - Port gates on ``req_ready``, ``desc_valid``, ``punt_valid`` and credit
       capture, closed no later than the logic behind enters reset. ``apb_pready`` low
       while the APB side is in reset.
     - ``test=core_reset`` (``rst_n`` under full traffic) and
       ``test=apb_reset`` (an access at the first edge after
       ``apb_presetn`` rises)
   * - R4
     - Twelve descriptors are outstanding when ``rst_n`` pulses. A counter that
       reloads to its full count then receives the twelve late credits and
       overruns the receiver, or wraps and hangs the link.
     - high
     - Credits start at zero after reset, ``desc_link_reset`` tells the receiver,
       which then returns its free entries. The counter saturates and counts
       an excess credit.
     - ``test=credit_stall``
   * - R5
     - A block points to itself with no last flag, or a head points to an
       unwritten block. The context walks forever, the slice drops to half rate
       and then stops accepting.
     - high
     - Each context forces the last flag on its 256th block and counts the
       cut. Every table word is cleared after a core reset.
     - ``test=long_lists``
   * - R6
     - Range entries, hit bits, counters and buckets are clocked through gates
       enabled only by write strobes, which stay low in reset. Their
       synchronous reset never acts, and a lookup that falls to the range
       table reads unknown data.
     - high
     - Every clock-gate enable includes its domain's reset.
     - the four-state Icarus run (``scripts/sim_four_state.py``, CI step
       ``four_state``), which passes on the RTL; CI step ``bad_inputs`` runs
       it with a gate enable that leaves out the reset, and it fails there
       with 10 unknown output bits
   * - R7
     - A three-block list uses the OIF slots in cycles 4, 6 and 8. A lookup
       accepted in cycle 2 with a free context and credit has its head due in
       cycle 6, the running list's slot, and its first descriptor comes a cycle
       late.
     - medium
     - A new list's first block takes the slot, and the running list holds its
       pointer for one cycle.
     - ``test=contention``
   * - R8
     - A way-0 write uses the macro edge at the end of cycle ``w``. A lookup
       accepted in cycle ``w-1`` addresses the same macros at that edge, so the
       write lands on the wrong set or the lookup reads the set being written.
     - medium
     - Lookup-table commands reach the slice at least two cycles before their
       macro cycle, and ``req_ready`` is low in the cycle before it.
     - ``test=table_write``
   * - R9
     - A core reset pulse of 3 ns ends between two APB clock edges while a write
       is pending. The core performs the write after release while APB reports
       an error. Software repeats it, and a late acknowledge later pairs a
       read with the previous read's data.
     - medium
     - The reset is part of the crossing handshake: a core ready flag, requests
       raised only while it is high, and a stretched core reset indication.
     - ``test=core_reset`` (short pulses during APB writes and reads)
   * - R10
     - At SS the south-row descriptor path uses about 260 of its 302 ps. A clock
       trunk fed from the west end puts column 3's clock about 150 ps after
       column 0's, which is more than the path has left.
     - medium
     - Clock carried to the centre of an H-tree, with slice taps and top
       registers within 15 ps. LVT or SLVT descriptor registers, slice views
       without a driving cell, the budget itemised in the plan. Fallback: one
       spine register on every descriptor path (latency 7).
     - Open. The sign-off slack check on ``desc_*`` at SS read -0.4 ps on one of
       1,213 port endpoints in T3 and -104.5 ps in T4 (rows L3 and L4). The
       slice taps lie within 3.1 ps at SS and 2.8 ps at FF (C5, report
       ``5_cts.clock_taps.txt`` of the clock-tree stage), the top's registers
       do not (row L5). The project's flat timing (``scripts/check_flat_timing.py``,
       CI step ``flat_timing``) read setup -5.8 ps at SS and hold -10.7 ps at
       FF on F4 and was not run on F5. The latency-7 fallback is not taken.
   * - R11
     - A 26 um spine has about 1,150 horizontal tracks after derating. Eight punt
       buses of 98 wires to one arbiter at the west end take 784 of them, and
       with the command broadcast, read return and scan chains the west end of
       the spine overflows before the top's cells are wired.
     - medium
     - One punt arbiter a column, chained toward the west port, so one punt bus
       runs along the spine. Events are collected per column. The spine was
       widened to 34 um after D5, whose detailed route could not finish in
       the 26 um spine.
     - Closed. The top's global route had no overflow on the 34 um spine in
       G5, G6 and G8 (congestion map ``runs/img/top_spine_congestion.png``,
       G6), and D8 left no router marker in the spine.
   * - S1
     - Credits are scarce and new lists keep arriving. Each returned credit goes
       to a new list's first block, which ranks above a running list, so a
       running list never issues and its fence never completes.
     - medium
     - A list that lost a slot keeps priority until it issues (interface
       specification, "OIF walk and credit link").
     - ``test=long_lists`` (a running list under a stream of single-block
       lists with one credit every two cycles)
   * - S2
     - Credits for descriptors sent before a short core reset arrive after the
       receiver has already returned a credit for each free entry. The same
       entries are then counted twice and the receiver overruns.
     - high
     - ``desc_link_reset`` is held for 64 cycles after the slice leaves reset,
       credits that arrive while it is high are discarded, and the receiver
       returns its free-entry credits only after it falls.
     - ``test=credit_stall`` (credits in flight across a core reset)
   * - S3
     - Software writes the tables as soon as the core reset ends. The writes land
       during the 256-cycle clear and are erased.
     - high
     - The core ready flag is set only after every slice's clear is done, and
       an access before that ends with an error.
     - ``test=first_access``
   * - S4
     - The port gates act asynchronously on ``desc_valid`` and ``req_ready``. A
       reset in mid-cycle cuts the signal at a receiver that is not in reset,
       which can capture a runt pulse or a partial transfer.
     - high
     - The reset is taken into the ``clk`` domain on its assertion as well as
       its release, and the port gates are ``clk`` registers that close at the
       same edge as the top's logic enters reset. The APB reset is treated the
       same way for ``apb_pready``.
     - ``test=core_reset`` and ``test=apb_reset``
   * - S5
     - A core reset shorter than the reset pipeline ends before the slices have
       seen it, and the ports open again while the slices are only now being
       reset.
     - high
     - The reset is held for at least 16 cycles, and the ports stay closed
       until every slice has left reset.
     - ``test=core_reset``
   * - S6
     - A lookup wins on a register-flagged entry and passes RPF. The
       requirements allow both a forward and a register trap, and the plan did
       not say which, so the testbench could not decide.
     - medium
     - The lookup forwards and raises a register trap.
     - ``test=rpf``
   * - L1
     - The slice abstract of D7 cut a window 0.064 um round each pin on every
       layer up to M6. The top's router landed on M5 behind the west pins,
       where the slice has wiring of its own, and ran M6 flush with the
       obstruction. D7 left 7,362 router markers, 6,222 of them within 1 um
       of a slice edge (3,116 M6 shorts at the west pins), and T3 read 232
       LVS shorts and 15 of 18 judged DRC items failing.
     - high
     - Windows cut from M6 only, 0.064 um past the pin ends and one M6 spacing
       past the sides (P9 onward), and from M5 again at the north and south
       pins only (P10 onward), in ``flow/views.tcl``. The shorts fell from 232
       to 10 and the M6 and M5 spacing faults left the merged layout. The 10
       shorts, VDD and VSS against signal nets on M7 at the slices' north and
       south edges among them, keep the finding open.
     - Sign-off LVS and DRC checks: T4 on F5 read 10 LVS shorts (T3: 232), 4
       of 7 judged DRC items failing (T3: 15 of 18), and no M6 or M5 spacing
       fault in the merged layout.
   * - L2
     - The new windows leave 0.032 um beside each west pin on M6 and 0.024 um
       beside the north and south pins on M5. The obstruction is one wide
       shape, and M6 asks 0.072 um next to a wide shape, so every via landed
       on a pin breaks the rule against the abstract. D8 ended its twelve
       passes with 6,469 markers, every one at a slice edge, 6,174 of them M6
       spacing at the west pins and 222 M5 spacing at the north and south
       pins.
     - medium
     - The abstract states each layer's minimum width as its obstruction's
       design-rule width, after a small router experiment (A1) showed the
       router honouring it (8 markers without it, none with it), and a check
       in the view's script holds the slice's wide supply metal 0.072 um from
       its edges. The M5 windows at the north and south pins are gone, and the
       top's M7 straps are cut at those edges. The M6 spacing markers at the
       west pins did not come back in the top's detailed routes D9 and D10.
       Open until a sign-off run on a full route.
     - Sign-off routing check: T4 passed 4 of 11 items (M6 spacing 6,175, M5
       spacing 222, M7 spacing 43, M7 shorts 23, M6 shorts 2, V6 cut shorts
       4, all at the slices' edges). The merged layout's DRC in T4 shows no
       M6 or M5 spacing fault at these pins, so the markers lie against the
       abstract rather than the slice's own metal.
   * - L3
     - The abstract's obstructions on M1 to M5 leave a strip 1.08 um wide open
       inside each slice's east edge. In G7, ``desc_oif[55]`` from slice 0 ran
       east along the spine on M2 and M3, up that strip inside slice 4's east
       edge on M5 and back west along the north strip, with no M7 at all
       (-58.5 ps before repair). In F5, ``desc_oif[70]`` from slice 0 takes
       232 um of wire on M2 to M5 round slice 4 for a 150 um crossing.
     - medium
     - The abstract's obstruction covers the whole outline on M1 to M6 apart
       from the pin windows (V9, ``flow/views.tcl``). Open until a sign-off
       run on a full route.
     - Global-route guides of G7 and G8 and the worst path of F5
       (``runs/top_route.rst``), and T4's output setup (row L4).
   * - L4
     - At the kit's 0.25 adjustment on every layer the global router laid the
       south-row descriptor crossings on the thin layers. ``desc_oif[14]``
       went east along the north strip on M2 and M4, down a channel on M5 and
       back along the spine, and read -268.3 ps before repair (G6 trials).
     - high
     - M7 keeps an adjustment of 0.10 and the global router chooses layers by
       resistance (G6 onward), and every crossing now gets guides by rule
       after the last global route: an M7 column over the row, an M6 run in
       the spine and, for the table-write nets, a column down the channel to
       the slice's west pin (``flow/kendal_mcr/crossings.tcl``). The route
       stage and every ECO pass read each crossing's wires back and stop when
       one runs below M7 over a slice; on F5 the check stopped (16 of 954).
       In G10 the router's own guides sent 39 of 924 crossings below M7, the
       rule none. Open until a sign-off run on a full route.
     - Sign-off output setup at SS: T4 read -104.5 ps on ``desc_oif[70]`` from
       slice 0 (27 of 1,213 port endpoints) and -36.6 ps at TT. F5's own
       reading is -102.8 ps (TNS -549.2 ps, 93 endpoints).
   * - L5
     - The tree builder's tree over the spine, hung off the H-tree's centre
       through a delay branch, spreads the top's 5,188 registers over
       159.9 ps at SS and 113.4 ps at FF, against the 15 ps of R10. The slice
       taps with the slice's insertion delay lie within 3.1 ps and 2.8 ps,
       and the registers' mean lies 3.9 ps from them (C5). At the ports the
       punt arbiter's column-0 entries are clocked at 622 ps against a mean
       of 683 ps.
     - medium
     - The top's own sinks are grouped by region, each group with its delay
       chain sized from its measured arrival against the slice taps (CT3,
       ``flow/kendal_mcr/cts.tcl``). At the clock-tree stage the registers'
       spread fell to 36.3 ps at SS and 36.1 ps at FF, port skew to 22.8 ps
       and the worst clock slew to 24.8 ps. R10's 15 ps is still missed:
       the release build's tree (C11) spreads the registers over 42.9 ps at
       SS and 39.2 ps at FF, and three kinds of trial (the spine in 40 um
       groups, a finer trim of the chains, the tree builder's level
       balancing; CT4 to CT9) reached 37.9 ps at best. What limits it: the
       subtrees below different clock gates, which the tree builder balances
       net by net (25 ps inside one column's gate group), and the chains'
       step of one buffer, about 24 ps.
     - Sign-off clocks check: T4 read port skew 60.4 ps at SS against 47.2 ps
       (3 of 253 port registers) and clock slew 69 ps at TT against 60 ps on
       one of 5,283 pins. The register spread is read from the clock-tree
       stage's report (C5).
   * - L6
     - The slice's timing views carried nominal setup and hold checks at its
       inputs, without the slice's own 5% OCV, timed its clock pin at zero
       slew and counted the SDC's 4 fF output load into every clock-to-output
       arc. The top on the views read hold -11.0 ps at FF where flat timing
       read -19.1 ps (FL1, on F5).
     - high
     - The view's script gives the clock pin the taps' slew, reads the
       parasitics again after the SDC and rewrites every input check from the
       session's derated paths. Tried on copies, the top on the corrected
       views read -22.5 ps where flat read -19.1 ps. Open until the top is
       built on them.
     - The project's flat timing (``scripts/check_flat_timing.py``) against the
       top on the views, FL1.
   * - L7
     - The top's final database F14 was not made in one build. It came from
       copies of one build folder through several reruns of the routing tail,
       one stage's stamp was rewritten by the stamp command after its hook was
       tidied, and RL1 to RL3 were resumed in one clone across flow changes;
       no figure came from one build of committed files at one commit.
     - high
     - Release 1.0 is built in one ``make signoff`` from a fresh clone of one
       commit with an empty build folder, in sittings, no stage stamped by
       hand and every stage log from that run. RL4 (commit 5c3577d) lost its
       folder with the machine after its first sitting; RL5 (commit ccaafed,
       the same stage inputs) starts over. Open until RL5 ends.
     - RL4 and RL5 (``runs/release.rst``): the stage tables, and RL4's stage
       outputs compared with the closure build's.
   * - L8
     - The slice rebuilt in RL1 did not repeat the earlier slice's route (G12
       against G1, D15 against D3) with the same scripts, and the cause was
       not found.
     - medium
     - At the pinned eight threads RL4's slice repeats RL1's (F6) marker for
       marker and file for file, from the synthesised netlist to the GDS and
       the views. RL5, on a replaced machine, repeats F3's figures instead
       (G1's cells, D3's markers in every pass, E3's and E4's timing, and S5's
       sign-off figures in S12), so the build repeats on one machine and
       parts between machines at the global-route stage; what in the tools
       makes it part is not known. Each figure names the build that made it,
       and the release's slice is the one that its build gives.
     - RL4's comparison of every slice stage's output with the closure build
       (bytes, the DEF of each database, SPEF without its date, GDS by
       KLayout's LayoutDiff); RL5's stage figures against G1, D3, E3, E4 and
       S5.
   * - L9
     - The top's hand-off views were never read back at the level above.
       Read back (HO4 against T14), the model reads input setup 10.0 ps better
       than sign-off at SS, its scalar input checks written at an ideal input
       slew, and output hold 10.8 ps and 5.8 ps better at SS and FF, its
       clock-to-output arcs carrying the late paths only.
     - medium
     - The read-back check (``scripts/check_views_readback.py``, 5 ps either
       way). A fix of both causes in ``flow/views.tcl`` for the top (input
       checks with the SDC's driving cell's slew, a second model for early
       paths) passed 18 of 18 items on copies of HO4; lost with the old
       machine, it was written again in the flow, set for the top's views
       only; the slice's SS model that the changed
       script writes is byte for byte F15's (VF1). On F16's views (HO5) the
       read-back passes 17 of 18 items (output hold within 3.4 ps); input
       setup at SS at ``req_valid[4]`` reads 39.2 ps pessimistic: the check
       keeps the driver's delay, which the level above counts again, and
       leaving out the delay into the wire (VF2) overshoots to 20.7 ps
       optimistic; the driver's delay into the model's pin capacitance is to
       be left out. Open until the read-back passes.
     - The read-back on HO4 (13 of 16 items), on the fixed copies (18 of 18)
       and on a bad input, the SS model in the FF model's place (6 items
       failed).
   * - L10
     - The ``lock`` item was not judged in the release runs RL1 to RL3 nor in
       T14: the sign-off command looks for the locked limits beside the
       checkout, and those clones lay elsewhere.
     - medium
     - The release clones have the locked limits beside them. The slice's
       sign-off run and its release bars passed the item in RL4 (S10, S11),
       and the slice's sign-off in RL5 (S12); the top's sign-off run in RL5
       judges it too.
     - S10, S11 and S12 (``lock``: 2 of 2 items passed).
   * - L11
     - The project's IR analysis, which stands in for the sign-off command's
       one-node figure at the top, spread each slice's current over its M7
       crossings in equal parts, although the seven macros draw 41.9 of the
       slice's 47.3 mW on 29% of its area, and left out the M6-to-M7 vias at
       the crossings. The plan gave the top's share as 12.6 mV of 0.63 V
       while the checks took percentages of 0.7 V.
     - medium
     - Each crossing now carries the power of the slice's instances nearest
       it, each macro cut into 0.5 um squares of its footprint, and its V6
       array is in series with it. Every percentage is of 0.7 V, the typical
       corner's supply at which power and drop are analysed. On RL5's final
       top F16 the drop reads 1.41% and 1.48%, summed with the slice's own
       1.89% and 2.05% (I3; on the placed top, I2: 1.24% and 1.42%).
     - I2 and I3, and the analysis on its bad inputs (one bump point a rail:
       290% on the placed top, 289.5% and 341.4% on F16; a slice configuration
       without the macros' added power: fails on the power that does not add
       up).
   * - L12
     - Row R6's four-state guard ran only in the release's steps, not in CI,
       and no step applied its bad input.
     - medium
     - CI step ``four_state`` runs by default, and ``bad_inputs`` runs it with
       a gate enable that leaves out its domain's reset.
     - CI: ``four_state`` passes on the RTL; on the bad input it fails with 10
       unknown output bits.
   * - L13
     - The ECO passes time the routed level with its extracted parasitics, and
       a net that their repairs create or split has none, so it is timed
       without wire (EST-0027). In RL5's second top ECO pass (E13), hold
       repair buffered nets that read too fast for that reason, and three of
       its BUFx2 buffers, each beside its driver, drove the long wire: setup
       -60.8 ps at SS at ``g_slice[5]``'s ``req_valid``.
     - high
     - The top's routing tail removes each buffer of the hold repair on the
       worst path of an endpoint under 10 ps at SS, reading the joined net with
       its old wire as a lumped load, and puts it back where hold would fall
       under 5 ps; it also gives an input under 10 ps whose pin drives a long
       wire a BUFx12f beside the pin, and writes its report in a session of
       its own. The ECO passes themselves are unchanged, since a change there
       makes both passes run again: their repairs still time new nets without
       wire, and a buffer so placed on a path above the tail's room is left.
       Open until the tail's result is routed and signed off.
     - TB1 on copies of E13 (six buffers removed, setup +2.45 ps before
       routing). RT9, the release's tail with the removal alone, passed the
       three inputs (+39.9, +105.0, +14.2 ps) and left ``req_valid[4]`` at
       -3.5 ps, whose pin drives 27.4 fF (F16); the input buffers are not yet
       routed.
