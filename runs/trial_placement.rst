.. ===========================================================================
.. trial_placement.rst  First placement of both levels on the floorplan
.. ===========================================================================

=======================================
Run record: trial placement, 2026-12-20
=======================================

1 Result
========

Both levels were placed on the designed floorplan at the full 1.0 GHz core
clock, with scan flops swapped in after the floorplan, chains stitched by
location after a rough placement, 5% derates and the clock uncertainties of
the specification. Clocks are ideal at this stage. The partition figures come
from ``make place-ingest`` at commit 18675e0, and the top figures from
``make place-top`` at commit e691558.

The table below gives the worst slack of each clock at the slow corner.

==============  ==================  ==================
Clock           rdc_ingest WNS      njombe_rdc WNS
==============  ==================  ==================
clk_core        +126.9 ps           +157.0 ps
clk_ing         +276.2 ps           (none at the top)
clk_ing0..3     (none)              +779.1 ps or more
clk_out         (none)              +700.9 ps
clk_out_div     (none)              +302.7 ps
==============  ==================  ==================

No endpoint fails at either level, so the total negative slack is zero. The
floorplan figures are listed below.

=========================  ==================  ==================
Quantity                   rdc_ingest          njombe_rdc
=========================  ==================  ==================
Die (um)                   72.576 x 137.43     712.80 x 146.07
Utilization                56.8% (own basis)   51.7% (flat basis)
Placement overflow         0.099               0.098
Scan chains                4 of 2,834/2,835    4 of 2,196/2,197
Lockup latches             4                   4
=========================  ==================  ==================

.. image:: rdc_ingest_place.png
   :width: 200

.. image:: njombe_rdc_place.png

2 Top scan ports
================

The first top placement (at commit 18675e0) missed clk_core by 260.8 ps on
eight endpoints and clk_ing3 by 60.5 ps on three. Every failing endpoint was a
scan port: the chains through P2 and P3 (chains 12 to 19) cross 450 to 650 um
of the strip, and the functional constraints gave their ports 300 ps of the
core cycle.

.. code-block:: text

   clk_core  -260.8  -1510.6   8    scan_out[12..19]
   clk_ing3   -60.5   -135.2   3    scan_in[16..19] into u_ing3

The chains carry data only with ``scan_en`` high, which the functional mode
holds low, so their ports are now bounded in that mode as static inputs (a
2 ns maximum delay and no hold check), and the shift mode times them at
10 ns. The rerun met every clock, as in the table above. Without these ports
the worst functional endpoints had been the index (+186 ps), the bitmap store
(+193 ps) and a bank pair (+197 ps).

3 Not checked here
==================

Hold, clock skew and insertion delay need the clock trees and are judged on
the routed layouts. The top's early constraint check waits for the TT and FF
timing views of the partition.
