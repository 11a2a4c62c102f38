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

==================  ========================================================
Run                 First errors on the RTL of release 2.1
==================  ========================================================
config_pair, 8      ``ERROR 18156.000 ns: window 3 gate 0 bitmap
                    ...05415 0000..., expected ...55555 5000...``
config_pair, 16     ``ERROR 34556.000 ns: window 3 gate 0 bitmap
                    ...054150, expected ...555555``
reclaim_unsent, 8   ``ERROR 8462.000 ns: records of window 3 start with a
                    lost one, its set was reclaimed before its first
                    record``
reclaim_unsent, 16  ``ERROR 16666.000 ns:`` the same message
reset_after_header  ``ERROR 8496.000 ns: window 1 not readable 100 ns after
8                   its last beat, rst_ing3_n 1 ns after the header of gate
                    7``
reset_after_header  ``ERROR 16692.000 ns: window 1 not readable 100 ns after
16                  its last beat, rst_ing3_n 1 ns after the header of gate
                    15``
==================  ========================================================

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

Each fault is planted again in the repaired RTL by a patch in tests/faults
that the top's sign-off configuration lists under ``[[fault]]``: the
stamp values through the design runs (config_pair is chained into the
config run), the two others through ``make bench-wide-reclaim_unsent`` and
``make bench-wide-reset_after_header``, with the message that each must
print.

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
budgets flat with margin:

==========================  ==================  ==================
Figure, flat timing         Release 2.1 layout  Release 2.2 layout
==========================  ==================  ==================
Worst ingest input setup,   -316.4 ps (ing2)    +354.6 ps (ing3)
SS
Worst ingp_ready setup, SS  +726.2 ps           +358.0 ps
Worst ingest input hold,    +204.2 ps (ing0)    +71.3 ps (ing0)
FF
Hold buffers on ingest      4,955               2,000
inputs
Top hold-buffer area        7.84%               6.98%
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

The RTL repairs moved the top's placement. Its repair before
legalization started with 47 failing ends, the raw reset line to P3 131 ps
short, and its first step sized every cell together: 16,623 cells grew
and the top's cells went from 7,770.0 to 8,272.5 um2, 52.21% flat against
the 52% limit, which stopped the layout before the clock tree. Holding
that repair to 70.2% of the core in cells, partitions and SRAMs included
(the flat limit with the taps), it ended with no failing end at 7,820.4
um2, 51.76% flat.

4 Sign-off
==========

The layouts of commit 6785992 were built from an empty build folder in a
clean clone with an empty HOME (``make final-ingest final-top``, 13
minutes at four threads). Their final DEF, netlist and SPEF equal those of
the working build byte for byte at both levels, and the partition's equal
those of release 2.1.

The sign-off command ran without the release bars, with ``--record``, on
the working build: the partition through ``make signoff`` and the top as
a run of its own beside it (``-j 10``).

==========  ==============================================================
Level       Verdict
==========  ==============================================================
rdc_ingest  SIGNOFF PASS, 28 passed; not applicable: macros, antenna,
            rebuilt, levels, faults, record
njombe_rdc  SIGNOFF FAIL, 29 passed; failed: levels (``fail rdc_ingest:
            no run of its own has judged this GDS``) and faults
            (k8_lost_flag_low: ``patch exited with 1: 1 out of 1 hunk
            FAILED``); not applicable: antenna, rebuilt, record
==========  ==============================================================

The partition's run hashes the testbench among its inputs, and the
testbench file changed after it (commit 37e280f, a comment). The top's
levels check then found no partition run on its current inputs. The patch
of k8_lost_flag_low held the old start of the lost flag, which the repair
of rdc_gather.sv replaced, so it no longer applied; it is rebased to take
out only the flag's rise after a reclaim, and a faults run of its own (``--only faults``) on that commit passed 6 of 6, the rebased fault caught by the design run reset_ing (``window 1 gate 2 bitmap 0...0 dropped 0, expected 0...0ffffffffff0...0``). The other five
faults were caught, the three new ones among them (r21_stamp_values by the
config run, r21_group_after_reclaim and r21_gate_live by their
``make bench-wide`` commands with the messages listed). The top's
``--record`` run wrote its figures into runs/signoff.csv despite the
verdict, and the partition's equal those of release 2.1. The top's
figures from its runs on this layout are below.

=====================================  ==========================
Figure                                 Top
=====================================  ==========================
Setup at SS, func (shift)              +41.7 ps (+173.9 ps)
Hold at FF, TT, SS                     +14.0, +25.6, +36.2 ps
Static IR drop, VDD and VSS            1.76%, 1.58%
Frozen check                           3 of 3: pins, pin order and
                                       outline unchanged
=====================================  ==========================

Every own check passed on the clean clone's layouts: the scan shift of
4 and 20 chains (11,467 shift cycles each), the reset simulation (11
control outputs known in 384 samples), flat timing in both modes at three
corners (worst setup +10.6 ps at SS, worst hold +8.5 ps at FF), the clock
check (top skew 50.2 ps, clk_core across the levels 64.2 ps, insertion
334.8 ps at the top's flops, 391.0 ps through the divider, 461.7 ps at
P3's ingest flops), hold buffers (5.26% of the partition's cells, 7.06%
of the top's), the SLVT share (0.1% and 5.3%) and hold at TT (+19.0 ps
and +26.2 ps).

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout after a ``--record`` run that writes the new figures, was not
made.

5 Continuous integration
========================

``.ci/run`` on a clean clone of commit 27ce213 with an empty HOME passed
17 of 17 steps in 63 minutes, beside the top's whole sign-off run, the
own checks and a faults run on the same machine. The function checks of
both levels took most of it (3,789 s at the top and 3,465 s at the
partition), since the second bench's three new runs lengthen every pass
of the mutants check. The commits after it change documents, the record
file and one fault patch, which CI does not run.

6 Not run and open
==================

* ``make handoff`` was not run on these layouts, so the hand-off
  constraints with the engines' latencies as numbers and the partition's
  insertion files among its views are untried.
* The release run with the release bars, and the record of this release's
  figures (section 4).
* At 16 gates, whether a window waits for a partition's gates after an
  ingest reset depends on whether a header accepted before the reset
  reaches the top just after stat_live falls (README, open items).
* The flow's hold repair at SS uses the fast corner's latency on the
  ingest ports (section 2), which pads more than sign-off needs.
* The design runs' times were measured under load (section 1).
