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
     - ``ratio``, ``vectors`` (every bin kept); crossbar unit testbench;
       bound derived later (K2)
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

4 Closure findings
==================

The cases below come from the closure of the frozen design: the clock
insertion targets, the bound on the write crossbar that C3 left open, the
mutants of both levels that survived the sign-off command's mutant check,
the whole sign-off run as one command, the configuration race after a gate
that ends early, the raw resets' budget and sign-off's reading of the wide
clock rule. K8 came to light in the runs of the late change (section 5).
None of them changed the RTL but K8, which the second late change closed
in release 1.3 (section 6).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The builder's trees from the ports reached the top's flops at 735.9
       ps (SS) against 350 ps, the divider's at 721.6 ps against 420 ps,
       and the far partitions' at up to 769.5 ps against 600 ps.
     - serious
     - Trunk on a 0.16 um M6 rule to a tap at the SRAM block's centre,
       partitions' branches by hand, ingest lines repeated on the same
       rule, copies of wide clock gates, LVT clock cells at both levels.
       Below the tap the top's tree is built by script: ten spines on the
       rule, branch buffers and clock gates sized to drive their registers
       directly. Top flops 334.5 ps, clk_out 390.4 ps, partitions' clk_core
       flops 346.7 ps, skew 48.6 ps at the top and 60.8 ps across the
       hierarchy (physical specification, section 3).
     - ``make clock-check``; run record of the top's clock structure
   * - K2
     - The FIFO depth and the delivery allowance rested on measured runs. No
       bound had been derived for four partitions whose words meet on the
       same banks for a long run.
     - minor
     - No change of design. The specification (section 7.3) derives the
       worst alignment (equal word indices in the same core cycle), a wait
       of at most 5 core cycles inside a gate and 8 at a gate boundary, and
       a FIFO occupancy of at most 28 of 32 entries.
     - ``dense`` (four aligned ports at full rate, 25 entries measured);
       crossbar cycle model of the reference model
   * - K3
     - Six mutants of the partition's draw and three of the top's draw
       survived every run of the testbench (section 4.1).
     - minor
     - The collision phase of ``dense`` catches partition mutant 16. A
       second bench binds checks into every partition's kept stream and
       every clock gate and adds the ``scan`` run, which catch partition
       mutants 90 and 6. The exact ready edge after a reset catches top
       mutant 16. The other five change nothing that a port shows in a
       mode that the specification defines.
     - ``dense`` (partition 16), second bench (partition 90 and 6),
       ``reset_ing`` and ``handoff`` (top 16); none possible for partition
       11, 102 and 103 and top 24 and 25
   * - K4
     - ``make signoff`` had never run as one command from a clean checkout,
       so nothing showed that it rebuilds both levels and runs every check.
     - minor
     - Run from a clean checkout with an empty build folder on the closing
       commit, with its verdicts and time recorded.
     - Run record of make signoff from a clean checkout
   * - K5
     - A gate that ends early, followed at once by the next gate, can let
       that partition's next header reach the top before the configuration
       bus has settled after the previous one, so the window after it may
       mix two configurations in that partition.
     - minor
     - Closed by argument, with no change of design. The choice can race a
       stamp only when the partition's previous gate ended early, and the
       gate after an early end keeps nothing under either configuration
       (specification, section 2.4). A gate that keeps cells follows a full
       gate, whose header reached the top at least 4,038 core cycles before
       the full gate's last beat (specification, section 5.3). The rule on
       the engines' traffic is withdrawn (R14).
     - ``race`` and ``race_at_once``, at ``BITMAP_GATES`` = 8 in the
       sign-off bench (``config``) and at 16 by ``make bench-wide``
   * - K6
     - The partition bounded its raw resets from its pin and the top bounded
       the way to that pin, while the partition's timing view checked the
       reset against its clock pin net of its own tree. When that tree
       became faster the top's placement started 356 ps short on rst_ing_n
       of P2 and resized 16,764 cells, which took the top over 52% flat
       utilization.
     - serious
     - One budget per raw reset across the hierarchy (specification,
       section 6.1): one period of the sampling clock, 200 ps of it in the
       partition and the rest at the top. The partition's views carry no
       reset check. Flat utilization 51.79%.
     - ``check_floorplan.py``; run record of one budget for each raw reset
   * - K7
     - Sign-off's extraction prices the 0.16 um rule at minimum width. With
       the hand-built tree it read the spines up to 27 ps apart at FF where
       the flow read 13 ps, and failed hold in shift by 31.7 ps (mux bypass
       hung from a spine), then on SRAM B4 by 4.3 ps and on one scan path
       by 0.5 ps.
     - serious
     - The bypass line starts beside the divider's buffer on the trunk, each
       SRAM hangs from its bank pair's spine, and the top's last hold
       repair takes the late wire delays of the spines' and local roots'
       nets twice. Sign-off hold at FF +10.2 ps.
     - ``make flat-timing``; sign-off slack; run record of the top's clock
       structure
   * - K8
     - At ``BITMAP_GATES`` = 8 a window holds one gate of each partition. A
       gate of window W+1 that ends early, followed at once by the next
       gate, brings that partition's header of W+2 to the top a few ns
       after W becomes readable, and the header reclaims W's set. Window
       records of W sent after it carry cleared bitmaps, gates of W still
       open in other partitions are discarded, and every read of W is
       answered closed. In the planned K5 run the header arrived 6 ns after
       W's last end record, and the window records of gates 2 and 3 were
       all zero. The derivation of the spread bound (specification, section
       7.4) assumed full gates in W+1.
     - serious
     - Closed in release 1.3 (section 6). Each partition marks its headers
       with the gate's training state, and the header of a gate without
       training data takes only an empty set. A gate after an early end
       keeps nothing, so W stays readable until the first header of W+2
       with training data, which the spread bound places at least 2,198 ns
       after W's last beat.
     - ``race_at_once``, ``short_pause`` and ``all_short``, at 8 in the
       sign-off bench and at 16 by ``make bench-wide``. At commit 194ddfa
       they failed on the RTL of release 1.2 at 8 (section 6.1).

4.1 Surviving mutants
---------------------

The mutants are numbered as in the mutant check's draw of each level with
its default seed. The partition's check runs the whole top with the
partition as ``dut.u_ing0`` and mutates all four copies. The top's check
mutates the flat top, partitions included, so its mutants inside a
partition are drawn for one copy only.

The design's own testbench may not reach inside the design, so the checks
at the partition's port and at the clock gates stand in a second bench
(``[[extra_bench]]`` of both sign-off configurations). It is the same
testbench with ``tb/rdc_port_checks.sv`` bound in, and runs the twelve
tests and ``scan``. The ``scan`` run stands only in the second bench,
because the design's own bench already has the twelve runs that the
sign-off command allows. The checks of the second bench are listed in the
following table.

=======================  =====================================================
Check                    Rule (interface datasheet)
=======================  =====================================================
Kept stream              At each partition's port, headers, cells in
                         ascending bin order and end records alternate, and a
                         non-zero end record names exactly the cells sent in
                         its gate (section 8)
Clock gates              In the ``scan`` run, every gated clock of both levels
                         is high whenever its clock is high, with
                         ``scan_en`` high for 40 core cycles (section 2.1)
=======================  =====================================================

The sign-off command counts a second bench for coverage and mutants, but
not at a release. At a release the catches of the design's own bench
alone apply, which the last column of the tables below gives.

The table below lists the survivors of the partition's draw.

.. list-table::
   :header-rows: 1
   :widths: 8 30 48 14

   * - Mutant
     - Change
     - Test or reason
     - Own bench
   * - 6
     - rdc_clock_gate.sv:12, pin SE of ``u_cfar.g_sum[51].u_cg1`` stuck at
       0
     - ``scan`` in the second bench. With ``scan_en`` high and no traffic
       the gate's enable is low, so its gated clock stays low and the
       clock-gate check fails in all four partitions.
     - survives
   * - 11
     - rdc_ing_fifo.sv:132, ``wr_en`` stuck at 1 in the clear of
       ``ent_keep_q``
     - None possible. The keep flag of the entry under the write pointer is
       also cleared in cycles without a write. That entry is still unread
       only when the FIFO holds all 32 entries, and the specification
       (section 7.3) bounds the occupancy at 28 entries at full rate.
     - survives
   * - 16
     - rdc_ing_out.sv:246, ``q1_kind_q[1]`` stuck at 0
     - ``dense``. An end record that waits in the second entry of the
       partition's output queue turns into a header. In window 1 of the
       collision phase, partition 3 is the last of four aligned partitions
       on every bank, so its end record waits behind words of bin 127. The
       mutant leaves gate 3 of window 1 with an empty stored bitmap.
     - caught
   * - 90
     - rdc_ing_out.sv:211, ``bm_set_q`` inverted in the enable of
       ``u_cg_bm``
     - Every run of the second bench, and the check reports it from
       ``scan``, the shortest. The bitmap register then loads in nearly
       every cycle, so the end record carries a superset of the cells
       sent, which the kept-stream check reports at the partition's port. The top stores the AND of the end
       record's bitmap and the cells that it stored, so no port of the top
       shows the extra bits.
     - survives
   * - 102
     - rdc_ing_cfar.sv:170, the reset and header clear of ``g1_v_q`` stuck
       off
     - None possible. A header that follows the first beat of a bin within
       four ingest cycles adds one stale sum to the training sum of the new
       gate. Only a gate that ended early can be followed that closely, and
       the gate after it keeps nothing whatever its threshold
       (specification, section 2.4). The next header reloads the training
       sum.
     - survives
   * - 103
     - rdc_ing_cfar.sv:107, ``s_v`` stuck at 1 in the write of sum store
       entry 58
     - None possible. The entry then also takes the partial sums of bin 58
       and the sum held while the magnitude pipeline is idle. These land in
       the bank of the gate being summed, which that gate does not read, and
       the completed sum of bin 58 is the last value written before the
       bank is read. A gate that ends early does not swap the banks, and
       the gate after it keeps nothing.
     - survives

On the RTL of release 1.2 the partition's draw moves by one line in
``rdc_ing_cfar.sv``, so the survivors 11, 102 and 103 of release 1.1 are
drawn as 11, 103 and 104, with the reasons above. The draw adds mutant 13,
the flag ``u_fifo.pend_own_q`` of the early-end rule stuck at 0, which lets
an early end keep the bin whose decision is still in flight. The
``early_pool`` sequence of the ``skew`` run catches it: a port ends its gate
three beats after a kept bin in a window that needs exactly its 128 slots,
so the mutant's extra cells cost another gate one detection (specification,
section 2.4). The partition's check catches 29 of 30 and 18 of 20 (28 and 17
by the design's own bench alone), and the top's 28 of 30 and 20 of 20.

On the RTL of release 1.3, which is the RTL of the tree, the draws are the
same mutants with the line numbers of ``rdc_ing_cfar.sv`` moved by the
training mark, and no drawn mutant lies in a line of the K8 rule. The
partition's check catches 29 of 30 and 18 of 20 (28 and 17 by the design's
own bench alone), with survivors 11, 103 and 104, and the top's catches 28
of 30 and 20 of 20, with survivors 24 and 25, each for the reasons above.
Coverage is 99.5% of lines and 98.9% of branches at the partition, and
99.7% and 98.9% at the top. These figures of releases 1.2 and 1.3 come from
the sign-off configurations of their ECOs, the only ones that then held
their RTL. The faults check of the top's configuration stands in for
mutants of the K8 rule's lines (section 6.1).

The table below lists the survivors of the top's draw. All three lie in
partition 1.

.. list-table::
   :header-rows: 1
   :widths: 8 30 48 14

   * - Mutant
     - Change
     - Test or reason
     - Own bench
   * - 16
     - rdc_reset_sync.sv:18, ``u_ing1.u_rs_ing.stages_q[1]`` stuck at 1
     - ``reset_ing`` and ``handoff``. The synchronized ingest reset of
       partition 1 ends two edges early, so after ``rst_ing1_n`` alone
       ``ing1_ready`` first transfers a beat on edge 9 or 12 instead of 11
       or 14 (interface datasheet, section 7).
     - caught
   * - 24
     - rdc_ing_out.sv:98, ``u_ing1.u_out.g_open_q`` stuck at 1 in the
       logic of ``rec_bin``
     - None possible. The mutant changes ``rec_bin`` only for a fetched
       word entry of a kept bin while no gate is open. The FIFO holds word
       entries only between a header and the gate's last sample or early
       end, and every reset clears the fetch register, so no such entry is
       fetched. A temporary watch on that condition, bound into all four
       partitions at commit f1f8bd6, saw it in none of the 13 runs of the
       second bench, and the coverage check finds the other arm of
       line 97 never taken. It would change only
       ``kept_bin`` while ``kept_valid`` is low, which the top does not
       take.
     - survives
   * - 25
     - rdc_ing_frame.sv:131, ``u_ing1.u_frame.st_q[0]`` stuck at 1 in the
       logic of ``ev_cfg``
     - None possible. Partition 1 has ``cfg_part_id`` tied to 1 and takes
       no configuration header (interface datasheet, section 3.3), so its
       framing never enters the configuration state and ``ev_cfg`` is low
       in every cycle, with or without the mutant. No port of the partition
       or the top can show it.
     - survives

The checks of both levels ran on commit f1f8bd6 as ``signoff run
signoff/rdc_ingest.toml --only lock,design,bench,mutants`` and ``signoff
run signoff/njombe_rdc.toml --only lock,design,bench,coverage,mutants``,
with four threads each. Both passed every check run. The table below
compares them with the same checks on commit d3262e9, before the second
bench and the exact ready edge. In both columns the two levels ran at the
same time, and the times are those that the sign-off command reports. The
rows marked own bench give the catches of all drawn and control mutants by
the design's own bench alone.

=========================  ==================  ==================
Figure                     Commit d3262e9      Commit f1f8bd6
=========================  ==================  ==================
Partition, all drawn       28 of 30            29 of 30
Partition, control         17 of 20            18 of 20
Partition, own bench       28 and 17           28 and 17
Top, all drawn             27 of 30            28 of 30
Top, control               20 of 20            20 of 20
Top, own bench             27 and 20           28 and 20
Top, lines and branches    not run             99.7% and 98.9%
Partition bench check      86 s                158 s
Partition mutant check     311 s               458 s
Top bench check            65 s                298 s
Top coverage check         not run             321 s
Top mutant check           595 s               796 s
=========================  ==================  ==================

Simulation alone took 28.2 s (partition) and 30.7 s (top) for the twelve
runs of the design's own bench, against the 40 s that the sign-off
command aims at.

5 Review of the late change
===========================

The first functional change after RTL freeze was planned to close K5 with a
stall of ``ingp_ready`` after each gate's last beat. That plan was reviewed
once by a reviewer who had the requirements, the plan, the documents and the
RTL, and the table lists the cases shown and what was done. The rules of
R16 and R17 are part of the RTL from release 1.2 on. Their runs stand in
the sign-off bench at ``BITMAP_GATES`` = 8 and in ``make bench-wide`` at 16.
The runs that showed each case on the RTL of release 1.1 are cited from
release 1.3 and are not part of the current tree (section 5.1). K8, which
these runs brought to light, was closed in release 1.3 (section 6).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - The stall breaks the accept rate of one beat per ingest cycle. A full
       gate, then a gate of a header and one payload beat, then the next
       header at once hold ``ingp_ready`` low for some 45 to 50 ingest
       cycles. It protects no stored result, because the gate after an
       early end keeps nothing under either configuration.
     - serious
     - No stall. K5 is closed by argument, and the rule on the engines'
       traffic is withdrawn from the interface datasheet and the
       integration notes.
     - ``race`` (full gates, a gate that ends on its first payload beat,
       the next gate, and a configuration whose stamp races the short
       gate's header), which sends the next gate 25 ingest cycles after the
       short one at 8, and ``race_at_once``, which sends it at once. The
       sign-off bench runs ``race_at_once`` in ``config`` at 8, and ``make
       bench-wide`` runs both at 16.
   * - R15
     - ``stat_live`` is the ingest port's ready flop synchronized into the
       core domain. A stall lowers it, and the top then closes the
       partition's open full gate with an empty bitmap and can promote a
       pending configuration without that partition.
     - serious
     - Moot without the stall. A later change that lowers ``ingp_ready``
       for any reason must keep ``stat_live`` on its own flop (interface
       datasheet, section 8).
     - ``race``, which checks that the full gate before the short one is
       stored whole, at both sizes and with the same spacing as for R14
   * - R16
     - In the RTL of release 1.1 an early end cleared the cell FIFO's
       pending bin (``rdc_ing_fifo``), which can still be bin 127 of the
       full gate before it, decided some five ingest cycles after its last
       word. A gate that ended on its first to third payload beat right
       after a full gate lost a kept bin 127 of that full gate, uncounted.
     - serious
     - An early end drops only the bins of its own gate (flag
       ``pend_own_q``), from release 1.2 on.
     - ``early_end`` (a full gate with bin 127 kept, then gates that end on
       payload beats 1, 2 and 3 at once), at 8 in the sign-off bench and at
       16 by ``make bench-wide``. It failed on the RTL of release 1.1
       (section 5.1).
   * - R17
     - In the RTL of release 1.1, at ``BITMAP_GATES`` = 16 only, the
       partition compared window numbers in a fixed 22 bits
       (``rdc_ing_cfar``) while the top counts them modulo 2^21. After the
       gate number wraps (2^24 gates, about 17 s), a configuration stamped
       in the last window before the wrap was used early by some gates of
       that window, which then mixed two configurations.
     - serious
     - The partition compares in the top's width, ``GATE_BITS`` -
       log2(``WINDOW_GATES``) bits. At ``BITMAP_GATES`` = 8 both widths are
       22 bits.
     - ``wrap`` at ``BITMAP_GATES`` = 16 (gate numbers crossing 2^24, a
       configuration stamped in the last window) by ``make bench-wide``.
       It failed on the RTL of release 1.1 (section 5.1). At commit
       194ddfa an equivalence proof showed the compare of R17 equal to
       that of release 1.1 at 8. The proof is not part of the current
       tree.
   * - R18
     - The documents' handoff figures had no derivation and were wrong. A
       header was said to wait behind at most 2,048 words, in a cell FIFO
       of 32 entries, and full gates were said to meet the rule with about
       2,000 core cycles to spare.
     - minor
     - Derived again stage by stage (specification, section 5.3). A header
       waits behind at most 27 entries and reaches the top within 58 ns of
       its acceptance, at least 4,038 core cycles before its full gate's
       last beat, and the stamp and bus settle within 30 core cycles after
       it.
     - The derivation; ``race``
   * - R19
     - Without the traffic rule, a running partition that skips a window (a
       discarded wrong-numbered gate followed at once by the next) keeps
       cells in the next window, trained on the gate before the skip, and
       only the engines' spread bound keeps its choice from racing a stamp.
       The models leave gaps out.
     - minor
     - The specification (section 5.4) states the argument, which holds
       for a spread below 4,010 ns against ``SPREAD_MAX_NS`` = 1,900 ns.
       Two partitions that skip the same window while no partition delivers
       a full gate of it are not covered.
     - The argument only. No model can express a skipped window with a
       configuration change (protocol models, section 8), so there is no
       model run.

5.1 Runs on the RTL of release 1.1
----------------------------------

The runs below put the sequences of release 1.2 on the RTL of release 1.1
with the testbench of release 1.2. Each was the simulator on a file list
that held ``+define+RDC_BITMAP_GATES``, the sources and ``+test``, and its
verdict was compared with the expected one. The lines are those recorded in
the documents of release 1.2 (commit 75af7e9), and the runs stood in CI up
to commit 194ddfa (release 1.3). They are cited, not rerun, and are not part
of the current tree, which holds the RTL of release 1.3 alone. In the lines
below, the build folder of each run is replaced by the RTL that it held.

In ``early_end`` the gates that end on payload beats 1, 2 and 3 lose the
kept bin 127 of the full gate before them, and the header-only packet of
port 3 loses nothing.

::

   early_end at BITMAP_GATES = 8 on the RTL of release 1.1: BENCH FAIL 9 errors, expected fail
   ERROR 8490.000 ns: window 1 gate 0 bitmap 40000000000000000000010000000000 dropped 0, expected c0000000000000000000010000000000 dropped 0
   ERROR 8670.500 ns: gate 4 kept bin 127 before an early end, and it was not stored

``race`` passed at both sizes, and its log notes the windows of the stamp.

::

   race at BITMAP_GATES = 8 on the RTL of release 1.1: BENCH PASS, expected pass
   NOTE  17540.500 ns: configuration stamped for window 3 to 4, short gates in window 2
   race at BITMAP_GATES = 16 on the RTL of release 1.1: BENCH PASS, expected pass
   NOTE  22026.500 ns: configuration stamped for window 2 to 2, short gates in window 1

In ``wrap`` the gates of the last window before the wrap use the new
configuration early and keep fewer bins than the reset configuration gives.

::

   wrap at BITMAP_GATES = 16 on the RTL of release 1.1: BENCH FAIL 8 errors, expected fail
   ERROR 8898.000 ns: window 2097151 gate 4 bitmap 00000000005050500000000000000000 dropped 0, expected 00000000005555550000000000000000 dropped 0
   ERROR 26080.500 ns: gate 16777212 stored 00000000005050500000000000000000, scale 02ab floor 4096 keeps 00000000005555550000000000000000

On the RTL of release 1.2 ``early_end``, ``race`` and ``wrap`` each passed
at both sizes.

Under the rule of K8 the testbench expects window 1 of ``race`` to stay
readable after the header that follows the short gate, so with the
testbench of release 1.3 ``race`` at 8 fails on the RTL of release 1.1,
with the requests for window 1 answered closed (section 6.1).

6 Review of the second late change
==================================

The second functional change after RTL freeze closed K8 in release 1.3.
Its first plan held
every header of a later window back until the window in its set had been
readable for a full read, and discarded a sooner header with its gate. One
reviewer, with the requirements, the plan, the documents and the RTL, looked
at ordinary operation, at limits, errors and resets, and at the budgets. The
table lists the cases shown and what was done. The change is part of the
RTL from release 1.3 on, its runs are in the testbench, and the handoff
model holds its rules (protocol models, section 9).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - A partition that skips a window (specification, section 5.4) after
       a short foreign gate packet starts its next gate with training from
       two gates back, within the spread bound (partition 3 at 1,900 ns, a
       foreign packet of 149 beats). Under the hold of the first plan its
       header was discarded: a gate that keeps cells was lost, uncounted,
       and its record read bitmap 0, dropped 0.
     - serious
     - Only the header of a gate without training data is held back, and
       the partition marks its header records with the training state
       (interface datasheet, section 8). A header with training data
       reclaims as in release 1.2.
     - ``skip_short`` at 8 in ``skew`` and at 16 by ``make bench-wide``:
       a foreign packet of 249 beats at the spread bound, and the skipping
       partition's gate stored as the model stores it. It passed on the
       RTL of release 1.2 too (section 6.1).
   * - R21
     - An ingest reset of one partition (100 ns in mid-gate, spread 1,900
       ns) stalls its engine some 125 ns, so the other partitions' full
       gates' headers came within the hold and were discarded with their
       cells, window after window.
     - serious
     - As R20: a header with training data reclaims as in release 1.2.
     - ``ingest_resets`` at 8 in ``reset_ing`` and at 16 by ``make
       bench-wide``: each ingest reset alone in mid-gate with the spread at
       the bound, every other partition's gates stored as the model stores
       them, and a beat in the first cycle after each reset. It failed on
       the RTL of release 1.2, where the header after a reset closes
       window 0 early (section 6.1).
   * - R22
     - A discarded header leaves its gate undelivered. The top's last
       header window of that partition equals the window that a later
       header takes, so the take does not deliver it, and with every engine
       pausing after that gate, W+2 never becomes readable.
     - serious at 8
     - A reclaim for W delivers empty the gates of every partition whose
       header of W was discarded, up to that gate (at 16, the partition's
       second gate only when that one was discarded).
     - ``short_pause`` at 8 in ``dense`` and at 16 by ``make bench-wide``:
       the K8 sequence, then every engine pauses after W+2, which becomes
       readable and is read in full. ``short_pause_wide`` at 16 by ``make
       bench-wide``, where both of the short partition's gates of W+2 are
       discarded. The handoff model's ``no stuck window`` and the broken
       run ``handoff_no_passed`` of ``make model``.
   * - R23
     - The hold could not start at the last record from inside
       ``rdc_window``, and a counter started at readable ends 10 to 35 ns
       early and closes the last requests of a back-to-back read.
     - moderate
     - No hold timer. A gate without training data never displaces a
       window, and a window's records are never sent with contents that it
       did not store: records read after a reclaim are sent as lost
       (interface datasheet, section 6.1).
     - ``race_at_once``: a reader that starts at W's last record and reads
       every stored cell in both orientations gets every answer from W.
       ``lost_records``: a header with training data times its arrival into
       W's records, and every record is W's or lost.

The reviewer also noted that the first plan did not behave as release 1.2
for a partition stuck in mid-gate, since it discarded every later header
until ``stat_live`` fell. The revised change does.

6.1 Runs on the RTL of release 1.2
----------------------------------

The runs below put the sequences of release 1.3 on the RTL of release 1.2
with the testbench of release 1.3, and ``race`` on the RTL of release 1.1.
The lines are those recorded for release 1.3, whose CI ran these runs at
commit 194ddfa. They are cited, not rerun, and are not part of the current
tree. As in section 5.1, the build folder of each run is replaced by the
RTL that it held. The first error lines of each run that fails are given.

::

   race_at_once at BITMAP_GATES = 8 on the RTL of release 1.2: BENCH FAIL 1097 errors, expected fail
   ERROR 8760.000 ns: window 1 gate 2 bitmap 00000000000000000000000000000000 dropped 0, expected 00000000005555550000000000000000 dropped 0
   ERROR 8774.000 ns: request w1 g0 b64 o0 i0 closed, window 1 readable
   race_at_once at BITMAP_GATES = 16 on the RTL of release 1.2: BENCH PASS, expected pass
   all_short at BITMAP_GATES = 8 on the RTL of release 1.2: BENCH FAIL 8 errors, expected fail
   ERROR 8872.500 ns: window 1 not announced after its gates ended
   ERROR 12598.000 ns: records of window 3, whose headers had no training data and found its set in use
   all_short at BITMAP_GATES = 16 on the RTL of release 1.2: BENCH FAIL 2 errors, expected fail
   short_pause at BITMAP_GATES = 8 on the RTL of release 1.2: BENCH FAIL 890 errors, expected fail
   ERROR 10650.000 ns: request w1 g0 b17 o0 i2 closed, window 1 readable
   short_pause at BITMAP_GATES = 16 on the RTL of release 1.2: BENCH PASS, expected pass
   skip_short at BITMAP_GATES = 8 on the RTL of release 1.2: BENCH PASS, expected pass
   skip_short at BITMAP_GATES = 16 on the RTL of release 1.2: BENCH PASS, expected pass
   ingest_resets at BITMAP_GATES = 8 on the RTL of release 1.2: BENCH FAIL 4 errors, expected fail
   ERROR 9370.000 ns: request w0 g0 b0 o0 i0 closed, window 0 readable
   ingest_resets at BITMAP_GATES = 16 on the RTL of release 1.2: BENCH FAIL 4 errors, expected fail
   lost_records at BITMAP_GATES = 8 on the RTL of release 1.2: BENCH FAIL 9 errors, expected fail
   ERROR 4406.000 ns: request w0 g0 b0 o1 i2 closed, window 0 readable
   lost_records at BITMAP_GATES = 16 on the RTL of release 1.2: BENCH FAIL 12 errors, expected fail
   race at BITMAP_GATES = 8 on the RTL of release 1.1: BENCH FAIL 395 errors, expected fail
   ERROR 8774.000 ns: request w1 g0 b64 o0 i0 closed, window 1 readable

At 16 a partition has two gates in each window, so one short gate leaves
the next window's header with training data only after a full gate, and
``race_at_once`` and ``short_pause`` pass on the RTL of release 1.2 there.
``all_short``, ``ingest_resets`` and ``lost_records`` fail at both sizes.

Each of the six sequences has a variant with a core reset at the point that
matters in it (the ``*_core`` runs), with a request and a beat in the first
cycle after the reset. The block has no reset of the output domain alone,
because ``rst_core_n`` resets the core and output domains together
(interface datasheet, section 7). On the RTL of release 1.2 the variants of
``all_short`` and ``lost_records`` failed before their reset and the others
passed.

In the same runs at commit 194ddfa, every new run and every variant passed
on the RTL of release 1.3 at both sizes, and so did ``early_end``, ``race``
and ``wrap``. ``race_at_once`` failed on the RTL of release 1.2 at 8 and
passed on that of release 1.3 at 8 and 16. ``short_pause_wide`` passed on
the RTL of release 1.2 at 16, where the first discarded header takes the set
itself after window 1 has been read. In the current tree the sign-off bench
carries each of these sequences at 8 inside its existing runs, since the
sign-off command allows a bench twelve runs. Every one of them also runs on
its own at 8 in the second bench's list and by ``make bench-shipped``, and
at 16 by ``make bench-wide``, all three in CI.

Three changes of the RTL, each taking out one part of the K8 rule by hand,
show that the runs see it. They were first made for release 1.3 and are
now ``[[fault]]`` entries of the top's sign-off configuration (tests/faults),
which the sign-off command's faults check judges. The results of the copies
of release 1.3 are as follows. With the delivery of a discarded gate at a
reclaim removed (R22), ``short_pause`` failed at 8 ("window 3 not announced
after its gates ended") and ``short_pause_wide`` at 16 ("window 3 never
became readable"), while ``short_pause`` at 16 and ``ingest_resets`` at 8
passed, since a later header delivers the gate there. With the second-gate
flag of ``rdc_window`` held at 0, ``short_pause_wide`` failed at 16 in the
same way. With the lost flag of the records held at 0, ``lost_records``
failed at both sizes ("record shows 0..., not what the window stored").

The change made four runs of the testbench of release 1.2 expect other
outcomes, and the testbench now expects them. In ``race`` at 8 window 3
takes no set and sends no records. In ``reset_core`` windows base+5 and
base+6, whose every gate follows a short one, take no set, so the step in
which an ingest reset of port 0 delivered both windows in one cycle now
checks that they send no records. That coverage of the ingest reset is
lost. In the wrap step of ``config`` the header-only gates of round 5 no
longer reclaim, so the last window before the wrap stays readable. In the
two-reclaim step of ``reclaim`` ports 1 and 2 skip window 3 and send
packets with one payload beat, which keep their training, so that the
double reclaim in flight is still driven.

7 Review of the respin plan
===========================

Release 2.0 takes the function of release 1.3 into the RTL and implements
both levels from it by the release flow, on the outline, pins, pin order,
floorplan, power grid and clock structure of release 1.3. Its plan was
reviewed once by one reviewer, who had the requirements, the plan and the
repository of release 1.3. The table lists the cases shown and what was
done, with the run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - The K8 run of the handoff model (two partitions, four windows) and
       its two broken runs were defined only in the make include of the
       ECO. With the plan as written, ``make model`` would check the
       handoff model at three windows alone, where no set that a header
       can reclaim ever holds a cell, so the rules of K8 would pass without
       being exercised.
     - serious
     - The three runs move into the model's own make include (protocol
       models, section 9).
     - ``make model``, in CI: ``handoff_reclaim`` passes (750,003
       states), and ``handoff_untrained_reclaim`` and ``handoff_no_passed``
       each give their counterexample
   * - R25
     - Seven runs at ``BITMAP_GATES`` = 8, ``all_short`` and the core-reset
       variants of the six new sequences, ran only in make targets of the
       ECO and not in the sign-off bench. For these sequences they are the
       only runs at the shipped size of each reset alone with an access in
       the first cycle after it.
     - serious
     - Every run added for releases 1.2 and 1.3 runs at 8 in the sign-off
       bench, and every one of them at 16 in a CI target.
     - The design's bench already holds twelve runs, the most that the
       sign-off command allows (a trial with 28 failed its design check),
       so it carries these sequences only inside its existing runs. Each
       of the 16 runs stands on its own at 8 in the second bench's list,
       which counts for coverage and mutants but not at a release, and in
       ``make bench-shipped``, and at 16 in ``make bench-wide``. All pass
       in the CI run of release 2.0.
   * - R26
     - Carrying the 30 ps of extra hold uncertainty on ``clk_out`` that the
       top's ECO repair used into the constraints would miss its aim in
       shift mode, where ``clk_out`` is a port clock and the output registers run
       on ``clk_core`` through the test mux. In functional mode it would ask
       38 ps on every capture by ``clk_out`` and on every output port, which
       counts the margin twice and passes it on to the SoC, while some 179
       um2 of the top's hold-buffer budget remain.
     - serious
     - The margin is a setting of the flow's hold repair, stated with its
       reason, or it goes with its cause. The constraints keep the
       specification's hold uncertainty of 8 ps.
     - Hold at FF by the sign-off command's timing of ``njombe_rdc`` in the
       release run of commit 142f717: +12.3 ps in func and +8.1 ps in shift,
       with no margin in the flow or the constraints. Hold buffers 7.84% of
       the top's cell area (``make hold-buffers``). The cause is traced in
       the run record of release 2.0, section 5.3
   * - R27
     - The plan kept the hand-made changes of K8 as committed cases that CI
       applies to a copy of the RTL and expects to fail. That would repeat
       what the sign-off command's faults check does.
     - serious
     - The three hand-made changes that take out one part of K8 each
       become ``[[fault]]`` entries of the top's sign-off configuration
       (section 6.1).
     - The faults check of ``njombe_rdc`` in the release run of commit
       142f717: 3 of 3 caught
   * - R28
     - The plan let the frozen check of the drop-in replacement fall back
       to an open ``tool:`` row, which contradicts a run with
       ``--release``. Its start DEF of pins and die area alone lacks the
       core outline that the outline item compares.
     - serious
     - The start DEF holds DIEAREA, ROWS and PINS. It is committed with
       its generator as its record, is not rebuilt, and is tried before
       the first layout. A ``tool:`` row would mean a release run without
       ``--release``, as the README states.
     - The frozen check of both levels, tried on the start against the
       release 1.3 layouts and the respin's first layouts before their
       sign-off: it stops on a start without cells, so
       the item is a ``tool:`` row of tb/pending at both levels and
       ``make dropin-check`` stands in (4 of 4 at each level in the release
       run). The release run went without ``--release``

The reviewer also noted the lesser points below.

* The record check compares with the rows of release 1.1 until the release
  run records new ones.
* Defaults of the Makefile named the build folders of the ECO.
* The partition's coverage and mutant checks had run only on its ECO
  configuration.
* The repair of the extracted top in the release flow
  (flow/njombe_rdc/eco.tcl) is a stage of that flow, not a functional ECO,
  and stays.
* The layout has little room. The top's flat utilization was 51.79%
  against the specification's 52% before the logic of R16, R17 and K8 was
  placed from the RTL.
* The sign-off of release 1.3 can no longer be rerun at its commit as it
  stood. It would compare the lock of release 2.0 and fail on it, so its
  figures stand as recorded.

8 Review of release 2.1
=======================

Release 2.1 changes no RTL, flow setting, constraint or layout. It moves
the start of the frozen check of the drop-in property to the placed layout
of release 1.3, and the runs that stood only in the second bench into the
design's bench lists of both levels. Its plan was reviewed once by one
reviewer, who had the requirements, the plan, the repository of release
2.0 and the sign-off command's documentation. The table lists the cases
shown and what was done, with the run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R29
     - The partition's sign-off configuration reads its own bench list
       (designs/rdc_ingest.json), which the plan left at its twelve runs.
       The partition's release run would then judge bench, gate-level
       simulation, coverage and mutants without the added runs, although
       the logic that they test (pending-bin ownership, the training mark)
       lies in the partition. A renamed run would also fail there as an
       unknown test.
     - serious
     - Both bench lists carry the added runs and are kept equal.
     - Release run of commit 4351f8d: bench (16 of 16), gatesim (24 of 24),
       coverage and mutants of rdc_ingest pass with the new list, as at the
       top (run record of release 2.1, section 5).
   * - R30
     - Grouping sequences into runs cuts the number of runs but not their
       time. The twelve runs already took 28 to 31 s of the 40 s that the
       command's documentation gives for all runs together, each added sequence runs some 16,000 to
       20,000 core cycles, and gate-level simulation and the mutants
       repeat the bench many times. The plan also added again sequences
       that the runs already carry (the skip with a short foreign packet,
       the ingest resets, the lost records, the short gate with a pause,
       the races and the wrap).
     - serious
     - Only ``all_short`` and the six core-reset variants are added, each
       timed at ``BITMAP_GATES`` = 8 first. The twelve runs stay within
       40 s together, and whatever does not fit stays in the second bench,
       listed as not counted at a release. ``make bench-shipped`` leaves
       CI once the design's bench repeats it.
     - Run times of the twelve runs before and after, 21.9 and 30.0 s at the
       top and 22.4 and 32.1 s at the partition, and the bench check in the
       release run (run record of release 2.1, section 5). ``make
       bench-shipped`` stays in CI, since race, wrap, the end of
       race_at_once and short_pause_wide run only on their own.
   * - R31
     - The restored case of ``reset_core`` in which an ingest reset of port
       0 delivers two windows in one cycle had no run at 16, because
       ``make bench-wide`` did not list ``reset_core``.
     - minor
     - ``reset_core`` joins ``make bench-wide``.
     - ``make bench-wide`` in CI (``bench-wide-reset_core`` at 16), and
       ``reset_core`` at 8 in the design runs of both levels in the release
       run.
   * - R32
     - A whole routed DEF as the start would commit a routed database of
       about 100 MB at the top for a check that compares pins, pin order
       and outline alone.
     - serious
     - The start holds the die area, rows, pins and placed components of
       release 1.3, without nets or wiring, and is committed compressed.
       The whole DEF would serve only if the check refused that start. No
       cell is chosen to satisfy the check.
     - The frozen check took the start alone (``--only frozen``) on the
       release 2.0 layouts and in the release run of commit 4351f8d: 3 of 3
       items, 0 changes, at both levels (run record of release 2.1, section
       3).
   * - R33
     - The frozen check does not compare rows, pin direction or pin use,
       which ``make dropin-check`` did. With that check removed, the
       reasons of the ``[frozen]`` tables and the README would still name
       rows, and the CI step of its self-test would fail on the removed
       script.
     - minor
     - The reasons and the README say what the check compares. The own
       check leaves the tree with its self-test and CI step.
     - The frozen check's items in the release run (pins, pin order,
       outline), the ``[frozen]`` reasons of both configurations, and CI,
       whose step is now the frozen start's self-test.

The reviewer also noted the points below.

* The testbench was in the lock. It leaves the lock for the release and
  returns to it afterwards.
* Partition mutant 6 shows only with ``scan_en`` high, which shifts the
  final netlist's chains in gate-level simulation, and the top masks
  mutant 90 at its ports. Both stay listed, and a bench at the partition's
  own ports is later work.
* A fault entry runs ``make bench-wide-short_pause_wide``, so each
  sequence keeps its own target in ``make bench-wide``.
