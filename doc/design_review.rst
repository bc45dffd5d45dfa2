Kendal-MCR design review
========================

The plan was reviewed, against the requirements alone, by reviewers who had no
part in it and who worked concrete cases through it step by step. Rows R1 to
R11 are the faults they showed, each with its failing case. Rows S1 to S6 were
found afterwards by reading the plan against the requirements. Every fix is in
the plan or in the interface specification, and each row names the testbench
run or layout run that covers it.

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
     - fence
   * - R2
     - Two slices raise an assert punt every cycle. The single punt port drains
       one a cycle, the punt queues fill, and if a full queue holds
       ``req_ready`` low each slice falls to half a lookup a cycle.
     - high
     - Punts never stall lookups. A full punt queue drops and counts by reason,
       and the buckets act at the head of the merged chain.
     - punt_bucket
   * - R3
     - ``rst_n`` falls while traffic runs. The slices see the pipelined reset a
       few cycles later, so ``req_ready`` and ``desc_valid`` stay high and
       requests are accepted into logic that is then reset. An APB access that
       lands while the APB side is in reset completes or hangs.
     - high
     - Port gates on ``req_ready``, ``desc_valid``, ``punt_valid`` and credit
       capture, closed no later than the logic behind enters reset. ``apb_pready`` low
       while the APB side is in reset.
     - core_reset, apb_reset
   * - R4
     - Twelve descriptors are outstanding when ``rst_n`` pulses. A counter that
       reloads to its full count then receives the twelve late credits and
       overruns the receiver, or wraps and hangs the link.
     - high
     - Credits start at zero after reset, ``desc_link_reset`` tells the receiver,
       which then returns its free entries. The counter saturates and counts
       an excess credit.
     - credit_stall
   * - R5
     - A block points to itself with no last flag, or a head points to an
       unwritten block. The context walks forever, the slice drops to half rate
       and then stops accepting.
     - high
     - Each context forces the last flag on its 256th block and counts the
       cut. Every table word is cleared after a core reset.
     - long_lists
   * - R6
     - Range entries, hit bits, counters and buckets are clocked through gates
       enabled only by write strobes, which stay low in reset. Their
       synchronous reset never acts, and a lookup that falls to the range
       table reads unknown data.
     - high
     - Every clock-gate enable includes its domain's reset.
     - four-state Icarus run
   * - R7
     - A three-block list uses the OIF slots in cycles 4, 6 and 8. A lookup
       accepted in cycle 2 with a free context and credit has its head due in
       cycle 6, the running list's slot, and its first descriptor comes a cycle
       late.
     - medium
     - A new list's first block takes the slot, and the running list holds its
       pointer for one cycle.
     - contention
   * - R8
     - A way-0 write uses the macro edge at the end of cycle ``w``. A lookup
       accepted in cycle ``w-1`` addresses the same macros at that edge, so the
       write lands on the wrong set or the lookup reads the set being written.
     - medium
     - Lookup-table commands reach the slice at least two cycles before their
       macro cycle, and ``req_ready`` is low in the cycle before it.
     - table_write
   * - R9
     - A core reset pulse of 3 ns ends between two APB clock edges while a write
       is pending. The core performs the write after release while APB reports
       an error. Software repeats it, and a late acknowledge later pairs a
       read with the previous read's data.
     - medium
     - The reset is part of the crossing handshake: a core ready flag, requests
       raised only while it is high, and a stretched core reset indication.
     - core_reset
   * - R10
     - At SS the south-row descriptor path uses about 260 of its 302 ps. A clock
       trunk fed from the west end puts column 3's clock about 150 ps after
       column 0's, which is more than the path has left.
     - medium
     - Clock carried to the centre of an H-tree, with slice taps and top
       registers within 15 ps. LVT or SLVT descriptor registers, slice views
       without a driving cell, the budget itemised in the plan. Fallback: one
       spine register on every descriptor path (latency 7).
     - top and flat timing of south-row ``desc_*`` at SS and FF, with the spread
       of slice clock taps
   * - R11
     - A 26 um spine has about 1,150 horizontal tracks after derating. Eight punt
       buses of 98 wires to one arbiter at the west end take 784 of them, and
       with the command broadcast, read return and scan chains the west end of
       the spine overflows before the top's cells are wired.
     - medium
     - One punt arbiter a column, chained toward the west port, so one punt bus
       runs along the spine. Events are collected per column.
     - top global route congestion map
   * - S1
     - Credits are scarce and new lists keep arriving. Each returned credit goes
       to a new list's first block, which ranks above a running list, so a
       running list never issues and its fence never completes.
     - medium
     - A list that lost a slot keeps priority until it issues (interface
       specification, "OIF walk and credit link").
     - long_lists
   * - S2
     - Credits for descriptors sent before a short core reset arrive after the
       receiver has already returned a credit for each free entry. The same
       entries are then counted twice and the receiver overruns.
     - high
     - ``desc_link_reset`` is held for 64 cycles after the slice leaves reset,
       credits that arrive while it is high are discarded, and the receiver
       returns its free-entry credits only after it falls.
     - credit_stall
   * - S3
     - Software writes the tables as soon as the core reset ends. The writes land
       during the 256-cycle clear and are erased.
     - high
     - The core ready flag is set only after every slice's clear is done, and
       an access before that ends with an error.
     - first_access
   * - S4
     - The port gates act asynchronously on ``desc_valid`` and ``req_ready``. A
       reset in mid-cycle cuts the signal at a receiver that is not in reset,
       which can capture a runt pulse or a partial transfer.
     - high
     - The reset is taken into the ``clk`` domain on its assertion as well as
       its release, and the port gates are ``clk`` registers that close at the
       same edge as the top's logic enters reset. The APB reset is treated the
       same way for ``apb_pready``.
     - core_reset, apb_reset
   * - S5
     - A core reset shorter than the reset pipeline ends before the slices have
       seen it, and the ports open again while the slices are only now being
       reset.
     - high
     - The reset is held for at least 16 cycles, and the ports stay closed
       until every slice has left reset.
     - core_reset
   * - S6
     - A lookup wins on a register-flagged entry and passes RPF. The
       requirements allow both a forward and a register trap, and the plan did
       not say which, so the testbench could not decide.
     - medium
     - The lookup forwards and raises a register trap.
     - rpf
