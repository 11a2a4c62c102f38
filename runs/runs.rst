.. ===========================================================================
.. runs.rst  Table of layout runs
.. ===========================================================================

==============
Njombe-RDC runs
==============

Each row is one run that decided something. Slacks are at the slow corner,
hold at the fast corner, and area is standard-cell area without fill. The
top's synthesis area counts the SRAMs and the partitions' placeholder area. A dash
means that the stage does not give the figure.

==========  ==========  =========  ========  ===========  ========  ========  =====  ===========  ==========================
Commit      Level       Stage      WNS (ps)  TNS (ps)     Hold      Overflow  DRC    Area (um2)   Record
==========  ==========  =========  ========  ===========  ========  ========  =====  ===========  ==========================
3f0780c     rdc_ingest  synthesis  +34.6     0            -         -         -      4,392.1      trial_synthesis.rst
3f0780c     njombe_rdc  synthesis  -105.7    -21,923.6    -         -         -      48,324.3     trial_synthesis.rst
18675e0     rdc_ingest  placement  +126.9    0            -         0.099     -      5,413.7      trial_placement.rst
18675e0     njombe_rdc  placement  -260.8    -1,510.6     -         0.098     -      7,800.6      trial_placement.rst
e691558     njombe_rdc  placement  +157.0    0            -         0.098     -      7,826.2      trial_placement.rst
==========  ==========  =========  ========  ===========  ========  ========  =====  ===========  ==========================
