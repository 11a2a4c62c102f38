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
repeated M6 lines for the ingest clocks, and the builder below the tap only
(runs 2 to 6, release 1.0). Runs 7 to 23 replace the builder's tree below
the tap by one that the flow's script builds: spines, branches and clock
gates sized to their loads (section 4). Run 23, the layout of release 1.1,
meets every insertion and skew target. Each row below is a routed top, with
insertion measured by the clock check (``make clock-check``) at SS on
extracted wires, latest flop, counted from the top's clock ports.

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
23    334.5     390.4     346.7     456.2     477.6     48.6      60.8
====  ========  ========  ========  ========  ========  ========  ========

The targets are 350 ps at top flops, 420 ps through the divider and 600 ps
at partition flops, with skew of 80 ps within a level and 100 ps across the
hierarchy. Runs 1 to 4 used the partition of commit 5b76ca0 (clk_core 246.5
ps and clk_ing 347.9 ps from its pins), runs 5 to 14 the partition with the
trees of runs/rdc_ingest_clock_trees.rst in LVT cells (187.1 ps and 244.1
ps), and runs 15 to 23 the partition with its clock gates sized to their
loads and the reset budget of runs/njombe_rdc_reset_budget.rst (147.7 ps
and 263.4 ps).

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

4 Tree below the tap
====================

Section 3.1 of the physical specification took 350 ps as out of reach,
because it counted three levels of buffers to the gates, ICGx1 gates and
two levels behind them. Runs 7 to 23 build the tree below the tap by script
instead: spines, branch buffers beside groups of gates, and gates sized to
drive their registers directly. The figures are those of the clock check
and of the flow's final report (setup at SS, hold at FF, extracted wires).
Runs 7 to 14 used the top's constraints and partition of release 1.0.

====  ========  ========  ========  ======  ======  ======  ======
Run   Top       Top       Part.     Skew    Skew    Setup   Hold
      clk_core  clk_out   clk_core  top     across  SS      FF
      (ps)      (ps)      (ps)      (ps)    (ps)    (ps)    (ps)
====  ========  ========  ========  ======  ======  ======  ======
7     363.1     523.0     386.7     90.9    114.5   -       -
8     357.3     444.3     407.3     86.1    136.0   +56.3   +5.7
9     362.1     441.9     408.9     86.7    133.5   +64.8   +6.1
10    379.4     442.5     408.0     98.7    127.3   +7.1    +7.7
11    442.4     466.0     412.3     166.5   166.5   +74.8   +7.2
12    354.1     394.0     410.6     57.5    114.0   +43.0   +8.5
13    375.7     487.3     390.5     100.8   115.6   +52.4   +5.2
14    343.6     391.5     390.6     67.5    114.4   +7.8    +8.6
15    344.3     390.9     345.9     78.2    79.7    +45.8   +6.1
16    328.8     392.4     348.5     56.4    76.1    +59.9   +6.1
17    332.0     391.3     349.0     59.1    76.1    +47.6   +6.1
18    333.7     390.3     347.3     57.5    71.1    +35.9   +7.7
19    331.4     390.1     348.3     48.1    64.9    +40.5   +7.1
20    331.4     390.0     348.3     48.1    64.9    +40.6   +15.1
21    331.4     390.0     348.3     48.1    64.9    +39.0   +15.3
22    331.4     390.0     348.3     48.1    64.9    +41.3   +14.9
23    334.5     390.4     346.7     48.6    60.8    +25.2   +15.1
====  ========  ========  ========  ======  ======  ======  ======

Run 7. One local root at the tap drives eight spines on the 0.16 um rule,
each at the centre of half a quadrant's branches. Branch buffers (BUFx24)
take groups of gates up to 70 fF, and each gate drives its registers, sized
by its load from ICGx2 to ICGx8DC. The local root stage took 99 ps with 132
fF on it, and the divider, moved up the tree no further than the local
root, put clk_out at 523 ps.

Run 8. Two local roots at the tap share the spines, and the divider may move
up to the trunk. The root stage fell to about 65 ps and clk_out to 444 ps.
The spread grew level by level: spines' inputs 168 to 178 ps, branches'
inputs 208 to 248 ps, gates' inputs 242 to 305 ps, flops 271 to 357 ps.
The spines carried one to eleven branches, and gates of one or two
registers switched in 30 ps against 50 ps for full ones.

Runs 9 and 10. Gates, then branches and leaves, took the size whose delay
came nearest to the slowest of their level at its largest size. One slow
outlier set the target, most branches went down to BUFx12, and the latest
flop moved later (379 ps).

Run 11. Four spines stood at equal distances from the tap, in the bank-pair
channels two columns west and east of it, on minimum-width nets, so that
sign-off's extraction and the flow's would read them alike. The spines'
nets reach branches up to 100 um away, and on minimum width the branches'
inputs spread over 65 ps. This structure was dropped.

Runs 12 to 14. Spines at the centres of equal shares of each side's load,
on the rule, and each level balanced against three or nine in ten of its
members rather than the slowest. The divider path (flop, inverter, mux)
takes LVT cells. Run 12 met the top's skew (57.5 ps) and clk_out (394 ps).
In run 13 the divider's buffer stood beside the trunk's driver, at the
entry, and clk_out fell back to 487 ps; run 14 puts it beside the tap and
met the top's insertion (343.6 ps). Skew across the hierarchy stayed over
100 ps until the partition's faster tree came in (run 15).

Run 16. The tap lies west of the top's load median, so five spines a side
left the east ones with up to eleven branches. The ten spines now each take
an equal share of the whole load, the five west of the median on one root
and the rest on the other. Latest top flop 328.8 ps, skew 56.4 ps. The
flat timing check then failed hold in shift at FF by 4.3 ps on five core to
gather paths, and sign-off (``--only slack,electrical``) failed it by 31.7
ps on 496 ends: the mux bypass hung from a spine ran some 10 ps later
against the divided clock than the flow had estimated, and sign-off reads
the spines' wide rule at minimum width.

Runs 17 and 18. The bypass line is built one buffer at a time until it
reaches the mux 15 ps before the divided clock on estimated wires, and it
starts beside the divider's own buffer on the trunk, so that both inputs of
the mux share the way up to there. Flat timing then passed in both modes at
all three corners, and sign-off's shift failures were gone. Sign-off still
failed hold at FF by 4.3 ps on ten inputs of SRAM B4, whose clock hung from
another spine than its bank pair's registers::

    fail hold/func/FF: -0.004314 ns, g_bank[4].u_bank_pair.write_data_q[109]
         to g_bank[4].u_bank_pair.u_bank_b.u_macro/wd_in[109]

Run 19. Each SRAM hangs from the spine that clocks most registers of its
bank pair. Sign-off then failed one end, by 0.5 ps, a scan path between two
spines that the flow read at +23.9 ps. In sign-off's extraction the east
local root read 17 ps later than the west one and the spines up to 27 ps
apart at FF, where the flow read 7 and 13 ps.

Runs 20 to 22. The last hold repair on the extracted layout was raised from
5 to 15 ps (run 20), which left that end as it was. Taking the late wire
delay of every clock net on the wide rule three times over found 7,565
ends and added 9,263 hold buffers (run 21), and was dropped. Taking it
twice on the local roots' and spines' nets alone put the ends that
sign-off read within 6 ps at 4 to 14 ps in the flow, and the repair to 15
ps that way added 1,267 buffers (run 22). Sign-off then passed setup
(+45.7 ps) and hold (+6.6 ps at FF) in both modes.

Run 23. The whole sign-off of run 22 passed every check but two. The static
drop read 2.11% against 2% on VDD, at four BUFx24 of the tree within 10 um
of each other in bank-pair channel 4, where the legalizer had put the
buffers of groups whose centres fall on the SRAMs::

    fail drop/VDD: 2.1117 % (at most 2), 14.8 mV at _36186_ (378.351, 96.39)

The next worst spot read 1.80%. Tree buffers are now kept 10 um apart,
moved along the channel away from mid height (24 moved), and sign-off read
1.86% on VDD and 1.87% on VSS. The other failure, a crossing entry for the
partitions' raw resets that matched nothing once the partition's views no
longer time them (runs/njombe_rdc_reset_budget.rst), was a configuration
entry and was removed.

The latest path of run 23, from the port, at SS::

    clk_core_port (BUFx24, entry)            trunk's end 79.2 ps
    clk_core_local_east (BUFx24, tap)        140.5
    clk_core_spine_69 (BUFx24, 11 branches)  223.3
    branch buffer (BUFx16f), clock gate      334.5 at the flop
    (ICGx8DC)

The whole structure, at SS and FF, on the routed layout of run 23 (late
arrival with the 5% derate, from the clock ports):

===================================  ==============  ==============
Point                                SS (ps)         FF (ps)
===================================  ==============  ==============
Trunk's end at the tap               79.0 to 79.2    56.8 to 57.0
Spines' inputs                       150.9 to 164.4  93.4 to 114.0
Branches' inputs                     172.1 to 231.8  111.9 to 155.7
Gates' and leaves' inputs            250.1 to 285.9  162.2 to 194.6
Top flops                            286.0 to 334.5  181.4 to 221.8
Clock mux output                     279.5 to 281.2  166.3 to 168.0
clk_out flops                        371.6 to 390.4  216.1 to 230.8
===================================  ==============  ==============

Hold buffers and cell area. The own check (``make hold-buffers``) reads
8.10% of the top's cell area in hold buffers on run 23 (5.98% on run 6),
4.58% of it on paths into SRAM and partition pins, and 4.59% in the
partition (4.41% on run 6). Hold at TT (``make hold-tt``) reads +23.4 ps at
the top and +18.8 ps in the partition. The top's clock network, every cell
that drives a clock net, is 401 cells and 217.2 um2 on run 23 against 787
cells and 228.6 um2 on run 6: fewer buffers, and larger and more numerous
gates (291 against 176).

5 Judging before routing
========================

Each structure was to be judged on the placed database before routing. The
estimates there price the 0.16 um rule at minimum width, as sign-off does:
on the placed database the trunk's end read 211 ps at SS and on global
routes 123 ps, against 80 ps on the routed, extracted layout, and the
spread below the spines read two to three times the extracted one. With a
whole top routed in about five minutes, runs 7 to 23 were judged on
routed layouts instead. The balancing of branch, gate and leaf sizes uses
the estimates, which hold for the minimum-width nets below the spines.

6 Not done
==========

The stage from the trunk's end through the local roots (61 ps) was not
shortened; a single stage to the spines would load the port buffer with
ten spines and their wires. The divider's path came 50 ps later than
derived and was left, since clk_out meets its target by 30 ps. Sign-off's
pricing of the wide rule stays a difference between the two extractions,
covered by the derated hold repair of run 22, not removed.
