.. ===========================================================================
.. models.rst  Model checks of the handoff and gather protocols
.. ===========================================================================

==========================
Njombe-RDC protocol models
==========================

1 Models
========

The window and set handoff, the gather pipeline and the configuration stamp
are checked in Murphi before their RTL is written. Each model is one file in
``model/murphi`` and is checked exhaustively by Rumur at the smallest size at
which requests collide. ``make model`` generates each checker into
``build/model``, compiles it with ``-O2 -mcx16``, runs it for at most five
minutes on four threads and fails on any error, deadlock or time-out of a
clean run. It also runs the two broken runs of the training rule (section 9)
and fails unless each gives a counterexample, which it prints. ``make
model-broken`` runs the deliberately broken variants of section 5 and fails
unless each one gives a counterexample. A run is defined as a model and a
list of constants that replace the values in its file, so the broken
variants are the same files with one constant changed.

The models use the default ``BITMAP_GATES = 8``, so a window holds exactly one
gate from each partition and "the gate of partition p in window W" is gate
4W+p.

2 Handoff model
===============

2.1 Contents
------------

``handoff.m`` holds the two SRAM sets with their state (empty, filling W,
readable W), the gate state of every partition in each set (missing, open,
delivered), the stored bitmap, the slot table and the slot contents. Each slot
holds the window, partition and bin of the cell written into it and whether
its last word arrived. Every partition stream sends a header of any later
window, cells in ascending bin order and an end record. A cell is two records
(first word, remaining words), so a reset between them leaves an abandoned
slot. An ingest reset sends a zero end record for the open gate, holds
``stat_live`` low until the partition is live again and lets the engine
restart at any window. A core reset empties both sets and takes every
partition down.

The top level processes one record at a time with the rules of section 6.1 of
the interface datasheet and the decisions of section 6. A record that the top
cannot expect in its state (a cell outside a gate, a header inside a gate, a
write into a set that is not filling) fails an assertion.

The following properties are checked in every reachable state.

==============================  ==============================================
Property                        Meaning
==============================  ==============================================
stored bitmap names own cells   A set bit of a readable set points to a full
                                slot that holds that window's cell of that
                                partition and bin, so a reader never gets
                                another window's data flagged as its own
readable set never written      No partition writes into a readable set
writer window matches its set   An open gate writes only into a set that
                                holds its own window
no stuck window                 A filling window whose every live partition
                                is past it (or has ended its gate) is
                                readable
==============================  ==============================================

Two cover properties (a kept cell readable in window 2, a readable set with a
full pool) show that the properties are not met vacuously. Section 9 gives
the training mark of the headers, the rules that go with it and a fifth
property.

2.2 Sizes and omissions
-----------------------

The model is run at the two sizes of the following table, and at a third
for the training rule (section 9). The four-partition
size did not finish within five minutes (more than 110 million states at
three slots, more than 20 million at three partitions and two slots), so the
fourth partition is left out. Three partitions already give a leading, a
lagging and a reset partition at once.

==============  ==========  =======  ====  =====  ============================
Run             Partitions  Windows  Bins  Slots  Collision covered
==============  ==========  =======  ====  =====  ============================
handoff         3           3        1     1      Reclaim, late gates, skips,
                                                  resets, pool overflow
handoff_pool    2           3        1     2      Two cells in one pool,
                                                  abandoned slot beside a
                                                  stored one
==============  ==========  =======  ====  =====  ============================

The model leaves out the following.

* The ingest FIFO and the clock crossing. Records reach the top in stream
  order, one at a time, which covers every interleaving of the partitions.
* The gather pipeline. A request is answered at once, and its timing is the
  gather model's.
* The drop counts and the ``gth_win_*`` records.
* Wrap of window numbers. Windows 0 to 2 are enough for set 0 to be reclaimed
  from window 0 for window 2.
* More than one bin per gate. Bins of one gate are written in order by one
  partition, so they do not collide with each other.

3 Gather model
==============

3.1 Contents
------------

``gather.m`` is cycle accurate in the core clock. Each step is one core
cycle, in which the writer takes one action and the pipeline advances. Every
read in a cycle sees the tables as they were at the start of the cycle. The
writer can reclaim the set for a later window (clearing the bitmap and the
slot table), write the first word of a cell (taking a slot and its slot table
entry), write its remaining words, or close the window (set readable, bitmap
from the stored cells). It starts with window 0 readable and both cells
stored.

A request is checked at cycle 0 (readable and window match) and carries the
set's generation. It then reads the following tables.

=================  ======  ===================================================
Step               Cycle   Read
=================  ======  ===================================================
Check              0       Set state, window, generation
Bitmap             1       Bitmap row of the gate
Slot table         4       Slot of the bin
SRAM               8       Slot contents
Response           10      Generation recheck, outcome
=================  ======  ===================================================

A response is closed when the check failed or the set's generation differs
from the one carried. The generation is the set's window number, which never
repeats without a core reset. A response that is open and kept must carry
exactly the full cell of the requested window, gate and bin, and every
request during whose flight the set was reclaimed must be closed.

3.2 Sizes and omissions
-----------------------

The model holds one set, two gates of one bin each, two slots and four
windows of that set (W to W+6). Only one request is followed at a time.
Requests write no table, so another request in flight cannot change its
outcome. The stage numbers are those of the RTL plan. The stages between the
reads only add delay, and their number matters only through the count of
writer actions that fit between two reads. The output clock and its crossing
are left out, so the response comes 10 core cycles after the check. The top
takes up to four records in a core cycle, while the model's writer takes one,
which halves the rate at which a set can be reclaimed and rewritten.

4 Configuration model
=====================

4.1 Contents
------------

``config.m`` holds the top's active configuration, the pending one with its
stamp E = H+2, the held one, the highest delivered window H and the last
header that each partition delivered. Each partition sees headers of
consecutive windows on its ingest side and chooses the configuration of the
gate there, from its own copy of the configuration bus. The header record then
waits in the partition's queue until it reaches the top, and the gate's end
record follows it. A partition's copy of the bus is updated at an arbitrary
later step. Configuration packets reach the top at any time. A gate is stored
when its window is neither readable nor reclaimed, and every stored gate of a
window must use the configuration of the first one.

The model has no clock, so the timing that the rule relies on is given as two
orderings. A partition sees a header only after its previous header has
reached the top and the bus has settled since (``HEADER_DISTANCE = 1``). A
change of the bus reaches a partition before it sees a second header. The
first gate after an ingest or core reset keeps nothing, because its training
data is lost, so its header may be of any window.

The first ordering is what a full gate gives. Its header reaches the top, and
the bus has settled, at least 4,010 core cycles before the partition's next
header (functional specification, section 5.3). Only the gate after an early
end can see its header sooner, and that gate keeps nothing under either
configuration, so the ordering holds for every gate that keeps cells.

4.2 Sizes and omissions
-----------------------

The model has two partitions, four windows and three configurations after the
reset one. The three-partition size passed 24 million states without
finishing in five minutes. Five windows pass in 199 s, which is too close to
the limit of ``make model`` on a shared machine.

The model leaves out the following.

* Cells and the end record's bitmap, because the configuration changes only
  which bins are kept. A window is taken as readable once every live
  partition has passed it or ended its gate.
* Gates that end early. The gate after one can break the orderings of
  section 4.1, but it keeps nothing.
* Gaps in the windows of a running partition. The next header of a running
  partition is always of the window after its last, so the model cannot
  express a skipped window (section 8).
* The four core cycles from a configuration record to its stamp and the two
  from a promotion to the stamp of the held configuration. The margin of
  section 6.6 covers them.
* Wrap of window numbers.

5 Results
=========

The following table gives the clean runs of ``make model``. The handoff
runs are those recorded for release 1.3 on the handoff model that the tree
now holds, and the gather and configuration models have not changed since
their runs. Covers were not recorded for the handoff runs with the training
mark. Before the mark, handoff (2,656,782 states) and handoff_pool (234,215
states) hit both.

===============  =========  ============  =======  ============================
Run              Result     States        Time     Covers hit
===============  =========  ============  =======  ============================
handoff          no error   3,490,296     57 s     not recorded
handoff_pool     no error   233,654       2 s      not recorded
handoff_reclaim  no error   750,003       7 s      not recorded
gather           no error   11,167        < 1 s    kept open response after a
                                                   rewrite
config           no error   4,634,415     37 s     second and held
                                                   configuration used
===============  =========  ============  =======  ============================

Every broken variant of ``make model-broken`` gives a counterexample, as the
following table shows. The two broken runs of the training rule are given
in section 9.

=====================  ==========================  ===========================
Run                    Broken rule                 Property failed
=====================  ==========================  ===========================
handoff_keep_open      Reclaim leaves other        writer window matches its
                       partitions' gates open      set
handoff_no_guard       Header of a readable        readable set never written
                       window opens the gate
handoff_late_open      No skip of partitions       no stuck window
                       already past the window
                       at reclaim
gather_no_recheck      No generation recheck       closed flag missing after
                                                   a reclaim (and, with that
                                                   check removed, kept
                                                   response carries another
                                                   cell)
gather_short_gen       One-bit reclaim counter     closed flag missing after
                       as generation               a reclaim
gather_no_guard        Cells written into a        readable set never written
                       readable set
config_decide_early    Pending configuration       window mixes configurations
                       applied before its window
config_replace_used    A new configuration         window mixes configurations
                       replaces the pending one
=====================  ==========================  ===========================

The configuration model also gives a counterexample with ``HEADER_DISTANCE =
2``, where a header has to reach the top only before the partition's gate two
windows later (section 6.6).

6 Decisions
===========

The datasheet was silent or wrong on the following points, and the models
pass with the rules given here. Items 6.1, 6.6 and 6.7 were found as
counterexamples of the datasheet's rules.

6.1 Late open of a window
-------------------------

When partition 1 is already at window 1 and partition 2 sends the first header
of window 0, set 0 is reclaimed for window 0 and waits for partition 1's gate
1, which never comes. The window stays filling until partition 1 sends its
next header, or forever if its engine stops. Rule: the top keeps the window of
the last header that each partition delivered since its reset, and a set
reclaimed for W marks as delivered empty the gate of every partition whose
last header is above W.

6.2 Open gates at reclaim
-------------------------

When a set is reclaimed, every gate of another partition that is open in it
is switched to discard. Its remaining cells are dropped uncounted, and its end
record delivers nothing. Without this rule the cells of window W are written
into window W+2 and named by its bitmap.

6.3 Header of a gate already delivered
--------------------------------------

A header whose gate is already delivered in a filling window (for example
after an ingest reset, or a repeated gate number) is discarded with its
packet, so that a delivered gate never reopens and readiness never goes back.

6.4 Partitions that are not live
--------------------------------

``stat_live`` low counts a gate as delivered only while it is low. A set
becomes readable in the cycle in which every live partition has delivered,
and a partition that comes back before that is awaited again. An ingest reset
clears the top's record of the partition's last header (rule 6.1).

6.5 Gather tables
-----------------

A cleared slot table entry or SRAM slot reads as no cell. The generation
carried by a request must not repeat during its flight, so the set's full
window number is carried and rechecked at the response. A narrower reclaim
counter must count more reclaims than can occur in 10 core cycles (one per
header, up to four headers a cycle), and a one-bit counter fails.

6.6 Moment of the configuration choice
--------------------------------------

A partition applies the pending configuration at the first header of window E
or later that its ingest side sees. Choosing it once the top has accepted the
gate's header would not depend on how far the ingest side runs ahead, but it
needs a round trip to the top that the partition's decision pipeline cannot
wait for.

The choice at the ingest side is safe only while the windows that a partition
chose before its bus showed a new pending configuration all lie below that
configuration's stamp. A header at the top before the partition starts its
gate two windows later is not enough. Partition 1 sees the headers of windows
1 and 2 while neither has reached the top and H is 0. A configuration then
arrives and is stamped E = 2, so partition 1 uses the active configuration
for window 2, and partition 0, which sees window 2 later, uses the new one.
Rule: a partition's header must reach the top, and the bus must have settled
after that, before the partition sees its next header. The model also fails
if the bus need not have settled. A full gate lasts 4,098 ns from its header
to the next one. Its header waits in the cell FIFO behind at most 27 entries
and reaches the top within 58 ns, and the stamp and the bus settle within 30
ns after that, so full gates meet the rule with at least 4,010 core cycles
to spare (functional specification, section 5.3). A gate that ends early can
break it, and the gate after it then keeps nothing under either
configuration (functional specification, section 2.4). The configuration
therefore puts no constraint on the engines' traffic.

6.7 Replacing a pending configuration
-------------------------------------

A partition may apply the pending configuration before its header reaches the
top, so the top cannot tell whether the pending one is in use. If a new
configuration replaces it, window E can keep the old pending configuration in
the partitions that passed it and get another in those that follow. Rule: a
pending configuration is never replaced. One that arrives while another is
pending is held at the top, and a later one replaces the held one. When the
pending configuration becomes active, the held one becomes pending with the
stamp H+2, where H includes the headers that completed the promotion.

6.8 Stamp after a core reset
----------------------------

A core reset sets H to 0, so a configuration that arrives before any header
is stamped E = 2. The first gate of every partition after the reset keeps
nothing, so the configuration that it uses does not matter.

The datasheet has since changed this case. A configuration that arrives
after a core reset and before any header becomes active at once, because a
stamp of E = 2 compared modulo 2^22 can lie far behind engines that were not
reset. The model still stamps E = 2 and does not cover the direct activation.

7 Testbench runs
================

Each counterexample becomes a testbench run with the stimulus below.
Partitions that take no part hold their ingest reset low, so their
``stat_live`` is low. Gate numbers are those of ``BITMAP_GATES = 8``.

============  ======================================  ==============================
Run           Stimulus                                Expected outcome
============  ======================================  ==============================
late-open     Partitions 0 and 3 in reset. Partition  Window 0 becomes readable
              1 sends the header of gate 5 and one    after partition 2's end, with
              kept cell. Then partition 2 sends gate  gate 1 empty. Four window
              2 complete.                             records are sent, and a
                                                      request for window 0, gate 2
                                                      is open.
keep-open     Partition 1 sends the header of gate 1  Partition 1's cells of gate 1
              and one word of a kept cell. Partition  are not stored, and every kept
              0 then sends the header of gate 8.      response of window 2 carries
              Partition 1 finishes gate 1, and all    window 2 data.
              partitions then send gates 8 to 11.
no-guard      Partition 1 alone sends the header of   Window 1 becomes readable with
              gate 5 and the first word of a kept     gate 1 empty. The repeated
              cell, then is reset and sends gate 5    gate 5 is discarded, set 1 is
              again complete.                         not written, and its records
                                                      and responses are unchanged.
reclaim       Window 0 readable with bin 5 of gate 0  Every response is either
              stored in slot 0. A request for window  closed with kept 0 and zero
              0, gate 0, bin 5 is accepted, and       data, or open with kept 1 and
              partition 0 sends the header of gate 8  window 0's words. With the
              with bin 5 kept, its arrival swept      header in flight, it is
              from 2 core cycles before to 12 after   closed.
              the request.
two-reclaims  As the reclaim run, with partition 1    The response is closed.
              sending the header of gate 17 (window
              4) right after gate 8, and partitions
              2 and 3 completing window 4 with gates
              18 and 19 within the request's flight.
cfg-early     After a core reset, configuration A     Gates 4 and 5 use the reset
              arrives on port 0 before any header.    configuration, and gates 8
              Partitions 0 and 1 then send gates 0    and 9 use A.
              and 1, 4 and 5, and 8 and 9.
cfg-hold      After a core reset, partition 1 sends   A is stamped E = 3 and B is
              gate 5. Configurations A and B arrive   held until C replaces it.
              on port 0, partition 1 sends gates 9    Gates 12 and 13 both use A. C
              and 13, and C arrives. Partition 0      becomes pending with E = 5
              then sends gates 8 and 12.              once gate 12 has reached the
                                                      top, and B is never used.
============  ======================================  ==============================

8 Early ends, wrap and skipped windows
======================================

Three cases of the partition lie outside the models above. An early end drops
only the bins of its own gate, so a kept bin 127 of the full gate before it is
still stored. The partition compares window numbers in the width of the top's,
which matters at ``BITMAP_GATES`` = 16 once the gate number wraps. A running
partition that skips a window stays on one configuration with the others only
through the engines' spread bound (functional specification, sections 2.4,
5.2 and 5.4). The following table gives what each model does with them.

==============  ================================  ================================
Case            Reference model                   Murphi models
==============  ================================  ================================
Early end       Takes complete gates only, each   The handoff model leaves out the
                training on its partition's last  cell FIFO, where the pending bin
                complete gate. A full gate's      is held, and the configuration
                bitmap never depends on the gate  model leaves out early ends.
                that follows it, as in the
                partition. An early end cannot
                be written in a case.
Window wrap     Fixes ``BITMAP_GATES`` at 8 and   The handoff and configuration
                takes the window as G div         models hold a few windows
                ``WINDOW_GATES`` without wrap. A  without wrap.
                case holds one configuration.
Skipped window  A case may leave out a gate of a  The handoff model lets a stream
                partition, and the next gate      skip windows but holds no
                then trains on the one before     configuration. The configuration
                the gap, as the design does. A    model's next header is always of
                case holds one configuration, so  the window after the last.
                no stamp can race the gap. The
                testbench refuses a case whose
                gates leave a gap.
==============  ================================  ================================

No model can express a skipped window together with a configuration change,
so the safety of a skipped window rests on the argument of the functional
specification (section 5.4) and has no model run. The early end is covered by
the testbench run ``early_end`` and the wrap by ``wrap`` at ``BITMAP_GATES``
= 16. An equivalence proof run at commit 194ddfa (release 1.3) showed that
the compare in the top's width leaves the partition's function at
``BITMAP_GATES`` = 8 as it was in release 1.1. That proof compared two
versions of the RTL and is not part of the current tree.

At ``BITMAP_GATES`` = 8 a gate that ends early, followed at once by the next
gate, brings its partition's next header to the top a few ns after the
window before it became readable (functional specification, section 7.4).
That header has no training data and takes only an empty set (section 9).
The handoff model has no time and leaves out the ``gth_win_*`` records, so
without the training rule it let such a header clear a readable set, and
its four properties held in that order as in any other. The fifth property
of section 9 catches it.

9 Headers without training data
===============================

The header of a gate without training data takes only an empty set
(functional specification, section 3.1), and both the handoff model and the
reference model hold this rule. The reference model's header action takes
the gate's training state, which it derives from whether the partition's
previous gate completed and whether the packet has payload. Its self-test
holds eight cases of the rule, and CI runs the self-test.

Each partition stream of the handoff model has a training flag. A full end
of gate sets it, and an early end with a zero end record between cells
clears it, as do both resets. Each header carries the flag as its mark, and
a gate without training data sends no cells. At the top such a header takes
its set only when the set is empty and is discarded otherwise, still
counting as its partition's last header. A reclaim for W delivers empty the
gate of every other partition whose last header is of W. A history flag
records whether a header without training data ever cleared a filling or
readable set, and the invariant "untrained header displaces no window"
holds it false. This is the fifth property, beside the four of section 2.1.

The first gate after a reset has no training data, so at three windows no
set that a header can reclaim ever holds a cell. The run ``handoff_reclaim``
therefore takes four windows at two partitions and two slots (section 5).
Three partitions at four windows passed once in 252 s with every cover hit,
too close to the five-minute limit to be part of the target.

The broken runs of the handoff model give the counterexamples in the
following table. ``make model`` runs the last two, and ``make
model-broken`` the first three. The figures were recorded for release 1.3
on four threads, on the model that the tree now holds.

==========================  ========  ===========  ======  ==================================
Run                         Result    States       Time    Broken rule
==========================  ========  ===========  ======  ==================================
handoff_keep_open           fails     184          < 1 s   As in section 5
handoff_no_guard            fails     56           < 1 s   As in section 5
handoff_late_open           fails     108          < 1 s   As in section 5
handoff_untrained_reclaim   fails     23           < 1 s   The rule of release 1.2: a header
                                                           without training data reclaims an
                                                           older set
handoff_no_passed           fails     3,837        < 1 s   A reclaim does not deliver the gate
                                                           of a discarded header
==========================  ========  ===========  ======  ==================================

In ``handoff_untrained_reclaim`` partition 1 ends its gate of window 0 early,
window 0 becomes readable, and the header of window 2 without training data
clears set 0. In ``handoff_no_passed`` partition 2's header of window 2 is
discarded while set 0 holds window 0, partition 1's header of window 2 then
takes the set, and set 0 stays filling window 2 for ever, because partition
2's gate is never delivered. That is the failing case of R22 in the
Njombe-RDC plan review.

The model leaves out the second gate of a partition in a window at
``BITMAP_GATES`` = 16, the window records and their lost form, the way the
partition forms the mark (the threshold unit's training flag and
header-only packets) and early ends that cut a cell in progress, which the
ingest reset covers at the top.
