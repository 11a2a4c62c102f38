.. ===========================================================================
.. njombe_rdc_release.rst  Whole sign-off runs from a clean checkout
.. ===========================================================================

==========================================================
Run record: make signoff from a clean checkout, 2026-12-20
==========================================================

1 Result
========

``make signoff SIGNOFF_FLAGS=--record`` was run three times from a clean
clone with an empty build folder, each followed by ``make handoff``. The
command rebuilds both levels from the RTL to GDS, runs the floorplan check,
the sign-off command on the partition and then on the top, and the own
checks, and fails if any step fails. The last run, on commit f70c1da, is
the closing run, and its flow files are those of commit 6b112f0.

========  ==========  ==============  ==============  ===================  ==========
Run       Commit      rdc_ingest      njombe_rdc      Own checks failing   Time
========  ==========  ==============  ==============  ===================  ==========
1         6b112f0     SIGNOFF PASS    SIGNOFF PASS    floorplan (top),     46 min,
                                                      clock-check          handoff 3
2         93fc012     stopped         stopped         see section 2        -
3         f70c1da     SIGNOFF PASS    SIGNOFF PASS    floorplan (top),     42 min,
                                                      clock-check          handoff 2.5
========  ==========  ==============  ==============  ===================  ==========

2 Findings and fixes
====================

Run 1. Both levels gave SIGNOFF PASS, with 27 checks at the partition and 29
at the top. Two own checks failed. The clock check failed on the top's
insertion targets, which signoff/pending lists (runs/njombe_rdc_clock_structure.rst). The floorplan check failed at the top::

    FAIL  utilization     52.14 % (top 8257.4 + 4 x 5409.3 partition
          + 22471.7 SRAM um2 over 100427.0 um2); limit 52.00 %

The layouts of commit 5b76ca0 read 51.89% on the same check. The top's
netlist is synthesized against the partition's slow view, and the
partitions' LVT clock trees changed that view: rst_ing_n gained a setup
arc, and the placement's setup repair started 356 ps short on the raw reset
into P2 where it had started 94 ps short before. Its repair to 50 ps of
slack sized the top 256 um2 larger.

Run 2 repaired setup at placement to 30 ps in place of 50. A routed top of
the same flow in the working build read 51.82% but missed the top's 80 ps
skew limit (94.5 ps, and 91.0 ps in a second routed run), because the tree
builder's tree on the new placement spread the registers' arrivals over 400
to 494 ps. Run 2 was stopped before its sign-off. Repair to 20, 35 and 40 ps
read 52.15 to 52.16% at placement. Moving clock gates that come late up one
level of the tree, after the builder, found no gate late at the tree stage
(median 365.6 ps, latest 383.1 ps at SS on estimated wires), since the
spread forms in routing. Repairing failing paths alone at placement read
51.76% but left 62 ends up to 356 ps short, which would only move the area
past the point where utilization is measured. The repair to 50 ps was
therefore restored (commit f70c1da), and the utilization miss stands in
signoff/pending with these attempts.

3 Closing run
=============

Run 3 rebuilt the layouts of run 1 unchanged: every figure of both sign-off
runs and of the own checks is the same. Its parts took 6 minutes for both
levels to GDS, 13 for the partition's sign-off, 22 for the top's with
``-j 12``, and 2 for the own checks. The sign-off lines were::

    SIGNOFF PASS rdc_ingest: 27 passed; not applicable: frozen, macros,
        antenna, rebuilt, levels, faults, record
    SIGNOFF PASS njombe_rdc: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    figures: ... die_area_um2=1.0412e+05 core_area_um2=1.0043e+05
        cell_area_um2=9279.5 power_mw=107.78 period_ns=1
        setup_slack_ns=0.043104 hold_slack_ns=0.00503 ...

The partition read setup +59.6 ps at SS and hold +6.7 ps at FF, the top
+43.1 ps and +5.0 ps, with a static drop of 0.13% and 1.75%. The record
check is not applicable under ``--record``, which wrote both runs' figures
to runs/signoff.csv.

The own checks gave the following. Two failed, on the misses that
signoff/pending lists, so ``make signoff`` ended with status 2.

======================  =======================================================
Check                   Result
======================  =======================================================
floorplan check         Partition passes (56.79%). Top fails on utilization
                        (52.14%), every other item passes
scan-sim-ingest,        Pass. 4 and 20 chains flushed in 11,467 shift cycles
scan-sim-top
reset-sim               Pass. 11 control outputs known for 384 samples
flat-timing             Pass, 24 items. Worst setup +34.9 ps (func, SS),
                        worst hold +4.7 ps (shift, FF)
hold-tt                 Pass. Timed by the sign-off runs in both modes
clock-check             Fails on the top's insertion, 450.4 and 459.8 ps.
                        Skew 50.9 ps top, 64.1 ps across the hierarchy
hold-buffers            Pass. 4.41% partition, 5.98% top
vt-share                Pass. SLVT 0.2% partition, 8.7% top
======================  =======================================================

``make handoff`` then built every view of both levels into build/handoff/
and its own check passed on all of them (23 views, and the LEF size, pins
and pin order of each level).

4 Not run
=========

The sign-off command's DRC covers 216 of the top's 1,080 windows, as it
draws them, and the partition's 36 of 112. The views of ``make handoff``
were checked by its own check (sizes, pins, pin order, SDC read-back) and
were not read by another tool.
