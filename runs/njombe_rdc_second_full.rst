.. ===========================================================================
.. njombe_rdc_second_full.rst  Second routed top and its whole sign-off run
.. ===========================================================================

=========================================
Run record: second routed top, 2026-12-20
=========================================

1 Result
========

Both levels were rebuilt from synthesis to GDS on the RTL that the gate-level
reset_core run had called for, and the top was laid out ten times. Each
layout fixed what the one before it showed. Layout 6 (commit c6d164b) went
through a whole sign-off run of each level, which found one more RTL fault
(section 2, output phase). Layout 12 (commit 5b76ca0) is the final one. The
partition gave SIGNOFF PASS on both RTL versions, and the top's runs are given
in section 4.

The table below gives the flow's final figures of each top layout, after
extraction. Setup is at SS, hold at FF, and the hold buffers are those that
the flow's hold repair inserted.

========  =========  ========  =========  ==========  ============================
Layout    Setup      Hold      Hold       Hold        Change
          (ps)       (ps)      buffers    buffer
                                          area
========  =========  ========  =========  ==========  ============================
1         -300.4     -154.1    17,201     15.10%      Rebuilt from synthesis
2         +20.9      +5.0      7,936      7.14%       RTL fix, HB cells, divider
3         -164.2     +10.4     8,119      7.26%       Grid, second slew pass
4         +0.5       +8.9      8,032      7.21%       Slew pass moved ahead
5         +21.6      +8.5      7,442      6.76%       Ingest edge in the SDC
6         +34.4      +9.1      7,677      6.77%       Partition lockups bounded
7         +27.7      -154.5    7,714      6.87%       Output phase from divider
8         -14.7      +10.3     -          -           Divider loads isolated
9         -42.6      +9.0      8,770      7.16%       HB4xp67 barred again
10        +19.5      +9.0      8,770      7.16%       Repair stage after route
11        +18.2      +9.0      8,923      7.29%       Ingest hold margin, repair
12        +36.1      +8.9      9,022      7.48%       Ingest hold margin, all
========  =========  ========  =========  ==========  ============================

.. image:: njombe_rdc_final.png

2 Causes and fixes
==================

Request port. The RTL fix of the previous run gated gth_req_ready with the
synchronized core reset behind the port register. A clk_core flop then drove
a port whose budget counts from clk_out, with one core period left for a
1.0 ns output delay, and layout 1 missed setup by 300.4 ps at SS
(u_core_reset_sync.stages_q[1] to gth_req_ready). The port is registered
again. The core logic now takes the synchronized reset two core cycles after
the ready register does, so the port closes before the pipeline behind it is
cleared, and opens only after it has left reset (commit 087f094). The twelve
testbench runs pass on the RTL and on both netlists.

Hold buffers. Every ingest bit needs 200 to 450 ps of hold padding at FF,
because the top has no register on clk_ing0 to clk_ing3 and their budgets
count from the clock edge at the port, while the partitions' flops see that
edge after the top's tree and their own. The flow padded with BUFx2 and larger
buffers only, about 15 ps each at FF, since the platform bars every
fractional-drive cell. HB1xp67 to HB4xp67 give about twice the delay per area
and are now freed for hold repair alone. The top's hold buffers fell from
15.1% to 7.1% of its cell area.

Divider scan path. Setup repair removed the buffer that isolates the
divider's scan successor, so reset_hold[0]/SI shared the divider's output
net, which hold repair leaves alone because it feeds the clock mux, and
missed hold by 246 ps at SS. The buffer is now dont_touch.

Static drop. With one source point on each bump, the drop on layout 1 was
2.48% on VDD and 4.46% on VSS. The whole SRAM block sagged by 12 to 13 mV on
VSS, against 3 mV over the partitions, so the top metals rather than the
SRAMs' own straps carried the loss. The grid was rebuilt on that layout in
a scratch session and fed as sign-off feeds it, with the following results.

=======================================  ==========  ==========
Grid                                     VDD         VSS
=======================================  ==========  ==========
M8 1.6 um at 21.6, M9 1.6 um (layout 1)  2.48%       4.46%
M8 2.0 um at 10.8, M9 2.0 um             1.37%       1.26%
=======================================  ==========  ==========

The second grid is in flow/njombe_rdc/pdn.tcl (commit a314494), and sign-off's
ir check passed on layout 4. Feeding each bump at seven points along 12 um of
its strap, as a pad would, read 1.09% and 1.92% on the first grid and 0.74%
and 0.84% on the second. The sign-off sources stay one point a bump.

scan_en slew. 43 SE pins saw 352 ps of slew at SS (limit 320), because
repair leaves alone a net that case analysis holds constant. The case is
lifted while the design rules are repaired at global route. Layout 3 added
that pass after setup repair instead, which buffered the gather's select
nets again and lost 164 ps of setup. Layout 4 moved it ahead of setup repair.

Flat timing. The first flat run of the routed top failed setup by up to
955 ps, for three reasons. It read the top's constraints alone, so every
crossing inside a partition was timed as synchronous. scripts/flat_constraints.py
now adds each partition's exceptions under its instance path, and bounds a
path that both levels bound by the sum of their bounds. The ingest budgets
came from at_mean_arrival, which in a flat session finds the partitions'
registers and moved the reference by 700 ps. The top's constraints now name
the clock edge, which is what the top's own run finds. Last, the partitions'
lockup latches missed hold by up to 286 ps into scan inputs in functional
mode, where scan_en keeps those inputs unselected. Those paths now keep the
two-ingest-cycle bound of the other static inputs with hold cut (commit
c6d164b). Layout 6 passes flat timing in both modes at every corner.

Output phase. The first whole run of the top failed twelve gate-level runs,
every test on the final netlist from its third random start, with a stale
bitmap in the first window record. The same fault showed in the RTL from one
random start in 24. The divider is reset only in the first cycle of the
synchronized core reset, and a power-up state in which that reset is already
low gives no such cycle, so the divider and its core-side copy out_phase could
start inverted. The gather's record registers then changed on clk_out's
rising edge, and gth_win_valid ran a cycle ahead of the bitmap register behind
its clock gate. out_phase now follows the divider (commit ffb7454), and the
RTL passes workload, reset_core and dense from 16 random starts each.

Divider loads. With that change a second data load hung on the divider's
output net, which hold repair leaves alone because it feeds the clock mux, and
layout 7 missed hold by 265 ps at SS into out_phase. Every data load on the
way to the mux now gets a buffer of its own. The names that insert_buffer
gives carry an appended number, so the dont_touch of layout 2 had matched
nothing and now matches by prefix.

HB4xp67. On layout 8 a chain of eight HB4xp67 at about 1 fF a stage on
ing2_data[61] overshot its setup window by 14.7 ps once extracted, after
global route had read it 36.7 ps short already. The largest HB cell is barred
again, which costs 0.3% of cell area in hold buffers.

Repair stage. Layout 9 missed setup by 42.6 ps from P3's kept_data[21] into
the write crossbar, a path that global route had read as met. The top now has
a stage after the detailed route (flow/njombe_rdc/eco.tcl) that repairs setup
and hold on extracted wires, with unchanged cells locked, and routes again
only what changed. On layout 9 the repair kept no cell change, but the
incremental route took up and routed again 63 nets that it had touched, and
the path met by 19.5 ps (layout 10). The stage is kept for the layouts to
come.

Ingest hold margin. Sign-off timed layouts 10 and 11 a few picoseconds short
of hold on P2's ingest bits (section 4), because it reads the ingest trees
later than the flow's extraction. A larger hold uncertainty on the ingest
clocks in the repair stage alone padded routed wires: at 50 ps it added 328
buffers and broke setup on two P2 bits by 56 ps, and at 60 ps the route kept
98 violations. Layout 12 keeps 50 ps of hold uncertainty on the ingest
clocks in every hold repair, from the clock tree on, so the padding is
sized before routing, and the repair stage changes nothing.

3 Own checks on layout 12
=========================

The project's own checks gave the following results on layout 12.

======================  =======================================================
Check                   Result
======================  =======================================================
flat-timing             Pass at SS, TT and FF in both modes. Worst setup
                        +36.1 ps (func, SS), worst hold +7.7 ps (FF)
hold-buffers            Pass. 8.10% of the top's cell area and 5.15% of the
                        partition's. The top's buffers are 5.62% on paths
                        into the partitions' pins, 1.52% on scan, 0.13%
                        across domains and 0.83% on other paths
clock-check             Skew passes: 71.2 ps within the top, 83.3 ps across
                        the hierarchy. Insertion fails, see below
vt-share                Pass. SLVT 7.6% of the top's cells, 0.1% of the
                        partition's
scan-sim-ingest,        Pass. 4 and 20 chains flushed
scan-sim-top
reset-sim               Pass. 11 control outputs known after reset
======================  =======================================================

The own check counts every buffer that the repairs named as a hold buffer at
any stage, also those that a later repair resized, so it reads more than the
flow's 7.48%.

Insertion delay. The latest flop of each clock reads at SS as follows.

=================================  ==========  ==========
Flops                              Limit (ps)  SS (ps)
=================================  ==========  ==========
Top, clk_core                      350         735.9
Top, clk_out_div                   420         721.6
Partitions, clk_core               600         704.1
Partitions, clk_ing0 and clk_ing1  600         385.1, 468.4
Partitions, clk_ing2 and clk_ing3  600         750.8, 769.5
=================================  ==========  ==========

The clocks enter at the west end of the 713 um strip. The tree builder reaches
the far partitions' clk_core pins through seven or eight buffer stages of 60
to 70 ps each at SS (430 to 500 ps on estimated wires), and balances the top's
flops to the partitions' flops, which lie a further 225 ps inside. Two other
settings of the tree builder were tried on the placement of layout 5: larger
sink clusters (40 sinks, 60 um) with 120 um between buffers, and a tree of
BUFx24 alone with 200 um between buffers. Both gave a mean clk_core arrival of
660 ps at SS on estimated wires, as the first tree had. A trunk along the
strip would not be faster, because the stage delay is set by the wire between
buffers on M4 to M7. The 350 ps target would need the partitions' pins within
about 125 ps and is not reached on this floorplan. The ingest trees to P2 and
P3 cross the strip in the same way.

4 Sign-off
==========

The partition's whole run (``signoff run signoff/rdc_ingest.toml --record``)
gave SIGNOFF PASS with 27 checks on the final RTL: setup +82.0 ps at SS, hold
+7.0 ps at FF, drop 0.14%, DRC on 36 of its 112 windows with no marker
beyond those of stock blocks. Its figures are in runs/signoff.csv.

The top's whole runs (``signoff run signoff/njombe_rdc.toml --record``) are
listed below. Each took about 26 minutes with -j 12, DRC on 216 of the die's
1,080 windows included.

=======  ========  =================================================  =========
Run      Layout    Failing checks                                     Passed
=======  ========  =================================================  =========
1        6         gatesim (12 of 24, final netlist from a random     27
                   start), levels (the RTL changed during the run)
2        10        slack: hold -6.8 ps at FF on 5 ingest bits of P2   28
3        11        slack: hold -3.8 ps at FF on 3 ingest bits of P2,  -
                   stopped after slack
4        12        none: SIGNOFF PASS                                 29
=======  ========  =================================================  =========

Every other check passed in runs 1 and 2, among them setup (+35.1 ps at SS in
run 1), electrical, clocks, corners, parasitics, routing, placement, grid,
macros, lvs, drc (no marker beyond those of stock blocks), ir (1.71% at most,
limit 2%), power (107.3 mW, 100.8 mW of it in the SRAMs at the workload's
activity), equiv, rtl, crossings, sdc, constrained, exceptions, coverage
(99.7% of lines, 98.9% of branches), mutants (90% caught, 100% of control
mutants) and bench. The lines of run 2's failure were the following.

.. code-block:: text

   FAIL  slack   fail hold/func/FF: -0.006759 ns (at least 0), ing2_data[45] to
                 u_ing2/ing_data[45]; 5 of 20369 endpoints miss, by 0.01495 ns in all

Sign-off reads the clk_ing2 tree to P2's pin about 31 ps later at FF than the
flow's own extraction (293.7 against 262.2 ps on ing2_data[31]), and the
library hold and data delay add 11 ps more, so the flow's +38.2 ps was
-3.8 ps at sign-off. Layout 12 pads the ingest ports against that gap from
the clock tree on (section 2), and run 4 gave SIGNOFF PASS with 29 checks:
setup +24.8 ps at SS, hold +8.1 ps at FF and +18.0 ps at TT, drop 1.64%,
107.4 mW at the workload's activity, and DRC on 216 windows with no marker
beyond those of stock blocks. Its figures are in runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 349 s
   PASS  ir           2 of 2 items passed, 747 s
   PASS  drc          3 of 3 items passed, 1349 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS njombe_rdc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The insertion-delay targets of the clock check (section 3) remain unmet, so
the design is not signed off. Not run in this record: make signoff as one
command from a clean checkout; its steps were run one by one as listed.
