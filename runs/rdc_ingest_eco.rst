.. ===========================================================================
.. rdc_ingest_eco.rst  Functional ECO of both levels for release 1.2
.. ===========================================================================

=====================================================
Run record: functional ECO on the release 1.1 layouts
=====================================================

1 Change
========

Release 1.2 carries the first functional change after RTL freeze: an early
end of a gate drops only the bins of its own gate (review table, R16), and
the partition compares window numbers in the top's width (R17). The
released RTL and testbench stay as they are. The change is the patch list
in eco/, which ``make eco-src`` applies to a copy, and the layouts are
changed by script on the release 1.1 databases, which make rebuilds first.

The patch is found, not written by hand. ``make patch-ingest-eco``
synthesizes the patched RTL with the release's script and settings, loads
the released netlist and takes it to the new one's function
(flow/eco/rdc_ingest_patch.tcl). The registers keep their names, 716 nets
were proved equal, and the difference is one gate out and six cells in::

    remove _28227_ OR2x2_ASAP7_75t_R {A _19829_ B _19830_ Y _19831_}
    add {u_fifo.pend_own_q$_DFFE_PP_} DFFHQNx1_ASAP7_75t_R {CLK clk_ing D eco_net3 QN eco_net1}
    add eco1 INVx1_ASAP7_75t_R {A eco_net2 Y _19831_}
    add eco2 INVx1_ASAP7_75t_R {A eco_net1 Y eco_net}
    add _28388__eco3 AO32x1_ASAP7_75t_R {A1 _19368_ A2 _19026_ A3 eco_net B1 _19300_ B2 _19364_ Y eco_net3}
    add eco4 INVx1_ASAP7_75t_R {A _11718_ Y eco_net4}
    add _28170__eco5 OA331x1_ASAP7_75t_R {A1 _11270_ A2 _11322_ A3 _11322_ B1 _11260_ B2 eco_net4 B3 eco_net1 C1 _19368_ Y eco_net2}

At BITMAP_GATES = 8 the window compare of R17 synthesizes to the same
logic, so the patch holds R16 alone. The netlists of the released and the
patched RTL differ in most gate names, and a patch taken straight onto the
routed database also undid its scan flops, lockup latches and clock gate
copies (15,159 cells out, 11,347 in), so the patch is derived between the
two synthesized netlists, whose names the routed database keeps.

2 Partition
===========

``make eco-ingest`` applies the patch to the routed release database
(flow/eco/rdc_ingest.tcl). It checks that the removed gate still has the
pins that the patch names, builds the new register as its scan twin
(SDFHx1), and starts each new cell at the centre of the kept cells that it
joins. The fill cells under those points are taken out, and a legalization
with every kept cell locked moves only the new cells, by 0.5 um at most.
The new register takes the leaf net of the nearest register that
``clk_ing`` reaches without a clock gate, as in the patch, and joins scan
chain 1 between ``u_fifo.g_ent[22].data_q[110]`` and
``u_fifo.pend_v_q``, the link that it lengthens least. Only the nets with a
changed pin lose their wires, and an incremental global route and detailed
route wire them again in under a second. The chain report and chain order
are written again with chain 1 one flop longer.

The changes against the release, from the script's report and the sign-off
command's frozen check, are listed below.

========================  ==========  =======================================
Change                    Count       Cells or nets
========================  ==========  =======================================
Logic cells added         6           the register and five gates above
Logic cells removed       1           ``_28227_``
Cells resized or moved    0
Fill cells taken out      13          replaced by 14 after the legalization
Nets routed again         20          19 with a changed pin, and one
                                      neighbour that the router moved while
                                      it cleared two spacing faults
Router violations         0
========================  ==========  =======================================

The sign-off configuration signoff/rdc_ingest_eco.toml freezes placement,
clock tree, pins, pin order and outline against the release's DEF, with
``_28227_`` and the new register as the only exceptions, and holds the
counts above as its own targets.

.. image:: rdc_ingest_eco.png

The picture shows the partition after the ECO, with the changed cells in the
red frame west of its centre. The close-up (rdc_ingest_eco_cells.png) frames
each new cell and ``u_fifo.pend_v_q``, whose scan input now comes from the
new register.

3 Top
=====

``make eco-top-eco`` writes the top's views of the ECO'd partition, one
corner a session, and times the released top database with them
(flow/eco/njombe_rdc.tcl). The views differ from the released ones in the
area (5,903.8 against 5,903.1 um2) and in a few table values in the last
picosecond. No end of the top fell below the margins of its release repair
(5 ps setup, 0 ps hold) at either corner, so nothing was repaired, and the
script wrote the released DEF again, byte for byte. Its GDS takes the ECO'd
partition's.

The sign-off command's frozen check refuses a final layout equal to its
start, so ``njombe_rdc-eco:frozen`` stands in signoff/pending with a reason
that starts with 'tool:', and ``make eco-top-unchanged`` compares the two
DEFs in its place (it failed on a copy with one component moved by one
database unit).

4 Whole run of release 1.2
==========================

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
5f7166f, with an empty build folder, exited 0 after 59 minutes: 6 minutes
to rebuild both levels as released, 3 for the ECO at both levels, 22 for
the partition's sign-off, 26 for the top's with ``-j 12`` and 2 for the own
checks. The first 30 minutes shared the machine with another run. The
sign-off lines were::

    SIGNOFF PASS rdc_ingest-eco: 28 passed; not applicable: macros, antenna,
        rebuilt, levels, faults, record
    SIGNOFF OPEN njombe_rdc-eco (not signed off): 29 passed; open: frozen;
        not applicable: antenna, rebuilt, faults, record

The top's one open check is the frozen check of section 3, and
``make eco-top-unchanged`` passed in its place::

    eco-top-unchanged: build/njombe_rdc_eco/final.def equals
        build/njombe_rdc/final.def, 97805932 bytes

``make handoff`` then built every view from the ECO'd databases in 2.2
minutes, and its own check passed on all of them. The record check was not
applicable under ``--record``, which wrote both runs' figures to
runs/signoff.csv under the names rdc_ingest-eco and njombe_rdc-eco.

5 Before and after
==================

The table below sets the figures of release 1.1 (the whole run of commit
6266ff3, runs/njombe_rdc_release_1_1.rst) beside those of the run above.
Slacks are the sign-off command's, in func mode, and the worst of both modes
where they differ. The other figures come from the own checks on the
layouts of each run.

==============================  ==================  ==================
Figure                          rdc_ingest          njombe_rdc
                                1.1 / 1.2           1.1 / 1.2
==============================  ==================  ==================
Setup at SS                     +99.1 / +99.1 ps    +34.0 / +34.0 ps
Setup at TT                     +148.9 / +148.9 ps  +324.0 / +324.0 ps
Setup at FF                     +159.2 / +159.2 ps  +427.4 / +427.4 ps
Hold at SS                      +33.5 / +33.5 ps    +34.7 / +34.7 ps
Hold at TT                      +18.8 / +18.8 ps    +23.2 / +23.2 ps
Hold at FF                      +8.2 / +8.2 ps      +10.2 / +10.2 ps
Cell area                       5,903.1 / 5,903.8   9,110.9 / 9,110.9
                                um2                 um2
Hold-buffer share               4.59% / 4.59%       8.10% / 8.10%
Static drop, worst rail         0.20% / 0.20%       1.89% / 1.89%
Power                           3.94 / 3.94 mW      108.05 / 108.05 mW
Insertion at SS, latest flop    147.7 / 147.7 ps    334.5 / 334.5 ps
                                clk_core, 263.4 /   clk_core, 390.4 /
                                263.4 ps clk_ing    390.4 ps divider
Skew, worst domain              24.5 / 24.5 ps      48.6 / 48.6 ps
Skew of clk_core across levels  60.8 / 60.8 ps      (same figure)
Flat timing, setup and hold     +25.2 / +25.2 ps,   (same figure)
                                +8.7 / +8.7 ps
==============================  ==================  ==================

The partition's utilization target is measured on the placed design,
before the clock tree, and the ECO keeps the released placement, so ``scripts/check_floorplan.py`` still reads 56.91% there. The
ECO's 0.67 um2 of cells would add 0.01 points. On the ECO'd final DEF the
same script passes every scan and layer item (11,338 scan flops in chains of
2,834 and 2,835) and reads 62.44% for utilization, which counts the clock
tree, repair and hold buffers and is not the specification's figure. The
partition's timing view for the top moved only in its area and in the last
picosecond of a few table values, so the top's figures did not move.

6 Not run
=========

The sign-off command's DRC covers a sample of windows at each level, as in
release 1.1. The frozen check did not run at the top, for the reason in
section 3. The ECO added no hold buffer at either level.
