.. ===========================================================================
.. release_2_2.rst  Release 2.2, three function repairs and the ingest budget
.. ===========================================================================

=======================================================================
Release 2.2: three function repairs and the ingest budgets' reference
=======================================================================

Release 2.2 repairs three faults of the top's function that legal input
showed in release 2.1, counts the ingest port budgets from the mean clock
arrival at the partitions' ingest flops, and lays the top out again. The
partition's RTL, flow and layout are those of release 2.1 (its final DEF
and netlist are byte-identical to those of a rebuild of commit d91df48).

1 Function repairs
==================

Each fault was first shown by a new run of the testbench on the RTL of
release 2.1 (rtl/top/rdc_config.sv, rdc_gather.sv and rdc_window.sv of
commit d91df48 in a copy of the tree), then repaired at its cause in
commit 6b1bcf1. Each run passes on the repaired RTL at 8 and 16 gates, in
``make bench-shipped`` and ``make bench-wide``.

======================  ========================================================
Run                     First errors on the RTL of release 2.1
======================  ========================================================
config_pair, 8          ``ERROR 18156.000 ns: window 3 gate 0 bitmap
                        ...05415 0000..., expected ...55555 5000...``
config_pair, 16         ``ERROR 34556.000 ns: window 3 gate 0 bitmap
                        ...054150, expected ...555555``
reclaim_unsent, 8       ``ERROR 8462.000 ns: records of window 3 start with a
                        lost one, its set was reclaimed before its first
                        record``
reclaim_unsent, 16      ``ERROR 16666.000 ns:`` the same message
reset_after_header, 8   ``ERROR 8496.000 ns: window 1 not readable 100 ns after
                        its last beat, rst_ing3_n 1 ns after the header of gate
                        7``
reset_after_header, 16  ``ERROR 16692.000 ns: window 1 not readable 100 ns after
                        its last beat, rst_ing3_n 1 ns after the header of gate
                        15``
reset_first_gate, 8     ``ERROR 16692.000 ns: window 3 not readable 100 ns after
                        its last beat, rst_ing3_n 2.0 ns after the header of
                        gate 15``
reset_first_gate, 16    ``ERROR 33084.000 ns: window 3 not readable 100 ns after
                        its last beat, rst_ing3_n 2.0 ns after the header of
                        gate 27``
======================  ========================================================

Configuration records. rdc_config loaded the scale and floor of a record
at its valid and used them four core cycles later at its stamp, so a
second record within three cycles overwrote the first one's values. Two
configuration packets on consecutive beats reach the top two core cycles
apart, so the second configuration became pending and the first was never
used. The values now travel down the stamp delay with their valid bit (152
flops and four clock gates).

Record groups. rdc_gather started a group from record_pending, which a set
clear removes only at the next edge. A group could start in the cycle of
the clear, take the reclaiming window's number and send four lost
records, or start the cycle before and read its first bitmap after the
clear, and send four lost records of the old window. A set cleared in the
current cycle now starts no group, and a group whose set is cleared before
its first bitmap read ends without a record.

Headers dropped by an ingest reset. rdc_ing_out closes a gate cut by an
ingest reset only when its header has left the partition. A header still
in the cell FIFO or the fetch register is dropped with it, and rdc_window
counted a missing gate as delivered only while stat_live was low. The
repair is made at the top: after a partition's stat_live falls, its
missing gates count as delivered until its next header reaches the top.
The gate after an ingest reset has no training data and keeps nothing, so
a later header of that window, if the engine still sends one, changes no
stored result. A core reset does not set the rule, and the windows after it
wait for every live partition as before (the vectors run failed with the
rule set at core reset too, and showed it).

The first form of that repair (commit 6b1bcf1) let any header end the
rule. An ingest reset 2.5 to 4.0 ns after the header of a partition's
first gate of a window, at a 2 ns ingest clock, catches that header in the
partition's output queue, and it reaches the top 1 ns after ``stat_live``
falls. It ended the rule at once, so at 16 gates the window waited for the
partition's second gate, which the engine did not send. The run
``reset_first_gate`` shows it: on commit 9f33cc9 it failed at 16 gates
(``ERROR 41280.000 ns: window 4 not readable 100 ns after its last beat,
rst_ing3_n 2.5 ns after the header of gate 35``, and windows 5 to 7 at 3.0
to 4.0 ns) and passed at 8. Commit 2ad0482 lets only a header that arrives
while ``stat_live`` is high end the rule; ``stat_live`` stays low for 32 ns
after the run's 10 ns resets. Every run of ``make bench-wide`` and
``make bench-shipped`` (21 each) and the design bench pass on it.

Each fault is planted again in the repaired RTL by a patch in tests/faults
that the top's sign-off configuration lists under ``[[fault]]``: the
stamp values through the design runs (config_pair is chained into the
config run), the others through ``make bench-wide-reclaim_unsent``,
``make bench-wide-reset_after_header`` and
``make bench-wide-reset_first_gate`` (r22_header_while_down, the first
form of the delivery rule), with the message that each must print.

The design runs' times were measured with scripts/bench_times.py on a
loaded machine (a layout and a sign-off ran beside them), so they are
longer than alone: 70.7 s before and 79.7 s after, the config run going
from 6.1 to 17.4 s. Scaled to the 30.0 s of the quiet measure of release
2.1, the twelve runs take about 34 s of the 40 s guidance. reclaim_unsent
(4.0 s at 8 gates) and reset_after_header (3.6 s) stand in the second
bench, since chaining them would take the twelve runs past that guidance.

2 Ingest budgets from the ingest flops
======================================

The top's constraints timed ingp_valid, ingp_data, ingp_last and
ingp_ready from the ideal clk_ingp edge at the block's pin. Every port is
now timed against a virtual clock of its engine, clk_ingp_engine, whose
source latency is the mean arrival of clk_ingp at the ingest flops of the
partition behind it (constraints/ingest_arrival.tcl). Flat timing reads
that arrival off the flops. Where the partition is timed by its view, it
is the arrival at the partition's clock pin plus the partition's own mean
insertion delay, which the views step writes for each corner (204.3 ps at
SS, 152.5 at TT and 123.5 at FF for clk_ing).

Release 2.1's layout timed against the new reference, flat at SS, missed
setup on the ports of P2 and P3::

    2.1 layout, flat, SS:  ing2 inputs  -316.4 ps   ing3 inputs  -311.3 ps
    path: ing2_data[125]: input buffer, 16 hold buffers, u_ing2/ing_data[125]

The 16 hold buffers (1,100 ps) padded the bit for a hold budget counted
from the pin. Laid out again against the new reference, the top meets the
budgets flat with margin. The last column is the layout of commit c8700d4,
timed flat in one session a corner from the own flat check's constraints,
and its hold buffers are counted in the hold-buffer report of
``make handoff``:

==========================  ==================  ==================
Figure, flat timing         Release 2.1 layout  Release 2.2 layout
==========================  ==================  ==================
Worst ingest input setup,   -316.4 ps (ing2)    +350.4 ps (ing3)
SS
Worst ingp_ready setup, SS  +726.2 ps           +370.8 ps (ing2)
Worst ingest input hold,    +204.2 ps (ing0)    +71.2 ps (ing0)
FF
Hold buffers on ingest      4,955               2,049
inputs
Top hold-buffer area        7.84%               6.10%
==========================  ==================  ==================

The first layout of the new constraints computed the latency when the
constraints were read, before the wires had parasitics, so it was short by
the trunk's wire delay to P2 and P3 (about 100 ps), and the flow padded
those bits by some 200 ps more than needed at FF. The port 3 inputs then
missed setup at SS by 33.7 ps. The top's flow now reads the constraints
again whenever the wires get new parasitics. In a session with both
corners the flow takes the fast corner's latency for hold and the slow
one's for setup, so it pads for hold at SS against the fast latency. That
pessimism stays in the flow, and the sign-off command times each corner
with its own latency.

3 Placement
===========

The RTL repairs moved the top's placement. In the first layout of the
repaired RTL, the repair before legalization started with 47 failing ends,
the raw reset line to P3 131 ps short, and its first step sized every cell
together: 16,623 cells grew and the top's cells went from 7,770.0 to
8,272.5 um2, 52.21% flat against the 52% limit, which stopped the layout
before the clock tree. That repair is now held to 70.2% of the core in
cells, partitions and SRAMs included (the flat limit with the taps), in
commit a6af1a1. In the layout of commit 2ad0482 it started with 58 failing
ends, the raw reset line to P3 64.9 ps short, and ended with none at
7,804.2 um2 of the top's cells, 51.74% flat.

4 Sign-off
==========

4.1 Record run
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 2ad0482 in the
working build, whose partition layout was kept and whose top was laid out
again on the repaired RTL (9 minutes at four threads). The sign-off
command gave SIGNOFF PASS for rdc_ingest (28 passed; not applicable:
macros, antenna, rebuilt, levels, faults, record) and njombe_rdc (31
passed; not applicable: antenna, rebuilt, record), and every own check
passed. The run took 107 minutes beside other jobs. It wrote runs/signoff.csv
(commit c8700d4): the partition's rows are unchanged, and the top's read
setup +77.0 ps, hold +13.8 ps, cell area 8,946.3 um2 and 107.8 mW.

4.2 Release run
---------------

One ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
commit c8700d4 with an empty build folder and an empty HOME, at four
threads a layout stage and twelve sign-off jobs, beside the CI run of
section 5. It built both levels from the RTL to GDS, ran the sign-off
command on rdc_ingest and njombe_rdc, then every own check, and exited 0
after 117 minutes 16 s. The final DEF, netlist and SPEF of both levels,
and the top's picture, are byte-identical to those of the record run's
build. ``make handoff`` then built and checked every view in 3 minutes
59 s (23 of 23 views, 24 of 24 checks of the hand-off constraints, and the LEF size, pins
and pin order of both levels, 3 of 3 each).

==========  ============================================================
Level       Verdict
==========  ============================================================
rdc_ingest  SIGNOFF PASS, 29 passed; not applicable: macros, antenna,
            rebuilt, levels, faults
njombe_rdc  SIGNOFF PASS, 32 passed; not applicable: antenna, rebuilt
==========  ============================================================

With ``--release`` the command applies the release bars, under which an
open item fails. There is no pending list in the tree, so no item was
open. The record check of each level passed 20 of 20 items against
runs/signoff.csv. The faults check of the top caught all seven planted
faults, among them r21_stamp_values (config run), r21_group_after_reclaim,
r21_gate_live and r22_header_while_down (their ``make bench-wide``
commands, with the messages listed in the configuration). The frozen
check found the pins, the pin order and the outline unchanged at both
levels.

=====================================  ==================  ==================
Figure, sign-off command               rdc_ingest          njombe_rdc
=====================================  ==================  ==================
Setup at SS, func (shift)              +107.8 (+126.6) ps  +77.0 (+171.2) ps
Setup at TT, FF                        +149.5, +161.2 ps   +331.0, +419.9 ps
Hold at FF, TT, SS                     +8.2, +18.5,        +13.8, +23.8,
                                       +33.7 ps            +35.6 ps
Cell area                              5,940.5 um2         8,946.3 um2
Power at TT, workload                  3.95 mW             107.8 mW
Static IR drop, VDD and VSS            0.19%, 0.16%        1.83%, 1.57%
Mutants caught, all and control        93.3% and 85.0%     93.3% and 100%
(design runs)
=====================================  ==================  ==================

The own checks that followed all passed: the floorplan and scan check of
both placed levels (10 of 10 each), the scan shift of 4 and 20 chains
(11,467 shift cycles each), the four-state reset simulation (11 control
outputs known in 384 samples), flat timing in both modes at three corners
(24 of 24; worst setup +76.6 ps at SS, worst hold +8.5 ps at FF), hold at
TT (4 of 4, timed by the sign-off runs), the clock check (14 of 14; top
skew 55.3 ps, clk_core across the levels 64.4 ps, insertion 341.3 ps at
the top's flops, 411.9 ps through the divider, 465.6 ps at P3's ingest
flops), hold buffers (4 of 4; 5.26% of the partition's cell area, 6.10%
of the top's) and the SLVT share (0.1% and 6.8%).

4.3 Runs on the layouts of commit 6785992
-----------------------------------------

The first top layout of the repairs (commit 6785992) was judged without
the release bars. The partition read SIGNOFF PASS (28 passed). At the top
29 checks passed, and levels and faults failed: the testbench file
changed after the partition's run (commit 37e280f, a comment), so the
levels check found no partition run on the top's inputs, and the patch of
k8_lost_flag_low no longer applied to the repaired rdc_gather.sv. The
patch was rebased in commit c49a277, and a faults run of its own then
passed 6 of 6. That top read setup +41.7 ps at SS and hold +14.0 ps at FF,
1.76% of drop on VDD and 91.7 mW, and its own checks passed (flat +10.6 ps
setup and +8.5 ps hold, top hold buffers 7.06%). Its release run was not
made, since the repair of section 1's last paragraph changed the top's RTL
again.

5 Continuous integration
========================

``.ci/run`` on a clean clone of commit c8700d4 with an empty HOME passed
17 of 17 steps in 60 minutes, beside the release run on the same machine.
The function checks of both levels took most of it (3,596 s at the top
and 3,263 s at the partition). The commits after it change documents and
the layout picture, which CI does not read.

6 Not run and open
==================

* The sign-off command's extraction was not compared with the layout's
  own on these layouts (integration notes, section 10.4, gives the
  figures of release 2.0's layouts).
* The rule that only a header of a live partition ends the time in which
  its missing gates count as delivered rests on such headers reaching the
  top while ``stat_live`` is low; no proof bounds their wait (README, open
  items).
* The flow's hold repair at SS uses the fast corner's latency on the
  ingest ports (section 2), which pads more than sign-off needs.
* The design runs' times were measured under load (section 1).
