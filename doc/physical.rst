.. ===========================================================================
.. physical.rst  Floorplan, pins, clocks, power, scan and routing layers
.. ===========================================================================

==================================
Njombe-RDC physical specification
==================================

Figures of layouts named after release 2.0 (commit 142f717) hold for
release 2.1 too: its release run (commit 4351f8d) built the same final DEF,
netlist and SPEF at both levels.

1 Floorplan
===========

1.1 Strip
---------

The die is a strip of aspect ratio 5:1 between two neighbours on the SoC. The
Doppler FFT engines sit to the north and the angle FFT engine to the south.
From west to east the core holds an entry region for clocks, resets and test,
partitions P0 and P1, the SRAM block, and partitions P2 and P3. P2 and P3 are
placed mirrored (MY), so the core side of every partition faces the SRAM
block. The four partitions stand on the south edge of the core and leave a
band along the north edge, where the top places the buffers of the ingest
ports.

The top core is sized from the flat utilization of 52%: the standard-cell area
of every level plus the SRAM area, over the top core. The regions along the
strip are listed below, west to east.

======================  ==========  ==========================================
Region                  Width (um)  Contents
======================  ==========  ==========================================
Entry                   10.800      Clock, reset and test buffers
P0                      72.576      Partition, R0
Plain channel           6.480       Wires only
P1                      72.576      Partition, R0
Side gap                4.320       Vias from the partition's M4 pins to M6
SRAM block              381.312     Eight bank-pair columns of 47.664
Side gap                4.320       As above
P2                      72.576      Partition, MY
Plain channel           6.480       Wires only
P3                      72.576      Partition, MY
East margin             4.320       Wires to the ingest-side pins of P3
======================  ==========  ==========================================

The SRAM block takes what the other regions leave, rounded down to a whole
M5 track for each column. P2 and P3 are placed from the east edge, so any
remainder widens the side gap east of the block.

1.2 Partition outline
---------------------

The partition core is sized from its placed standard-cell area at 57%
utilization. The area counts the scan flops that replace every flop, the taps
and the buffers of the placement repair, and leaves out fill and decap, so the
placed design meets the target before the clock tree is built. The height
fills the strip below the band, and only the width follows from the area. All
steps are in the following table.

============================  ===============================  ===============
Quantity                      Rule                             Value
============================  ===============================  ===============
Placed cell area A_p          Placement run, taps included     5,407.3 um2
Die height                    Strip height less the band       137.430 um
Core height                   Die height less 2 x 1.080        135.270 um
Core width                    A_p / 0.57 / core height,        70.416 um
                              rounded up to 0.432 um
Die width                     Core width plus 2 x 1.080        72.576 um
Utilization                   A_p over the core                56.8%
============================  ===============================  ===============

A_p comes from the placement run of build/rdc_ingest on the ingest RTL of
commit 3412002 (20,038 cells and 11,337 registers from synthesis, 4,392.1 um2,
then 5,260 um2 with scan flops and taps, and 5,407.3 um2 after repair). The
step of 0.432 um is the least common multiple of the site width (0.054 um) and
the M4/M5 track pitch (0.048 um). The core margin of 1.080 um (four rows) keeps
the edge pins clear of the rows.

1.3 Top core
------------

The top core area is (4 A_p + A_t + A_s) / 0.52, where A_t is the top's own
placed standard-cell area and A_s the area of the sixteen SRAMs. The height
is the square root of a fifth of that area, rounded up to a whole row, and the
width is the area over the height, rounded up to 2.160 um, the common multiple
of the row height and the M4/M5 track pitch.

============================  ===============================  ===============
Quantity                      Rule                             Value
============================  ===============================  ===============
Top cell area A_t             Placement run, taps included     8,000 um2
SRAM area A_s                 16 x 16.72 x 84.0                22,471.7 um2
Core area                     (4 A_p + A_t + A_s) / 0.52       100,194 um2
Core height                   Rounded up to 0.270 um           141.750 um
Core width                    Rounded up to 2.160 um           708.480 um
Aspect ratio                  Width over height                5.00
Core margin                   To the die edge                  2.160 um
Die                           Core plus margins                712.800 x
                                                               146.070 um
Band above the partitions     Ingest buffers                   4.320 um
Flat utilization              At the basis                     51.9%
============================  ===============================  ===============

A_t is the placed cell area of the first placement of the complete top RTL
(7,943 um2, commit c8255c3), rounded up to 8,000 um2 for the spread between
runs. The outline above is fixed at RTL freeze.

The RTL at freeze placed 7,934.2 um2 at the top and 5,409.3 um2 in a
partition, which gives a flat utilization of 51.8% on this outline. Once the
partitions' clock trees were rebuilt in LVT cells, their timing views asked
more of the top's placement repair on the raw ingest reset, and the layouts
of commit 6b112f0 place 8,257.4 um2 at the top, or 52.14%. With one budget
for each raw reset across the levels (specification, section 6.1), the
layouts of commit 6b93e29 place 7,796.3 um2 at the top and 5,421.2 um2 in a
partition, or 51.73%. The layouts of release 2.0 (commit 142f717) place
7,770.0 um2 at the top and 5,422.3 um2 in a partition, or 51.71%, as the
floorplan check reads them. The command's own utilisation_pct counts each
partition's whole outline, so it reads higher than the flat figure and is
not the basis.

1.4 SRAM block
--------------

The SRAM block holds eight bank-pair columns, one for each bank i. In column i,
bank Ai of set A is mirrored (MY) so that its pins face east, the bank-pair
channel with the logic of rdc_bank_pair i follows, and bank Bi of set B is
placed R0 with its pins facing west. The columns abut back to back, so the
pinless edges of Bi and A(i+1) touch. The column pitch and channel follow from
the block width.

============================  ===============================  ===============
Quantity                      Rule                             Value
============================  ===============================  ===============
Column pitch                  Block width / 8, rounded down    47.664 um
                              to 0.048 um
Bank-pair channel             Pitch less 2 x 16.720            14.224 um
SRAM row origin               0.6 of the free height above     34.560 um
                              the core edge, rounded down
                              to 2.160 um
North band over the SRAMs     Core height less origin and 84   23.190 um
============================  ===============================  ===============

The SRAMs sit nearer the north edge because the south band holds more logic
(gather, index and bitmap store) than the north band (write crossbar and
configuration). The address, clock and control pins of an SRAM are at its
north end and its read data in its south half, so writes enter from the north
band and read data leaves toward the south band.

1.5 Keep-outs
-------------

The plain channels between P0 and P1 and between P2 and P3 have no rows and a
hard placement blockage over the height of the partitions. Rows are cut 1.080
um from every partition and SRAM (tapcell halo). The SRAM grid keeps its own
straps within 0.540 um of the macro, so the core grid reaches the rows beside
it.

Taps (TAPCELL_ASAP7_75t_R) are placed as end caps at both ends of every row
piece and inside rows at a distance of 25 um, alternating between rows. No
cell is then farther than 25 um from a tap in its own row, within the kit's
limit of 30 um.

2 Pin plan
==========

2.1 Partition
-------------

Partition pins are placed by name in a fixed order, so that the top can find
each one. Pins on the north edge are on M5, pins on the east and west edges on
M4, all on track. The following table gives the order as seen in R0.

=====  ==========================================  ===========================
Edge   Pins, in order                              Place
=====  ==========================================  ===========================
North  ing_valid, ing_ready, ing_last,             West to east, four M5
       ing_data[0] to ing_data[127]                tracks apart, centred
                                                   (x = 23.72 to 48.68 um)
East   kept_valid, kept_ready, kept_kind[1:0],     North to south, two M4
       kept_bin[6:0], kept_data[0] to [127],       tracks apart, from 2 um
       stat_live, cfg_toggle, cfg_part_id,         below the north edge
       cfg_scale, cfg_floor, cfg_next_valid,       (y = 135.42 to 112.28 um)
       cfg_next_scale, cfg_next_floor,
       cfg_next_window, each bus lowest bit first
East   clk_core, rst_core_n                        Mid height, eight tracks
                                                   apart (y = 68.70, 68.32 um)
West   clk_ing, rst_ing_n                          Mid height, eight tracks
                                                   apart (y = 68.70, 68.32 um)
West   scan_en, test_mode, scan_in[0] to [3],      From 2 um below mid height
       scan_out[0] to [3]                          southward, two tracks apart
=====  ==========================================  ===========================

The stream and configuration pins sit at the north end of the east edge, level
with the top's write crossbar in the band above the SRAMs. In P2 and P3 the
order along the north edge runs east to west. Every output pin is driven by a
buffer of its own, added after the scan stitch, so the top sees one drive
strength at each pin.

2.2 Top
-------

The top ports are grouped by edge as follows.

=====  ==========================================  ===========================
Edge   Ports                                       Place
=====  ==========================================  ===========================
North  ingp_valid, ingp_ready, ingp_last,          M5, each straight above
       ingp_data for p = 0 to 3                    the partition pin it feeds
South  gth_rsp_data, gth_req_*, gth_rsp_valid,     M5, two tracks apart,
       gth_rsp_kept, gth_rsp_closed,               centred on the SRAM block
       gth_rsp_window, clk_out, gth_win_*
West   clk_core, clk_ing0 to clk_ing3              M4, 10 um above mid height,
                                                   ten tracks apart
West   rst_core_n, rst_ing0_n to rst_ing3_n        M4, 20 um above mid height
West   scan_en, test_mode, scan_in, scan_out       M4, from 4 um below mid
                                                   height, one track apart
=====  ==========================================  ===========================

Every top input gets a buffer at the top. The buffers of the ingest ports can
only be placed in the band between the north edge and the partitions.

3 Clock structure
=================

This section is the plan for the clock tree, which is built after placement.
The clocks and their insertion targets are listed below.

==============  ==================  ============  ============================
Clock           Source              Period        Insertion target
==============  ==================  ============  ============================
clk_core        Port, west edge     1.0 ns        350 ps at top flops, 600 ps
                                                  at partition flops
clk_ing0..3     Ports, west edge    2.0 ns        600 ps at partition flops
clk_out         rdc_clock_div       2.0 ns        420 ps through the divider
==============  ==================  ============  ============================

clk_core enters at the west edge. A BUFx24 in the entry region drives an M6
trunk at mid height, over P0 and P1, to a tap in the bank-pair channel
nearest the centre of the SRAM block (column 3). There the trunk drives two
local roots, the divider's clock buffer and a branch buffer. The branch
buffer feeds a BUFx24 in each gap beside the SRAM block, which drives the
clk_core pins of P1 and P0 (west) or P2 and P3 (east). The branches to P0
and P3 cross P1 and P2 on M6 and drop in the plain channels.

Below the local roots the top's register tree is built by the flow's own
script in three levels, with no tree builder:

* Ten spines (BUFx24), each over an equal share of the branches' load, pins
  and estimated wire. The five west of the load's median hang from one
  local root and the five east of it from the other.
* Branch buffers beside groups of gates, each group cut until it fits about
  70 fF.
* The clock gates, which drive their registers directly, and a leaf buffer
  for each group of ungated registers at the same level.

Every gate's registers are cut into groups of at most 40 fF of pins and
estimated wire, and each group beyond the first gets a copy of the gate
with the same clock, enable and test enable, at the group's centre. The 77
gates of the top became 291 in release 1.1 and 280 in release 2.0 (267 on
clk_core and 13 on clk_out). Once the tree stands, each branch buffer, gate
and leaf takes the size (BUFx12 to BUFx24, ICGx1 to ICGx8DC) whose delay on
estimated wires comes nearest to that of three in four of its level at
their largest size, so that lightly loaded gates do not run ahead.

Trunks, branches, the local roots' nets and the spines' nets take a rule
of 0.16 um width and 0.064 um spacing on M6 and M7. That is the smallest
wide width in the layers' width table and cuts the wire's resistance about
fivefold. The router keeps the rule on the long M6 runs and tapers it to
minimum width at the pins. The nets below the spines are short and keep the
default rule. Every clock cell of both levels is LVT.

The SRAMs need 50 ps of hold at every corner. Each SRAM's clock pin is
therefore taken off the register tree and hung, through a BUFx12 of its
own, on the spine that clocks most registers of its bank pair, one level
(some 50 ps at SS) ahead of those registers.

The divider flop hangs from the trunk at the tap through its own buffer,
and its flop, inverter and the clock mux are LVT, since they are the first
stages of clk_out. The mux drives two branch buffers, which drive the 15
gates of the gather registers. In shift mode the mux passes clk_core
through a line of buffers from the divider's own tap, measured to reach the
mux 15 ps before the divided clock, so that both modes clock the gather
registers alike.

Each ingest clock runs from the west edge to its own partition on the same
rule. clk_ing0 and clk_ing1 get one BUFx24 in the entry region, beside P0's
west pin and across P0 from P1's pin in the plain channel. clk_ing2 and
clk_ing3 are repeated in the gap west of the SRAM block, in the channel east
of the tap and in the gap east of the SRAM block, and cross P2 (and P3) on
M6 to the ingest-side pins, which face the plain channel and the east
margin.

Skew is held to 80 ps within a domain at each level and to 100 ps for clk_core
across the hierarchy.

3.1 Insertion budget
--------------------

Repeaters can stand only where rows are free of partitions and SRAMs: the
entry region, the gaps beside the SRAM block, the bank-pair channels and the
bands north and south of the SRAMs. Every stage is an LVT cell. At SS and 20
to 40 ps of input slew the tables give a BUFx24 38 to 48 ps at 30 to 60 fF,
a BUFx12 46 to 51 ps at 30 to 40 fF, and an ICGx8DC 39 to 46 ps at 30 to
40 fF. M6 has 11.9 ohm/um and 0.176 fF/um at minimum width. On the 0.16 um
rule the flow's extraction gives about 2.9 ohm/um, so 330 um of trunk has
about 1 kohm and 58 fF, and its own delay (some 25 ps) is small beside a
buffer's. On minimum width the same wire would take some 100 ps, so every
net that spans more than about 60 um is on the rule.

The top's registers lie between x = 190 and 480 um, over 140 um of height,
and the tap stands at x = 336 um. The gates' 5.8 fF clock pins (ICGx8DC)
allow some eight gates on a BUFx24 at about 45 ps, so the 291 gates and 24
leaves need some 36 branch buffers, and these in turn ten spines of three to
eleven branches each. The layouts of release 2.0 hold 32 branch buffers on
spines of two to nine. Two local roots of five spines each keep the roots'
loads near 70 fF. Each level below the trunk therefore costs one cell of 40
to 55 ps and the wire to the next level.

The budget below gives each stage as derived and as built, at SS, latest of
rise with the 5% OCV derate, on the routed layouts of commit 6266ff3
(release 1.1) and of commit 142f717 (release 2.0) with the layout's own
extraction (section 3.2). The flops of release 2.0 were read by ``make
clock-check`` and its other stages by arrival reports in a session of the
same setup.

=====================================  ==========  ==========  ===========  ===========
Stage                                  Cell        Derived     Release      Release
                                                   (ps)        1.1 (ps)     2.0 (ps)
=====================================  ==========  ==========  ===========  ===========
Port to the trunk's end at the tap     BUFx24      85          79           80
Local roots' outputs                   BUFx24      135         140          140
Spines' inputs                         -           145         151 to 164   152 to 162
Spines' outputs, branches' inputs      BUFx24      190         201 to 232   195 to 226
Gates' and leaves' inputs              BUFx12-24   240         250 to 286   240 to 286
Top flops                              ICG, leaf   285         286 to 335   273 to 333
Divider's clock pin                    BUFx12      120         138          140
Clock mux output                       flop, mux   225         278          296
clk_out flops                          branch,     320         372 to 390   390 to 405
                                       gate
Branch buffer output                   BUFx24      135         141          142
Partitions' clk_core pins              BUFx24      200         201 to 209   203 to 209
Partitions' clk_core flops             3 cells     345         347 at most  349 at most
=====================================  ==========  ==========  ===========  ===========

The derived figures take each cell at its table delay for its load and add
the wire on the rule. The built tree is some 10 to 30 ps later at each level
than derived, because the loads are not equal. In release 2.0 a spine drives
two to nine buffers (branches and SRAM clock buffers), and the spine east of
the tap with nine is the latest. The divider's path reaches the mux 71 ps
later than derived (50 ps in release 1.1) and was left as it is, since
clk_out meets its target. In release 2.0 the latest top flop comes 17 ps
inside the target of 350 ps and clk_out 15 ps inside 420 ps, and the skew
of the top's registers (60 ps) and across both levels (76 ps) stays inside
80 and 100 ps. The stage that could not be made shorter is the trunk with
the local roots, 140 ps before the first spine. A single stage from the
entry to the spines would put ten loads and the spines' wires on the port
buffer.

The partition's clk_core tree is three cells from its pin to every flop. Two
BUFx24 roots at the pin drive the clock gates and the branch buffers of the
ungated flops, and each gate drives its leaves directly. A gate is the
smallest LVT clock gate whose drive resistance times its load stays within
45 ps (ICGx3 to ICGx8DC). The FIFO gate, whose flops span the block, has a
copy for each group of leaves up to 25 fF. In the layouts of commit 6266ff3
the tree reached its flops 148 ps after its pin, 43 ps earlier than the tree
with a buffer beside each gate. In those of commit 142f717 it reaches its
latest flop 150 ps after its pin, and the partitions' latest clk_core flop
follows the top's by 16 ps (``make clock-check``).

Sign-off's extraction prices the 0.16 um rule at minimum width. On the
layout of run 19 of the run record of the top's clock structure it read the
east local root 17 ps later at FF than the west one and the spines up to 27 ps
apart, where the flow read 7 and 13 ps. Paths between two spines therefore
read up to 24 ps less hold in sign-off than in the flow. The top's last
hold repair on the extracted layout takes the late wire delays of the local
roots' and spines' nets twice and repairs to 15 ps, which covers that
spread. On the layouts of commit 142f717, timed at FF with the parasitics
that the sign-off command extracted from them, the local roots read within
1 ps of each other and the spines' outputs up to 28 ps apart, where the flow
reads 1 and 15 ps. A path between two spines therefore reads up to 15 ps
less hold in sign-off than in the flow.

Groups whose centres fall on the SRAMs get their buffers legalized into the
nearest bank-pair channel. Four BUFx24 within 10 um of each other in
channel 4 took the top's static drop to 2.11% against 2%, so tree buffers
are kept 10 um apart, moved along the channel away from mid height.

3.2 Trees as built
------------------

The latest flop of each clock reads as follows at SS, for the layouts of
commit 5b76ca0, where the builder built every tree from the ports, for the
layouts of commit 2803b10 with the trunk, the tap, the gate copies and LVT
clock cells (release 1.0), for the layouts of commit 6266ff3 with the
register tree built by hand (release 1.1), and for the layouts of commit
142f717, built from the RTL by the flow of release 1.1 (release 2.0). The
runs between them are in the run record of the top's clock structure, and
the figures of commit 142f717 come from ``make clock-check``.

=================================  ======  =======  =======  =======  =======
Flops                              Target  5b76ca0  2803b10  6266ff3  142f717
                                   (ps)    (ps)     (ps)     (ps)     (ps)
=================================  ======  =======  =======  =======  =======
Top, clk_core                      350     735.9    450.4    334.5    332.9
Top, clk_out                       420     721.6    459.8    390.4    405.3
Partitions, clk_core               600     704.1    429.2    346.7    349.3
Partitions, clk_ing0 and clk_ing1  600     385.1    271.8    293.0    278.2
                                           468.4    284.8    305.1    290.3
Partitions, clk_ing2 and clk_ing3  600     750.8    434.7    456.2    441.3
                                           769.5    456.0    477.6    464.7
Skew, top clk_core                 80      71.2     50.9     48.6     59.7
Skew, clk_core across levels       100     83.3     64.1     60.8     76.1
=================================  ======  =======  =======  =======  =======

The top has no register on clk_ing0 to clk_ing3. The budgets of the ingest
ports count from the mean clock arrival at the partition's ingest flops,
which the constraints give each engine's virtual clock as source latency:
the arrival at the partition's clock pin plus the partition's own mean
insertion delay, which the partition's views step writes for each corner
beside its Liberty view. Flat timing reads the same arrival off the
partition's flops. The ingest bits then need hold padding only for the
spread of the flops about that mean.

Sign-off's extraction prices the wires of the 0.16 um rule at minimum width,
so it reads the trunks later than the flow does. When the lines to P2 and P3
had a 376 um segment, it read the clk_ing2 pin of P2 87 ps later at FF than
the flow. The lines therefore keep segments of at most 217 um, and every
hold repair of the flow keeps 50 ps of hold uncertainty on the ingest
clocks, 42 ps above the constraints' 8 ps, which covers the rest. On the
layouts of commit 142f717 the sign-off command's parasitics read the
clk_ing2 pin of P2 47 ps and the clk_ing3 pin of P3 50 ps later at FF than
the flow's.

4 Power grid
============

4.1 Partition
-------------

The partition grid ends on M5, and its M5 stripes are the block's supply
pins. The top lands its M6 straps on them.

=====  ============  ==========  =====================================
Layer  Width (um)    Pitch (um)  Use
=====  ============  ==========  =====================================
M1     0.018         0.540       Rails along the rows
M2     0.018         0.540       Rails along the rows
M5     0.120         5.400       VDD and VSS stripes, 0.072 apart,
                                 die edge to die edge, supply pins
=====  ============  ==========  =====================================

4.2 Top
-------

The top grid runs from M1 to M9. It joins the partitions from M6 through a
block grid that adds only the M5 to M6 vias, and the SRAMs through an SRAM
grid of M5 straps over their M4 supply pins.

=====  ============  ==========  =====================================
Layer  Width (um)    Pitch (um)  Use
=====  ============  ==========  =====================================
M1     0.018         0.540       Rails along the rows
M2     0.018         0.540       Rails along the rows
M5     0.120         5.400       Stripes over the top's rows
M5     0.120         2.700       SRAM grid, over each SRAM
M6     0.288         5.400       Straps over the whole core
M7     0.544         10.800      Straps
M8     2.000         10.800      Straps, at the layer's largest width
M9     2.000         40.000      One VDD and one VSS strap per pitch,
                                 20 um apart, under the bump columns
=====  ============  ==========  =====================================

Vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9
a cut pitch of 0.114 um, because the default arrays break the kit's cut
spacing.

4.3 Bumps and drop
------------------

The grid is fed at bumps on a regular pitch along the strip. A bump sits on
every M9 strap in two rows, at a quarter and three quarters of the core height.
Each rail therefore has a bump every 40 um along the strip, and the two rails
alternate every 20 um. The bump positions, which are the sources of the static
drop analysis, are listed below (k counts from 0).

=====  ==========================  ======================  ==================
Net    x (um)                      y (um)                  Bumps
=====  ==========================  ======================  ==================
VSS    11.36 + 40 k, k = 0 to 17   37.60 and 108.47        36
VDD    31.36 + 40 k, k = 0 to 16   37.60 and 108.47        34
=====  ==========================  ======================  ==================

The static IR-drop limit of 3% of the supply is shared between the levels,
because their drops add: 2% for the top and 1% for a partition. Each SRAM is
taken at 2.5 mW.

5 Scan
======

Every flop is replaced by its scan twin (DFFHQNx1 to SDFHx1, and so on for each
drive) before placement, with SE on scan_en. ASAP7 has no scan flop with an
asynchronous reset, so the RTL uses synchronous resets only. The chains are
stitched by location after a first global placement.

============================  =========================  =====================
Quantity                      Partition                  Top
============================  =========================  =====================
Chains                        4 (scan_in[k] to           4 of its own (0 to 3)
                              scan_out[k], k = 0 to 3)
Flops                         11,337                     8,787
Chain length                  2,834 or 2,835             2,196 or 2,197
Clock trees                   clk_ing, then clk_core     clk_out, then
                                                         clk_core
Lockup latches                4, one per chain           4, one per chain
============================  =========================  =====================

Chains 4 to 19 of the top pass through the partitions (chains 4+4p to 7+4p
through partition p) and are wired in the RTL. The figures come from the
placement runs of both levels at commit 18675e0. The layouts of release 2.0
(commit 142f717) hold 11,338 flops in the partition's chains, of 2,834 or
2,835, and 8,791 in the top's own chains, of 2,197 or 2,198, with one
lockup latch in each chain and the clock trees in the order above.

The scan ports are timed on clk_core, so every chain ends with an equal share
of the clk_core flops. The other trees come first, the largest first, and
each tree's flops follow a serpentine over vertical stripes whose width keeps
the hops short. Each serpentine is taken in the direction that starts nearest
the end of the previous tree and ends nearest the next one. The other trees
are cut into equal shares as well, so chain lengths differ by one at most and
a chain changes clock tree only where a share ends. There a lockup latch
(DLLx1_ASAP7_75t_R, transparent while its clock is low) is clocked by the
earlier tree and holds the bit for half a cycle. The six clock trees are
clk_core, clk_ing0 to clk_ing3 and clk_out.

The first stage of each synchronizer (rdc_sync and rdc_reset_sync) is kept
just ahead of its second stage, and no chain ends on a first stage. A flop
whose D comes from a port or from another clock tree through buffers alone is
treated as a first stage too.

SDFHx1 has only a QN output, so each flop inverts the shifted bit. A chain of
odd length delivers the complement of what entered it. The layout writes the
length, the latches, the inversion and the order of every chain to
reports/scan_chains.rpt and reports/scan_chains.order in the level's build
folder. scan_en reaches every flop through a buffer tree that the placement
repair builds.

6 Routing layers
================

The layers of each level are listed below. M2, M4, M6 and M8 are horizontal,
and the odd layers vertical.

=========  ==================  ===========================================
Level      Layers              Use
=========  ==================  ===========================================
Partition  M2 to M5            Signals and clocks
Partition  M5                  Supply pins, north edge pins
Partition  M4                  East and west edge pins
Top        M2 to M7            Signals, with M6 and M7 only over the
                               partitions and M5 to M7 over the SRAMs
Top        M6                  clk_core trunk, double width and spacing
Top        M8, M9              Supply only
=========  ==================  ===========================================

The write crossbar buses run east and west on M6 in the north band, and the
gather lanes in the south band, to the response register at the centre of the
south edge.

7 Hold buffers
==============

The hold repairs name every buffer that they insert hold followed by a
number. The share of hold buffers in the standard-cell area, fill and decap
left out, must stay under 8% in a partition and under 10% at the top. Each
buffer is sorted into the first class of the following table whose rule
applies. The chain is the run of hold buffers that holds the buffer, and its
ends are the chain's driver and loads. The worst path is the buffer's worst
hold path at FF in functional mode, or in shift mode for a buffer on no
functional path.

==================  ==========================================================
Class               Rule
==================  ==========================================================
Scan                A chain end, or the worst path's start or end, is a scan
                    port, a scan input (SI) or a lockup latch
SRAM pins           A chain end, or the worst path's start or end, is an SRAM
                    pin
Partition pins      A chain end, or the worst path's start or end, is a pin of
                    a partition instance (top only)
Cross-domain        The worst path is launched and captured by different
                    clocks
Other               Any other buffer on a timed path
==================  ==========================================================

``make hold-buffer-report`` writes the report of each level from its final
database. The layouts of commit 6b112f0 (release 1.0) and of commit 142f717
(release 2.0) gave the following figures, each the number of buffers with
their share of the cell area.

==============  ==============  ==============  ==============  ==============
Class           Partition,      Partition,      Top,            Top,
                6b112f0         142f717         6b112f0         142f717
==============  ==============  ==============  ==============  ==============
Cross-domain    0 (0.00%)       0 (0.00%)       75 (0.06%)      1,485 (1.25%)
SRAM pins       0 (0.00%)       0 (0.00%)       261 (0.18%)     406 (0.29%)
Partition pins  -               -               5,021 (4.35%)   4,955 (4.50%)
Scan            3,157 (3.97%)   3,776 (4.78%)   2,026 (1.27%)   2,168 (1.48%)
Other           276 (0.44%)     327 (0.48%)     199 (0.12%)     465 (0.32%)
All             3,433 (4.41%)   4,103 (5.26%)   7,582 (5.98%)   9,479 (7.84%)
Limit           under 8%        under 8%        under 10%       under 10%
==============  ==============  ==============  ==============  ==============

At the top most of the area pads the ingest ports into the partitions' pins,
because the top has no register on the ingest clocks (section 3.2). In the
partition most of it pads scan hops from one clk_ing flop to the next, which
have no logic between them. In release 2.0, 1,448 of the top's 1,485
cross-domain buffers pad paths from clk_core registers into the clk_out
registers of the gather port.
