.. ===========================================================================
.. interface.rst  Ports, packets, registers and ordering rules
.. ===========================================================================

==============================
Njombe-RDC interface datasheet
==============================

1 Overview
==========

Njombe-RDC stores the kept cells of a range-Doppler map between four Doppler
FFT engines and one angle FFT engine. Engine p (p = 0..3) streams range gates
4n+p into ingest partition p. A partition detects cells with a cell-averaging
threshold, and forwards the kept bins and a keep bitmap for each gate to the
top level. The top writes the kept cells of one window into one SRAM set while
the angle FFT engine gathers 16-channel subarrays of the previous window from
the other set.

The parameter ``BITMAP_GATES`` (8 or 16, default 8) sets the bitmap store of
both sets. A window holds ``WINDOW_GATES = BITMAP_GATES/2`` consecutive range
gates. Every figure below is for ``BITMAP_GATES = 8`` unless a formula is
given.

2 Top-level ports
=================

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the following table. Every
reset is active low, asynchronous at the pin and synchronized inside the
block.

=================  =====  =======  ===========================================
Port               Dir    Width    Function
=================  =====  =======  ===========================================
clk_core           in     1        Core clock, 1.0 GHz
clk_ing0..3        in     1        Ingest clock of engine p, 500 MHz
rst_core_n         in     1        Reset of the core and output domains
rst_ing0_n..3      in     1        Reset of ingest domain p
clk_out            out    1        Output clock, clk_core divided by two
scan_en            in     1        Scan shift enable
test_mode          in     1        Test mode: clk_out taken from clk_core
scan_in            in     20       Scan chain inputs
scan_out           out    20       Scan chain outputs
=================  =====  =======  ===========================================

Chains 0 to 3 are the top level's own. Chains 4+4p to 7+4p pass through
partition p. The RTL drives ``scan_out`` low, and the layout stitches the
chains.

While ``scan_en`` is high, every clock gate of both levels passes its clock
whatever its enable, so every flop takes every edge of its clock. The flops
behind the gates then load whatever their inputs hold, so the ports carry no
meaning, and every domain must be reset before the block is used again.

2.2 Ingest ports
----------------

Each ingest port p is a valid/ready port on ``clk_ingp``. A beat is
transferred on a rising edge where both ``ingp_valid`` and ``ingp_ready`` are
high.

=================  =====  =======  ===========================================
Port               Dir    Width    Function
=================  =====  =======  ===========================================
ingp_valid         in     1        Beat valid
ingp_ready         out    1        Beat accepted
ingp_data          in     128      Header, sample or configuration beat
ingp_last          in     1        Last beat of a packet
=================  =====  =======  ===========================================

``ingp_ready`` is high on every cycle in which ingest domain p and the core
domain are both out of reset and the partition holds a configuration (section
6). It is never lowered for the read side.

2.3 Gather ports
----------------

The gather ports are on ``clk_out``. A request is accepted on a rising edge of
``clk_out`` where ``gth_req_valid`` and ``gth_req_ready`` are high.

==================  =====  =======  ==========================================
Port                Dir    Width    Function
==================  =====  =======  ==========================================
gth_req_valid       in     1        Request valid
gth_req_ready       out    1        Request accepted
gth_req_window      in     4        Window number, low four bits
gth_req_gate        in     3        Gate within the window
gth_req_bin         in     7        Doppler bin
gth_req_orient      in     1        0: row subarray, 1: column subarray
gth_req_index       in     2        Row r or column q of the subarray
gth_rsp_valid       out    1        Response valid
gth_rsp_kept        out    1        The bin was kept and is stored
gth_rsp_closed      out    1        The window was not readable
gth_rsp_window      out    4        Window number of the request
gth_rsp_data        out    512      Four 128-bit words, lane j in [128j+127:128j]
gth_win_valid       out    1        Window record valid
gth_win_last        out    1        Last record of the window
gth_win_window      out    4        Window number, low four bits
gth_win_gate        out    3        Gate within the window
gth_win_bitmap      out    128      Stored bitmap of the gate, bit b for bin b
gth_win_dropped     out    8        Kept cells of the gate that were not stored,
                                     255 for a lost record (section 6.1)
==================  =====  =======  ==========================================

``gth_req_ready`` is high whenever the core and output domains are out of
reset. Responses come back in request order, each exactly ``GATHER_LATENCY``
output cycles after its request was accepted (section 5.3).

3 Ingest packets
================

3.1 Beat format
---------------

A packet is a header beat followed by payload beats. ``ingp_last`` marks the
final beat. The header's type field selects the packet format.

==========  ===========  =====================================================
Bits        Field        Meaning
==========  ===========  =====================================================
[127:124]   type         4'h1 gate packet, 4'h2 configuration packet
[123:24]    reserved     Ignored
[23:0]      gate         Range gate number G (gate packets only)
==========  ===========  =====================================================

A packet of any other type is discarded up to and including its last beat.

3.2 Gate packet
---------------

A gate packet carries one range gate: the header, then 2,048 sample beats,
16 for each of the 128 Doppler bins in ascending order. Beat 16b+k of the
payload holds channels 4k to 4k+3 of bin b. The sample of channel 4k+i is in
bits [32i+31:32i], with I in the low half and Q in the high half, each a
signed 16-bit value. ``ingp_last`` must be high on the 2,048th sample beat.

Partition p takes only gate numbers with G mod 4 = p. A header with another
gate number is discarded with its packet. A packet whose ``ingp_last`` comes
before the 2,048th sample beat ends the gate early, and that gate is delivered
with an empty bitmap. An early end drops only the bins of its own gate, so a
kept bin 127 of the gate before it is stored however soon the early end
follows. Beats after the 2,048th sample beat are discarded up to the next
``ingp_last``.

The window of gate G is W = G div ``WINDOW_GATES``, the gate within the window
is G mod ``WINDOW_GATES``, and the window is stored in SRAM set W mod 2.

3.3 Configuration packet
------------------------

A configuration packet is accepted on ingest port 0 only. It has a header and
at least one payload beat. The first payload beat holds the fields below, and
any further payload beats are ignored. Other bits of the first payload beat
are ignored. A configuration packet on ports 1 to 3 is discarded.

==========  ===========  =====================================================
Bits        Field        Meaning
==========  ===========  =====================================================
[15:0]      scale        Threshold scale, unsigned, 12 fraction bits
[53:32]     floor        Threshold floor, unsigned 22-bit bin sum
==========  ===========  =====================================================

4 Detection
===========

4.1 Bin sum
-----------

Each sample contributes the magnitude estimate m = max(\|I\|, \|Q\|) +
(min(\|I\|, \|Q\|) >> 1), where \|-32768\| is taken as 32767. The 64
estimates of bin b in gate g are added into the 22-bit bin sum S(g, b), which
cannot overflow.

4.2 Threshold and decision
--------------------------

The threshold of bin b is trained on the previous gate that the same partition
completed: T(b) = max(floor, (scale x R(b)) >> 12), where R(b) is the sum of
S(g', b') over the 24 training bins b' = b-13 .. b-2 and b+2 .. b+13, taken
modulo 128. Bin b is kept when S(g, b) > T(b). The first gate after a reset of
the ingest domain or the core domain, and the first gate after a gate that
ended early, has no training data and keeps nothing.

The reset values are scale = 16'h02AB and floor = 22'd4096.

5 Storage and gather
====================

5.1 Shared cell pool
--------------------

A window owns the 128 cell slots of its SRAM set. A kept cell takes the next
free slot when its first word reaches the top, in order of arrival. Cells that
arrive in the same core cycle are ordered by partition number. When all 128
slots are taken, further kept cells of the window are dropped and counted in
``gth_win_dropped`` of their gate, and their bits are removed from the stored
bitmap. The stored bitmap of a gate therefore names exactly its stored cells.
Which gate loses cells in an over-full window depends on arrival order, and
that order is free. A window of at most 128 kept cells loses none.

5.2 Bank mapping
----------------

A cell holds 16 words of 128 bits. Word w = 4r+q (row r, quad q, each 0..3)
carries channels 4w to 4w+3, which are sample beat w of the bin. The word is
written into bank ((r+q) mod 4) + 4 (r div 2) of the set, at bank row
2 x slot + (r mod 2).

5.3 Gather request
------------------

A request names the window, the gate within it, the bin and the subarray. A
row subarray (orientation 0, index r) is words 4r .. 4r+3, and a column
subarray (orientation 1, index q) is words q, q+4, q+8 and q+12. Lane j of
``gth_rsp_data`` is word j of the subarray. Both kinds fall into four distinct
banks, so every request completes without a bank conflict.

The response has the following outcome.

=============================================  ======  ======  ==============
Case                                           closed  kept    data
=============================================  ======  ======  ==============
Window not readable, or reclaimed in flight    1       0       zero
Window readable, bin stored                    0       1       the subarray
Window readable, bin not stored                0       0       zero
Window readable, gate not below                0       0       zero
``WINDOW_GATES``
=============================================  ======  ======  ==============

The first row that matches decides the outcome. While ``gth_rsp_valid`` is
low, ``gth_rsp_data`` holds its last value and carries no meaning, and so do
``gth_win_bitmap`` and ``gth_win_dropped`` while ``gth_win_valid`` is low.

``GATHER_LATENCY`` is 5 output cycles: a request accepted on edge k of
``clk_out`` has its response on the outputs after edge k+5.

6 Windows and configuration
===========================

6.1 Window states
-----------------

Each SRAM set is empty, filling window W, or readable with window W. The top
level takes the following actions on each event of a partition's stream.

==============================================  ==============================
Event                                           Action
==============================================  ==============================
Header of gate G, set holds W                   Gate opens in W
Header of gate G, set empty                     Set reclaimed for W: slots,
                                                bitmaps and counts cleared
Header of gate G with training data, set        Set reclaimed for W
holds W-2 or older
Header of gate G without training data, set     Gate discarded
holds W-2 or older
Header of gate G, set holds W+2 or newer, or    Gate discarded, its cells
W is already readable                           dropped uncounted
Header of gate G from partition p               Every earlier gate of p in a
                                                filling window is delivered
                                                empty, whether it is open or
                                                was never opened
Header of a gate already delivered in a         Gate discarded
filling window
Set reclaimed for W                             Gates of other windows still
                                                open in the set are switched
                                                to discard. The gate of every
                                                partition whose last header
                                                is above W is delivered
                                                empty, and so is the gate of
                                                every partition whose header
                                                of W was discarded
End of gate G                                   Gate delivered with its bitmap
Partition p not live (``stat_live`` low)        Every open or missing gate of
                                                p counts as delivered while
                                                ``stat_live`` stays low
Partition p live again, with no header since    Every missing gate of p
its ``stat_live`` fell, other than headers      counts as delivered until a
that reached the top while it was low           header of p reaches the top
                                                while p is live
All gates of W delivered                        W readable, records sent
Set reclaimed while its records go out          Later records sent as lost
==============================================  ==============================

Each header record carries a training mark (section 8). A gate without
training data keeps nothing (section 4.2), so its header never displaces an
older window from the set. A discarded header still counts for the
configuration's stamp (section 6.2) and still delivers its partition's
earlier gates empty. A window whose every header is discarded so takes no
set and sends no records, and the reader then sees the records of W+1 and
W+3 with none of W+2 between. That window kept nothing. A header of a gate
without training data that finds its set empty, as after a core reset,
takes the set as any header does.

Window numbers are 22 bits wide at ``BITMAP_GATES`` = 8 and 21 bits at 16.
They are compared modulo their range in the set states, in the top's
configuration stamps and in each partition's choice of configuration alike.
Window A is at or after window B when A - B, taken modulo 2^22 (2^21 at 16),
is below half that range. Two windows more than half the range apart are
therefore never compared correctly, which needs a stall of the engines of
over 8 s at either size. The top keeps the window of the
last header that each partition delivered,
and clears it when that partition's ``stat_live`` falls. A discarded gate's
cells are dropped without being counted, and its end record delivers nothing.
A request carries the full window number of its set through the gather
pipeline and is answered closed when the set has been reclaimed before its
SRAM read.

When a window becomes readable, the top sends ``WINDOW_GATES`` records on the
``gth_win_*`` outputs in consecutive output cycles, gate 0 first, with
``gth_win_last`` on the final one. Records of two windows never interleave.
When both wait to start, the older window's go first. Every request accepted
after the cycle of the last record sees the window readable until its set is
reclaimed by the first header of window W+2 that has training data. A readable
set is never written.

A header with training data can reclaim a set while its window's records go
out. Within the spread bound this needs a partition that skipped the window
after it (functional specification, section 7.4). Every record of the window whose bitmap is read after the
reclaim is sent as lost, with ``gth_win_bitmap`` zero and
``gth_win_dropped`` = 255, and every later record of the window is lost too.
``gth_win_valid``, ``gth_win_last``, ``gth_win_window`` and ``gth_win_gate``
are sent as for any record, so the window's records still end on
``gth_win_last``. A record that is not lost carries exactly what its window
stored. A window whose set is reclaimed before its first record is sent
sends no records.

6.2 Configuration
-----------------

The top level holds the active configuration and at most one pending one. A
configuration packet that reaches the top is stamped with the effective window
E = H+2, where H is the highest window whose header any partition has
delivered. Each partition applies the pending configuration at the first
header whose window is E or later, so every window uses one configuration in
all partitions. Once every live partition has delivered a header of window E
or later, the pending configuration becomes active. A header of window E or
later still counts after its partition's ingest reset.

A pending configuration is never replaced, because a partition may already
have applied it before its header reaches the top. A configuration that
arrives while another is pending is held in the top, and a later one replaces
the held one. The held configuration is stamped H+2 and becomes pending when
the pending one becomes active. A configuration that arrives after a core reset and before any
header has reached the top becomes active at once, because there is no window
to stamp against and the first gate of every partition after the reset keeps
nothing. Headers that reach the top in the
four core cycles before a stamp may be left out of H, which only delays the
promotion.

The engines' traffic needs no rule for this beyond the spread bound
(functional specification, section 7.4). A partition chooses a gate's
configuration at its header, and that choice can race a stamp only when the
partition's previous gate ended early. The gate after an early end keeps
nothing under either configuration, and a gate that keeps cells follows a
full gate whose header reached the top at least 4,038 core cycles before
the full gate's last beat. The handoff timing and the case of a partition that
skips a window are derived in the functional specification, sections 5.3
and 5.4.

The spread bound keeps every window readable for a full read, whichever
gates end early, because the header after a short gate has no training data
and does not reclaim a set. A partition that skips window W+1 (section 3.2,
a gate packet with another partition's number in place of its own) keeps
its training, and its header of W+2 can reclaim W's set as soon as 298 ns
after the last beat of W within the bound. A full read of W then needs that
header to follow the last beat of W by at least 2,158 ns (functional
specification, section 7.4). A sooner header sends W's later records as
lost and answers every later request for W closed. The configuration of
each window stays the same in all partitions in either case.

A header that is discarded for want of a set still counts for H and for the
promotion of a pending configuration, as every header does.

After a reset of ingest domain p alone, partition p loads the active and
pending configuration from the top before it raises ``ingp_ready``. After a
reset of the core domain, the configuration returns to its reset values in the
top and in every partition.

7 Resets
========

Each reset can be asserted alone, at any time, for at least 6 ns (three
cycles of the slowest clock that it reaches). A shorter pulse may be missed
by a domain, because the resets are synchronized without an asynchronous
clear. A reset pin of one domain must not fall less than 7 ns after a reset
pin of the other domain rises (``rst_core_n`` against any ``rst_ingp_n``),
and two such pins that overlap must be low together for at least 1 ns.
Between these limits the partition counts the two resets as alone or as
together by the phase of the clocks. The following table gives the outcome
of each reset alone.

===================  =========================================================
Reset                Outcome
===================  =========================================================
rst_ingp_n alone     Partition p drops its packet in progress and its FIFO
                     contents. An open gate is delivered with an empty
                     bitmap. A header that the port accepted before the pin
                     but that had not reached the top is dropped with the
                     FIFO, or reaches the top while ``stat_live`` is low;
                     either way its gate is delivered empty, and windows do
                     not wait for p's gates until a header of p reaches the
                     top while p is live again. The training data of p is lost, so its next
                     gate keeps nothing. ``ingp_ready`` is low from the bound in the
                     table below until the reset has ended in both domains
                     and the configuration is loaded. Input up
                     to the next header beat is discarded. Other partitions,
                     the stored windows and the gather port are unaffected.
rst_core_n alone     Both sets become empty and every request returns closed
                     until a window is readable again. Every partition drops
                     its packet in progress and FIFO contents, loses its
                     training data and discards input up to the next header.
                     Every ``ingp_ready`` and ``gth_req_ready`` is low from
                     the bound in the table below until the reset has
                     ended. ``clk_out`` keeps running and the output
                     domain is held in reset for at least two of its edges.
                     A request is answered with its normal latency if the
                     response falls due before the output domain's reset
                     acts, and not at all otherwise, so a request accepted
                     in the last five output cycles before
                     ``gth_req_ready`` falls may or may not be answered. No
                     response comes with another latency. A window record
                     that started before the pin may still be completed. A
                     group of window records in progress when the reset
                     acts ends without ``gth_win_last``. The records sent
                     before it are correct.
===================  =========================================================

The partition follows the engine's packet boundaries through a reset of one
domain alone, because the engine is stalled and not reset, so the beats up to
the next header are discarded. After both domains have been in reset together,
as at power-up, the first beat is taken as a header.

The partition counts the two resets as together when both synchronized copies
are low at one edge of ``clk_ingp``. When the ingest reset rose first, its
synchronizer ends on the third ingest edge after the pin, and a core reset
reaches ``clk_ingp`` one core edge and one ingest edge after its pin, so a
core pin that falls up to 4 ns after the ingest pin rises can still count as
together. When the core reset rose first, the figure is 5 ns (three core
cycles and the two-stage synchronizer into ``clk_ingp``). These figures hold
at the worst phase of the clocks. At every phase, a second pin that falls
within 1 ns (ingest first) or 2 ns (core first) counts as together. The delay
budgets of the raw resets (specification, section 6.1) and the 1 ns bound on
the synchronized core reset's crossing into ``clk_ingp`` move each figure by
up to 2 ns, which gives the 7 ns spacing and the 1 ns overlap.

``ingp_ready`` rises a fixed number of ingest cycles after the last reset pin
of partition p rises. The following table gives the first rising edge of
``clk_ingp`` that can transfer a beat, counting the first edge after the pin
as edge 1.

==============================  ==============================================
Last pin to rise                First edge that transfers a beat
==============================  ==============================================
rst_ingp_n (also after both     11 while the partition's ``cfg_toggle`` input
were low)                       is low, 14 while it is high
rst_core_n, or both in the      14 or 15, by the phase of ``clk_ingp``
same cycle                      against ``clk_core``
==============================  ==============================================

The partition's ingest side leaves reset on edge 4 and takes the
configuration bus on edge 6. A high ``cfg_toggle`` reaches the partition's
synchronizer as a change from its reset value, so the bus is taken again
three edges later. A core reset passes three core cycles and a two-stage
synchronizer into ``clk_ingp`` first, and the top toggles ``cfg_toggle``
once after it. A change of ``cfg_toggle`` within these edges moves the first
transfer to the tenth ingest edge after the change, where that is later.

The first ``clk_out`` edge that transfers a request is edge 7 after
``rst_core_n`` rises, counting the first ``clk_out`` edge after the pin as
edge 1, for either phase of ``clk_out``.

A reset acts when its synchronized copy reaches the logic behind a port.
The resets are synchronized without an asynchronous clear, because no scan
flop of the kit has one. The ports therefore keep transferring for a short
time after a reset pin falls, as the following table gives. A beat accepted
in that time belongs to the packet in progress and is lost with it. A request
accepted in that time may or may not be answered.

==========================  =================  ===============================
Reset pin                   Port               Transfers at most until
==========================  =================  ===============================
rst_ingp_n                  ingp_*             3 ingest cycles after the pin
rst_core_n                  ingp_*             5 ingest cycles after the pin
rst_core_n                  gth_req_*          3 output cycles after the pin
==========================  =================  ===============================

A beat offered in the first cycle in which ``ingp_ready`` is high after a
reset is accepted. A request offered in the first cycle in which
``gth_req_ready`` is high is accepted and answered.

8 Partition ports
=================

The ingest partition ``rdc_ingest`` has the following ports. The core-side
stream and the configuration bus are on ``clk_core``.

==================  =====  =====  ============================================
Port                Dir    Width  Function
==================  =====  =====  ============================================
clk_ing             in     1      Ingest clock
rst_ing_n           in     1      Ingest reset, raw
clk_core            in     1      Core clock
rst_core_n          in     1      Core reset, raw
ing_valid           in     1      Ingest beat valid
ing_ready           out    1      Ingest beat accepted
ing_data            in     128    Ingest beat
ing_last            in     1      Last beat of a packet
kept_valid          out    1      Stream record valid
kept_ready          in     1      Stream record accepted
kept_kind           out    2      0 header, 1 cell word, 2 end of gate,
                                  3 configuration
kept_data           out    128    Gate number, word, bitmap or configuration
kept_bin            out    7      Bin of a cell word
cfg_part_id         in     2      Partition number p, tied at the top
cfg_toggle          in     1      Toggles when the bus below changes
cfg_scale           in     16     Active scale
cfg_floor           in     22     Active floor
cfg_next_valid      in     1      A pending configuration exists
cfg_next_scale      in     16     Pending scale
cfg_next_floor      in     22     Pending floor
cfg_next_window     in     22     Effective window of the pending one
stat_live           out    1      Ingest side running and configured
scan_en             in     1      Scan shift enable
test_mode           in     1      Test mode
scan_in             in     4      Scan chain inputs
scan_out            out    4      Scan chain outputs
==================  =====  =====  ============================================

For each gate the stream carries one header record, then 16 consecutive word
records for each kept cell (word 0 first, with its
bin on ``kept_bin``), in ascending bin order, then one end record whose data
is the partition's keep bitmap. A configuration record carries the first
payload beat of a configuration packet and only leaves partition 0, between
gates. An end record may come in the middle of a cell after an ingest reset,
and the top then abandons that cell.

The header record holds the fields below.

==========  ===========  =====================================================
Bits        Field        Meaning
==========  ===========  =====================================================
[23:0]      gate         Range gate number G
[24]        trained      1 when the gate has training data: the partition's
                         previous gate took all 2,048 sample beats since the
                         last reset of either domain, and the packet has
                         payload beats
[127:25]    reserved     Zero
==========  ===========  =====================================================

A gate whose header has ``trained`` low keeps nothing (section 4.2), and the
top never lets its header displace an older window (section 6.1).

The end record's bitmap is zero for a gate that ended early or was cut by an
ingest reset. Otherwise it has bit b set exactly for the bins b whose 16 word
records the stream carried in that gate.

The top stores as a gate's bitmap the AND of the end record's bitmap and the
cells that it stored, so an end record with a zero bitmap delivers the gate
empty.

``stat_live`` is the partition's ``ing_ready`` flop synchronized into the
core domain, and the top takes it low as the partition not being live
(section 6.1). It then delivers the partition's open gate empty and can
promote a pending configuration without that partition. ``ing_ready``
is therefore not lowered after a gate's last beat, which would also break
the accept rate of one beat per ingest cycle. A change that lowers
``ing_ready`` for any other reason must first give ``stat_live`` a flop of
its own, so that a stall is not taken for a partition out of service.

The partition compares ``cfg_next_window`` in the width of the top's window
numbers (section 6.1), so at ``BITMAP_GATES`` = 16 its bit 21 is not used.
The ``cfg_*`` bus changes at most once in any 16 core cycles, and
``cfg_toggle`` changes in the same cycle as the rest of the bus. The partition
takes the bus into the ingest domain two ingest cycles after it sees the
synchronized toggle change, and once after each of its resets. The top level
toggles ``cfg_toggle`` once after a core reset, so every partition loads the
reset configuration.
