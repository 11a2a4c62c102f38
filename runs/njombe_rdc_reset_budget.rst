.. ===========================================================================
.. njombe_rdc_reset_budget.rst  Raw reset budget and the top's placement repair
.. ===========================================================================

======================================================
Run record: one budget for each raw reset, both levels
======================================================

1 Cause
=======

The top's flat utilization read 52.14% on the layouts of commit 6b112f0
(release 1.0), against 52%. The partition bounded its raw reset rst_ing_n at
2,000 ps and rst_core_n at 1,000 ps, and the top bounded both at 1,000 ps to
the partition's pin, so neither level held the whole path. The partition's
timing view turns the partition's part into a setup arc against the
partition's clock pin, net of its own clock tree (about -72 ps on rst_ing_n at
SS). The top's bound to the pin therefore moved when the partitions' clock
trees were rebuilt in LVT cells.

The view writer emits that same arc whatever the partition's constraint is.
Views written from the routed partition of the release with a bound of
2,000 ps, of 1,000 ps, without ``-ignore_clock_latency``, with an input delay
against a virtual clock and a bound, or with an input delay alone all gave the
same ``setup_rising`` arc against clk_ing on rst_ing_n (-72.76 ps at the first
index). Only a false path on the port removed it.

The top's placement repair started at -356.4 ps on u_ing2/rst_ing_n with
120 ends under its 50 ps margin. Before the repair, 62 ends were short: the
reset, 31 ends of u_index from two_rank, 20 ends of u_window from the
partition's stat_live and 10 ends of u_bitmap_rf from the gather's read_set.
The repair then sized cells of every class, since it sizes every cell at
placement once any end fails::

    0 |  0 |     0 | 0 | 0 |  0 | +0.0% | -356.415 | -7504.6 | 120 | u_ing2/rst_ing_n
    final | 0 | 16764 | 0 | 0 | 12 | +0.6% |  148.990 |     0.0 |   0 | ...
    [INFO RSZ-0051] Resized 16764 instances: 7811 up, 0 up match, 5568 down, 3385 VT

2 Fix
=====

Each raw reset now has one budget, one period of the clock that samples it,
split between the levels (specification, section 6.1). The partition keeps
200 ps of each reset, and the top 1,800 ps of rst_ingp_n and 800 ps of
rst_core_n to the partition's pin. The top's own synchronizer keeps its
1,000 ps. The partition's views are written with the raw resets cut, so the
top times its part against its own bound alone, and the flat timing check
bounds the whole path by the sum of the two. The routed partition used
72 ps of its 200 ps on rst_ing_n and 97 ps on rst_core_n, setup included.

The partition was rebuilt from synthesis with its new constraints and the
top from synthesis against the new views. The flow files are those of
commit 6b93e29.

3 Placement repair by path class
================================

The table below lists the cells that the top's placement repair sized or
inserted, by path class, with the change of cell area. The figures come
from the instance masters before and after each repair step in a copy of
the placement script, which reproduced the placement of each build exactly.
A cell is put in the class of the paths through it: reset (a raw reset or
the top's reset synchronizer), ingest ports, crossbar (u_wr_xbar and the
partitions' kept stream), gather (u_gather, the gather ports and the SRAM
outputs), scan (scan inputs, outputs and shift paths) and other.

=============  ========================  ========================
Path class     Release (6b112f0)         This fix (6b93e29)
               cells, um2                cells, um2
=============  ========================  ========================
Reset          63 sized, +2.4            47 sized, 1 inserted,
                                         +1.0
Ingest ports   0                         0
Crossbar       7,824 sized, +202.1       6,512 sized, 1,164
                                         inserted, +94.6
Gather         4,115 sized, +63.8        4,556 sized, 425
                                         inserted, +27.8
Scan           458 sized, +11.9          510 sized, 101 inserted,
                                         +7.0
Other          4,304 sized, +108.4       3,068 sized, 524
                                         inserted, +23.7
Removed        0                         1,065 buffers, -97.2
Total          16,764 sized, +388.6      14,693 sized, 2,215
                                         inserted, +57.0
=============  ========================  ========================

The design repair before it added 59.7 um2 in the release (189 cells sized,
919 inserted) and 36.5 um2 in this build (97 sized, 541 inserted).

In this build 4 ends were under the margin before the repair, and only two
were short: the core reset into P3 (-150.8 ps against 800 ps) and into P2
(-51.3 ps). The reset's route to those pins ran through some 25 buffers of
the placement's own buffering, 951 ps to P3 before the repair. The repair
still sized cells of every class because of them, but its net growth fell
from 388.6 to 57.0 um2::

    0 | 0 | 0 | 0 | 0 | 0 | +0.0% | -150.804 | -344.4 | 4 | u_ing3/rst_core_n
    final | 1079 | 30142 | 2229 | 0 | 2 | +0.1% | 120.958 | 0.0 | 0 | ...

4 Results
=========

The following table compares the release layouts with those of this fix.
Utilization is the floorplan check's flat figure on the placed top, and the
timing is the flow's own, at SS for setup and FF for hold.

=================================  ===============  ===============
Figure                             Release          This fix
=================================  ===============  ===============
Partition placed cell area (um2)   5,409.3          5,421.2
Top placed cell area (um2)         8,257.4          7,796.3
Top flat utilization               52.14%, fails    51.73%, passes
Top placement, worst setup (ps)    +121.4           +120.7
Top routed, setup SS (ps)          +34.8            +77.4
Top routed, hold FF (ps)           +6.9             +10.5
Top routed cell area (um2)         9,587.0          9,169.3
Top hold buffers                   5.98%            5.88%
=================================  ===============  ===============

``signoff run signoff/njombe_rdc.toml --only slack,electrical`` on the routed
top passed both groups (36 and 13 items) in about 7 minutes::

    figures: period_ns=1 setup_slack_ns=0.090584 hold_slack_ns=0.001992

Setup at sign-off is +90.6 ps against +43.1 ps in the release, and hold
+2.0 ps against +5.0 ps, so the hold margin of the top is thinner.
``signoff run --early`` passed lock, placement, constrained, exceptions and
sdc on the placed partition, and on the placed top with the partition's new
views.

5 With the hand-built clock tree (release 1.1)
==============================================

The top's utilization is measured on the placed design, before the clock
tree, so the hand-built register tree (runs/njombe_rdc_clock_structure.rst,
runs 7 to 23) does not change it. The partition rebuilt with its sized clock
gates and this budget reads 5,421.2 um2 placed (56.91% of its core) and the
top 7,855.1 um2, a flat 51.79% on the layouts of commit 6266ff3. The top's
final cell area is 9,110.9 um2 (sign-off's figure) against 9,279.5 um2 in
release 1.0: the tree has 401 cells and 217.2 um2 that drive clock nets
against 787 and 228.6 um2, and the hold repair that takes the spines' wire
delays twice added 1,267 hold buffers.

The core reset into P3 still misses its 800 ps at the top's placement, by
about 100 ps on estimated wires, and so the placement repair still sizes
cells of every class. It is met after the tree and routing (sign-off's
worst reset slack at the top +215.2 ps on the layouts of commit 6266ff3).

6 Not run
=========

Before release 1.1, ``make flat-timing``, the clock check, the scan and
reset simulations and ``make handoff`` were not run on the layouts of this
record; release 1.1 runs them all (runs/njombe_rdc_release_1_1.rst). The
hand-off Liberty of the partition now leaves the raw resets out as its
timing views do.

The other paths that failed at the release's placement (u_index, u_window and
u_bitmap_rf) no longer fail in this build, but were not mended at their
cause. A trial placement of the release's top netlist with the new budget
and views left 197 ends under the margin, down to -190 ps on u_bitmap_rf,
and read 51.96%, so the margin under 52% depends on the placement. The core
reset's route to P3 through the placement's own buffering was not mended
either.
