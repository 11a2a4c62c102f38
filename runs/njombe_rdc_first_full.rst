.. ===========================================================================
.. njombe_rdc_first_full.rst  First routed top and its whole sign-off run
.. ===========================================================================

========================================
Run record: first routed top, 2026-12-20
========================================

1 Result
========

The top level was taken from its placement through clock trees, global and
detailed routing, fill and extraction to a merged GDS (``make final-top``).
The partitions come in as the routed ``rdc_ingest`` (its GDS, and timing
views that the top writes from the routed partition one corner a session).
The layout was iterated three times, and the third went through a whole
sign-off run. Its stage figures are listed below. Slacks are at the slow
corner for setup and at both corners for hold.

================  ========  ========  =========  =========  ==========  =======  ==========
Stage             WNS (ps)  TNS (ps)  Hold SS    Hold FF    Area (um2)  Hold     Other
                                      (ps)       (ps)                   buffers
================  ========  ========  =========  =========  ==========  =======  ==========
Clock trees       -50.3     -55.9     -591.7     -374.9     8,140.1     2,391
Global route      -125.9    -177.4    -670.5     -436.2     8,140.1     2,391    overflow 100
Repair on routes  -123.5    -208.5    +31.7      +15.0      9,700.9     14,314   overflow 0
Detailed route    -123.5    -208.5    +31.7      +15.0      9,700.9     14,314   DRC 0
Extracted         +50.6     0         +21.5      +8.4       9,700.9     14,314
================  ========  ========  =========  =========  ==========  =======  ==========

The setup figures before extraction carry 150 ps of extra setup uncertainty
on the ingest clocks (section 3), so the two failing ends there (ing2_ready
and ing3_ready) are met by 27 ps or more without it. Global route left 100
tracks of overflow on 99 gcell edges, and the router's first pass found 5,583
violations, which it cleared. The hold buffers take 1,303.5 um2, 13.4% of the
top's standard-cell area. Fast-corner setup after extraction is +455.5 ps.

The clock insertion after extraction is given below as the mean arrival at the
top's registers.

==============  ===========  ===========
Clock           SS (ps)      FF (ps)
==============  ===========  ===========
clk_core        633.8        371.2
clk_out_div     650.8        375.9
==============  ===========  ===========

Half of the top's clk_core registers lie within 23 ps of each other (624 to
646 ps at SS between the 10th and 90th percentiles). The outliers are the
divider flop (339 ps, on purpose) and a few registers up to 707 ps. The
partitions' clk_core pins are reached at 394 to 420 ps, ahead of the top's
registers by about the partition's own mean latency of 225 ps, so the flops
of both levels land within about 15 ps of the top's median of 632 ps. The
SRAMs see their edge at 608 ps on average, 73 ps ahead of the bank pairs'
read-address registers behind their read gates.

.. image:: njombe_rdc_final.png

2 Sign-off
==========

``signoff run signoff/njombe_rdc.toml --out build/signoff_top_full`` ran on the
third layout. Every check that finished passed, apart from those listed below
and the pending rows that it asked to remove.

==========  ==========================================================
Check       Result
==========  ==========================================================
ir          2.40% on VDD and 4.45% on VSS (limit 2%), both at SRAMs of
            banks 3 and 4 in the middle of the block
lvs         5 cells differ: the partition did not match its own GDS,
            so no connection was traced
gatesim     12 of 24: every test on the final netlist ends with "kept
            only 000...0" bitmaps, while the synthesized netlist passes
drc         stopped after 115 of 216 windows (section 4)
==========  ==========================================================

Slack (setup +42.9 ps at SS and hold +0.6 ps at FF at worst, in both modes),
electrical, clocks, corners, parasitics, routing, placement, macros, grid,
equiv, rtl, crossings, sdc, constrained, exceptions, power and bench passed.
The run's log lines for the failures are the following.

.. code-block:: text

   OPEN  ir    fail drop/VDD: 2.3971 % (at most 2), 16.8 mV at g_bank[4].u_bank_pair.u_bank_a.u_macro
               fail drop/VSS: 4.4471 % (at most 2), 31.1 mV at g_bank[3].u_bank_pair.u_bank_b.u_macro
   OPEN  lvs   fail gds/cells: 5 cells differ between the GDS and the database:
               rdc_ingest is not drawn as in its library, u_ing2 (rdc_ingest) is not at its place
   OPEN  gatesim  fail final/test=workload: BENCH FAIL 488 errors, after: ERROR 4373.000 ns:
               window 0 gate 0 stored c3322112e10261332e8cea2a9391985c, kept only 0000...

Two faults of the merge lay behind lvs and the DRC markers. The merge read
the partition's GDS after the cell library, and the partition carries the
standard cells it uses, so those cells held their shapes twice. Each cell is
now drawn once from the first layout that holds it, and the partition matches
its GDS shape for shape (9,442,119 shapes). The DEF reader also took the
partition as a dummy of no size, so the mirrored P2 and P3 turned about their
DEF origins and lay one block width west (P2 from 482.1 um, over the SRAM
block's edge). The 7,697 GATE.S.3 markers of the window at (544, 137) lie
there. The merge now moves them back by the LEF's width.

A second run (``--only lvs,slack,electrical,clocks,gatesim``, in
build/signoff_top_se2) on layout 4 (section 3) passed electrical and 22 of 24
gate-level runs. The final netlist's bitmaps were right again, so the "kept
only 000...0" failures came from the RTL and bench that changed during the
whole run. test=reset_core fails on the synthesized netlist too. Slack failed
on two ingest bits of P2. Its clocks check had not reported after 35 minutes
and was stopped, so clocks stand checked on layout 3 only.

.. code-block:: text

   FAIL  slack    fail setup/func/SS: -0.062422 ns (at least 0), ing2_data[28] to u_ing2/ing_data[28];
                  2 of 20794 endpoints miss, by 0.1197 ns in all
   OPEN  gatesim  fail final/test=reset_core: fails from seed1: BENCH FAIL 1 errors, after:
                  ERROR 4902.000 ns: no response to request w0 g1 b45 of output edge 2425

``--only lvs`` on the corrected GDS (build/signoff_top_lvs) then passed. The
GDS's metal and vias were traced to every pin, the partition to its own pins
and the SRAMs as black boxes.

3 Causes and fixes
==================

Partition views. The partition's placement rewrites its slow view from
estimated wires, and had done so after its final stage, so the slow view at
hand had no clock tree inside (a 688 fF clk_ing pin). The first tree then
drove the ingest pins with a slew of 4 ns. The top now writes its own views of
the routed partition (``make views-top``), and sign-off reads those.

SRAM clocks on gated nets. Hanging each SRAM two levels above the leaf of its
nearest bank-pair register put it behind the bank pair's write gate, an
ICGx1 that then drove 50 fF of SRAM pins with 385 ps of delay. Only ungated
registers are now taken as the reference, and each SRAM gets a BUFx12 of its
own.

Output clock 390 ps late. The divider flop was clocked with the rest of
clk_core, so the output tree added its own 350 ps on top, and every clk_core
path into the gather registers needed that much hold padding (7,902 hold
buffers ended in u_gather). The flop is now hung nine levels up the clk_core
tree with a buffer of its own, and the two clocks' mean arrivals differ by
17 ps. Its scan successor gets an isolating buffer, since hold repair leaves
the flop's output net, which also feeds the clock mux, alone.

Ingest trees. The trees to P2 and P3 cross the strip from the west edge and
read 516 ps on estimated wires but 388 ps after extraction. Hold padding on
the ingest inputs sized to the estimate then missed setup by 81.9 ps on seven
ingest bits of P3. The flow now keeps 150 ps more setup uncertainty on the
ingest clocks while it repairs, and gives the whole ingest trees the double
width and spacing rule.

Port buffer. The clock mux drove the clk_out port directly, which the
electrical check failed. The port now has a buffer of its own at the south
edge.

The layouts compare as follows (final figures after extraction).

=========================  ==========  ==========  ==========  ==========
Quantity                   Layout 1    Layout 2    Layout 3    Layout 4
=========================  ==========  ==========  ==========  ==========
Setup WNS SS (ps)          +55.7       -81.9       +50.6       -103.1
Failing setup ends         0           7           0           4
Hold WNS SS (ps)           +26.9       -271.7      +21.5       +10.9
Hold WNS FF (ps)           +4.5        -161.2      +8.4        +10.6
clk_core insertion SS      645.3       636.9       633.8       656.5
clk_out_div insertion SS   1,056.9     690.0       650.8       662.8
Hold buffers               21,439      17,330      14,314      13,782
Hold buffer area           18.9%       15.7%       13.4%       13.1%
Cell area (um2)            10,657.7    9,963.2     9,700.9     9,633.4
Router violations          0           0           0           0
=========================  ==========  ==========  ==========  ==========

Layout 4 is layout 3's flow rerun on the partition's changed RTL (the CFAR
window change) and its new layout, which came in while the sign-off run went
on. Its four failing ends are again ingest bits, now of P2: the hold padding
grew to 1,590 ps at SS (ing2_data[28]), above what the 150 ps of setup room
covers, against the partition view's setup of 142.5 ps.

A slack and electrical run on layout 1 found one hold miss in shift mode
(-3.5 ps at FF, u_gather.request_bin[5] to capture_bin[5], six ends) and the
unbuffered clk_out port. The hold margin at global route is now 15 ps.

4 Open items
============

Hold buffers. Most of the remaining 14,314 sit on the ingest inputs. The top
has no register on clk_ing0 to clk_ing3, so the ingest ports' budgets count
from the ideal clock edge, while the partition's flops see the edge after the
top's tree (42 to 400 ps) and their own (299 ps at SS). Every ingest bit then
needs that much padding (about 700 ps at SS for P3). Budgets that count from
the partition's clock pin would remove it. The plan's limit of 10% of the
top's cell area is not met.

Clock plan. The tree builder's own tree was kept. The M6 trunk to a tap point
at the centre of the SRAM block was not built by hand, and its first two
levels only carry the double rule. clk_core reaches the top's registers at
634 ps (SS), against the planned 350 ps, because the partitions' pins must be
reached 225 ps earlier than the registers and lie at the ends of a 710 um
strip. The divider was not moved to the tap point, but is clocked from the
tree's fourth level. The 420 ps target through the divider was not aimed at,
only the balance with clk_core.

Ingest padding against setup. On layout 4 the padding of two P2 ingest bits
overshot the setup window by 62 ps, although the flow keeps 150 ps of extra
setup room on those clocks. The padding should be sized against the clock
latency that extraction gives, or the budgets fixed as above.

Drop. The static drop is 2.40% on VDD and 4.45% on VSS at the SRAMs in the
middle of the block, against 2% for the top. Only the SRAM grid's M5 straps
reach the SRAMs' M4 supply pins there. The grid (flow/njombe_rdc/pdn.tcl) was
not changed for these layouts.

DRC. A fifth of the die is 216 windows of 10 um, which take some 3.7 minutes
each on one thread. The whole run was stopped for lack of time,
after 115 windows and before mutants, levels, goals, faults and record had
reported, so DRC on the corrected GDS is still to be run (with more patience
or a larger -j).

Not checked here: flat timing through the partitions, and shift-mode timing
inside the flow, which times the functional mode alone.
