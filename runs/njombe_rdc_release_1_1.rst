.. ===========================================================================
.. njombe_rdc_release_1_1.rst  Whole sign-off runs of release 1.1
.. ===========================================================================

============================================================
Run record: release 1.1, make signoff from a clean checkout
============================================================

1 Result
========

Release 1.1 carries the top's register tree built by script, the partition's
clock gates sized to their loads, one budget for each raw reset, and the
tests of the surviving mutants. Each run below started from a fresh clone of
the repository with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--record`` and then ``make handoff``.

====  ========  ============  ============  ======================  ==========
Run   Commit    rdc_ingest    njombe_rdc    Own checks              Time
====  ========  ============  ============  ======================  ==========
1     9f92354   SIGNOFF PASS  SIGNOFF FAIL  not read (the run was   50 min,
                                            repeated)               handoff 3
2     6266ff3   SIGNOFF PASS  SIGNOFF PASS  every one passes,       48 min,
                                            exit status 0           handoff 2.5
====  ========  ============  ============  ======================  ==========

Run 2 signs off the design: SIGNOFF PASS at both levels in func and shift at
SS, TT and FF, every own check passing, and ``make signoff`` ending with
status 0. ``make handoff`` then built every view of both levels.

2 Findings and fixes
====================

Run 1 failed two checks at the top::

    FAIL  crossings    5 of 6 items passed
        fail other/rst_core_n: rst_core_n, rst_ing*_n, u_ing*.rst_core_n,
        u_ing*.rst_ing_n: matches no crossing that an earlier entry has
        not taken
    FAIL  ir           1 of 2 items passed
        fail drop/VDD: 2.1117 % (at most 2), 14.8 mV at _36186_ (378.351, 96.39)

The crossing entry named the partitions' raw reset pins, which the top saw as
crossings while the partition's timing views checked the resets against its
clock. The views now carry no reset check (specification, section 6.1), so
the top times no crossing into those pins, and the entry was removed (commit
6f75d17). The partitions' own runs check their synchronizers.

The drop came from four BUFx24 of the top's tree within 10 um of each other in
bank-pair channel 4 (runs/njombe_rdc_clock_structure.rst, run 23). Tree
buffers are now kept 10 um apart (commit 6266ff3). A run of the top's slack,
electrical, power and drop checks on that layout passed before run 2 began.
Every other check of run 1 passed at both levels, the partition's with the
same figures as in run 2.

3 Closing run
=============

Run 2 took 48 minutes for ``make signoff``: 8 minutes for both levels to GDS,
13 for the partition's sign-off, 25 for the top's with ``-j 12`` and 2 for
the own checks. The sign-off lines were::

    SIGNOFF PASS rdc_ingest: 27 passed; not applicable: frozen, macros,
        antenna, rebuilt, levels, faults, record
    SIGNOFF PASS njombe_rdc: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    figures: ... die_area_um2=1.0412e+05 core_area_um2=1.0043e+05
        cell_area_um2=9110.9 power_mw=108.05 period_ns=1
        setup_slack_ns=0.034017 hold_slack_ns=0.010237 ...

The figures of both levels read as follows. The record check is not
applicable under ``--record``, which wrote both runs' figures to
runs/signoff.csv.

==============================  ================  ================
Figure                          rdc_ingest        njombe_rdc
==============================  ================  ================
Setup at SS                     +99.1 ps          +34.0 ps
Hold at FF                      +8.2 ps           +10.2 ps
Hold at TT                      +18.8 ps          +23.2 ps
Static drop, VDD and VSS        0.20%, 0.20%      1.86%, 1.89%
Power                           3.94 mW           108.05 mW
Cell area                       5,903.1 um2       9,110.9 um2
Mutants caught, all and         29 of 30, 18 of   28 of 30, 20 of
control (both benches)          20                20
Coverage, lines and branches    99.5%, 98.9%      99.7%, 98.9%
==============================  ================  ================

The own checks gave the following.

======================  =======================================================
Check                   Result
======================  =======================================================
floorplan check         Pass at both levels, utilization 56.91% (partition)
                        and 51.79% (top, flat)
scan-sim-ingest,        Pass. 4 and 20 chains flushed in 11,467 shift cycles
scan-sim-top
reset-sim               Pass. 11 control outputs known for 384 samples
flat-timing             Pass, 24 items. Worst setup +25.2 ps (func, SS),
                        worst hold +8.7 ps (FF)
hold-tt                 Pass. Timed by the sign-off runs in both modes
clock-check             Pass. Top clk_core 334.5 ps, clk_out 390.4 ps,
                        partitions' clk_core 346.7 ps and clk_ing3 477.6 ps
                        at the latest flop. Skew 48.6 ps top, 60.8 ps across
                        the hierarchy
hold-buffers            Pass. 4.59% partition, 8.10% top
vt-share                Pass. SLVT 0.0% partition, 5.7% top
======================  =======================================================

``make handoff`` then built every view of both levels into build/handoff/ in
2.5 minutes, and its own check passed on all of them (23 views, and the LEF
size, pins and pin order of each level).

4 Not run
=========

The sign-off command's DRC covers 216 of the top's 1,080 windows, as it
draws them, and the partition's 36 of 112. The views of ``make handoff``
were checked by its own check (sizes, pins, pin order, SDC read-back) and
were not read by another tool. The mutant checks count the second bench at
this run, and without it (as at a release) they read 28 and 17 of the
partition's mutants and 28 and 20 of the top's. Run 1's own checks were not
read, since the run was repeated on the fixed commit.
