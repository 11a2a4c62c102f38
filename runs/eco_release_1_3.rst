.. ===========================================================================
.. eco_release_1_3.rst  Functional ECO of both levels for release 1.3
.. ===========================================================================

=================================================
Run record: second functional ECO, release 1.3
=================================================

1 Change
========

Release 1.3 closes K8 of the review table: the header of a gate without
training data no longer reclaims the set of an older window (specification,
sections 2.4, 3.1 and 3.5). Each partition marks its header records with
the gate's training state, and the top lets such a header take only an
empty set, delivers the gate of a discarded header empty when a later
header takes the set, and sends the window records read after a reclaim as
lost. The RTL change is eco/k8_untrained_header.patch, after the two
patches of release 1.2, and the layouts are changed by script on the routed
release 1.1 databases, which make rebuilds first. The partition's ECO
carries the early-end fix of release 1.2 and the training mark together.

At each level ``make patch-ingest-eco`` or ``make patch-top-eco``
synthesizes the patched RTL with the release's script and settings, loads
the released netlist, takes it to the new one's function and writes the
difference in the released netlist's names (flow/eco/patch.tcl). The table
gives the patches.

===========================  ==============  ==============================
Patch                        rdc_ingest      njombe_rdc
===========================  ==============  ==============================
Cells added                  8               210
Cells removed                1               177
Kept cells rewired           33              33 (169 before nets were
                                             taken over)
New registers                1 (pend_own_q)  2 (record_lost, entry_lost)
===========================  ==============  ==============================

In the partition the mark is one AO32 and one inverter in front of the D
pins of the 32 FIFO registers of bit 24, and one rewired pin in the output
stage. At the top, 128 of the changes are the bits of ``gth_win_bitmap``,
whose inverters become NOR2 gates with the inverted lost flag, and the rest
are the window logic of ``u_window`` and the record control of
``u_gather``. Seventeen nets of the released netlist became constant in the
patched function and are driven by tie cells in the patch.

The first top ECO applied the patch as derived. Each NOR2 then drove a new
net, and the D pins of ``gth_win_bitmap`` moved onto it from the hold
chains that the release had built behind the old inverters. The script took
out 322 hold cells left without loads and added 302 new ones, for 537
cells in and 500 out. The patch now lets a new gate drive the net of the
gate that it replaces when it drives exactly that gate's kept pins, which
holds for 136 nets. The release's routing and hold chains on those nets
stay, and the top's ECO came down to 238 cells in and 178 out.

2 Partition
===========

``make eco-ingest`` applies the patch to the routed release database
(flow/eco/rdc_ingest.tcl, with the steps shared with the top in
flow/eco/apply_patch.tcl). The script checks every line of the patch
against the database before the first change, removes and adds the cells,
builds the new register as its scan twin, rewires the named pins and takes
out any release buffer left without loads. It places each new cell where
its wires are shortest, takes out the fill there, and legalizes with every
kept cell locked. The new register takes the leaf net of the nearest
register on an ungated branch of ``clk_ing`` and joins scan chain 1 between
``u_fifo.pend_v_q`` and ``u_fifo.cur_v_q``. With every kept cell and net
set don't-touch, the repair buffers only the patched nets: the new AO32x1
drives the 32 FIFO registers through one BUFx2. The nets with a changed
pin lose their wires and are routed again.

The changes against the release, from the script's report and the sign-off
command's frozen check, are listed below.

========================  ==========  =======================================
Change                    Count       Cells or nets
========================  ==========  =======================================
Logic cells added         9           the patch's eight and one buffer
Logic cells removed       1           ``_28227_``
Cells resized or moved    0
Nets routed again         28          27 with a changed pin, and one that
                                      the router moved
Router violations         0
========================  ==========  =======================================

.. image:: rdc_ingest_eco_1_3.png

The picture shows the partition after the ECO, with the changed cells in the
red frame. The close-up (rdc_ingest_eco_1_3_cells.png) frames each new cell
and the registers whose scan input changed.

3 Top
=====

``make eco-top-eco`` writes the top's views of the ECO'd partition, one
corner a session, and applies the top's patch to the routed release
database with the same steps (flow/eco/njombe_rdc.tcl). The new register
``u_gather.record_lost`` takes the leaf ``clk_core_leaf_9`` of the
register tree and ``u_gather.entry_lost`` the output of the entry clock
gate, as the other entry registers do. The script stops if a register
behind a clock gate would get an ungated leaf, and if any clock net other
than those two leaves changes, so the hand-built tree below the tap stays
as it is. The two registers join scan chains 2 and 3. The repair, again on
the patched nets alone, buffers the inverted lost flag to its 128 NOR2
gates and pads the patched hold paths at every corner.

The hold repair takes the margins of the release's last repair, and 30 ps
more hold uncertainty on ``clk_out``. The patched paths into
``gth_win_bitmap`` are clocked by the divided clock, whose branch leaves the
trunk at the divider's buffer. In the first runs the sign-off command read
that branch about 60 ps later at FF than the layout's own extraction did,
and failed 25 of those ends by up to 8 ps where the script read +16 ps.

The changes against the release are listed below.

========================  ==========  =======================================
Change                    Count       Cells or nets
========================  ==========  =======================================
Logic cells added         238         the patch's 210, and 28 buffers and
                                      hold cells of the repair
Logic cells removed       178         the patch's 177, and one repair
                                      buffer of the release left without
                                      loads
Cells resized or moved    0
Nets routed again         554         530 with a changed pin, and 24 that
                                      the router moved. 29 nets went with
                                      their cells.
Router violations         0
========================  ==========  =======================================

The frozen check takes the removed cells and the new registers from
signoff/njombe_rdc_eco.frozen.toml, which scripts/frozen_except.py writes
from the script's change report, and ``make eco-top-except`` fails when
that file no longer matches the report.

.. image:: njombe_rdc_eco_1_3.png

The picture shows the top after the ECO. The changed cells lie in two
groups: the window logic beside the write crossbar in the north of the SRAM
block, and the record path beside the gather port in the south. The
close-up (njombe_rdc_eco_1_3_cells.png) frames each changed cell.

4 Whole run of release 1.3
==========================

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
194ddfa, with an empty build folder, exited 0 after 60
minutes. It rebuilt both levels as released, applied the ECO at both
levels, ran the sign-off command on both ECO configurations with ``-j 12``
and the own checks on the ECO'd layouts. The run shared the machine with a
CI run for about half its time. The sign-off lines were::

    SIGNOFF PASS rdc_ingest-eco: 28 passed; not applicable: macros, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS njombe_rdc-eco: 30 passed; not applicable: antenna, rebuilt,
        faults, record

Every own check passed on the ECO'd layouts, among them::

    signoff/njombe_rdc_eco.frozen.toml matches build/njombe_rdc_eco/reports/eco_changes.txt: 180 names
    SCAN SHIFT PASSED: 4 chains, 11467 shift cycles
    SCAN SHIFT PASSED: 20 chains, 11467 shift cycles
    RESET X CHECK PASSED: 11 control outputs known for 384 samples
    PASS  flat/func/SS/setup   worst 25.1 ps, total 0.0 ps, 0 of 113674 ends failing
    PASS  flat/func/FF/hold    worst 8.7 ps, total 0.0 ps, 0 of 112624 ends failing
    PASS  hold_buffers/njombe_rdc/area   763.4 um2 in 10027 buffers, 8.10% of 9429.4 um2 (under 10%)

The top's chains 2 and 3 are one flop longer than in the release (2,198
each), and the partition's chain 1 holds 2,835 flops.

The frozen check passed at both levels, so the row of release 1.2 for the
top's frozen check has left signoff/pending, which holds no row.
``make handoff`` then built every view from the ECO'd databases in 83
seconds, and its own check passed on all of them. The record check was not applicable under ``--record``, which
wrote both runs' figures to runs/signoff.csv.

Before that run, the same layouts in the working build gave the same
verdicts, but for the partition's record check, which failed on the count
of excepted endpoints (1,872 against the 1,744 of release 1.2), and the
top's levels check, which then read the partition's FAIL. The count rose
with the ECO's new logic in front of the FIFO, and ``--record`` writes the
new figure.

5 Before and after
==================

The table below sets the figures of release 1.2 (the whole run of commit
5f7166f, runs/rdc_ingest_eco.rst), which equal those of release 1.1 at the
top, beside those of the run above. Slacks are the sign-off command's, the
worst of both modes. The other figures come from the own checks on the
layouts of each run.

==============================  ==================  ==================
Figure                          rdc_ingest          njombe_rdc
                                1.2 / 1.3           1.2 / 1.3
==============================  ==================  ==================
Setup at SS                     +99.1 / +99.1 ps    +34.0 / +32.1 ps
Setup at TT                     +148.9 / +148.9 ps  +324.0 / +280.6 ps
Setup at FF                     +159.2 / +159.2 ps  +427.4 / +413.8 ps
Hold at SS                      +33.5 / +33.5 ps    +34.7 / +34.9 ps
Hold at TT                      +18.8 / +18.8 ps    +23.2 / +23.0 ps
Hold at FF                      +8.2 / +8.2 ps      +10.2 / +6.1 ps
Cell area                       5,903.8 / 5,904.0   9,110.9 / 9,122.0
                                um2                 um2
Hold-buffer share               4.59% / 4.59%       8.10% / 8.10%
SLVT share                      0.0% / 0.0%         5.7% / 5.8%
Insertion at SS, latest flop    147.7 / 147.7 ps    334.5 / 334.5 ps
                                clk_core, 263.4 /   clk_core, 390.4 /
                                263.4 ps clk_ing    390.3 ps divider
Skew, worst domain              24.5 / 24.5 ps      48.6 / 48.6 ps
Skew of clk_core across levels  60.8 / 60.8 ps      (same figure)
Flat timing, setup and hold     +25.2 / +25.1 ps,   (same figure)
                                +8.7 / +8.7 ps
Static drop, worst rail         0.20% / 0.20%       1.89% / 1.89%
Power                           3.94 / 3.94 mW      108.05 / 108.06 mW
==============================  ==================  ==================

At every corner the top's worst setup end is now ``u_window.gate_index``,
whose logic the patch changed, at +32.1 ps at SS against the +34.0 ps of
``u_index.one_owned_pair`` in release 1.2. The worst
hold at FF is the scan path into ``g_bank[4].u_bank_pair.data_set``, which
read +11.2 ps in release 1.2. Its register hangs on ``clk_core_leaf_9``,
the leaf that the new register ``u_gather.record_lost`` joined. The leaf was
routed again with the new pin, and the sign-off command reads its clock at
``data_set`` 4.0 ps later (slew 31.0 against 19.8 ps), so the path lost
5.1 ps and reads +6.1 ps. The utilization targets are measured on the
placed designs before the clock tree, which the ECO keeps, so
``scripts/check_floorplan.py`` still reads 56.91% at the partition and
51.79% flat at the top. The ECO's cells would add 0.01 points at the
partition and 0.03 at the top.

6 Not run and open
==================

The sign-off command's DRC covers a sample of windows at each level, as in
release 1.1. The sign-off command's mutant draws hit no line of the K8
change, so copies of the RTL with parts of the change taken out by hand
stand in (review table, section 6.1). The first top ECO with its 537 cells
in and 500 out was judged by the sign-off command's slack, electrical and
frozen checks only, and not kept.

At global route the top's script read -128.5 ps of setup at SS on the
patched paths (reports/eco_grt.rpt), against +25.1 ps on the extracted
wires after detailed routing, and the repair there warned that it could not
meet every end. The gap between the two readings was not traced. The repair
that runs again on the extracted wires when a patched path still misses was
not needed in the final runs.
