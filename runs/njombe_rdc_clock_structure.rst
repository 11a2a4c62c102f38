.. ===========================================================================
.. njombe_rdc_clock_structure.rst  Clock trunks, tap and insertion delay
.. ===========================================================================

==================================================
Run record: clock structure of the top, 2026-12-20
==================================================

1 Result
========

The layouts of commit 5b76ca0 met every skew limit but no insertion target
at the top or in P2 and P3. The tree builder built every tree from the
ports, and three of its settings gave the same result, which counts here as
the first attempt. Five more layouts of the top were built on the planned
structure: a BUFx24 trunk on M6 from the west port to a tap at the SRAM
block's centre, hand-built branches to the partitions' clk_core pins,
repeated M6 lines for the ingest clocks, and the builder below the tap only.
Each row below is a routed top, with insertion measured by the clock check
(``make clock-check``) at SS on extracted wires, latest flop, counted from
the top's clock ports.

====  ========  ========  ========  ========  ========  ========  ========
Run   Top       Top       Part.     Part.     Part.     Skew      Skew
      clk_core  clk_out   clk_core  clk_ing2  clk_ing3  top       across
      (ps)      (ps)      (ps)      (ps)      (ps)      (ps)      (ps)
====  ========  ========  ========  ========  ========  ========  ========
1     735.9     721.6     704.1     750.8     769.5     71.2      83.3
2     673.5     647.2     557.0     597.7     623.4     57.2      149.0
3     578.5     584.7     525.2     596.6     625.0     68.8      72.8
4     552.3     576.8     502.1     575.7     602.1     68.3      68.3
5     451.6     461.8     389.6     435.2     456.6     51.0      95.4
6     450.4     459.8     429.2     434.7     456.0     50.9      64.1
====  ========  ========  ========  ========  ========  ========  ========

The targets are 350 ps at top flops, 420 ps through the divider and 600 ps
at partition flops, with skew of 80 ps within a level and 100 ps across the
hierarchy. Runs 1 to 4 used the partition of commit 5b76ca0 (clk_core 246.5
ps and clk_ing 347.9 ps from its pins), runs 5 and 6 the partition with the
trees of runs/rdc_ingest_clock_trees.rst in LVT cells (187.1 ps and 244.1
ps). The last run meets every target but the top's two, which stay in
signoff/pending with their figures.

2 Runs, causes and fixes
========================

Run 2 (commit 3447a1f, first layout). A BUFx24 in the entry region, a
repeater in the gap west of the SRAM block and one at the tap, in bank-pair
channel 4. The tap drove the builder's root and two buffers in the gaps
beside the SRAM block, which drive the partitions' pins. Trunks and branches
take 0.16 um on M6 and M7. The router kept the rule on the long M6 runs
(``NEW M6 ( 167820 70800 ) ( 383724 * )`` in the DEF, with no TAPER) and the
GDS holds 0.16 um M6 there. The partitions' pins came at 285 to 308 ps, but
the tap's 90 ps stage, loaded by 390 um of branch wire, and the builder's
own root 45 um away, made the top's flops later than the partitions' by 149
ps.

Run 3 (commit 3447a1f). The tap was split: the trunk drives a local root for
the builder and a branch buffer for the partitions side by side, in channel
3. The top's flops moved 95 ps earlier. The trace of the latest path showed
the builder's tree taking 400 ps from its root in six or seven levels, with
runs of two or three buffers within 15 um, which the builder had inserted to
balance its branches against the deepest ones behind clock gates.

Run 4 (commit a84b237). The builder with ``-no_insertion_delay`` showed the
top's ungated registers 199 ps from the root and some gated ones 537 ps. The
bitmap file's request gate and the index's two count gates clock 183 to 256
registers spread over up to 240 um. Every gate whose registers span more
than 60 um or number more than 64 now gets a copy for each group of
registers along x, placed at the group's centre, which took the 77 gates to
177. The builder's skew on purpose then rose to 55 ps in the tree and 90 ps
once routed, so the tree is balanced alone (the builder's balancing option
in tools/layout.tcl). The trunk lost its middle repeater, since one BUFx24
on the rule drives the 330 um to the tap in about 80 ps at SS against 120 ps
for two stages. The sign-off command's equivalence check passed on this
layout with the gate copies.

Run 5 (the layout before commit 2803b10). Every clock cell of both levels is LVT. A
clock stage at SS is 40 to 60 ps of cell delay and little wire, and LVT
took some 15% off each. The partition's trees of the partition record were
taken along. Skew across the hierarchy rose to 95.4 ps, because the top's
flops (400.7 to 451.6 ps) now lay 45 ps after the partitions' (356.2 to
389.6 ps).

Run 6 (commit 2803b10). The partitions' branch buffer hangs from the local
root's output once the builder is done, one stage later than from the
trunk. The partitions' flops moved 40 ps later, into the top's range, and
skew across the hierarchy fell to 64.1 ps. The flow's final report gives
setup +34.8 ps at SS, hold +6.9 ps at FF and hold buffers of 5.95% of the
top's cell area (7.45% in run 4). The latest path, from the port::

    clk_core_port (BUFx24, entry)          47.6 ps
    clk_core_local (BUFx24, tap)          121.6
    builder's tree, 3 to 9 levels         121.6 -> 450.4

and to the partitions::

    clk_core_branch (BUFx24, tap)         157.2 ps
    clk_core_west, clk_core_east (gaps)   226.6, 240.5
    u_ing0 to u_ing3 clk_core pins        228.9 to 245.0

The trunk and branches of run 6 read as follows on the routed layout, late
arrival with the 5% derate, from the clock ports.

==============================  ==========  ==========
Point                           SS (ps)     FF (ps)
==============================  ==========  ==========
clk_core entry buffer output    47.6        25.3
Local root output (tap)         121.6       79.4
Branch buffer output            157.2       100.1
West and east gap buffers       226.6       150.7
                                240.5       162.8
clk_core pins of P0 to P3       228.9       153.1
                                to 245.0    to 167.4
clk_ing0 and clk_ing1 pins      39.8, 48.6  22.9, 28.8
clk_ing2 and clk_ing3 pins      199.3       127.7
                                215.2       138.3
==============================  ==========  ==========

Hold buffers. The shorter ingest lines cut the padding on the ingest ports.
The own check (``make hold-buffers``) reads 5.98% of the top's cell area in
hold buffers on the layout of run 6, against 8.10% on the layouts of commit
5b76ca0, and the share on paths into SRAM and partition pins, nearly all of
it on the ingest ports, from 5.62% to 4.09%. The partition reads 4.41%
(5.15% before).

3 Sign-off's extraction of the wide rule
========================================

A sign-off timing run on the layout of run 4 (``--only slack,electrical``)
failed hold at FF on 29 ingest inputs of P2 and P3 by up to 45 ps. The
sign-off command extracts the wires of the 0.16 um rule at minimum width.
On the first segment of the clk_ing2 line (376 um) its SPEF gives 4.64 kohm
and 38.6 fF, where the flow's extraction gives 1.06 kohm and 67.5 fF, and
the GDS holds 0.16 um M6 on that line. Sign-off therefore read the clk_ing2
pin of P2 at 211.8 ps at FF, against 124.7 ps in the flow, and the ingest
ports' hold padding, sized with the flow's 50 ps of extra hold uncertainty
on the ingest clocks, fell short. The lines to P2 and P3 take their
repeater in the gap west of the SRAM block again, which keeps each segment
at or below 217 um and the two readings within the padding's margin. The
clk_core trunk keeps its single 330 um stage, since every flop of both
levels lies behind it.

The same run failed hold in shift by up to 28 ps on paths between the gather
port registers and the core registers. The builder hangs the clock mux's
test bypass near its root, so in shift the output tree was clocked some 150
ps before the core flops. The bypass input is now moved to the nearby clock
net that arrives just before the divided clock at the mux's other input,
behind a BUFx12 and as many BUFx2 as make up the rest.

4 Lower bound
=============

With LVT cells the local root is reached in 122 ps at SS. Below it a tree
must reach 177 clock gates spread over 390 um of the SRAM block (three
levels of some 38 ps), pass the gate (about 40 ps) and two levels behind it
(about 75 ps), so even an ideal tree puts the latest top flop near 350 ps,
with nothing left for the spread of the gates' loads. The builder's tree
takes 329 ps, so the top's target is missed by 100 ps. The output clock is
balanced against clk_core, because the paths between the core and the
gather registers would otherwise take the difference as hold exposure, so
it misses its 420 ps by about as much (459.8 ps).

5 Not done
==========

The structures of runs 2, 4 and 5 (trunk and tap, gate copies with one
trunk stage, LVT clock cells) are the three attempts after the builder's
own trees of run 1, and each is recorded above with its figures and cause.
A hand-built tree below the tap in place of the builder's, and clock gate
cells stronger than ICGx1 on the top's gates, were not tried.
