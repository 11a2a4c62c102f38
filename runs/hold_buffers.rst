.. ===========================================================================
.. hold_buffers.rst  Hold-buffer report of the final layouts
.. ===========================================================================

=================================================
Run record: hold-buffer report, 2026-12-20
=================================================

1 Result
========

``make hold-buffer-report`` read the final databases of both levels, the
layouts of commit 6b112f0, and timed every hold buffer's worst hold path at
FF in both modes. Both levels are within the specification's limits, as the
following table shows. The classes and the rule that sorts a buffer into one
are given in the physical specification (section 7).

==================  ==========  ==========  ==========  ==========
Class               Partition   Partition   Top         Top
                    buffers     share (%)   buffers     share (%)
==================  ==========  ==========  ==========  ==========
Cross-domain        0           0.00        75          0.06
SRAM pins           0           0.00        261         0.18
Partition pins      -           -           5,021       4.35
Scan                3,157       3.97        2,026       1.27
Other               276         0.44        199         0.12
All                 3,433       4.41        7,582       5.98
Limit                           under 8                 under 10
==================  ==========  ==========  ==========  ==========

The shares are of the standard-cell area without fill and decap: 259.9 of
5,894.2 um2 in the partition and 573.7 of 9,587.0 um2 at the top. The lines
below are taken from the top's report.

.. code-block:: text

   hold buffers                           7582
   hold buffer area (um2)                573.7
   share of cell area (%)                 5.98
   limit of the specification (%)     under 10
   verdict                              within

   class             buffers  area (um2)  share (%)
   cross-domain           75         5.6       0.06
   SRAM pins             261        17.1       0.18
   partition pins       5021       417.5       4.35
   scan                 2026       121.6       1.27
   other                 199        12.0       0.12
   untimed                 0         0.0       0.00

   hold33404    BUFx2_ASAP7_75t_L     0.0729 partition pins  port             func   clk_ing2     clk_ing2       227.3  ing2_data[22] (port) -> u_ing2/ing_data[22] (partition)

2 Classes against the hold-buffers check
========================================

The hold-buffers check sorts a buffer by the ends of its own chain of hold
buffers alone. A chain on an ingest port often ends on the top's input buffer
(the 16 buffers behind ing2_data[22] end on input321), and one on an SRAM's
write data, address or enable on a repair buffer ahead of the pin, so the
check put those buffers under other paths, although their worst path ends on a
partition or SRAM pin. The report also looks at the ends of the worst path and
splits the macro class by kind. It moves 565 buffers of the top out of other
paths (361 to partition pins, 203 to SRAM pins and 1 to scan), as listed
below. The partition's figures are the same under both rules.

==================  ============================  ============================
Class (top)         hold-buffers check            hold-buffer report
==================  ============================  ============================
Cross-domain        75, 0.06%                     75, 0.06%
Macro               4,718, 4.09%                  261 SRAM pins, 0.18%, and
                                                  5,021 partition pins, 4.35%
Scan                2,025, 1.27%                  2,026, 1.27%
Other               764, 0.57%                    199, 0.12%
==================  ============================  ============================

The check keeps its rule, and both agree on the count, the area and the
verdict of each level.

3 Not covered
=============

A buffer is sorted by its worst hold path at FF alone, so one that pads
paths of several classes counts once, in the first class that its chains or
worst path reach. The count takes in every cell that carries a hold repair's
name, 43 at the top and 36 in the partition more than the flow's own lists
of the buffers that its repairs added, so the report reads 5.98% and 4.41%
against the flow's 5.95% and 4.36%. SS and TT were not read for this report.

The report times the top with the layout's own extraction. On it the worst
path through the buffers on the ingest ports of P2 and P3 keeps 128 to 227
ps of hold slack at FF, against 57 to 109 ps for P0 and P1, so those chains
are longer than FF alone needs. The sign-off command, which reads the
ingest lines later (physical specification, section 3.2), gives 152 ps on
ing2_data[68], one of the longest chains with 17 buffers. The cause was not
traced.
