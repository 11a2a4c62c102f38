.. ===========================================================================
.. rdc_ingest_clock_trees.rst  Ingest partition clock trees built for latency
.. ===========================================================================

=====================================================
Run record: ingest partition clock trees, 2026-12-20
=====================================================

1 Result
========

The partition's two clock trees were rebuilt to shorten their insertion
delay, which the top adds to its own tree at every partition flop. clk_core
is now built by flow/common/clock_tree.tcl: a BUFx24 root at the pin drives
the four clock gates directly, each gate drives one BUFx24 beside it, and
that buffer drives BUFx12 leaves of at most 24 fF. The 93 ungated flops get
leaves behind two BUFx24 branches, so that every clk_core flop is four cells
from the pin. clk_ing stays with the tree builder, now with a BUFx24 root,
BUFx16f and BUFx24 above the leaves, BUFx12 leaves and a leaf slew of 60 ps
at SS, which takes it from eight cells between pin and flop to six. Clock
wires were already estimated at the resistance of M5.

The partition was then run from placement to its final layout with
``make final-ingest``. That run came before the builder's own options moved
to tools/layout.tcl, and the clock tree stage of commit cd59221 gives the
same cts.odb byte for byte, so make kept the later stages. The figures below
are those of the routed layout with extracted parasitics. Latest and skew
come from the clock check's session (``make clock-session`` on final.odb and
final.spef, SS library, late arrival with the 5% derate), and the means from
final_timing.rpt.

==================================  ===============  ===============
Figure                              Before           After
==================================  ===============  ===============
clk_core latest flop, SS (ps)       246.5            220.6
clk_ing latest flop, SS (ps)        347.9            290.4
clk_core mean, SS / FF (ps)         224.9 / 120.8    185.6 / 107.3
clk_ing mean, SS / FF (ps)          301.9 / 160.9    256.8 / 142.8
clk_core skew (ps)                  8.6              25.9
clk_ing skew (ps)                   54.7             24.5
Setup WNS, SS (ps)                  +80.0            +50.6
Hold WNS, FF (ps)                   +7.7             +7.3
Hold buffers                        3,897 (5.09%)    4,584 (5.99%)
Clock buffers                       747, 174.3 um2   782, 252.4 um2
Standard-cell area (um2)            5,902.7          6,053.6
==================================  ===============  ===============

The hold-buffer check (``make hold-buffers``, FF, both modes) reads 6.05% for
the partition, against the limit of 8%. The routed layout has no router
violation, no antenna net and no slew, capacitance or fanout violator. The
worst setup path is now the clock-gating check from kept_ready to
u_out.u_cg_q1, whose gate is clocked 51 ps after the pin while the port budget
counts from the flops' mean of 215 ps.

2 Causes
========

At SS every clock cell costs 40 to 60 ps. A BUFx12 takes 36 ps with no load
and 49 ps at 20 fF, and ICGx1 takes 34 ps into 2 fF but 86 ps into 10 fF, so
each gate needs a buffer right beside it. Insertion delay is therefore set by
the number of cells between pin and flop, and the old trees had six
(clk_core) and eight (clk_ing). The latest clk_core path of the old tree, at
the tree stage, was::

    root BUFx12 at the pin, one load 34 um away        4.8 ->  46.9 ps
    BUFx12, fanout 5                                    46.9 ->  96.0
    u_out.u_cg_f (ICGx1), one BUFx12 beside it          96.0 -> 127.0
    BUFx12, fanout 1                                   127.0 -> 164.8
    BUFx12, fanout 2                                   164.8 -> 206.5
    leaf BUFx12, 15 flops                              206.5 -> 259.8

The builder puts a root with a single load at the pin and opens the tree
only at the sinks' centre, and it builds the same root and trunk again under
every clock gate. Its upper levels branch two to six ways, each level another
cell. The level tree removes both for clk_core::

    clk_core_root BUFx24 at the pin, 4 gates, 1 branch   7.5 ->  68.7 ps
    u_out.u_cg_f (ICGx1)                                68.7 -> 113.7
    BUFx24 beside the gate, 10 leaves                  113.7 -> 173.4
    leaf BUFx12, 22 flops                              173.4 -> 230.3

clk_ing has 300 gates over 10,560 of its 10,715 flops. The 32 FIFO entry
gates each drive 130 flops that the placement spreads over some 50 by 55 um,
one bit beside the same bit of every other entry. Every entry therefore needs
a buffer and a layer of leaves under its gate, and the root must reach the
gates through one branch, so a FIFO flop is at least five cells from the pin.
The builder's tree with larger upper cells reaches that flop in six cells,
one of them a light BUFx16f of 35 ps, at 304 ps on estimated wires. The level
tree reaches it in five, but with heavier levels, at 304 to 331 ps and with
55 to 67 ps of skew, so clk_ing was left with the builder.

3 Attempts
==========

Each attempt was judged at the tree stage, on estimated wires, with the hold
repair of that stage run after it. The means are those of cts_tree.rpt at SS.
Latest and skew come from the clock check's script run on cts.odb with the SS
library alone, and the hold buffers from cts_timing.rpt.

===  ==============================================  =============  =============  ===========  ==============
No.  Setting                                         Mean SS (ps)   Latest SS      Skew (ps)    Hold buffers
                                                     core / ing     core / ing     core / ing
===  ==============================================  =============  =============  ===========  ==============
1    Builder, BUFx12 at every level (before)         234.5 / 317.5  259.8 / 362.6  9.4 / 48.6   3,294 (4.23%)
2    BUFx24 root, BUFx16f and BUFx24 above leaves    235.2 / 288.1  261.6 / 325.7  9.1 / 24.5   4,265 (5.41%)
3    BUFx12 alone, leaf slew 60 ps                   230.1 / 301.8  258.8 / 341.4  19.5 / 24.5  3,343 (4.28%)
4    2 and 3 together                                236.0 / 268.7  259.2 / 304.2  7.1 / 22.5   3,941 (5.03%)
5    4, leaves of 32 sinks and 40 um at most         240.9 / 277.1  272.7 / 323.3  45.0 / 43.0  4,052 (5.28%)
6    4, 100 um between buffers, or gate copies       as 4           as 4           as 4         as 4
7    Builder's own choice of cells                   213.3 / 284.9  234.6 / 321.7  4.2 / 21.6   3,473 (4.51%)
8    Own root at the pin, builder on its net alone   failed         failed         failed       failed
9    Gates as leaves of the builder's tree           failed         failed         failed       failed
10   Level tree for both clocks, gates in place      188.4 / 253.3  225.9 / 304.0  36.6 / 57.6  4,788 (6.30%)
11   10 with every gate moved to its loads           187.8 / 260.5  226.2 / 309.8  31.6 / 56.3  4,440 (5.88%)
12   10, only gates over 20 um from loads moved      188.9 / 256.0  225.8 / 306.9  35.6 / 55.3  3,830 (4.99%)
13   12 with BUFx12 leaves alone                     191.9 / 268.0  227.5 / 322.5  29.4 / 64.2  4,825 (6.43%)
14   4 for clk_ing, 13 for clk_core (kept)           193.3 / 268.7  230.3 / 304.2  28.1 / 22.5  4,046 (5.16%)
15   14 with the clk_core gates beside the root      185.2 / 268.7  240.0 / 304.2  49.4 / 22.5  4,005 (5.11%)
16   14 with a leaf slew of 75 ps for clk_ing        190.4 / 293.6  228.0 / 332.2  29.6 / 27.5  4,388 (5.65%)
17   12 with LVT buffers (not kept)                  161.2 / 212.6  193.7 / 255.5  29.7 / 48.8  2,520 (3.28%)
===  ==============================================  =============  =============  ===========  ==============

Notes on the attempts:

- 2 and 3 each take one level off clk_ing. Together the builder opens
  clk_ing at the root with five branches, but clk_core keeps its root with a
  single load and a trunk under every gate.
- 7 picked BUFx2 to BUFx24, BUFx12f and inverters, which the trees may not
  use, and still left clk_ing at 322 ps.
- 8 and 9 built no tree under the gates: the gates drove their 22 to 137
  flops directly, with slews near 2 ns, and the builder padded every other
  branch to match.
- 10 to 13 are the level tree of flow/common/clock_tree.tcl on both clocks.
  Branch loads of 40 to 70 fF, leaf loads of 18 to 40 fF and BUFx16f in
  place of BUFx24 above the leaves kept clk_core between 222 and 235 ps and
  clk_ing between 304 and 331 ps, with 55 to 67 ps of skew on clk_ing.
- 11 lost 19 ps of setup on the gating checks and gained nothing. The kept
  tree moves a gate only where its loads lie more than 20 um away, which no
  clk_core gate does.
- 15 cut the root's stage from 61 to 44 ps, but the buffer beside each gate
  then drove the wire to its leaves in 78 ps in place of 60, and the leaves
  slowed too.
- Pricing clock wires by M4 and M5 in place of M5 alone (``set_wire_rc
  -clock -layers {M4 M5}``) left every figure of 14 unchanged.

4 Open points
=============

Neither aim is met: clk_core ends at 220.6 ps against about 120 to 150 ps,
and clk_ing at 290.4 ps against about 200 ps. With RVT cells at SS no path
through a clock gate can be shorter than four cells of 40 to 60 ps. Attempt
17 shows that LVT buffers take 32 to 51 ps off the latest flops and need
fewer hold buffers. LVT, or a stronger clock gate than ICGx1 that could drive
its flops without a buffer, would change the cells that the trees may use,
and neither was taken in this record. LVT clock cells were taken afterwards
for the trees of both levels (runs/njombe_rdc_clock_structure.rst, run 5),
and the routed partition then read 187.1 ps for clk_core and 244.1 ps for
clk_ing at the latest flop, with skews of 25.4 and 28.3 ps and hold buffers
of 4.36% in the flow's report. Nothing else was tried to shorten the FIFO's
branch.

clk_core's skew rose from 8.6 to 25.9 ps, because the branch of u_out.u_cg_f,
whose flops span the FIFO, is 28 ps later than the other three gates' at the
tree stage. The hold buffers rose from 5.09% to 5.99% of the cell area.

The top was not rebuilt on the new views, so the insertion delay at the
partition flops counted from the top's ports, the skew of clk_core across the
hierarchy and flat timing were not checked.

A first sign-off timing run failed parasitics on all 39 nets of the new
clk_core tree. Each net bore the name of its buffer, so the SPEF reader took
the net's inner nodes for pins of that buffer (STA-1652). The buffers now
carry a ``_buffer`` suffix, and the layout was built again (section 5).

5 Sign-off timing
=================

``signoff run signoff/rdc_ingest.toml --only timing`` was run on the final
layout of commit cd59221 and gave the following lines.

::

    PASS  parasitics   3 of 3 items passed, 299 s
    PASS  electrical   13 of 13 items passed, 300 s
    PASS  corners      11 of 11 items passed, 300 s
    PASS  slack        30 of 30 items passed, 301 s
    PASS  constrained  19 of 19 items passed, 562 s
    PASS  clocks       16 of 16 items passed, 562 s
    PASS  exceptions   3 of 3 items passed, 562 s
    PASS  sdc          21 of 21 items passed, 563 s
    figures: period_ns=1 setup_slack_ns=0.065157 hold_slack_ns=0.00701 ...
    SIGNOFF PARTIAL rdc_ingest (not signed off): 8 passed; not run: lock, ...

Sign-off reads a mean clock arrival at SS of 184.4 ps for clk_core and
255.1 ps for clk_ing, a clock skew of 23.6 ps, a port skew of 13.3 ps and a
clock slew of 34.6 ps. The other groups of checks were not run on this
layout.

6 Gates sized to their loads
============================

6.1 Result
----------

The clk_core tree of commit 3811db2 is three cells from the pin to every
flop: two BUFx24 roots side by side at the pin, the clock gates (or a branch
buffer for the 93 ungated flops), and the leaves. Each gate is an LVT clock
gate sized to the load that it drives, and the buffer that stood beside each
gate is gone. The FIFO gate u_out.u_cg_f, whose 131 flops span 65 by 63 um,
gets a second copy, so that neither copy drives more than 25 fF. Leaves are
BUFx12 to BUFx24, sized to their clusters of at most 40 fF. The routed
partition's latest clk_core flop moves from 187.1 to 143.8 ps at SS, and
clk_ing is unchanged.

6.2 Derivation
--------------

The old tree passed each gate in two cells: the ICGx1 (RVT) into the BUFx24
beside it takes 46 ps at SS with 40 ps of input slew, and the buffer another
40 ps into its leaves. A gate that drives its leaves directly saves one of
these cells, if it can drive some 10 to 25 fF. The SS tables of the SEQ
libraries give the following for the gates at 40 ps of input slew and 16 fF
of load.

==================  ============  ============  ===========  ===========
Gate                Clock input   Drive         Delay        Output
                    (fF)          (kohm)        (ps)         slew (ps)
==================  ============  ============  ===========  ===========
ICGx1, RVT          2.1           14.1          126          230
ICGx1, LVT          2.1           11.6          98           188
ICGx3, LVT          2.1           3.9           51           67
ICGx4, LVT          2.1           2.9           47           52
ICGx5, LVT          2.1           2.4           46           45
ICGx8DC, LVT        5.7           1.5           30           28
==================  ============  ============  ===========  ===========

No gate can drive its flops directly. The 128 to 137 flops of each gate
bring 57 to 63 fF of clock pins, and their wire takes the load to 94 to
174 fF, beyond the 92 fF that any gate may drive. The root cannot go either,
because its wire would then load the top's driver. Three cells is therefore
the least for a gated flop, and the ungated flops take a branch buffer in
the gate's place.

The tree picks each size from the drive resistance R of the cell's output
and the estimated load C of its net (pins and wire, with the clock wires
at 0.18 fF/um): the smallest cell with R times C within a budget. The budget
is 45 ps for gates and 20 ps for leaves, which makes most leaves BUFx24. A gate that no size
keeps within its budget would keep a buffer beside it, and a whole level
would be added for every flop, so the FIFO gate's leaves are split into
groups of at most 25 fF, each with its own copy of the gate.

The wires are priced with the platform's M4 and M5 values (20.3 and
19.3 ohm/um, 0.189 and 0.172 fF/um). The table below gives the hand estimate
of each level at SS, from the tables with the 5% derate and the Elmore delay
of the wire, against the routed layout (arrival at the end of each level).

==================================  ====================  ==========  ==========
Level                               Cells and load        Estimate    Routed
                                                          (ps)        (ps)
==================================  ====================  ==========  ==========
Pin to roots' inputs                2 BUFx24              11          11.5
Roots to gates and branches         14 and 27 fF, 54 to   53 to 66    53.3 to
                                    70 um of wire                     64.9
Gates and branches to leaves        ICGx4 at 11 fF,       94 to 103   93.4 to
                                    ICGx8DC at 16 fF                  104.2
Leaves to flops                     BUFx24 at 20 to       138 to 143  133.3 to
                                    31 fF                             143.8
==================================  ====================  ==========  ==========

The latest flops are those of the FIFO gate (143.8 ps), at the far end of
the west root's 70 um wire, and the ungated flops (143.0 ps), whose branch
the same root drives. The flops of the q0, q1 and bm gates lie between 133
and 140 ps, so all clk_core flops fall within 11 ps. The pin's driving cell
in the constraints takes 6 ps into one root and 11 ps into two. The second
root nevertheless pays, because with one root the latest flop came 12 ps
later (attempt 29).

6.3 Attempts
------------

Each attempt was judged at the tree stage. Mean, latest and skew were read
on cts.odb at SS with wires estimated from the placement, clock wires at the
resistance of M5, as the tree stage sets them. Attempt 18 rebuilt the tree
stage of commit d3262e9 from the same placement. Attempts 19 to 21 keep one
root, branches of 50 fF and leaves within 30 ps.

===  ===================================================  ==========  ==========  ==========
No.  Setting                                              Mean        Latest      Skew
                                                          (ps)        (ps)        (ps)
===  ===================================================  ==========  ==========  ==========
18   Tree of commit d3262e9 (before)                      179.3       196.7       24.6
19   Gates within 45 ps, leaves of 40 fF, one root        -           -           -
20   Gates within 90 ps                                   161.0       185.4       39.4
21   Gates within 60 ps                                   154.3       166.4       18.3
22   21 with two roots                                    148.3       165.3       30.8
23   22 with leaves of 24 fF                              171.2       176.8       16.8
24   22 with branches of 30 fF                            148.1       167.4       31.7
25   24 with leaves within 20 ps                          150.2       166.2       27.2
26   25 with a gate copy for each 20 fF of leaves         153.8       163.9       30.7
27   26 with gates within 30 ps and one root              161.5       179.9       27.6
28   26 with gates within 45 ps, copies for 25 fF (kept)  144.2       153.9       14.9
29   28 with one root                                     157.6       166.2       22.8
30   28 with three roots                                  145.7       156.0       24.5
31   28 with leaves of 32 fF                              149.4       156.1       25.2
32   28 with gates within 35 ps                           163.1       170.5       18.0
33   28 with gates within 30 ps, copies for 20 fF         147.5       164.5       31.1
34   33 with four roots                                   146.0       156.7       18.7
35   28 with leaves of 48 fF                              146.8       157.9       23.7
36   28 with branches of 50 fF                            143.3       157.8       23.7
===  ===================================================  ==========  ==========  ==========

Notes on the attempts:

- 19, 23 and 32 left the FIFO gate with its buffer, since no gate drove its
  leaves within the budget, so every flop was four cells from the pin. 19
  was not read beyond the level report, whose leaves started at 122 to
  131 ps.
- 20 and 21 show the trade between the gates' slew and their speed. In 20
  the FIFO gate's ICGx5 passed 78 ps of slew to its leaves, which then took
  51 ps.
- In 21 to 25 the root that drove the FIFO gate, 70 um away, reached it at
  65 to 70 ps with 70 to 85 ps of slew, which set the latest flop.
- 26 split the FIFO gate into three copies by count, one of them with a
  single leaf. 28 splits it into two, of 25.3 and 9.0 fF.
- 27, 33 and 34 put ICGx8DC on two or three gates. Their 5.7 fF clock
  inputs load the roots. One root reached the FIFO gate at 80 ps with
  135 ps of slew (27), and three or four roots cost some 5 ps each at the
  pin (33, 34).

Two changes to clk_ing were tried and not kept:

- Its 300 gates resized to LVT by load after the builder's tree (297
  ICGx1, 3 ICGx2): latest 246.9 ps against 255.1 ps, but skew 40.7 ps
  against 23.8 ps, because the builder had balanced the tree on the RVT
  gates.
- Its gates made ICGx1 in LVT before the builder ran: the builder built a
  deeper tree, with its latest flop at 255.5 ps.

6.4 Routed layout
-----------------

``make final-ingest`` took the partition from the tree stage of commit
3811db2 to its final layout, and the own checks ran on it. Latest and skew
come from ``make clock-check`` and the hold-buffer share from ``make
hold-buffers``. Setup and hold at SS and FF come from ``signoff run
signoff/rdc_ingest.toml --only slack,electrical``, whose two groups passed,
and hold at TT from ``make hold-tt``. The figures before are those of the
release layouts (flow of commit 6b112f0), and the clock tree and cell areas
before come from attempt 18, after the tree stage's repair. The table below compares the two.

==============================================  ===============  ===============
Figure                                          Before           After
==============================================  ===============  ===============
clk_core latest flop, SS (ps)                   187.1            143.8
clk_ing latest flop, SS (ps)                    244.1            244.3
clk_core skew (ps)                              25.4             10.5
clk_ing skew (ps)                               28.3             27.3
clk_core mean, SS / FF (ps)                     -                125.3 / 78.7
Setup WNS, SS (ps)                              +59.6            +123.8
Hold WNS, FF (ps)                               +6.7             +6.8
Hold WNS, TT (ps)                               +18.0            +18.3
Hold buffers                                    4.41%            4.32%
clk_core tree cells                             39 buffers,      22 buffers,
                                                4 gates          5 gates
clk_core tree cell area (um2)                   11.58            11.33
Standard-cell area, tree stage (um2)            5,837.8          5,828.9
==============================================  ===============  ===============

Setup gained 64 ps. The gating check into u_out.u_cg_q1, the worst setup
path in section 1, now reads +127.2 ps, because the flops that launch its
enable come earlier while the gate is clocked at about the same time. The
worst path now runs from scan_in[0] into a clk_ing flop. The routed layout has no router violation and no
antenna net, and sign-off's electrical group passed. The sign-off run read
hold at TT at +17.7 ps.

The levels of the tree stage, from cts_levels.rpt, read::

    clk_core  1 buffer   2    3..4    11.3..11.3    BUFx24.L 2
    clk_core  2 buffer   2    2..2    65.2..66.5    BUFx24.L 2
    clk_core  2 gate     5    2..3    55.8..68.5    ICGx8DC.L 1, ICGx3.L 1, ICGx4.L 3
    clk_core  3 buffer  18   17..46   97.5..110.1   BUFx12.L 1, BUFx24.L 17
    clk_core  4 flops  626

6.5 Across the hierarchy
------------------------

The top was not rebuilt. The clock check and flat timing read the new
partition inside the top of commit 6b112f0. The clk_core skew across both
levels rises from 64.1 to 97.1 ps, within the 100 ps limit by 2.9 ps,
because the partition's flops now come 43 ps earlier while the top's stay
where they were. The latest partition flop, counted from the top's port,
moves from 429.2 to 381.9 ps. ``make flat-timing`` passed in both modes at
every corner, with setup at +34.9 ps and hold at +4.7 ps (shift, FF), as
before.

The partition's timing views were not written again for the top, so the top
still balances against the old insertion. The top's own tree must come
earlier by about as much before the skew across the hierarchy has margin
again. The skew check, the top's hold repair and the integration notes'
figures were not run on such a top.
