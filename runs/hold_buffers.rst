.. ===========================================================================
.. hold_buffers.rst  Hold-buffer report of the final layouts
.. ===========================================================================

=================================================
Run record: hold-buffer report, 2026-12-20
=================================================

1 Result
========

``make hold-buffer-report`` read the final databases of both levels, the
layouts of commit 5b76ca0, and timed every hold buffer's worst hold path at
FF in both modes. Both levels are within the specification's limits, as the
following table shows. The classes and the rule that sorts a buffer into one
are given in the physical specification (section 7).

==================  ==========  ==========  ==========  ==========
Class               Partition   Partition   Top         Top
                    buffers     share (%)   buffers     share (%)
==================  ==========  ==========  ==========  ==========
Cross-domain        0           0.00        184         0.13
SRAM pins           0           0.00        374         0.28
Partition pins      -           -           6,722       6.06
Scan                3,611       4.65        2,301       1.53
Other               331         0.50        155         0.10
All                 3,942       5.15        9,736       8.10
Limit                           under 8                 under 10
==================  ==========  ==========  ==========  ==========

The shares are of the standard-cell area without fill and decap: 303.9 of
5,902.7 um2 in the partition and 752.2 of 9,288.9 um2 at the top. The lines
below are taken from the top's report.

.. code-block:: text

   hold buffers                           9736
   hold buffer area (um2)                752.2
   share of cell area (%)                 8.10
   limit of the specification (%)     under 10
   verdict                              within

   class             buffers  area (um2)  share (%)
   cross-domain          184        12.2       0.13
   SRAM pins             374        26.0       0.28
   partition pins       6722       562.8       6.06
   scan                 2301       141.9       1.53
   other                 155         9.3       0.10
   untimed                 0         0.0       0.00

   hold30591    HB3xp67_ASAP7_75t_R   0.0875 partition pins  port             func   clk_ing3     clk_ing3        91.2  ing3_data[29] (port) -> u_ing3/ing_data[29] (partition)

2 Classes against the hold-buffers check
========================================

The hold-buffers check sorts a buffer by the ends of its own chain of hold
buffers alone. A chain on an ingest port often ends on the top's input buffer
(the 16 buffers behind ing3_data[29] end on input458), and one on an SRAM's
address or enable on a repair buffer ahead of the pin, so the check put those
buffers under other paths, although their worst path ends on a partition or
SRAM pin. The report also looks at the ends of the worst path and
splits the macro class by kind. It moves 859 buffers of the top out of other
paths, as listed below. The partition's figures are the same under both rules.

==================  ============================  ============================
Class (top)         hold-buffers check            hold-buffer report
==================  ============================  ============================
Cross-domain        184, 0.13%                    184, 0.13%
Macro               6,251, 5.62%                  374 SRAM pins, 0.28%, and
                                                  6,722 partition pins, 6.06%
Scan                2,287, 1.52%                  2,301, 1.53%
Other               1,014, 0.83%                  155, 0.10%
==================  ============================  ============================

The check keeps its rule, and both agree on the count, the area and the
verdict of each level.

3 Not covered
=============

A buffer is sorted by its worst hold path at FF alone, so one that pads
paths of several classes counts once, in the first class that its chains or
worst path reach. The count takes in every buffer that a hold repair named,
also those that a later repair resized, so the top reads more than the flow's
own 7.48%. SS and TT were not read for this report.
