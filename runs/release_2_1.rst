.. ===========================================================================
.. release_2_1.rst  Release 2.1, signed off with the release bars
.. ===========================================================================

===============================================
Release 2.1: SIGNOFF PASS with the release bars
===============================================

Release 2.1 changes no RTL, flow setting, constraint or floorplan. Both
levels are built from the RTL of record as in release 2.0. The release
moves the start of the frozen check to the placed layout of release 1.3,
carries ``all_short`` and the six core-reset variants in the design runs
of both levels, and drives again the ``reset_core`` case in which one
ingest reset delivers two windows in one cycle. Commit 4351f8d holds all
of it.

1 Release run
=============

One ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
commit 4351f8d with an empty build folder and an empty HOME, at four
threads a layout stage and twelve sign-off jobs. It built both levels from
RTL to GDS in under 6 minutes (the partition's GDS after 1.5), ran the
sign-off command on rdc_ingest (19 minutes) and njombe_rdc (28 minutes),
then every own check, and exited 0 after 53 minutes 25 s. ``make handoff`` then built and checked every view
in 102 s (23 of 23 views, and the LEF size, pins and pin order of both
levels, 3 of 3 each).

The verdicts are listed below.

==========  ============================================================
Level       Verdict
==========  ============================================================
rdc_ingest  SIGNOFF PASS, 29 passed; not applicable: macros, antenna,
            rebuilt, levels, faults
njombe_rdc  SIGNOFF PASS, 32 passed; not applicable: antenna, rebuilt
==========  ============================================================

The sign-off command's last lines of the run were::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rdc_ingest: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS njombe_rdc: 32 passed; not applicable: antenna, rebuilt

With ``--release`` the command applies the release bars, under which an
open item fails, and compares the run's main figures with
runs/signoff.csv. There is no pending list in the tree, so no item was
open. The command refuses ``--record`` together with ``--release`` ("CI
and releases compare figures with the record; write it in a run of your
own"), so the release run compared its figures with the record of release
2.0 (section 4), and the record was written by a run of its own.

The own checks that followed all passed: the floorplan and scan check of
both placed levels (10 of 10 each), the expansion of the drop-in starts,
the scan shift of 4 and 20 chains (11,467 shift cycles each), the
four-state reset simulation (11 control outputs known in 384 samples),
flat timing (24 of 24), hold at TT (4 of 4, timed by the sign-off runs),
clock-check (14 of 14), hold buffers (4 of 4) and the SLVT share (2 of 2).
Their figures equal those of release 2.0 (run record of release 2.0,
sections 1 and 3).

2 Layouts against release 2.0
=============================

Commit 142f717 (release 2.0) was built again from a clean checkout with
``make final-ingest final-top`` into its own build folder. Its final DEF,
netlist, SPEF and database are byte-identical to those of the release run
at both levels (``cmp``). The GDS of both levels have the same size and
the same records, and differ only in the date stamps of the library and of
each structure (123 structures in the partition, 276 at the top), which
the GDS writer takes from the clock. The figures, worst paths and pictures
of release 2.0 (run record of release 2.0, sections 3 and
4) therefore stand for
release 2.1 unchanged.

3 Frozen check of the drop-in property
======================================

The start of each level's ``[frozen]`` table is build/start/NAME.def, which
``make frozen-start`` expands from signoff/start/NAME.def.gz. Each holds
the header, die area, rows, every placed component and the pins of the
release 1.3 final layout, from a rebuild of commit b3ed052, without nets,
special nets or wiring (59,871 components, 389 pins and 501 rows in the
partition; 213,654 components, 1,260 pins and 4,439 rows at the top).
scripts/frozen_start.py wrote both and names that commit and build in the
header. The check keeps pins, pin order and outline; it does not compare
rows.

Before the release run the check was tried alone (``--only frozen``) on
the release 2.0 layouts at both levels. It took the start and passed 3 of
3 items at each level. In the release run it gave the same results:

==============  ===================  ===================
Item            rdc_ingest           njombe_rdc
==============  ===================  ===================
pins            0 changes            0 changes
pin_order       0 changes            0 changes
outline         0 changes            0 changes
cells_added     26,774               71,072
cells_removed   0                    0
cells_resized   0                    0
cells_moved     0                    0
nets_rerouted   27,210               74,596
Time            43 s                 136 s
==============  ===================  ===================

The cell and net figures are the command's own counts against the start,
and the check does not judge them under ``keep = ["pins", "pin_order",
"outline"]``. Every cell of the respin's layout (26,774 and 71,072, the
placed cells of each level) counts as added and none of the start as
removed; how the command pairs the cells of a start with those of a layout
was not traced.

4 Record
========

The release run's check ``record`` compared 20 main figures of each level
with runs/signoff.csv as release 2.0 wrote it, and all lay within their
bounds: the figures of both levels are equal to the file's six
significant digits. A run of its own, ``signoff run signoff/NAME.toml
--record`` on the build of the release run (20 and 31 minutes), then wrote
the file again. It gave SIGNOFF PASS at both levels (28 and 31 checks
passed, the record check not applicable in a run that writes it), and the
file it wrote equals the committed one byte for byte, so runs/signoff.csv
stands as renewed without a change.

5 Design runs
=============

The design runs of both levels (design.json at the top, and
designs/rdc_ingest.json, the same testbench with ``dut.u_ing0``) are the
same twelve. Seven sequences that stood only in runs of their own are now
chained into them, each after a core reset once the engines are idle, with
its own reset of the domain that it tests and an access in the first
cycle after that reset ends:

=============  ==============================================================
Design run     Sequences added after its own steps
=============  ==============================================================
spread         ``skip_short`` with a core reset (``skip_short_core``); the
               short gate at once with core reset 2 (``race_at_once_core``)
reset_ing      ``ingest_resets`` with a core reset (``ingest_resets_core``)
late_reader    ``lost_records`` with a core reset (``lost_records_core``),
               ``all_short``, ``all_short`` with a core reset
               (``all_short_core``)
vectors        the short gate at once with a pause and core reset 1
               (``short_pause_core``)
=============  ==============================================================

The runs already carried ``skip_short``, ``early_ends`` and the full pool
of the early end (skew), ``ingest_resets`` and ``lost_records``
(reset_ing), the short gate with a pause (dense) and the race at once
(config), so none of those was added again. ``race`` (the race with a
wait), the short gate at once without a core reset that ends
``race_at_once``, ``wrap`` and ``short_pause_wide`` stand only in runs of
their own: in the second bench's list, which does not count at a release,
in ``make bench-shipped`` (at 8 gates) and in ``make bench-wide`` (at 16).
``make bench-shipped`` therefore stays in CI.

Each run was timed alone, one after the other, three times, with the
command line that the sign-off bench check wrote for it, at
``BITMAP_GATES`` = 8 (scripts/bench_times.py; medians in seconds). The
builds before are those of ``signoff run --only bench`` on commit 88e12a4,
the last commit before the testbench changes, and the builds after are
those of the release run.

=============  =============  =============  =============  =============
Run            Top, before    Top, after     Partition,     Partition,
                                             before         after
=============  =============  =============  =============  =============
workload       0.73           0.73           0.82           0.78
skew           2.30           2.50           2.39           2.73
spread         0.73           2.85           0.71           2.98
reset_ing      2.15           3.57           2.21           4.45
reset_core     2.39           3.41           2.68           3.75
config         3.04           3.05           2.90           2.87
dense          2.89           2.70           2.59           2.68
late_reader    0.74           3.40           0.79           3.44
vectors        2.32           3.09           2.51           3.20
ratio          1.45           1.45           1.52           1.52
handoff        1.28           1.30           1.30           1.30
reclaim        1.88           1.96           1.94           2.36
All twelve     21.89          30.01          22.36          32.05
=============  =============  =============  =============  =============

Both levels stay within the 40 s that the command's documentation gives
for all runs together. Under the twelve jobs of the release run the
command's own sum read 29.4 s at the top and 34.0 s at the partition
(``rtl_simulation_s``). The longest run simulates 59,649 core cycles
(``bench_max_cycles``), and the workload's figures are unchanged: ingest
accept 100%, gather rate 100%, gather latency 5 output cycles, full window
read 50%, 12,725 cycles.

``reset_core`` drives again the case in which an ingest reset of port 0
delivers two windows in one cycle. Ports 1 to 3 send full gates while
port 0 sends none; their first gate follows a short one, so its header is
discarded, and it trains the headers of the next two windows, which
reclaim both sets. The run checks every record of both windows and reads
every stored cell in all eight subarrays, and the older window's records
must come first. It runs at 8 gates in the design runs of both levels and
at 16 in ``make bench-wide`` (``bench-wide-reset_core``).

The checks that repeat the bench passed at both levels in the release run:

==============  ===============================  ===============================
Check           rdc_ingest                       njombe_rdc
==============  ===============================  ===============================
bench           16 of 16 items, 12 runs          19 of 19 items, 12 runs
gatesim         24 of 24: 12 runs on the         24 of 24: 12 runs on the
                synthesized and the final        synthesized and the final
                netlist, each from four start    netlist, each from four start
                states                           states
coverage        99.54% of lines, 98.94% of       99.67% of lines, 98.93% of
                branches                         branches
mutants         28 of 30 (93.3%), control 17     28 of 30 (93.3%), control 20
                of 20 (85%)                      of 20 (100%)
faults          not applicable                   3 of 3 caught
==============  ===============================  ===============================

The partition's survivors are mutants 6 and 11 (all) and 90, 103 and 104
(control), and the top's 24 and 25, as in release 2.0. Mutant 6 shows only
with ``scan_en`` high, where the final netlist's chains shift, and the top
masks mutant 90's end-record bitmap with the cells that it stored; the
second bench catches both. The README's open items give the reasons for
11, 103, 104, 24 and 25.

6 Continuous integration
========================

``.ci/run`` (``make ci``, the README's test command) ran on a clean clone
of commit 7ecca1d, the documents of the release, with an empty build
folder and an empty HOME. It passed 17 of 17 steps in 1,759 s (29
minutes). The longest steps were the function checks of both levels,
which run in the background: 1,751 s at the top and 1,492 s at the
partition, each at four jobs (lock, design, bench, coverage and mutants).
``make bench-wide`` ran every sequence at 16 gates, ``reset_core``
included ("records of windows 1500005 and 1500006 ended on output edges
38268 and 38276"), and ``make bench-shipped`` the same at 8. The step of
the drop-in starts is now their writer's self-test (``make
frozen-start-selftest``, 0 s).

7 Review rows
=============

The plan of this release was reviewed in rows R29 to R33 (doc, review of
the plan, section 8). The run that covers each is named there.

8 Not run and open
==================

* The command refuses ``--release`` with ``--record``, so the release run
  and the record are two runs (sections 1 and 4).
* The sign-off command's DRC covers a sample of windows at each level, as in
  every release (36 of 112 in the partition, 216 of 1,080 at the top).
* The runs that stand only on their own (section 5) are judged by the
  second bench and by the two make targets, not by the release bars.
* The power difference between whole runs (107.8 mW at the top) and runs
  of the power check alone (92.0 mW), recorded in release 2.0, was not
  traced further.
