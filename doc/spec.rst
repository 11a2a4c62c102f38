.. ===========================================================================
.. spec.rst  Functional specification of the corner-turn store
.. ===========================================================================

====================================
Njombe-RDC functional specification
====================================

1 Design overview and data flow
===============================

1.1 Function
------------

Njombe-RDC is the corner-turn store between four Doppler FFT engines and one
angle FFT engine of a radar receiver. Every range gate carries 128 Doppler
bins of 64 complex channel samples. The store keeps only the cells (one bin of
one gate, all 64 channels) that stand out of the noise, and lets the angle FFT
engine read them back across channels in 16-channel subarrays.

The design has four hardened ingest partitions ``rdc_ingest`` and a top level
``njombe_rdc``. Partition p takes the gates G with G mod 4 = p from engine p,
detects cells with a cell-averaging threshold trained on its previous gate,
and forwards the kept cells with a keep bitmap for each gate. The top level
allocates each kept cell a slot in the shared pool of one window, writes it
into one of two SRAM sets, and answers gather requests on the other set. The
ports and packets are given in the Njombe-RDC interface datasheet, sections 2
and 3.

1.2 Data flow
-------------

A beat passes through the stages in the following table. Each stage is
described in the chapter given in the last column.

=================  ============  ==========================================  =======
Stage              Clock         Function                                    Chapter
=================  ============  ==========================================  =======
Ingest port        clk_ingp      One 128-bit beat per cycle                  7
Detection          clk_ingp      Magnitude, bin sum, threshold, decision     2
Cell FIFO          clk_ingp to   Beats of a bin written as they arrive,      2
                   clk_core      committed only when the bin is kept
Core stream        clk_core      Header, cell words and end record           3
Pool and write     clk_core      Slot allocation, bank mapping, bitmaps      3, 4
Window records     clk_out       Stored bitmaps once a window is readable    3
Gather             clk_out       Slot lookup, four-bank read, response       4
=================  ============  ==========================================  =======

The decision for bin b can only be taken after its last beat, so the
partition writes every beat into its cell FIFO and commits the 16 beats of a
bin at once when the bin is kept. The beats of a rejected bin are released
without reaching the core domain.

1.3 Sizes
---------

The main sizes of the store are listed in the following table.

=============================  =============================================
Item                           Size
=============================  =============================================
Sample                         32 bits (I and Q, 16 bits each)
Word                           128 bits, four channels of one bin
Cell                           16 words, 2,048 bits
Gate                           128 cells, 2,049 beats with the header
SRAM                           fakeram_256x128, 256 rows of 128 bits
SRAM set                       8 SRAMs, 128 cells, 32 KiB
Store                          2 sets, 16 SRAMs, 64 KiB
Bitmap store                   ``BITMAP_GATES`` x 128 bits
Window                         ``WINDOW_GATES`` = ``BITMAP_GATES``/2 gates
=============================  =============================================

The reference model (``python3 model/rdc_model.py``) computes the results of
chapters 2 to 4 bit for bit, and writes the test cases under
``tests/cases``.

2 Detection arithmetic
======================

2.1 Magnitude and bin sum
-------------------------

Each sample gives the magnitude estimate m = max(\|I\|, \|Q\|) + (min(\|I\|,
\|Q\|) >> 1), with \|-32768\| taken as 32767 so that both absolute values fit
in 15 bits. The 64 estimates of a bin are added into its bin sum S. The
widths of the datapath follow from the largest values in the table below.

=======================  ==============================  =======================
Quantity                 Largest value                   Width
=======================  ==============================  =======================
I, Q                     -32,768 to 32,767               16 bits, signed
\|I\|, \|Q\|             32,767                          15 bits
m                        32,767 + 16,383 = 49,150        16 bits
S, 64 estimates          64 x 49,150 = 3,145,600         22 bits (< 4,194,304)
R, 24 bin sums           24 x 3,145,600 = 75,494,400     27 bits (< 134,217,728)
scale                    65,535 (15.9998)                16 bits, 12 fraction
scale x R                4,947,525,504,000               43 bits
(scale x R) >> 12        1,207,891,968                   31 bits
floor, threshold T       4,194,303                       22 bits
=======================  ==============================  =======================

Neither sum can overflow, so no saturation is needed before the threshold.

2.2 Training window
-------------------

The threshold of bin b is trained on the 128 bin sums of the previous gate
that the same partition completed. The training sum R(b) adds the sums of the
24 bins b-13 to b-2 and b+2 to b+13, taken modulo 128. Bin b itself and its
neighbours b-1 and b+1 are guard cells and are left out, so a target that
spreads into the adjacent bin does not raise its own threshold. The wrap at
the band edges is shown in the following table.

=======  =================================  ========================
Bin b    Training bins                      Guard cells
=======  =================================  ========================
0        2 to 13, 115 to 126                127, 0, 1
1        3 to 14, 116 to 127                0, 1, 2
64       51 to 62, 66 to 77                 63, 64, 65
126      0 to 11, 113 to 124                125, 126, 127
127      1 to 12, 114 to 125                126, 127, 0
=======  =================================  ========================

Each partition holds the 128 sums of its previous gate (2,816 bits). These
sums are replaced only by those of a gate that was completed with all 2,048
sample beats.

2.3 Threshold and decision
--------------------------

The threshold is T(b) = max(floor, (scale x R(b)) >> 12), and bin b is kept
when S(b) > T(b). A bin sum equal to its threshold is not kept. Because S is
below 2^22, the comparison only needs bits 21 to 0 of the shifted product and
one more bit that is set when any of bits 30 to 22 is set.

The scale is an unsigned fixed-point number with 4 integer and 12 fraction
bits. A threshold of α times the mean training bin sum needs a scale of
α x 4096 / 24, rounded as shown by the examples below.

==========  ==========  ==========
Target α    scale       Exact α
==========  ==========  ==========
3           16'h0200    3.000
4           16'h02AB    4.002
5           16'h0355    4.998
6           16'h0400    6.000
==========  ==========  ==========

The reset scale is 16'h02AB, which sets the threshold at four times the mean
training bin sum.

The floor keeps a quiet training gate from lowering the threshold to the noise
of single bins. Its reset value of 4,096 is a mean magnitude of 64 in every
sample of the bin.

A hand-worked case is used by the model's own checks. When every bin sum of
the previous gate is 1,000, R = 24,000 for every bin. With scale = 683 the
product is 16,392,000, which gives 4,001 after the shift. With floor = 0 the
bin sums 4,001 and 4,002 are rejected and kept respectively, and with the
reset floor of 4,096 the threshold is 4,096.

2.4 Gates without training
--------------------------

A gate keeps nothing when its partition has no training data. This is the
case for the first gate after a reset of the ingest domain or the core
domain, and for the first gate after a gate that ended early. The gate still
opens in its window and is delivered with an empty bitmap, provided that its
window holds the set (section 3.1).

The partition marks the header record of every gate with its training state
(interface datasheet, section 8). The mark is the training flag of the
threshold unit at the header beat, cleared for a packet that ends on its
header, and travels with the header through the cell FIFO.

An early end drops only the bins of its own gate. The keep decision of bin
127 of a full gate comes 6 ingest cycles after the bin's last beat, so a
gate that ends on its first to third payload beat right after a full gate
ends before that decision. Bin 127 is still kept or released by its own
decision and, when kept, is stored and named by the full gate's bitmap.

A gate that ends early forwards the kept bins whose keep decision came
before its end, and these take slots of the window although the gate's
bitmap names none of them. A bin takes a slot when the beat with
``ingp_last`` comes at least 5 ingest cycles after the bin's sixteenth beat,
and none when it comes sooner. The bin in progress takes no slot.

A packet that the partition discards, such as a gate header with the number
of another partition, leaves the training sums as they were. The next gate
of the partition then trains on the last gate that it completed before the
discarded packet.

3 Windows, sets and the shared cell pool
========================================

3.1 Windows and sets
--------------------

Gate G belongs to window W = G div ``WINDOW_GATES`` as gate G mod
``WINDOW_GATES`` of that window, and the window is stored in set W mod 2. The
first windows for ``BITMAP_GATES`` = 8 are listed below.

========  =========  ==========  =============================
Window    Set        Gates       Gate p of the window
========  =========  ==========  =============================
0         0          0 to 3      Gate p of partition p
1         1          4 to 7      Gate 4 + p of partition p
2         0          8 to 11     Gate 8 + p of partition p
========  =========  ==========  =============================

With ``BITMAP_GATES`` = 16 a window holds two consecutive gates of every
partition, and partition p supplies gates p and p + 4 of the window.

A set is filled with window W while the other set can be read with window W-1.
The window becomes readable when every gate of it has been delivered, and
stays readable until the first header of window W+2 with training data
reclaims the set. The events that move a set between the empty, filling and
readable states are listed in the Njombe-RDC interface datasheet, section
6.1.

A gate without training data keeps nothing, so it has no claim on a set. Its
header takes a set only when the set is empty. When the set holds an older
window, filling or readable, the header is discarded with its gate, as a
header whose set holds a newer window already is. Such a header still counts
for the configuration's stamp window (section 5.2), and still delivers its
partition's earlier gates empty. The top keeps its window as that
partition's last header, so a later header that takes the set for the
window delivers the discarded gate empty, and the window does not wait for
that partition's next header. At ``BITMAP_GATES`` = 16 this covers the
partition's gates of the window up to the discarded one.

A window whose every header is discarded in this way takes no set and sends
no records. Every partition's previous gate ended early, so the window kept
nothing, and the reader sees the records of W+1 and W+3 with none of W+2
between them. A header with training data reclaims a set that holds an
older window in any state, so a stuck partition, a late engine or a
partition that skips a window (section 5.4) cannot hold a set. Only gates
that keep nothing are discarded for want of training data.

3.2 Slot allocation
-------------------

A set holds 128 cell slots, and all of them belong to the window that fills
the set. A kept cell takes the next free slot when its first word reaches the
top, so a window of up to 128 kept cells loses none, however the cells are
spread over its gates. Cells that reach the top in the same core cycle are
ordered by partition number. Once the 128th slot is taken, every later cell
of the window is dropped, counted in the dropped count of its gate and
removed from that gate's stored bitmap.

Every slot has an entry in the slot owner table of the set, which holds a
valid bit and the gate within the window (2 bits for ``BITMAP_GATES`` = 8,
3 bits for 16). The table is cleared when the set is reclaimed.

3.3 Block allocation and the owner table
----------------------------------------

An earlier plan split the 128 slots into 32 blocks of four cells and gave
each gate whole blocks. A gate then wastes up to three slots in its last
block, and a window of fewer than 128 cells can lose cells. The example below
is a window whose four gates keep 120 cells in all.

======  ==========  ================  ================
Gate    Kept cells  Four-cell blocks  Slots, shared
======  ==========  ================  ================
0       33          9                 33
1       29          8                 29
2       29          8                 29
3       29          8                 29
Total   120         33 (32 exist)     120 (128 exist)
======  ==========  ================  ================

Blocks would lose one cell of this window although eight slots remain free.
The owner table stores each cell in its own slot, so the window loses nothing.

3.4 Slot lookup
---------------

A partition forwards its kept cells in ascending bin order, so the slots of
one gate are taken in ascending bin order too, even when the gates of a
window interleave. Once the pool is full every later cell is dropped, so the
stored bins of a gate are always its lowest kept bins. The slot of a stored
bin b of gate g is therefore found without a search by bin. The rank k is the
number of stored bins of gate g below b, and the cell is in the k-th slot
(counting from zero) that the owner table gives to gate g.

3.5 Window records
------------------

When a window becomes readable, the top sends one record for each gate with
the stored bitmap and the dropped count (8 bits, at most 128). The angle FFT
engine learns from these records which cells to read, so no request is spent
on a bin that was not stored.

The records read the bitmap store one output cycle apart, so a header with
training data that reclaims the set while they go out would leave the later
records with cleared bitmaps. Within the spread bound that header can come
so soon only from a partition that skipped the window after it (section
7.4). A flag set by the reclaim marks
every record read after it as lost. A lost record carries a zero bitmap and
the dropped count 255, which no gate reaches, and every later record of the
window is lost too. A record is therefore never sent with contents that its
window did not store.

4 Bank mapping and gather
=========================

4.1 Bank mapping
----------------

Word w = 4r + q of a cell carries channels 4w to 4w+3, with r the row and q
the quad of a 4 x 4 channel grid. The word is written into bank ((r + q) mod
4) + 4 (r div 2) of the set at row 2 x slot + (r mod 2). The banks of the 16
words are shown in the following table.

========  ========  ========  ========  ========  ==========
Row r     q = 0     q = 1     q = 2     q = 3     Bank row
========  ========  ========  ========  ========  ==========
0         0         1         2         3         2 x slot
1         1         2         3         0         2 x slot + 1
2         6         7         4         5         2 x slot
3         7         4         5         6         2 x slot + 1
========  ========  ========  ========  ========  ==========

Every bank holds exactly two words of each cell, in rows 2 x slot and
2 x slot + 1, so 128 slots fill the 256 rows. A row subarray (words 4r to
4r+3) lies in four distinct banks because q runs through all four values in
one half of the set. A column subarray (words q, q+4, q+8 and q+12) takes two
distinct banks from banks 0 to 3 (rows 0 and 1 give (r + q) mod 4 values
that differ by one) and two from banks 4 to 7 in the same way. Every request
therefore reads each of its four banks once, with no bank conflict.

4.2 Gather response
-------------------

A request carries the low four bits of the window number. The two sets hold
windows that differ by one, so at most one set can match. A request whose
window is not readable is answered closed whatever its gate and bin. A
request to a readable window with a gate number not below ``WINDOW_GATES``,
or with a bin that is not stored, is answered with kept low and zero data.
Otherwise lane j of the response carries word j of the subarray, in the order
given in the Njombe-RDC interface datasheet, section 5.3.

A set can be reclaimed while a request to it is in the pipeline. The
response stage checks the set again and answers such a request closed, so no
word of the next window is ever returned under the old window number.

4.3 Latency budget
------------------

The gather latency budget is 6 output cycles (12 core cycles) from the edge
that accepts a request to the response. The design uses ``GATHER_LATENCY`` =
5 output cycles (10 core cycles), which leaves one output cycle of margin.
Because ``clk_out`` is
``clk_core`` divided by two, every ``clk_out`` edge coincides with a core edge
and the request needs no synchronizer. The following table gives the work
done by each core edge, counted from the accepting edge.

=========  ==========  =====================================================
Core edge  Stage       Work
=========  ==========  =====================================================
0          accept      Request registered on edge k of ``clk_out``
1          decode      Window match and closed flag, gate check, stored
                       bitmap of the gate read
2          rank        Kept bit, count k of stored bins below the bin
3          count       Running count of the gate's slots in groups of 16
4          select      Group offsets added, slot with count k selected
5          address     Slot encoded, rows and enables of four banks
                       registered at the SRAM pins
6          read        SRAM read
7          capture     SRAM outputs registered
8          steer       Banks steered into lanes by orientation and index
9          check       Reclaim check, data forced to zero unless kept
10         respond     Response registered on edge k+5 of ``clk_out``
=========  ==========  =====================================================

5 Configuration
===============

5.1 Fields
----------

The configuration consists of the threshold scale (16 bits, 12 fraction bits)
and the threshold floor (22 bits). It is loaded by a configuration packet on
ingest port 0, whose format is given in the Njombe-RDC interface datasheet,
section 3.3. After a core reset both fields return to their reset values
(scale 16'h02AB and floor 4,096) in the top level and in every partition.

5.2 Application at a window boundary
------------------------------------

A window must be detected with one configuration in all four partitions,
although the engines start their gates up to ``SPREAD_MAX_NS`` apart. The top
therefore stamps a new configuration with the effective window E = H + 2,
where H is the highest window of any header delivered so far. A partition can
already have started window H + 1 when the stamp is made, which E leaves
out.

A partition chooses the configuration of a gate when its ingest side sees
the gate's header, from its own copy of the configuration bus. The choice
can race a stamp only when the partition's previous gate ended early,
because a full gate's header reaches the top, and every stamp that left it
out reaches the partition, long before the next header (section 5.3). The
gate after an early end has no training data and keeps nothing under either
configuration (section 2.4), so no stored result depends on its choice. A
gate that keeps cells follows a full gate of its partition. The
configuration therefore needs no rule on the engines' traffic beyond the
spread bound of section 7.4, which also covers a partition that skips a
window (section 5.4).

Each partition applies the pending configuration at its first header of
window E or later. The pending configuration becomes the active one when
every live partition has delivered such a header. Window numbers are
``GATE_BITS`` - log2(``WINDOW_GATES``) bits wide (22 bits for
``BITMAP_GATES`` = 8, 21 bits for 16) and are compared modulo their range,
in the top and in the partitions alike. A partition compares the window of
its header with E in that width, from the low bits of ``cfg_next_window``,
so a stamp whose E has wrapped past zero is not taken as due early. The
following example shows the sequence.

=====================================  ==========================================
Event                                  Result
=====================================  ==========================================
Configuration reaches the top, H = 6   Pending, E = 8
Partitions start gates of window 7     Old configuration used
Partition 2 starts window 8            Partition 2 uses the new configuration
Last live partition starts window 8    New configuration becomes active
=====================================  ==========================================

A pending configuration is never replaced, because a partition may already
have applied it before its header reaches the top. A second configuration
that arrives while one is pending is held, a third replaces the held one, and
the held one is stamped when the pending one becomes active. A configuration
that arrives after a core reset and before any header becomes active at once,
since no window is known to stamp against and the first gate of every
partition after the reset keeps nothing. The ``cfg_*`` bus changes at most
once in 16 core cycles, so a partition always sees a stable bus two ingest
cycles after the toggle.

5.3 Handoff timing
------------------

The latest that a header reaches the top is right after a full gate, behind
the entries of that gate's bin 127, whose keep decision is still in flight.
The following table builds up that path from the ingest edge that accepts
the header, at the nominal periods of 2 ns for ``clk_ingp`` and 1 ns for
``clk_core``. The header reaches the top in the cycle in which the write
crossbar passes it to the window state and the configuration (``head_valid``).

==================================================  ==========  ==========
Step after the header is accepted                   Cycles      Time (ns)
==================================================  ==========  ==========
Header written into the cell FIFO                   1 ingest    2
Keep decision of bin 127 of the full gate           4 ingest    8
Visible pointer over the 16 entries of bin 127      16 ingest   32
Visible pointer over the header                     1 ingest    2
First core edge after the visible pointer           1 core      1
Second synchronizer stage                           1 core      1
Fetch, output queue, top's buffer, control grant    4 core      4
Waits at the write crossbar (section 7.3)           8 core      8
Total, header at the top                                        58
==================================================  ==========  ==========

The header waits in the cell FIFO behind at most 27 entries, because the
occupancy of the FIFO, the header included, stays at or below 28 of its 32
entries (section 7.3). Without waits at the crossbar the header reaches the
top within 50 ns of its acceptance. A configuration record takes a header's
path to the top, within 58 ns of its payload beat, and is stamped four core
cycles later.

The highest window H takes a header four core cycles after it reaches the
top, so the last stamp that leaves the header out writes the pending
configuration in the fourth cycle. The bus copies it in the next cycle, or
up to 15 cycles later when the bus changed just before, since the bus
changes at most once in 16 core cycles. The partition samples
``cfg_toggle`` on its next ingest edge, passes it through the second
synchronizer stage, sees the change and raises its capture strobe, and
takes the bus on the fourth ingest edge after the first sample. The next
table adds these steps from the header's cycle at the top.

==================================================  ==========  ==========
Step after the header reaches the top               Cycles      Time (ns)
==================================================  ==========  ==========
Highest window updated, last stamp written          4 core      4
Bus copy, with the 16-cycle spacing                 16 core     16
First ingest edge that samples ``cfg_toggle``       1 ingest    2
Synchronizer, toggle change, strobe, capture        4 ingest    8
Total, stamp and bus settled                                    30
==================================================  ==========  ==========

A header accepted on the capture edge or later sees the new bus. Counted
from the cycle in which the top takes the header's record from the
partition, the control grant adds 1 core cycle, and up to 7 more behind the
end records and headers of the other partitions, which gives at most 38 ns.

A partition therefore holds every stamp that left out a header at most 88 ns
(44 ingest cycles) after it accepted that header. A full gate's last beat is
accepted 2,048 ingest cycles (4,096 ns) after its header, so the header
reached the top at least 4,038 core cycles before the last beat, and the
next header finds the bus settled with at least 4,010 core cycles to spare.
A header can see the bus unsettled only when the partition's previous gate
ended within its first 42 payload beats.

5.4 Partition that skips a window
---------------------------------

A running partition skips window W - 1 when it discards a gate packet with
another partition's number in place of its own gate of W - 1 and then starts
its gate of W at once. Its gate of W keeps cells trained on its gate of
W - 2 (section 2.4), while its last header at the top is of window W - 2.
A stamp made before any header of window W - 1 has reached the top gives
E = W and can race the partition's header of W.

The spread bound of the engines prevents this while another partition q
delivers a full gate of window W - 1 and starts its gate of W within the
spread s. The header of q's gate of W - 1 is accepted at least 4,098 ns
before q's gate of W, and so at least 4,098 - s ns before the skipping
partition's header of W. That header reaches the top within 58 ns, every
later stamp has E >= W + 1, and an earlier stamp reaches the skipping
partition's bus within 30 ns after it (section 5.3). Both partitions then
see the same configuration for W when

   s + 58 + 30 <= 4,098, so s <= 4,010 ns.

The design's bound ``rdc_pkg::SPREAD_MAX_NS`` = 1,900 ns meets this with
2,110 ns to spare. At ``BITMAP_GATES`` = 16 a partition skips a window only
by discarding both of its gates of it, and q's gate of W - 1 is the second
of its two, so the same bound holds. Two partitions that skip the same
window while no partition delivers a full gate of it are not covered. Both
keep cells in window W, and a stamp that falls between their headers of W
gives them different configurations.

6 Resets
========

Each of the five resets can be asserted alone and at any time. The pin reset
is asynchronous and each clock domain releases its own synchronized copy. The
outcome at the ports is fixed by the Njombe-RDC interface datasheet, section
7, and the effect on the stored data is given below.

At the top, the core logic takes the synchronized core reset two core cycles
after the gather port's ready register does. ``gth_req_ready`` therefore falls
before the request pipeline is cleared, whatever the phase of ``clk_out``, and
rises only after the pipeline has left reset. The ready register is a clk_out
flop, so the port's output budget is met from its own clock.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset alone
     - Partition and detection
     - Stored windows
     - Gather and configuration
   * - ``rst_ingp_n``
     - The packet in progress and the cell FIFO of partition p are dropped.
       The training sums are lost, so the next gate of p keeps nothing.
       Input is discarded up to the next header.
     - The open gate of p is delivered with an empty bitmap, so its window
       still becomes readable. Cells of that gate already stored keep their
       slots until the set is reclaimed but are no longer readable.
     - Unaffected. Partition p reloads the active and pending configuration
       from the top before ``ingp_ready`` rises.
   * - ``rst_core_n``
     - Every partition drops its packet in progress and FIFO contents, loses
       its training sums and discards input up to the next header. The first
       gate of every partition after the reset keeps nothing.
     - Both sets become empty. Windows are taken again from the gate numbers
       in the headers, so partitions that resume in different windows are
       stored correctly.
     - Every request is closed until a window is readable. A request whose
       response falls due after the output domain's reset has acted gets no
       response. The configuration returns to its reset values everywhere.

A partition that is not live (``stat_live`` low) is counted as having
delivered every open or missing gate of a filling window, so a window never
waits for a partition held in reset. After an ingest reset its missing gates
count as delivered until a header of it reaches the top while it is live
again, because the reset can drop from the partition's FIFO a header that the
port had accepted, and a header already on its way out of the partition
reaches the top while ``stat_live`` is still low. When the core reset and an ingest reset
overlap, the outcome is that of the core reset.

6.1 Delay budget of the raw resets
----------------------------------

A raw reset is read only by the synchronizer of its own domain, whose stages
it clears synchronously, because the kit's scan flops have no asynchronous
clear. Its arrival against the clock does not matter, so only its delay from
the top's pin to the D pins of the synchronizer is bounded. That delay is
held within one period of the clock that samples the reset. The reset is
then sampled at the latest on the second edge after the pin changes, and a
pulse of the minimum width (Njombe-RDC interface datasheet, section 7) still
spans at least two periods at every stage.

The budget is split between the levels as in the following table.

==========================  ==========  ==========  ================  ==============
Reset and synchronizer      Sampling    Total (ps)  Top, pin to       Partition, pin
                            clock                   partition (ps)    to stages (ps)
==========================  ==========  ==========  ================  ==============
rst_ingp_n, u_rs_ing        clk_ingp    2,000       1,800             200
rst_core_n, u_rs_core       clk_core    1,000       800               200
rst_core_n, top's own       clk_core    1,000       1,000             -
==========================  ==========  ==========  ================  ==============

The partition's 200 ps covers its input buffer and the gate ahead of each
stage, which took 112 ps (rst_ing_n) and 118 ps (rst_core_n) with setup at
SS in the routed partition of commit 6b112f0. The top's part carries the reset
along the strip from the west edge to the partition's pin, up to some 650 um
for P3.

Each level bounds its own part with ``set_max_delay -ignore_clock_latency``
and cuts the hold check. The partition's timing views carry no check on the
raw resets. The view writer would turn the partition's part into a setup arc
against the partition's clock pin, net of its own clock tree, so the top's
part would change whenever that tree does. The top therefore times its part
alone against its own bound, and the flat timing across the hierarchy times
the whole path against the sum of the two.

7 Throughput and the window read budget
=======================================

7.1 Ingest and gather rates
---------------------------

``ingp_ready`` is never lowered for the read side, so every engine streams
at one beat per ingest cycle. A gate of 2,049 beats then takes 2,049
x 2 ns = 4,098 ns. The gather port accepts one request per output cycle,
returning four words (512 bits) every 2 ns. The figures measured by the
testbench are defined in the following table.

===========================  ===========================================  ========  ========
Figure                       Definition                                   Design    Goal
===========================  ===========================================  ========  ========
ingest_accept_pct            Beats accepted in the cycle offered, per     100       >= 100
                             beats offered, in percent
gather_rate_pct              Requests accepted in the cycle offered, per  100       >= 100
                             requests offered, in percent
max_gather_latency_cycles    Output cycles from request to response       5         <= 6
window_read_pct              Full read time per window span, in percent   <= 49.98  <= 50
===========================  ===========================================  ========  ========

7.2 Window read
---------------

A full read of a window requests every stored cell in all four rows and all
four columns, which is 128 x 8 = 1,024 requests. Issued back to back, they
take 1,024 x 2 ns = 2,048 ns. The window span is the time from the first
beat of the window's earliest gate to the last beat of its latest gate,
(``WINDOW_GATES``/4) x 4,098 ns plus the spread s of the engines' gate
starts. The figure is

   window_read_pct = 100 x 2,048 ns / ((``WINDOW_GATES``/4) x 4,098 ns + s)

and its values for a few spreads are shown below.

================  ============  ==========  ================
BITMAP_GATES      Spread s      Span        window_read_pct
================  ============  ==========  ================
8                 0 ns          4,098 ns    49.98
8                 1,000 ns      5,098 ns    40.17
8                 1,900 ns      5,998 ns    34.14
16                0 ns          8,196 ns    24.99
================  ============  ==========  ================

7.3 Write crossbar under bank collisions
----------------------------------------

Each partition delivers at most one word per ingest cycle, which is one word
every two core cycles, and every word of a stored cell needs one write on its
bank. A bank pair takes one write per core cycle. When several partitions
need the same bank in a cycle, the bank grants them in round robin, so a
waiting partition is granted within four cycles. Slot allocation holds the
first word of a cell for two core cycles. Header and end records take one
control grant per core cycle, also in round robin, and leave the crossbar a
cycle after their grant.

Every bank takes two words of each cell, as the following table shows.
Words one or two apart never share a bank, also across a cell boundary.

=======  ============  ==============
Bank     Words         Words apart
=======  ============  ==============
0        0 and 7       7
1        1 and 4       3
2        2 and 5       3
3        3 and 6       3
4        10 and 13     3
5        11 and 14     3
6        8 and 15      7
7        9 and 12      3
=======  ============  ==============

Two partitions can meet on a bank only when the word indices that they offer
in a core cycle differ by 0, 3, 7, 9 or 13, modulo 16. Equal indices meet on
all 16 words of a cell, the other differences on 6 or 2 of them. The worst
alignment is therefore four partitions that start their gates in the same
ingest cycle, with their ingest clocks in phase and the same bins kept. The
crossbar then sees four equal word streams, and every word meets the other
three on one bank. This lasts while the window's pool has free slots, which
is 32 cells of each partition when all four are aligned, but the bound below
holds for a stretch of any length.

In that case the four first words of a cell are allocated together and then
take their bank one after another, so the last of them is written 5 core
cycles after it reached the crossbar. The partitions then go on one core
cycle apart, and each next word arrives two cycles after the one before, so
no later word of the cell waits longer. At a gate boundary where both gates
keep their edge bins, the four end records and then the four headers wait
for their control grants before the first words are allocated, and the last
of these words is written 8 core cycles after it arrived. A partition that
has fallen behind is served at up to one word per core cycle. When all four
are behind and aligned, each one passes a cell in 20 core cycles (0.8 word
per core cycle, 3.2 words in all) against the 0.5 word per core cycle that it
is offered. A backlog therefore drains, and the waits do not add up over a
long stretch.

These figures come from a cycle model of the arbitration (``python3
model/rdc_model.py crossbar``). It tries every start of three partitions
within one cell time (32 core cycles) of the fourth, both inside a gate and
at a gate boundary, and every state of the bank pointers with all four
aligned, and finds no alignment worse than the one above. The model takes
exactly two core cycles per word. Ingest clocks that drift against the core
clock are covered by the ``ratio`` run instead.

A word entry of the partition FIFO becomes visible to the core 22 ingest
cycles after it is written. The keep decision of a bin comes 6 ingest cycles
after its sixteenth word, and the visible pointer then moves one entry per
ingest cycle over the bin's 16 entries. The two-stage synchronizer and the
read take 3 more core cycles. A wait of w core cycles at the crossbar delays
the FIFO's reads by at most w core cycles, in which at most w/2 more entries
are written (rounded up). The occupancy is built up in the following table,
whose measured column is the high-water mark of the FIFO's simulation check.

==============================================  ==========  ==========
Item                                            Derived     Measured
==============================================  ==========  ==========
Keep decision and visible pointer               22
Synchronizer and read, 3 core cycles            2
Occupancy without bank collisions               24          23
Wait at a gate boundary, 8 core cycles          4
Occupancy with aligned collisions               28          25
FIFO depth                                      32
Margin                                          4           7
==============================================  ==========  ==========

Because the ingest side never stalls, a FIFO that overflowed would lose words
silently, so the margin must stay positive. The ``dense`` run drives the
aligned case at full rate. After a core reset and one gate that trains, the
four ports start two gates in the same ingest cycle with valid held high.
Window 1 stores bins 96 to 127 of every gate, so the end records follow
words that wait for their banks, and window 2 keeps every bin, so the gate
boundary meets collisions on both sides. The run checks that every port took
a beat in every ingest cycle and that no ``ingp_ready`` fell, and reads every
stored cell back in all eight subarrays.

7.4 Bound on the spread of gate starts
--------------------------------------

A full read must end before its window is reclaimed. Let the earliest engine
start its gate of window W at time 0 and the latest at time s. Window W
becomes readable one delivery allowance D after the latest engine's last
beat of W, at s + 4,098 ns + D. Its set is reclaimed by the earliest engine's
header of window W+2, at 2 x 4,098 ns. The last request must be accepted and
answered (10 ns) before then, which gives

   s + 4,098 + D + 2,048 + 10 <= 8,196, so s <= 2,040 - D (in ns).

The delivery allowance is built up as follows.

==================================================  ==========
Step after the last beat of the window              Allowance
==================================================  ==========
Sum and decision of bin 127                         10 ns
Cell FIFO crossing into the core domain             10 ns
Last cells of four partitions                       64 ns
End records and window state                        8 ns
Four window records on ``gth_win_*``                8 ns
Total D                                             100 ns
==================================================  ==========

The first three lines are an allowance, and the derivation of section 7.3
bounds them. The FIFO entry of the last beat of a gate is written one ingest
cycle after the beat and shown to the core 22 ingest cycles later (46 ns in
all). The synchronizer and the read add 3 core cycles, and no word waits more
than 8 core cycles at the write crossbar, whatever the alignment of the
partitions. The last word of a window is therefore written within 57 ns of
its beat, inside the 84 ns of those lines. A window that becomes readable at
a header, at a fall of ``stat_live`` or at a reclaim sends its records within
100 ns of that header's acceptance or of ``ingp_ready`` falling.

With D = 100 ns the spread may reach 1,940 ns. The design uses
``rdc_pkg::SPREAD_MAX_NS`` = 1,900 ns, which leaves the margin shown below.
The delay of the W+2 header through its partition postpones the reclaim and
is not counted, so it adds to the margin.

===========================================  ==========
Item                                         Time
===========================================  ==========
Time from first header of W to that of W+2   8,196 ns
Gate time of the latest engine               4,098 ns
Spread at the bound                          1,900 ns
Delivery allowance D                         100 ns
Time left for reading                        2,098 ns
Full read and last response                  2,058 ns
Margin                                       40 ns
===========================================  ==========

With ``BITMAP_GATES`` = 16 the same derivation gives s <= 2 x 4,098 - 2,058 -
100 = 6,038 ns, so the 1,900 ns bound holds for both depths.

The derivation places the reclaim one full gate time after the earliest
engine's start of W+1. Only a header with training data reclaims a set that
holds an older window (section 3.1), and this keeps the derivation true
whichever gates end early. Let L be the last beat of W, from the latest
engine. The first header of W+2 with training data comes from a partition
whose gate of W+1 before it was full (at ``BITMAP_GATES`` = 16, its second
gate of W+1). That partition started W+1 within s of every other engine,
and each engine starts W+1 after its last beat of W, so the partition
started W+1 no sooner than L - s and its header of W+2 follows L by at least
4,098 - s ns. A full read needs D + 2,058 = 2,158 ns after L, which again
gives s <= 1,940 ns. A gate of W or W+1 that ends early therefore shortens
no read within the bound. The header after a short gate of W+1 has no
training data and does not reclaim the set.

A partition that skips W+1 (section 5.4) has training data in W+2 from its
gate of W, and its header of W+2 is held only by the spread of the starts of
W+2. The other engines start W+2 no sooner than L - s + 4,098 when their
gates of W+1 are full, so the skipping partition's header of W+2 follows L
by at least 4,098 - 2s ns, 298 ns at the bound, and sooner still when the
other engines' gates of W+1 end early. A full read of W then needs the
engines to keep the 2,158 ns themselves. A sooner header still reclaims the
set. It sends W's later records as lost (section 3.5), answers
every later request for W closed and, beyond the spread bound, can discard a
gate of W still open in another partition.

The configuration choice of section 5.2 does not depend on any of this,
because the gate after an early end keeps nothing under either
configuration.

8 Release history
=================

The releases of the block are listed in the following table. Each release
replaces the one before it in the SoC on the same outline and pins. The
figures column names the commit whose clean checkout gave the release's
figures, and the documents column the commit that holds its documents.
Findings are named as in the Njombe-RDC plan review.

=======  ===============================================  ==========  ==========
Release  Change                                           Figures     Documents
=======  ===============================================  ==========  ==========
1.0      First release of both levels, on the RTL frozen  f70c1da     d3262e9
         at commit ffb7454
1.1      No change of function. The top's register tree   6266ff3     c247bc1
         is built by script, the partition's clock gates
         are sized to their loads, and each raw reset
         has one budget across both levels
1.2      An early end drops only the bins of its own      5f7166f     75af7e9
         gate (R16), and the partition compares window
         numbers in the top's width (R17). Functional
         ECO of the partition's layout of release 1.1,
         top layout unchanged
1.3      A gate without training data never displaces a   194ddfa     aab126c
         window, and window records read after a
         reclaim are sent as lost (K8). Functional ECO
         of both levels on the layouts of release 1.1
2.0      Respin with the function of release 1.3 in the   142f717     486e183
         RTL. Both levels are implemented from the RTL
         by the release flow on the outline, pins, pin
         order, floorplan, power grid and clock
         structure of release 1.3. No change of function
2.1      No change of RTL or layout. The drop-in check    4351f8d     7ecca1d
         starts from release 1.3's placed layout, the
         design runs carry the sequences of releases 1.2
         and 1.3 but four runs of their own (R29 to
         R33), and the release is signed off with the
         release bars
2.2      A pending configuration is kept when a second    c8700d4     14d1983
         follows at once, a window reclaimed before its
         first record sends none, and a header cut by an
         ingest reset no longer holds its window. The
         ingest port budgets count from the mean clock
         arrival at the ingest flops. The top is laid
         out again; the partition's layout is unchanged
=======  ===============================================  ==========  ==========

Releases 1.2 and 1.3 left the RTL of release 1.1 in place and
held their changes beside it, and their layouts were changed by script on
the layouts of release 1.1. From release 2.0 on the RTL holds the function
of every release before it.
