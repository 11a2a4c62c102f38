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
