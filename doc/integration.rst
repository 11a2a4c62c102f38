.. ===========================================================================
.. integration.rst  What the SoC and the store expect of each other
.. ===========================================================================

============================
Njombe-RDC integration notes
============================

1 Block
=======

1.1 Outline
-----------

Njombe-RDC is delivered as the hard block ``njombe_rdc``, a strip of 712.800
x 146.070 um on ASAP7. It contains the four hardened ingest partitions
``rdc_ingest`` and sixteen fakeram_256x128 SRAMs. The Doppler FFT engines
connect on the north edge, the angle FFT engine on the south edge, and the
clocks, resets and test pins enter at the west end. The top routes signals on
M2 to M7 and keeps M8 and M9 for its supply.

Release 2.0 implements both levels from the RTL by the release flow, on
the outline, pins, pin order, floorplan, power grid and clock structure of
release 1.3, and replaces release 1.3 in the SoC with no change of
function. Release 2.1 keeps the layouts of release 2.0 and is signed off
with the release bars; it changes the testbench and the start of the
drop-in check only. Release 2.2 repairs three faults of the top's function
and counts the ingest port budgets from the mean clock arrival at the
partitions' ingest flops. It lays the top out again on the same outline,
pins, pin order, floorplan, power grid and clock structure, and keeps the
partition's layout of release 2.0. The releases and their commits are
listed in the functional specification, section 8.

The figures of this document are those of the layouts of commit c8700d4,
which the release run of 2.2 builds from a clean checkout. The partition's
final DEF, netlist and SPEF there are byte-identical to those of release
2.0 (commit 142f717), so a figure of the partition alone that names commit
142f717 holds for release 2.2. No ECO is applied at either level. Each figure names the run that made it, and section 9
lists the runs.

1.2 Pins
--------

The pin groups of the layouts of commit c8700d4 are listed below with the
span of their pin centres. They are those of release 1.3, as the sign-off
command's frozen check confirms at both levels (section 9.1). The pin-order view
(section 8) gives every bit.

=======================  =====  =====  ======================  ==================
Pins                     Edge   Layer  x (um)                  y (um)
=======================  =====  =====  ======================  ==================
clk_core, clk_ing0..3    West   M4     0.042                   83.004 down to
                                                               81.084, 0.48 apart
rst_core_n, rst_ing*_n   West   M4     0.042                   93.036 down to
                                                               92.268
scan_en, test_mode       West   M4     0.042                   69.036, 68.940
scan_in[0] to [19]       West   M4     0.042                   68.844 down to
                                                               67.020
scan_out[0] to [19]      West   M4     0.042                   66.924 down to
                                                               65.100
ing0_*                   North  M5     36.684 to 61.644        146.028
ing1_*                   North  M5     115.740 to 140.700      146.028
ing2_*                   North  M5     578.604 to 603.564      146.028
ing3_*                   North  M5     657.660 to 682.620      146.028
gth_*, clk_out           South  M5     326.748 to 392.316      0.042
=======================  =====  =====  ======================  ==================

Each ingest group runs valid, ready, last and data[0] to data[127] toward the
middle of the strip, so the groups of P2 and P3 are mirrored. clk_out sits
among the gather pins at x = 378.396 um, beside the ports that it times.

2 Clocks
========

2.1 Clock pins
--------------

The SoC drives five clock pins, and the block returns one. In shift mode
every input clock pin carries the same 100 MHz tester clock.

===========  ====  ========  ======================================  ==============
Pin          Dir   Period    Relation                                Shift mode
===========  ====  ========  ======================================  ==============
clk_core     in    1.0 ns    From the SoC PLL                        10 ns
clk_ing0..3  in    2.0 ns    One per Doppler engine, asynchronous    10 ns, same
                             to clk_core and to each other           as clk_core
clk_out      out   2.0 ns    clk_core divided by two in the block,   clk_core
                             forwarded to the angle FFT engine       passed through
===========  ====  ========  ======================================  ==============

Every clock is constrained with its rising edge at 0 and a 50% duty cycle.
clk_out rises after every second rising edge of clk_core and falls after the
edges between, so its duty cycle does not follow that of clk_core. The first
cycle of a core reset drives clk_out low, so a low phase lasts one extra core
cycle when clk_out was already low, which sets the phase. clk_out then
toggles through the reset and its release, no pulse is shorter than a core
period, and no port depends on the phase.

The constraints set aside 30 ps of setup uncertainty on clk_core, 50 ps on the
500 MHz clocks and 8 ps of hold uncertainty on every clock. The SoC's jitter
and the skew between its clock pins must fit within these. Cell and wire
delays carry a derate of 5% early and late, and the SRAM one of 10% (section
8.4).

2.2 Insertion delay
-------------------

The table gives the clock arrival at the flops behind each pin in the layouts
of release 2.2, timed flat across both levels with the layout's own
extracted wires (section 10.4), in one session for each corner. A flop's
arrival is its late arrival with the 5% derate, and each entry runs from the
earliest to the latest flop. The clk_out row gives the early and the late
arrival of its rising edge at the clk_out pin, read from the timer's arrival
report in sessions of the same setup. Every figure counts from the rising
edge at the clock's input pin. The clock check (``make clock-check``)
measures SS, and TT and FF were measured with its script
(scripts/clock_latency.tcl) in the same way. The targets are the
specification's, at SS.

=================  ====================  ======  ==============  ==============  ==============
Clock pin          Flops                 Target  SS (ps)         TT (ps)         FF (ps)
                                         (ps)
=================  ====================  ======  ==============  ==============  ==============
clk_core           Top, 8,227            350     286.0 to 341.3  218.1 to 265.8  179.5 to 224.4
clk_core           Partitions, 2,504     600     302.5 to 350.4  235.4 to 274.0  197.7 to 231.3
clk_core, divided  Top clk_out_div, 685  420     395.9 to 411.9  291.2 to 303.6  231.8 to 242.2
clk_ing0           P0, 10,712            600     253.7 to 278.1  188.7 to 206.2  151.0 to 168.2
clk_ing1           P1, 10,712            600     266.2 to 290.6  198.5 to 216.1  159.1 to 176.3
clk_ing2           P2, 10,712            600     417.0 to 441.4  316.9 to 334.4  258.0 to 275.2
clk_ing3           P3, 10,712            600     441.2 to 465.6  336.4 to 353.9  274.5 to 291.7
clk_core, divided  clk_out pin           -       301.2 to 348.7  222.2 to 256.4  177.4 to 203.5
=================  ====================  ======  ==============  ==============  ==============

The partition's own views count from its pins. Measured in the same way on the
partition's layout alone, its insertion is as follows.

=========  ======  ===============  ==============  ==============
Pin        Flops   SS (ps)          TT (ps)         FF (ps)
=========  ======  ===============  ==============  ==============
clk_core   626     110.3 to 150.2   83.7 to 114.9   69.3 to 95.8
clk_ing    10,712  227.0 to 251.5   167.8 to 185.3  133.4 to 150.5
=========  ======  ===============  ==============  ==============

The budgets of the ingest ports (section 3) count from the mean clock
arrival at the ingest flops of the partition behind the port, so each
engine's clock must be balanced to the middle of that partition's clk_ingp
row in the table above. The gather ports count from clk_out at its pin. The SoC's tree
builder must take the insertion above for the block's clock pins wherever it
balances its own flops against the block's, for example on a shared clk_core
root or in a flat timing run. Every group of flops is within the
specification's target at SS.

2.3 Forwarded clock
-------------------

clk_out is the output of the divider's test bypass mux, buffered at the south
edge. With ``test_mode`` low it is clk_core divided by two, and with
``test_mode`` high it is clk_core itself. Its rising edge leaves the pin later
than the clk_core edge that caused it by the clk_out row of section 2.2, about
a third of a core period at SS. The gather ports are timed against clk_out at
its pin, so the angle FFT engine must be clocked by clk_out or by a clock of
the same phase at the block's boundary.

3 Port budgets
==============

The constraints give the ports of the top the following budgets in functional
mode. An input budget of 0.9 ns means that the input is valid at the pin no
later than 0.9 ns after the reference edge, and the minimum of 0 that it
changes no earlier than that edge. An output budget of 1.0 ns means that the
receiver samples the output with 1.0 ns of setup before the next reference
edge and no hold time after it.

=====================  ================================  ===================  ============  ==========
Interface              Ports                             Reference edge       Input max,    Output
                                                                              min (ns)      max, min
                                                                                            (ns)
=====================  ================================  ===================  ============  ==========
Ingest p               ingp_valid, ingp_data, ingp_last  clk_ingp at Pp's     0.9, 0        -
                                                         ingest flops (mean)
Ingest p, ready        ingp_ready                        clk_ingp at Pp's     -             0.9, 0
                                                         ingest flops (mean)
Configuration          Configuration packets on ing0_*   clk_ing0 at P0's     0.9, 0        0.9, 0
                                                         ingest flops (mean)
(in-band)
Gather request         gth_req_valid, gth_req_window,    clk_out at its pin   1.0, 0        -
                       gth_req_gate, gth_req_bin,
                       gth_req_orient, gth_req_index
Gather request, ready  gth_req_ready                     clk_out at its pin   -             1.0, 0
Gather response        gth_rsp_*                         clk_out at its pin   -             1.0, 0
Window records         gth_win_*                         clk_out at its pin   -             1.0, 0
(status)
Ingest resets          rst_ing*_n                        Asynchronous         1.8 to the    -
                                                                              partition's
                                                                              pin, no hold
Core reset, P0 to P3   rst_core_n                        Asynchronous         0.8 to the    -
                                                                              partitions'
                                                                              pins, no
                                                                              hold
Core reset, top        rst_core_n                        Asynchronous         1.0 to the    -
                                                                              top's own
                                                                              stages, no
                                                                              hold
Test                   scan_en, test_mode                Constant in each     Not timed     -
                                                         mode
Scan                   scan_in, scan_out                 None, idle           2.0, no hold  2.0, no
                                                                                            hold
=====================  ================================  ===================  ============  ==========

Every input is assumed to be driven by a BUFx4_ASAP7_75t_R and every output to
see 10 fF (about 40 um of wire and a receiver). Shift mode keeps the data
ports' budgets, and section 7.3 gives those of the scan ports.

Each raw reset has one budget, one period of the clock that samples it, which
is split between the levels (functional specification, section 6.1). The
table gives the top's part. The partition keeps the other 200 ps of each
reset, from its pin to the stages of its synchronizer. The partition's
timing views, the delivered Liberty views included, carry no check on the
raw resets. A timing run of the SoC that reads those views therefore times
the top's part alone. The partition's 200 ps is bounded by its own
constraints, in which the sign-off command's timing of the partition at SS
leaves +126.6 ps on rst_ing_n and +129.2 ps on rst_core_n in the whole
sign-off run of commit c8700d4, and the flat timing check (section 9.2)
bounds the whole path by the sum of both parts.

The worst slack of each interface against these budgets in the layouts of
commit c8700d4 is listed below as the sign-off command timed it in the whole
sign-off run of that commit (section 9.1), with setup at SS and hold at FF.
The scan ports are timed in shift mode and the others in functional mode. An ingest input ends at the
partition's pin, where the partition's timing view takes over, and the
resets are bounded for setup only, against the top's part of their budgets.

=====================  =========  ==================  =========  ==================
Interface              Setup, SS  Worst port          Hold, FF   Worst port
                       (ps)                           (ps)
=====================  =========  ==================  =========  ==================
Ingest p, inputs       +361.5     ing2_valid          +68.7      ing1_data[47]
Ingest p, ready        +354.8     ing3_ready          +177.7     ing0_ready
Gather request         +736.3     gth_req_window[0]   +28.1      gth_req_orient
Gather request, ready  +711.6     gth_req_ready       +86.3      gth_req_ready
Gather response        +635.7     gth_rsp_data[389]   +76.6      gth_rsp_closed
Window records         +674.6     gth_win_dropped[2]  +70.2      gth_win_bitmap[12]
Resets                 +171.2     rst_core_n          -          -
Scan in, shift mode    +6,210.5   scan_in[15]         +103.8     scan_in[3]
Scan out, shift mode   +6,463.5   scan_out[14]        +80.4      scan_out[6]
=====================  =========  ==================  =========  ==================

The gather request inputs have the least hold slack, because their port
registers are clocked later than the clk_out pin (section 2.2) and the
minimum input delay of 0 leaves the difference to hold buffers.

4 Operating rules
=================

Besides the port budgets, the SoC must keep the rules below. Each is given in
full in the document named in the last column.

==================================================  ==============================
Rule                                                Given in
==================================================  ==============================
The four engines start their gates of a window      Functional specification,
within ``SPREAD_MAX_NS`` (1,900 ns) of each other   sections 5.4 and 7.4
Engine p sends the gates G with G mod 4 = p         Interface datasheet, section
                                                    3.2
Configuration packets are sent on ingest port 0     Interface datasheet, section
                                                    3.3
A full read of a window ends before the first       Functional specification,
header with training data of the window two later   section 7.4
No engine stalls for 8 s or longer, beyond which    Interface datasheet, section
window numbers are no longer compared correctly     6.1
A reset lasts at least 6 ns, with the clocks        Interface datasheet, section 7
running
==================================================  ==============================

5 Resets
========

5.1 Each reset alone
--------------------

The five resets are active low and asynchronous at the pins. Each domain
releases its own synchronized copy, and no synchronizer has an asynchronous
clear, because no scan flop of the kit has one. A reset therefore acts only
while the clocks of its domains run, and the SoC must keep them running for
the whole pulse. The outcome of each reset alone, as the SoC sees it, is
summarized below. The transfer bounds after a pin falls are given in the
interface datasheet, section 7.

==============  ==============================================================
Reset           Outcome at the ports
==============  ==============================================================
rst_ingp_n      ingp_ready falls, the packet in progress is lost and the open
                gate of partition p is delivered empty. Input up to the next
                header beat is discarded. The next gate of p keeps nothing,
                because its training data is lost. Partition p loads the
                configuration again before ingp_ready rises. The other
                partitions, the stored windows and the gather port go on
                unchanged.
rst_core_n      Every ingp_ready and gth_req_ready falls, both SRAM sets become
                empty and the configuration returns to its reset values
                (scale 16'h02AB, floor 4,096). clk_out keeps running. A
                request accepted in the last five output cycles before
                gth_req_ready falls may go unanswered, and no response comes
                with another latency. Until a window is readable again, every
                request is answered closed.
Both together   The outcome is that of the core reset, and the first beat
                after the release is taken as a header.
==============  ==============================================================

5.2 Reset sequence
------------------

At power-up, and whenever the SoC resets the whole store, the following
sequence applies.

1. Start clk_core and clk_ing0 to clk_ing3, and hold ``scan_en`` and
   ``test_mode`` low.
2. Pull rst_core_n and rst_ing0_n to rst_ing3_n low together for at least
   6 ns. The output domain is then held in reset for at least two edges of
   clk_out.
3. Release the resets in any order. gth_req_ready rises only after the
   request pipeline behind it has left reset. Each ingp_ready rises once the
   partition has loaded its configuration, so that the first beat is taken
   on ingest edge 14 or 15 after rst_core_n ends, or on edge 11 or 14 after
   rst_ingp_n ends when it ends last (interface datasheet, section 7).
4. Send a configuration packet on ingest port 0 before the first gate header
   if the reset values are not wanted. A configuration that arrives before any
   header becomes active at once.
5. Start the gate packets. The first gate of every partition keeps nothing,
   because it has no training data. A window becomes readable once every live
   partition has delivered its gates, and its records then appear on the
   ``gth_win_*`` outputs.

A beat offered in the first cycle in which ingp_ready is high is accepted, and
a request offered in the first cycle in which gth_req_ready is high is
accepted and answered.

6 Supply
========

6.1 Bumps
---------

The grid is fed from bumps on the M9 straps, one VDD and one VSS strap in each
40 um of the strip, 20 um apart, in two rows at a quarter and three quarters
of the core height. Each rail thus has a bump every 40 um along the strip, and
the two rails alternate every 20 um. These positions are the sources of the
static drop analysis, and the SoC's bumps must land on them. The table gives
them (k counts from 0).

=====  ==========================  ======================  ==================
Net    x (um)                      y (um)                  Bumps
=====  ==========================  ======================  ==================
VSS    11.36 + 40 k, k = 0 to 17   37.60 and 108.47        36
VDD    31.36 + 40 k, k = 0 to 16   37.60 and 108.47        34
=====  ==========================  ======================  ==================

6.2 Static drop and power
-------------------------

The specification's limit of 3% static drop on each rail is shared between
the levels, because their drops add: 2% for the top and 1% for a partition.
The specification assumes 2.5 mW for each SRAM. The sign-off's analyses count
each SRAM at 5.32 mW, which is that 2.5 mW added to the 2.82 mW that the
SRAM's Liberty view gives at the workload's activity. The drop and power at
that activity, at TT, are listed below as the sign-off command's power and ir
checks measured them in the whole sign-off run of commit c8700d4 (section
9.1). The top's analyses count each partition at the power of the
partition's own run. The drop is a share of 0.70 V.

==========================  =======  ==============================================
Figure                      Limit    Measured
==========================  =======  ==============================================
Drop, top                   2%       1.83% on VDD (12.8 mV), 1.57% on VSS (11.0 mV)
Drop, partition             1%       0.19% on VDD (1.4 mV), 0.16% on VSS (1.1 mV)
Drop, sum of both levels    3%       2.02% on VDD, 1.73% on VSS
Power, top with partitions  -        107.8 mW, of which 85.1 mW in the SRAMs
Power, one partition        -        3.95 mW
==========================  =======  ==============================================

The top's worst drop lies on both rails among the buffers of its register
tree in the bank-pair channel nearest the centre of the SRAM block: on VDD
at clk_core_branch (x = 336.5 um, y = 71.6 um) and on VSS at
clk_core_leaf_13_buffer (x = 340.5 um, y = 70.7 um). The tree's buffers are moved apart in steps of 10 um where
they crowd, because four of its largest buffers within 10 um of each other
in one channel read 2.11% at commit 9f92354. The drop and the power rest on
the SRAMs' assumed power and are estimates (section 8.4).

7 Scan
======

7.1 Test pins
-------------

Two static pins select the mode, as the table gives.

==========  =========  ==========  ===========================================
Mode        scan_en    test_mode   Effect
==========  =========  ==========  ===========================================
Functional  0          0           clk_out from the divider, clock gates
                                   follow their enables
Shift       1          1           clk_out from clk_core, every clock gate
                                   open, every flop shifts
==========  =========  ==========  ===========================================

The constraints of each mode hold both pins constant, so a change of either
is not timed. The test controller should change them with the clocks stopped.
scan_en reaches every flop through a buffer tree that the placement builds.

7.2 Chains
----------

Every flop is a scan flop, and the chains are stitched by location. The top's
scan_in[k] and scan_out[k] serve chain k. Chains 0 to 3 are the top's own, and
chains 4+4p to 7+4p are chains 0 to 3 of partition p.

The lengths below are those of the layouts of commit c8700d4, as each
level's chain report gives them and the shift simulations of section 9.2
found them.

=========  ============  ============  =======  ========  ==================
Level      Chains        Flops         Lockup   Inverted  Clock trees, in
                                       latches            chain order
=========  ============  ============  =======  ========  ==================
Top        0             2,229         1        yes       clk_out, clk_core
Top        1, 2, 3       2,228 each    1 each   no        clk_out, clk_core
Partition  0, 1          2,834 each    1 each   no        clk_ing, clk_core
           (top 4+4p,
           5+4p)
Partition  2, 3          2,835 each    1 each   yes       clk_ing, clk_core
           (top 6+4p,
           7+4p)
=========  ============  ============  =======  ========  ==================

The top holds 8,913 flops in its own chains and each partition 11,338. A
complete load takes 2,835 shift cycles, 28.35 us at 100 MHz. The layout writes
the length, the latches, the inversion and the order of every chain of a
level to reports/scan_chains.rpt and reports/scan_chains.order in its build
folder.

7.3 Shift
---------

The chains shift at 100 MHz through the functional clock pins, with every
input clock pin driven by the same tester clock. The shift constraints time
the crossings between clock trees as synchronous from edges aligned at the
pins, so the tester clock must reach the five pins together. scan_in must be
valid at most 2.0 ns after the reference edge and scan_out is taken 2.0 ns
before the next one, both counted from the clk_core edge at the top's flop of
mean arrival rather than at the pin.

The ASAP7 scan flop (SDFHx1 and its larger drives) has only a QN output, so
every flop inverts the bit that it shifts. A chain of odd length returns the
complement of what entered it, and the test program must expect the polarity
given in section 7.2. Where a chain passes from one clock tree to the next, a
lockup latch (DLLx1_ASAP7_75t_R, named ``scan_lockup_*``) clocked by the
earlier tree and transparent while its clock is low holds the bit for half a
cycle. Every chain ends on clk_core flops, the tree that times the scan ports.

No capture mode is constrained and no test patterns were generated. Only the
shift was checked (section 9).

8 Views
=======

8.1 Hand-off
------------

The views below are delivered for each level, ``rdc_ingest`` and
``njombe_rdc``. ``make handoff`` produces them from the routed databases that
``make signoff`` leaves in the build folder, with the scripts in
mk/handoff.mk.

======================  ===================================================
View                    Content and source
======================  ===================================================
GDS                     Merged layout of the final stage. The top holds the
                        partitions' layouts and the standard cells. The
                        SRAMs are references only, because the kit's
                        fakeram_256x128 has no layout.
LEF                     Abstract of the routed level, with its pins and
                        blockages
Liberty SS, TT, FF      Timing model of the routed level with its
                        extracted wires, each corner written in a session
                        of its own. The partition's model carries no check
                        on the raw resets (section 3).
Verilog netlist         Routed netlist with the scan chains, lockup latches
                        and hold buffers
SPEF                    Parasitics extracted from the routed level
SDC, func and shift     The level's constraints of both modes
Pin order               Every pin of the level with its edge, layer and
                        position, in the order of the physical
                        specification, section 2
Hold-buffer report      Every hold buffer with its area and worst hold path,
                        split into cross-domain, SRAM pin, partition pin,
                        scan and other paths (``make hold-buffer-report``)
======================  ===================================================

The views of a level are written to one folder, as follows.

======================  ===================================================
View                    File
======================  ===================================================
GDS                     build/handoff/<level>/<level>.gds
LEF                     build/handoff/<level>/<level>.lef
Liberty                 build/handoff/<level>/<level>_<corner>.lib
Verilog netlist         build/handoff/<level>/<level>.v
SPEF                    build/handoff/<level>/<level>.spef
SDC                     build/handoff/<level>/<level>.<mode>.sdc
Pin order               build/handoff/<level>/<level>.pins
Hold-buffer report      build/handoff/<level>/<level>.hold_buffers.rpt
======================  ===================================================

8.2 Design state
----------------

Release 2.2 is signed off by the whole ``make signoff
SIGNOFF_FLAGS=--release`` of commit c8700d4, in which the sign-off command
gave SIGNOFF PASS at both levels with the release bars and every own check
passed (section 9). ``make handoff`` made the views from those layouts and
passed its checks of them. No item is open, and the tree holds no pending
list.

8.3 Using the constraints
-------------------------

The constraints name the reference flop of a port budget through
``at_mean_arrival``, a procedure of the sign-off installation
(/opt/signoff/sdc.tcl). A tool that reads the SDC needs that procedure, or a
copy of the SDC with the reference pins written out. The top's functional
budgets count from the clock edges at the pins, where the procedure finds no
flop or is not called, so only the scan budgets of the shift mode and the
partition's budgets depend on it.

8.4 Estimates
-------------

fakeram_256x128 has a typical timing view only, which serves every corner
with a derate of 10% early and late. Every figure that rests on it is an
estimate: the slack of paths to and from the SRAM pins, the 50 ps of hold at
the SRAM inputs, the timing of the gather's SRAM read, the power of the SRAMs
and the static drop.

9 Checks
========

9.1 Sign-off command
--------------------

The whole ``make signoff SIGNOFF_FLAGS=--release`` of commit c8700d4
(release 2.2) was run from a clean checkout with an empty build folder. It
built both levels from the RTL to the same DEF, SPEF and netlist as the
layouts that this document measures, and the sign-off command (``signoff
run signoff/<level>.toml --release``) gave SIGNOFF PASS at both levels:
every check passed or was not applicable, in both modes at SS, TT and FF.
The frozen check compares the die and core outline, the pins' shapes and
their edge and order with the start of release 1.3 (its placed layout
without nets, in signoff/start) and found no change at either level. The
worst slack of each level in either mode is listed below.

=========  ==========  ==========  ==========  ==========
Level      Setup, SS   Hold, FF    Hold, TT    Electrical
           (ps)        (ps)        (ps)
=========  ==========  ==========  ==========  ==========
Partition  +107.8      +8.2        +18.5       Pass
Top        +77.0       +13.8       +23.8       Pass
=========  ==========  ==========  ==========  ==========

The checks of that run and their results are listed below.

==============================  ==================================  ==================================
Checks                          Partition                           Top
==============================  ==================================  ==================================
lock, design, bench             Pass, 12 runs of the testbench      Pass, 12 runs
                                through the top
coverage                        99.5% of lines, 98.9% of branches   99.7% of lines, 98.9% of branches
mutants                         93% caught, 85% of control mutants  93% caught, 100% of control
                                by the design runs (97% and 90%     mutants
                                with the second bench)
gatesim                         Pass, 12 tests from 4 start states  Pass, 12 tests from 4 start states
                                on both netlists                    on both netlists
equiv, rtl                      Pass, with scan_en = 0              Pass, with scan_en = 0. 31 of
                                                                    30,609 points rest on 20,000
                                                                    random cycles.
crossings, structure            Pass, structure only                Pass, structure only
sdc, constrained, exceptions    Pass, 42 exceptions                 Pass, 24 exceptions
placement, macros, grid,        Pass, macros not applicable         Pass
routing
slack, clocks, electrical       Pass (table above)                  Pass (table above)
power, ir                       Pass (section 6.2)                  Pass (section 6.2)
drc                             Pass on 36 of 112 windows. 14,961   Pass on 216 of 1,080 windows.
                                markers of 8 rules that stock       177,536 markers of 14 rules that
                                blocks break too were not judged.   stock blocks break too were not
                                                                    judged.
lvs                             Pass, traced to the cells' pins     Pass, traced to the cells' pins
                                                                    and the partitions' pins
goals                           Pass                                Pass
faults                          Not applicable                      Pass, 7 planted faults caught
frozen                          Pass, pins, pin order and outline   Pass, pins, pin order and outline
                                with 0 changes                      with 0 changes
levels                          Not applicable                      Pass, partition's verdict PASS
record                          Pass, 20 figures as recorded        Pass, 20 figures as recorded
antenna, rebuilt                Not applicable                      Not applicable
==============================  ==================================  ==================================

Release 1.3 was signed off by a whole ``make signoff`` of commit 194ddfa,
run from a clean checkout with an empty build folder. It rebuilt the
layouts of release 1.1, changed both levels by script to the function of
release 1.3, and the sign-off command gave SIGNOFF PASS at both levels in
both modes at SS, TT and FF. The partition's figures came out as in release
1.1 but for its cell area (5,904.0 um2), which is 5,940.5 um2 in release
2.0 and 2.2. The top's figures of four releases compare as follows.
Release 2.1 has the layouts of release 2.0 and gives the same figures.

=====================  ==================  ==================  ==================  ==================
Top, worst of modes    Release 1.1 and     Release 1.3         Release 2.0         Release 2.2
                       1.2
=====================  ==================  ==================  ==================  ==================
Setup at SS            +34.0 ps            +32.1 ps            +82.4 ps            +77.0 ps
Setup at TT            +324.0 ps           +280.6 ps           +306.1 ps           +331.0 ps
Setup at FF            +427.4 ps           +413.8 ps           +404.1 ps           +419.9 ps
Hold at SS             +34.7 ps            +34.9 ps            +36.3 ps            +35.6 ps
Hold at TT             +23.2 ps            +23.0 ps            +23.8 ps            +23.8 ps
Hold at FF             +10.2 ps            +6.1 ps             +8.1 ps             +13.8 ps
Cell area              9,110.9 um2         9,122.0 um2         8,846.2 um2         8,946.3 um2
Static drop            1.89%               1.89%               1.63%               1.83%
Power                  108.05 mW           108.06 mW           107.81 mW           107.80 mW
=====================  ==================  ==================  ==================  ==================

9.2 Own checks
--------------

The project's own scripts check what the command does not.

Their results on the layouts of commit c8700d4 are listed below, as the
whole sign-off run of that commit (section 9.1) made them on its own build
after the sign-off command, each with the scripts and limits of its make
target, and the hold-buffer report as ``make handoff`` runs it. Its ``make
hold-tt`` found both modes of both levels timed at TT by its sign-off
command and passed on those (section 9.1).

=========================  ===================================================
Check                      Result
=========================  ===================================================
make flat-timing           Pass in both modes at SS, TT and FF. Worst setup
                           +76.6 ps (func, SS), worst hold +8.5 ps (FF, both
                           modes).
make hold-tt               Pass. Worst hold at TT in the sign-off command's
                           timing is +18.5 ps in the partition and +23.8 ps
                           at the top.
make clock-check           Pass. Skew at SS is 55.3 ps within the top's
                           clk_core, 15.9 ps within clk_out_div and 64.4 ps
                           for clk_core across both levels, and every
                           insertion is within its target (section 2.2).
make hold-buffers          Pass. 6.10% of the top's cell area (1.73% into
                           macro and partition pins, 1.71% scan, 1.16%
                           cross-domain, 1.50% other) and 5.26% of the
                           partition's (4.78% scan, 0.48% other).
make hold-buffer-report    Within the limits, with the same totals. The top
                           splits into 1.77% partition pins, 1.76% scan,
                           1.14% cross-domain, 0.66% SRAM pins and 0.78%
                           other, and the partition as above.
make vt-share              Pass. SLVT 6.8% of the top's cells and 16 of the
                           partition's 26,774.
make scan-sim-ingest,      Pass. 4 and 20 chains flushed at 100 MHz without
scan-sim-top               delays, on the placed netlists.
make reset-sim             Pass. 11 control outputs known after reset from
                           an unknown state, on the RTL.
Floorplan and scan check   Pass. Every item passes at both levels. The top's
                           flat utilization is 51.74% of the core after
                           placement, against 52%.
=========================  ===================================================

9.3 Not checked
---------------

The following were not checked, or only in part.

* DRC ran on a sample of windows at each level (section 9.1), and markers of
  the rules that stock blocks break too were not judged.
* The kit has no LVS deck and no antenna rules. LVS traced metal and vias to
  the cells' pins and extracted no device, and the SRAMs were taken as their
  LEF pins.
* Equivalence was proved with scan_en low and without the scan outputs. The
  chains are covered by the shift simulation alone, which ran without delays.
* No capture cycle was timed or simulated, and no test patterns exist.
* The crossing check judges structure only. Gray coding, pulse widths and the
  stability of the configuration bus rest on the testbench.
* The drop is static, from one ideal source point on each bump. Dynamic drop
  and electromigration were not judged.
* Power takes its activity from a run without cell delays, so glitch power is
  left out.
* One set of RC rules serves every corner.
* ``make handoff`` made the views of the layouts of commit c8700d4 and
  passed its own checks of them, but no run uses the delivered views in a
  timing or layout check of the SoC.
* The clock figures of section 2.2, the hold-buffer report and the own
  timing checks use the layout's own extraction, and the sign-off command
  its own (section 10.4).

10 Known limitations
====================

10.1 Pending
------------

A miss of the sign-off command stands in a pending list of open items
until the design is signed off. The two rows of release 1.0 were cleared
at commit 9f92354, where the own checks passed, a row of release 1.2 for
the top's frozen check went at release 1.3, and the two rows of release
2.0 for the frozen check at each level went at release 2.1, whose start
the check takes (section 9.1). No row stands now, and the list has left
the tree. The rows of release 1.0 are
listed below with their figures on the layouts of release 1.0 and of commit
6266ff3, and section 9.2 gives those of releases 2.0 and 2.1.

=================  ======================  =============  ============================
Row                Release 1.0 (layouts    Commit         Change
                   of commit 6b112f0)      6266ff3
=================  ======================  =============  ============================
clock_check        Latest flop at SS,      334.5 ps,      The top's register tree
                   450.4 ps at the top's   390.4 ps       below the tap is built by
                   clk_core flops against                 script, with ten spines,
                   350 ps and 459.8 ps at                 half from each of two local
                   its clk_out_div flops                  roots, branches beside the
                   against 420 ps                         gates and clock gates sized
                                                          to drive their registers.
                                                          The partition's clk_core
                                                          gates are sized to their
                                                          loads.
floorplan_check    Flat utilization of     51.79%         Each raw reset has one
                   the top, 52.14% of the                 budget across both levels,
                   core against 52%                       and the partition's views
                                                          carry no reset check, so
                                                          the top's bound at the
                                                          partitions' pins no longer
                                                          moves with their clock
                                                          trees (section 3). The
                                                          top's placed cells take
                                                          7,855.1 um2, against
                                                          8,257.4 um2 at release 1.0.
=================  ======================  =============  ============================

The SoC's tree and its timing of the block should use the insertion of
section 2.2 rather than the targets.

10.2 Configuration after a gate that ends early
-----------------------------------------------

A new configuration is stamped with the window E = H + 2, where H is the
highest window whose header has reached the top, and each partition applies
it from its first header of window E or later. A partition's choice can race
the stamp only when its previous gate ended early (ingp_last before the
2,048th sample beat), and the gate after an early end keeps nothing under
either configuration. A gate that keeps cells follows a full gate, whose
header reached the top, with every stamp that left it out on the
partition's bus, at least 4,010 core cycles before the next header
(functional specification, section 5.3). For the configuration, the SoC
therefore needs no rule on the spacing of gates or on the timing of
configuration packets.

An engine that sends a gate with another partition's number in place of its
own makes that partition skip a window. Such a partition stays on one
configuration with the others through the spread bound of section 4
(functional specification, section 5.4), but two engines that do this in
the same window, while no engine delivers a full gate of it, can leave the
next window with two configurations.

An early end drops only the bins of its own gate, so a kept bin 127 of the
full gate before it is stored however soon the early end follows
(interface datasheet, section 3.2). The RTL of releases 1.0 and 1.1 could
lose that bin, uncounted, when a gate ended on its first to third payload
beat right after a full gate.

10.3 Window reclaim after a gate that ends early
------------------------------------------------

The spread bound of section 4 leaves time for a full read of window W,
whichever gates end early. Each partition marks its headers with the gate's
training state, and the header of a gate without training data takes only
an empty set (interface datasheet, section 6.1). The gate after an early
end keeps nothing, so it loses nothing when its header is discarded, and W
stays readable until the first header of W+2 with training data. A gate
packet that ends on its header has no training data either, so an engine
cannot close a window's set with such packets.

A window whose every partition ended its previous gate early takes no set
and sends no records. The reader then sees no records of that window and
should not wait for them.

The exception is an engine that sends a gate packet with another
partition's number in place of its own gate of W+1. That partition keeps its
training, and its header of W+2 can reclaim W's set as soon as 298 ns after
the last beat of W (functional specification, section 7.4). A record of W
that the top reads after such a reclaim is sent as lost, with a zero bitmap
and ``gth_win_dropped`` = 255, and every later record of W too. The reader
should treat a lost record as the end of W and request nothing more of it.

Before release 1.3 the bound also needed full gates in W+1. At
``BITMAP_GATES`` = 8 a gate of W+1 that ended early, followed at once by the
next gate, brought that partition's header of W+2 to the top a few ns after
W became readable, and the header reclaimed W's set. The window records of
W sent after it carried cleared bitmaps, and every read of W was answered
closed.

10.4 Clock arrival under the sign-off command's extraction
----------------------------------------------------------

The clk_core trunk, the nets of the two local roots and ten spines of the
top's register tree, and the lines of the ingest clocks are drawn on M6 and
M7 with a rule of 0.16 um width, and the GDS holds them at that width. The
layout's own extraction, which gives the figures of section 2.2 and the SPEF
of the hand-off views, prices these wires at their drawn width. The sign-off
command's extraction prices them at minimum width, with about five times
the resistance, so its clock arrivals on the trunks read later than the
layout's own (physical specification, section 3.2). The clock pins of P2
and P3, at the end of the longest lines, are affected most.

A timing run of the SoC that extracts the block as the sign-off command does
will therefore see later insertion than section 2.2 gives and less hold
slack at the ingest ports than the layout's own extraction shows. In the
layouts of commit 142f717, timed at FF with the parasitics that the sign-off
command extracted from them, the clk_ing2 pin of P2 reads 47 ps and the
clk_ing3 pin of P3 50 ps later than with the layout's own. The hold repair
of the ingest ports keeps extra margin for this difference. The top's last
hold repair takes the late wire delays of the local roots' and spines' nets
twice, because the sign-off command reads paths between two spines further
apart than the layout's own extraction does.

clk_out carries no extra hold margin, in the flow or in the constraints,
which keep the specification's 8 ps of hold uncertainty. The ECO's hold
repair in release 1.3 kept 30 ps more on clk_out, because the sign-off
command read the divided clock's branch into u_gather.gth_win_bitmap about
60 ps later at FF than the layout's own extraction and failed ends that the
repair read at +16 ps (run record of the second functional ECO). In the
layouts of commit 142f717, timed at FF with the sign-off command's
parasitics, the launching clk_core branch reads 63.5 ps and the divided
clock's branch 60.1 ps later than with the layout's own, so the difference
costs no hold. The worst hold path from clk_core into
u_gather.gth_win_bitmap reads +16.2 ps with the layout's own extraction and
+19.0 ps in the sign-off command's timing in the whole run.

The differences in this section were measured on the layouts of commit
142f717 and not again on those of commit c8700d4, whose top was laid out
again by the same flow on the same floorplan and clock structure. The
sign-off command's timing of both levels passes on the layouts of commit
c8700d4 (section 9.1).
