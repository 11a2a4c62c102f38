.. ===========================================================================
.. release_2_0.rst  Release 2.0, both levels from the RTL of record
.. ===========================================================================

===========================================
Release 2.0: both levels from RTL of record
===========================================

Release 2.0 implements both levels from the RTL of record, which now holds
the function of release 1.3, with the release flow (flow/common,
flow/rdc_ingest, flow/njombe_rdc) and the settings of release 1.1. The
outline, pins, pin order, floorplan, power grid and clock-structure plan are
those of release 1.3, so the block is a drop-in replacement for it. No
setting of the flow was changed for the respin, and no margin was added.

1 Release run
=============

One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit 142f717 with an empty build folder and an empty HOME, at four
threads a layout stage and twelve sign-off jobs. It built both levels from
RTL to GDS in 7 minutes (the partition's GDS after 2), ran the sign-off
command on rdc_ingest (23.5 minutes) and njombe_rdc (40 minutes), then
every own check, and exited 0 after 73 minutes. ``make handoff`` then built
and checked every view in 141 s. A build of the same commit from
an earlier checkout gave byte-identical final DEFs at both levels, so the
figures below hold for both.

The verdicts are listed below.

==========  ============================================================
Level       Verdict
==========  ============================================================
rdc_ingest  SIGNOFF OPEN, 27 passed, open: frozen (tool row); not
            applicable: macros, antenna, rebuilt, levels, faults, record
njombe_rdc  SIGNOFF OPEN, 29 passed, open: frozen (tool row) and levels
            (the partition's verdict is OPEN on its tool row); not
            applicable: antenna, rebuilt, record
==========  ============================================================

Every other check passed at both levels, in func and shift at SS, TT and
FF: among them lock, design, bench, coverage, mutants, gate-level
simulation, equivalence, crossings, routing, LVS, DRC, slack, clocks,
electrical, power, drop and, at the top, the three faults of the rule for
headers without training data. ``--record`` wrote the 18 main figures of
each level to runs/signoff.csv, so the record check was not compared.

The own checks that followed all passed: the floorplan and scan check of
both placed levels (10 of 10 each), the scan shift of 4 and 20 chains, the
four-state reset simulation (11 control outputs known in 384 samples), flat
timing (24 of 24), hold at TT (4 of 4), clock-check (14 of 14), the drop-in
comparison (4 of 4 at each level), hold buffers (4 of 4) and the SLVT share
(2 of 2).

Bench figures are those of release 1.3: ingest accept 100%, gather rate
100%, gather latency 5 output cycles and full window read 50%. Coverage of
the top reads 99.7% of lines and 98.9% of branches, and its mutants 28 of
30 and 20 of 20. The partition reads 99.5% and 98.9%, and 29 of 30 and 18
of 20 (the partition's own bench alone 93.3% and 85%).

2 Names found by query
======================

The flow and the constraints find their instances by query: registers by
their RTL names through get_cells patterns, the clock mux, SRAMs and
partitions by their RTL instance names, lockup latches, tree buffers and
don't-touch lists by the names that the flow gives them when it makes them,
and the hand-built register tree's leaves by walking the clock nets. Every
pattern of the constraints (reset synchronizers, the FIFO's entries and
visible pointer, the fetch registers, the ready flop and its synchronizer,
the lockup latches), the scan script's first-stage patterns and the
floorplan's bank names were matched against the instance names of the
synthesized netlists of release 1.1 (a rebuild of commit b3ed052) and of
this release. Each matched the same instances in both. The new synthesis
added three registers and renamed none: ``u_fifo.pend_own_q`` in the
partition, and ``u_gather.record_lost`` and ``u_gather.entry_lost`` at the
top. The scan script swapped them for scan flops and stitched them into a
chain on their own clock, and the register tree took them onto the leaves
nearest to them (section 5.2). No script needed a change.

3 Figures beside release 1.3
============================

The table below gives each level's figures from the release run of commit
142f717 beside those of release 1.3. The figures of release 1.3 come from
a rebuild of commit b3ed052, whose ECO changed the same 238 and 178 cells
and rerouted the same 554 nets as the release, read by the same sign-off
slack check and own checks. Power and drop come from each release's whole
run (section 7). Slacks are the sign-off command's, and
equal in func and shift except where the table names the mode.

==============================  ====================  ====================
Figure                          rdc_ingest            njombe_rdc
                                1.3 / 2.0             1.3 / 2.0
==============================  ====================  ====================
Setup at SS                     +99.1 / +107.8 ps     +32.1 / +82.4 ps
Setup at SS, shift              +123.9 / +126.6 ps    +215.2 / +135.0 ps
Setup at TT                     +148.9 / +149.5 ps    +280.6 / +306.1 ps
Setup at FF                     +159.3 / +161.2 ps    +413.9 / +404.1 ps
Hold at SS                      +33.5 / +33.7 ps      +34.9 / +36.3 ps
Hold at TT                      +18.8 / +18.5 ps      +23.0 / +23.8 ps
Hold at FF, func                +8.2 / +8.2 ps        +6.1 / +12.3 ps
Hold at FF, shift               +8.2 / +8.2 ps        +6.1 / +8.1 ps
Flat timing, setup and hold     +25.1 / +71.2 ps,     (same figure)
                                +8.7 / +8.5 ps
Cell area                       5,904.0 / 5,940.5     9,122.0 / 8,846.2
                                um2                   um2
Utilization, placed             56.91% / 56.93%       51.79% / 51.71% flat
Hold-buffer share               4.59% / 5.26%         8.10% / 7.84%
SLVT share                      0.0% / 0.1%           5.8% / 6.4%
Insertion at SS, clk_core       147.7 / 150.2 ps      334.5 / 332.9 ps
Insertion at SS, clk_ing        263.4 / 251.5 ps      (partitions at the top:
                                                      477.6 / 464.7 ps
                                                      clk_ing3)
Insertion, divided clock        -                     390.3 / 405.3 ps
Skew, clk_core                  22.1 / 39.9 ps        48.6 / 59.7 ps
Skew, clk_ing or clk_out_div    24.5 / 24.4 ps        18.8 / 15.0 ps
Skew of clk_core across levels  60.8 / 76.1 ps        (same figure)
Static drop, worst rail         0.20% / 0.19%         1.89% / 1.63%
Power at TT, workload           3.94 / 3.95 mW        108.06 / 107.81 mW
Scan chains                     4 / 4, 2,834 to       4 / 4 own, 2,197 to
                                2,835 flops           2,198 flops, and 16
                                                      through the partitions
Lockup latches                  4 / 4                 4 / 4
==============================  ====================  ====================

The hold-buffer shares by class are those of the own check ``make
hold-buffers`` (percent of each level's cell area).

========================  ====================  ====================
Class                     rdc_ingest            njombe_rdc
                          1.3 / 2.0             1.3 / 2.0
========================  ====================  ====================
Cross-domain              0.00% / 0.00%         0.82% / 1.25%
Into SRAMs, partitions    0.00% / 0.00%         4.58% / 4.51%
Scan                      4.08% / 4.78%         1.48% / 1.44%
Other data paths          0.51% / 0.48%         1.22% / 0.65%
Untimed                   0.00% / 0.00%         0.00% / 0.00%
All                       4.59% / 5.26%         8.10% / 7.84%
========================  ====================  ====================

The cells of each final netlist by kind (scripts/cell_kinds.py, with the
LEF areas) are listed below. The partition's hold buffers are BUF cells,
counted with the buffers.

========================  =====================  ======================
Kind                      rdc_ingest             njombe_rdc
                          1.3 / 2.0              1.3 / 2.0
========================  =====================  ======================
Scan flops                11,338 / 11,338        8,791 / 8,791
Lockup latches            4 / 4                  4 / 4
Clock gates               305 / 305              291 / 280
Delay cells (HB)          0 / 0                  9,355 / 9,028
Buffers and inverters     7,788 / 8,257          38,995 / 37,107
Tie cells                 1 / 1                  42 / 25
Logic                     6,850 / 6,869          16,083 / 15,837
SRAMs                     0 / 0                  16 / 16
Partitions                -                      4 / 4
All cells                 26,286 / 26,774        73,581 / 71,092
Area (um2)                5,904.0 / 5,940.5      9,121.9 / 8,846.2 without
                                                 SRAMs and partitions
========================  =====================  ======================

Insertion delay and skew per clock come from ``make clock-check``. The
pictures show both levels as routed in the release run.

.. image:: njombe_rdc_release_2_0.png

.. image:: rdc_ingest_release_2_0.png

4 Worst paths of the top
========================

The worst setup end of the top at SS (func, +82.4 ps) is
``u_index.one_owned_pair[10]``, reached from
``u_bitmap_rf.request_owners[34]`` through the count of owned requests:
seven FAx1 stages of the carry chain and their buffers take 0.64 ns of the
path's 0.84 ns of data delay. The launch clock leaves
``clk_core_branch_30_buffer`` and the capture clock
``clk_core_branch_31_buffer``, both under the same spine, so the chain's
own length limits it. In release 1.3 the worst end was
``u_window.gate_index[4]`` at +32.1 ps, which now reads +124.7 ps, since
synthesis and placement take the K8 logic with the rest (section 5.1).

The worst hold end is +8.1 ps at FF in shift, from
``u_gather.request_bin[0]`` to ``u_gather.capture_bin[0]`` through one
inverter. In shift mode ``clk_out`` runs on ``clk_core`` through the test
mux and the four bypass buffers, and ``request_bin`` hangs there, while
``capture_bin`` is on ``clk_core_local_east``. The path is limited by the
hold repair's margin on a path between two branches that the repair reads
within a few ps of sign-off. In func the worst hold end at FF is +12.3 ps,
a scan path of ``u_index.two_base_upper`` with two delay cells. Release
1.3's worst hold end (+6.1 ps at FF, into
``g_bank[4].u_bank_pair.data_set``) is gone with its cause (section 5.2).

5 Causes left open by release 1.3
=================================

5.1 Setup at global route against extraction on u_window
---------------------------------------------------------

The record of release 1.3 read -128.5 ps at SS on the patched paths at
global route, against +25.1 ps after extraction. On a rebuild of commit
b3ed052 the top's ECO report at global route gives the same -128.5 ps, on
the path from ``u_wr_xbar.end_valid[3]`` to ``u_window.number[22]``. That
report was written after the ECO's incremental global route and before the
repair of the patched nets. On it the release's AO221x1 ``_57793_`` drives
the patch's new gates with 13.4 fF at a slew of 208 ps (133 ps of delay),
and the patch's gates still have their synthesized sizes (AND3x1, NOR2x1,
INVx1). The same path reads +68.1 ps on the repaired database with
estimated wires, and +59.3 ps on the final database with the layout's
extraction, where the repair had put a BUFx6f behind the AO221x1 and sized
the gates up (AND3x2, AND2x4, NOR2x2, INVx5). The gap was therefore a
report taken before the repair, not a difference between the estimate and
the extraction.

In the respin the top's global route reads +13.2 ps worst at SS after its
repair and the extraction +71.2 ps (the flow's reports ``grt_timing`` and
``eco_before``). The worst ``u_window`` end, ``u_window.delivered[3]``,
reads +49.2 ps at global route and +79.3 ps extracted. Release 1.1's flow
read +14.3 and +25.2 ps at the same two stages, so the estimate's usual
pessimism on this platform is 10 to 60 ps.

5.2 Leaf slew at g_bank[4].u_bank_pair.data_set
-----------------------------------------------

In release 1.3 ``g_bank[4].u_bank_pair.data_set`` hung on
``clk_core_leaf_9`` of the hand-built register tree, whose BUFx24 stands at
(385.4, 132.6) um, and the ECO hung the new register
``u_gather.record_lost``, placed at (380.5, 69.4) um beside its logic, on
the same leaf. Read at FF with the layout's extraction on the rebuild of
commit b3ed052, the leaf had 6 sinks and 80.5 um of wire in release 1.1
and 7 sinks and 120.0 um after the ECO, and the slew at ``data_set`` rose
from 18.8 to 30.3 ps (the sign-off command read 19.8 and 31.0 ps). The new
register lies 63 um below the buffer and beyond ``data_set``, so the
leaf's wire grew by half and ``data_set`` came to sit in the middle of a
longer line. The pin's own load counts for little. The cause was the
ECO's choice of leaf, which had to keep the tree as it was.

In the respin the tree builds its leaves from the placed registers.
``u_gather.record_lost`` is on ``clk_core_leaf_14`` (21 sinks, 59.5 um of
wire, 19.4 ps of slew at FF) and ``data_set`` on ``clk_core_leaf_17`` (15
sinks, 105.9 um, 27.5 ps). The top's worst clock slew in sign-off is 42.4
ps at TT, against 60 ps allowed.

5.3 The 30 ps of clk_out hold uncertainty
-----------------------------------------

The ECO repaired hold with 30 ps more hold uncertainty on ``clk_out``,
because in its first runs the sign-off command failed 25 ends into
``u_gather.gth_win_bitmap`` by up to 8 ps that the script read at +16 ps.
On the rebuild of commit b3ed052 at FF, the worst such path (from
``u_bitmap_rf.record_bitmap[78]`` to ``u_gather.gth_win_bitmap[78]``) reads
+50.3 ps with the layout's extraction and +25.3 ps with the sign-off
command's parasitics. The launch clock, a ``clk_core`` branch of the local
root, arrives 40.4 ps later in the sign-off reading, and the capture clock,
whose branch leaves the wide trunk at the divider's buffer, 62.7 ps later.
The sign-off command extracts the 0.16 um clock rule at minimum width, and
each branch is delayed by the wide wire on its way. In the tree of release
1.1 the capture branch carried more of it than the launch branch, so
sign-off read those ends 22 ps worse than the flow.

The respin's tree is built by the same scripts from the new placement. The
same pair of clocks reads 63.4 ps (launch) and 60.0 ps (capture) later in
sign-off, and the worst end into ``gth_win_bitmap`` reads +16.2 ps with the
layout's extraction and +19.1 ps with the sign-off command's parasitics.
The margin therefore went with its cause and is neither in the flow nor in
the constraints. The flow keeps the hold settings of release 1.1 (42 ps
more hold uncertainty on the ingest clocks and the late wire delays of the
local roots and spines taken twice), the constraints keep the
specification's 8 ps, and the top's output hold on the ``clk_out`` ports is
+67.1 ps at FF. The flow still does not model the minimum-width reading on
the divided clock's branch, so a later tree that loads that branch
differently can bring the gap back. The sign-off command's slack check
would show it.

6 Drop-in check
===============

The plan judges the drop-in property with the sign-off command's frozen
check, keeping pins, pin order and outline, against the start in
signoff/start. scripts/frozen_start.py wrote each start once from the
release 1.3 layouts of a build of commit b3ed052: the die area, the rows
(501 in the partition, 4,439 at the top) and the pins (389 and 1,260).
Before the respin's layouts were judged, the check was tried on that start
against the release 1.3 layouts themselves and against the respin's. It
stopped on both with "start.v holds no cell", since it writes a netlist
from its start and needs a cell in it. With the whole release 1.3 DEF of
the partition as its start (a trial, not kept) the check ran and passed
pins, pin order and outline with no change.

The start holds no cells by the plan, so the item is open at both levels
as a ``tool:`` row of tb/pending, and ``make dropin-check`` stands in for
it. It compares the die area, the rows, every pin's direction, use,
shapes, location and orientation, and the order of the signal pins along
each edge. Its self-test fails on a moved pin, swapped pins, a larger die,
a cut row and a pin on another layer. On the layouts of the release run it
passes all four items at both levels. The release run went without
``--release`` for this reason.

7 Not run and open
==================

The frozen check stands open at both levels as a ``tool:`` row (section 6),
so both verdicts read SIGNOFF OPEN and the run went without ``--release``.
The sign-off command allows a bench twelve runs, so the 16 runs of the
early ends and the headers without training data stand on their own at 8
only in the second bench's list, which does not count at a release, and in
``make bench-shipped``. The design's bench carries their sequences inside
its existing runs, and the two faults judged by the bench were caught in
``reset_ing`` there.

The sign-off command's DRC covers a sample of windows at each level, as in
every release. The traces of section 5 read one path or one leaf each with
scratch timing sessions on the release 1.3 rebuild and the release run's
layouts. Those sessions are not part of the flow and were not kept. The
flow's own margins were not varied, and no run searched for a tree that
would make the divided clock's branch read later again.

The sign-off power and drop checks read 92.0 mW and 1.63% at the top when
run alone (``--only``) on the release 2.0 layouts, and 92.3 mW and 1.87% on
the release 1.3 rebuild, against 107.8 mW (1.63%) and 108.1 mW (1.89%) in
whole runs. The table of section 3 gives the whole runs' figures. The
difference between the two kinds of run was not traced.
