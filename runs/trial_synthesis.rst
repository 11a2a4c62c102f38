.. ===========================================================================
.. trial_synthesis.rst  First synthesis of both levels and the bitmap depth
.. ===========================================================================

=======================================
Run record: trial synthesis, 2026-12-20
=======================================

1 Result
========

Both levels were synthesized at full size at the slow corner (SS, 1.0 ns core
clock) from RTL commit 3f0780c, with registers kept one to one and the flops
mapped to DFFHQN so that the scan swap can follow. The counts are listed
below, with the plan's estimates beside them.

==================  ==============  ========  =========  ==================
Level               BITMAP_GATES    Cells     Registers  Plan estimate
==================  ==============  ========  =========  ==================
rdc_ingest          (any)           20,038    11,337     22,000
njombe_rdc          8               32,275    8,787      18,000
njombe_rdc          16              38,747    10,132     18,000
==================  ==============  ========  =========  ==================

The top counts exclude the partitions and the SRAMs. The 16-gate figure comes
from ``make do-synth-top TOP=build/lead/top16 DEFINES=RDC_BITMAP_GATES=16``.

2 Bitmap depth
==============

``BITMAP_GATES`` stays at 8, because 16 moves the top a further 6,500 cells
away from its estimate. The top is 79% above the plan's 18,000 cells and
within the limit of 36,000. Two causes account for most of the gap:

* Every register of ASAP7 is a DFFHQN with an inverted output, and keeping
  register polarity costs an inverter for most of them (7,576 INVx1 against
  8,753 flops at the top).
* The bitmap store sets single bits as cells complete and ANDs the end
  record's bitmap into a row, which needs an enable and a gate on each of its
  2,096 flops. The plan counted a plain register file of 3,500 cells, and the
  unit takes about 9,300. The write crossbar's two-entry buffers per
  partition and the bank write registers add about 2,400 flops.

The partition is 9% below its estimate, with 800 more flops than planned
(input, fetch and output registers) and no 128-bit decision delay line, since
every beat is written into the FIFO and a dropped bin is skipped by the core
side.

3 Timing at synthesis
=====================

The estimates below are those of synthesis (ideal clocks, wires by fan-out),
with an extra 5% late derate that the synthesis script adds.

====================  ===========  ==============================================
Clock                 Worst slack  Path
====================  ===========  ==============================================
rdc_ingest clk_ing    +34.6 ps     u_frame.k0_q to u_cfar.m_a_q[25] (30 levels)
rdc_ingest clk_core   +70.8 ps     rd_rst_q to u_fifo.rsel_q[1]
njombe_rdc clk_core   -105.7 ps    u_bitmap_rf write count to the owner table,
                                   unbuffered fan-out of 89
====================  ===========  ==============================================

The top's miss is an unbuffered decode, which placement repairs (see the
placement record).
