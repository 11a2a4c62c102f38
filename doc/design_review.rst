.. ===========================================================================
.. design_review.rst  Plan review findings and their coverage
.. ===========================================================================

=======================
Njombe-RDC plan review
=======================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. The table below lists each fault they could show,
with its severity, the change made and the testbench run or layout run that
covers it. Testbench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A kept bin moves the FIFO write pointer by 16 entries at once. Several
       Gray bits then change together and the core can sample a pointer to
       uncommitted or rejected beats.
     - serious
     - The core sees a committed count that moves one Gray step at a time.
     - ``ratio`` (every bin kept, ingest periods swept); crossings check on
       the final netlist
   * - R2
     - At a window change one partition writes window w+1 into set B while a
       lagging one still writes window w into set A. One write-set select per
       bank pair sends a stream to the wrong set.
     - serious
     - Every write carries its own set bit, and each bank pair enables Ai or
       Bi per write.
     - ``skew``, ``spread``
   * - R3
     - A request that names no window lets a late reader read gates of the
       next window with valid and kept high.
     - serious
     - Requests carry the window number, and a closed window returns a
       flagged empty response with the window echoed.
     - ``late_reader``
   * - R4
     - A configuration applied at each partition's next gate start splits a
       window between old and new thresholds when the engines are skewed.
     - serious
     - Each configuration is stamped with an effective window and applied by
       every partition at its first gate of that window.
     - ``config``
   * - R5
     - A fixed share of 32 cells per gate drops detections of a busy gate
       while the window still has free slots.
     - serious
     - One shared pool of 128 slots for each window.
     - ``dense``
   * - R6
     - A full read of 1,024 requests takes half the fill time, so a large
       spread of gate starts leaves too little readable time.
     - serious
     - The spread of gate starts is bounded at 1,900 ns and
       ``window_read_pct`` is measured over the window's own beats.
     - ``workload`` (figure), ``spread``
   * - R7
     - A reset of one side of a partition FIFO leaves the other side's
       pointer, so stale words reach the SRAM or the next kept bin is lost.
     - serious
     - Either reset clears both pointers and the partition discards input
       up to the next header. The ingest port stays not ready until both
       sides are out of reset.
     - ``reset_ing``, ``reset_core``
   * - R8
     - A partition reset during a gate means that its bitmap never arrives
       and the window never becomes readable.
     - serious
     - The core side of the partition sends an end record with an empty
       bitmap for the open gate.
     - ``reset_ing``
   * - R9
     - A divider held in reset for the whole core reset stops ``clk_out``, so
       the output domain is never reset and control outputs are unknown.
     - serious
     - The divider is reset only in the first cycle of the synchronized core
       reset, and the output domain's reset spans at least two ``clk_out``
       edges.
     - ``reset_core``; four-state reset simulation
   * - R10
     - SRAM inputs need 50 ps of hold, and with balanced clocks about 1,200
       input nets need several buffers each, beyond the top's hold-buffer
       budget.
     - serious
     - SRAM clock pins are fed from a branch about 60 ps ahead of the bank
       pair registers.
     - Hold-buffer report of the second routed top (6.80% of the top's
       cell area in all) and FF slack at SRAM pins
   * - R11
     - The sign-off command's utilisation figure counts each partition's
       whole outline and reads about 69% at the top.
     - serious
     - The flat figure (cells of every level plus SRAMs over the top core)
       is measured by the project's own script.
     - Floorplan check script in CI
   * - R12
     - Partition cores sized from the trial netlist reach 66 to 68% once the
       flops become scan flops.
     - serious
     - Cores are sized from the scan-inserted area and utilization is
       measured on the placed design with scan flops.
     - Floorplan check script in CI
   * - R13
     - The east-west clock trunk was planned on M7, which is vertical in
       ASAP7.
     - minor
     - The trunk runs on M6 with double width and spacing. The layout keeps
       the tree builder's own tree, whose first two clk_core levels and the
       ingest lines carry that rule, because a trunk was no faster
       (physical specification, section 3.1).
     - Clock check of the second routed top

2 Second review
===============

A second reading of the plan found the cases below. Each held for the plan,
and each changed the design before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Four gates keep 33, 29, 29 and 29 cells (120 in all), which need 33
       blocks of four from a pool of 32, so a detection is lost although the
       window holds fewer than 128 cells.
     - serious
     - Blocks are replaced by a slot owner table for each set. A cell takes
       the next free slot, and the index selects the gate's k-th slot.
     - ``dense``
   * - S2
     - The angle FFT engine has no way to learn which bins were kept. Probing
       512 bins and then reading every cell takes 69% of the fill time.
     - serious
     - Each gate's stored bitmap is sent on the ``gth_win_*`` outputs when
       its window becomes readable, without using request cycles.
     - ``workload`` (reads only from those records)
   * - S3
     - A core reset between the engines' gate starts makes partitions resume
       in different windows, so the top combines gates of different windows
       from then on.
     - serious
     - Every header carries the range gate number, and window and set are
       derived from it. Skipped gates are delivered empty and gates older
       than the set's window are discarded.
     - ``reset_core``
   * - S4
     - A configuration stamped for window w+1 while one partition has
       already started w+1 applies to only some partitions of that window.
     - serious
     - The stamp is two windows past the highest known start, and a later
       configuration replaces the pending one.
     - ``config``
   * - S5
     - After a reset of one domain alone, a partition has lost its
       configuration or its window count.
     - serious
     - Window numbers come from the headers. After an ingest reset the
       partition loads the active and pending configuration before its port
       becomes ready, and after a core reset every partition loads the reset
       values.
     - ``reset_ing``, ``reset_core``

3 Review of the changed design
==============================

The changes above, and those that the model checks brought (late open,
discard at reclaim, the held configuration, the reset transfer bounds), were
reviewed again by a reviewer who had only the requirements, the plan and the
specification. The table lists the faults shown and what was done.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The specification still let a new configuration replace the pending
       one, which the model check had shown to mix two configurations in a
       window.
     - serious
     - Specification corrected to the hold rule of the interface datasheet.
       The RTL already held the new configuration.
     - ``config``, ``reclaim``; Murphi configuration model
   * - C2
     - After a core reset H is 0. With engines at window 3,000,000, a stamp of
       E = 2 compared modulo 2^22 lies behind every header, so the
       configuration never applies until the counter wraps (about 5 s).
     - serious
     - A configuration that arrives before any header since the core reset
       becomes active at once. The first gate of every partition after the
       reset keeps nothing.
     - ``reset_core`` at high gate numbers
   * - C3
     - The delivery allowance assumed a drain rate of one word per
       nanosecond that the specification did not guarantee. With every
       partition keeping its last eight bins, a shared rate of that size would
       leave 72 words of backlog per partition.
     - serious
     - No change of design. The crossbar writes up to eight banks per core
       cycle, and 3.2 words per cycle were measured against 2.0 needed. The
       specification now states the rate as a measurement, and the missing
       proof of a bound is listed as a weakness.
     - ``ratio``, ``vectors`` (every bin kept); crossbar unit testbench
   * - C4
     - The outcome of a request in flight at a core reset contradicted the
       fixed latency.
     - serious
     - A request is answered with its normal latency if the response falls
       due before the output reset acts, and not at all otherwise.
     - ``reset_core``
   * - C5
     - A reset pulse shorter than a clock cycle can be missed by a domain,
       because the resets have no asynchronous clear.
     - minor
     - Minimum pulse width of 6 ns stated in the interface datasheet.
     - Every reset in the testbench lasts at least 6 ns
   * - C6
     - Two windows that become readable a few cycles apart would both send
       their records at once.
     - minor
     - The RTL already queued them, older window first. The datasheet now
       says so.
     - ``handoff``
