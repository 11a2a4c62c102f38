.. ===========================================================================
.. runs.rst  Table of layout runs
.. ===========================================================================

===============
Njombe-RDC runs
===============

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
a43366a     rdc_ingest  sign-off   +84.5     0            +7.3      0         0      5,946.4      rdc_ingest_first_full.rst
451aaa9     rdc_ingest  sign-off   +79.3     0            +7.3      0         0      5,857        rdc_ingest_first_full.rst
3190e2e     njombe_rdc  sign-off   +42.9     0            +0.6      0         0 (*)  9,700.9      njombe_rdc_first_full.rst
0dd7888     njombe_rdc  route      -62.4     -            +10.6     0         0      9,633.4      njombe_rdc_first_full.rst
8f6c252     njombe_rdc  final      -300.4    -342.8       -154.1    -         0      10,140.1     njombe_rdc_second_full.rst
049a164     njombe_rdc  final      +20.9     0            +5.0      -         0      9,140.1      njombe_rdc_second_full.rst
a314494     njombe_rdc  final      +0.5      0            +8.9      -         0      9,167.9      njombe_rdc_second_full.rst
a2b8505     njombe_rdc  final      +21.6     0            +8.5      -         0      8,997.4      njombe_rdc_second_full.rst
c6d164b     rdc_ingest  sign-off   +82.0     0            +7.3      0         0      5,858.8      njombe_rdc_second_full.rst
c6d164b     njombe_rdc  final      +34.4     0            +9.1      -         0      9,276.5      njombe_rdc_second_full.rst
c6d164b     njombe_rdc  sign-off   +35.1     0            +8.3      -         0      8,969.0      njombe_rdc_second_full.rst
ffb7454     rdc_ingest  sign-off   +82.0     0            +7.0      0         0      5,858.8      njombe_rdc_second_full.rst
aea2ce7     njombe_rdc  sign-off   +23.8     0            -6.8      0 (**)    0      8,993.0      njombe_rdc_second_full.rst
5b76ca0     njombe_rdc  final      +36.1     0            +8.9      -         0      9,288.9      njombe_rdc_second_full.rst
5b76ca0     njombe_rdc  sign-off   +24.8     0            +8.1      -         0      8,981.5      njombe_rdc_second_full.rst
cd59221     rdc_ingest  final      +50.6     0            +7.3      -         0      6,053.6      rdc_ingest_clock_trees.rst
3447a1f     njombe_rdc  final      +9.5      0            +9.3      -         0      9,382.1      njombe_rdc_clock_structure.rst
2803b10     rdc_ingest  final      +47.0     0            +7.1      -         0      5,894.2      njombe_rdc_clock_structure.rst
2803b10     njombe_rdc  final      +34.8     0            +6.9      -         0      9,587.0      njombe_rdc_clock_structure.rst
2803b10     njombe_rdc  sign-off   +43.1     0            +5.0      -         0      9,279.5      njombe_rdc_clock_structure.rst
f70c1da     rdc_ingest  sign-off   +59.6     0            +6.7      -         0      5,850.3      njombe_rdc_release.rst
f70c1da     njombe_rdc  sign-off   +43.1     0            +5.0      -         0      9,279.5      njombe_rdc_release.rst
3811db2     rdc_ingest  final      +122.8    0            +7.4      -         0      5,883.9      rdc_ingest_clock_trees.rst
3811db2     rdc_ingest  sign-off   +123.8    0            +6.8      -         -      -            rdc_ingest_clock_trees.rst
6b93e29     rdc_ingest  final      +46.7     0            +8.1      -         0      5,948.1      njombe_rdc_reset_budget.rst
6b93e29     njombe_rdc  placement  +120.7    0            -         -         -      7,796.3      njombe_rdc_reset_budget.rst
6b93e29     njombe_rdc  final      +77.4     0            +10.5     -         0      9,169.3      njombe_rdc_reset_budget.rst
60296be     njombe_rdc  final      +43.0     0            +8.5      -         0      9,181.4      njombe_rdc_clock_structure.rst
9be15d6     njombe_rdc  final      +7.8      0            +8.6      -         0      -            njombe_rdc_clock_structure.rst
a9bd77b     njombe_rdc  final      +59.9     0            +6.1      -         0      -            njombe_rdc_clock_structure.rst
a9bd77b     njombe_rdc  sign-off   +52.0     0            -31.7     -         -      -            njombe_rdc_clock_structure.rst
7fa8d37     njombe_rdc  final      +35.9     0            +7.7      -         0      -            njombe_rdc_clock_structure.rst
7fa8d37     njombe_rdc  sign-off   +45.3     0            -4.3      -         -      -            njombe_rdc_clock_structure.rst
db6da41     njombe_rdc  final      +40.5     0            +7.1      -         0      -            njombe_rdc_clock_structure.rst
db6da41     njombe_rdc  sign-off   +44.7     0            -0.5      -         -      -            njombe_rdc_clock_structure.rst
fbad955     njombe_rdc  final      +41.3     0            +14.9     -         0      -            njombe_rdc_clock_structure.rst
fbad955     njombe_rdc  sign-off   +45.7     0            +6.6      -         -      -            njombe_rdc_clock_structure.rst
9f92354     rdc_ingest  sign-off   +99.1     0            +8.2      0         0      5,903.1      njombe_rdc_release_1_1.rst
9f92354     njombe_rdc  sign-off   -         -            -         -         -      -            njombe_rdc_release_1_1.rst
6266ff3     njombe_rdc  final      +25.2     0            +15.1     -         0      -            njombe_rdc_clock_structure.rst
6266ff3     rdc_ingest  sign-off   +99.1     0            +8.2      0         0      5,903.1      njombe_rdc_release_1_1.rst
6266ff3     njombe_rdc  sign-off   +34.0     0            +10.2     0         0      9,110.9      njombe_rdc_release_1_1.rst
5f7166f     rdc_ingest  ECO        +99.1     0            +8.2      0         0      5,903.8      rdc_ingest_eco.rst
5f7166f     njombe_rdc  ECO        +34.0     0            +10.2     0         0      9,110.9      rdc_ingest_eco.rst
194ddfa     rdc_ingest  ECO        +99.1     0            +8.2      0         0      5,904.0      eco_release_1_3.rst
194ddfa     njombe_rdc  ECO        +32.1     0            +6.1      0         0      9,122.0      eco_release_1_3.rst
142f717     rdc_ingest  sign-off   +107.8    0            +8.2      -         0      5,940.5      release_2_0.rst
142f717     njombe_rdc  sign-off   +82.4     0            +8.1      -         0      8,846.2      release_2_0.rst
4351f8d     rdc_ingest  sign-off   +107.8    0            +8.2      -         0      5,940.5      release_2_1.rst
4351f8d     njombe_rdc  sign-off   +82.4     0            +8.1      -         0      8,846.2      release_2_1.rst
6785992     rdc_ingest  sign-off   +107.8    0            +8.2      -         0      5,940.5      release_2_2.rst
6785992     njombe_rdc  sign-off   +41.7     0            +14.0     -         0      8,966.9      release_2_2.rst
c8700d4     rdc_ingest  sign-off   +107.8    0            +8.2      -         0      5,940.5      release_2_2.rst
c8700d4     njombe_rdc  sign-off   +77.0     0            +13.8     -         0      8,946.3      release_2_2.rst
==========  ==========  =========  ========  ===========  ========  ========  =====  ===========  ==========================

(*) The top's DRC covered 115 of its 216 windows before the run was stopped.
The row of 0dd7888 is the layout rebuilt on the partition's CFAR change, judged
by ``--only slack,electrical``, and the sign-off rows of 3811db2 (clk_core gates
sized to their loads) and of a9bd77b to fbad955 (runs 16 to 22 of the clock
structure record) were judged the same way. Rows marked final are the
flow's own figures after extraction, with hold at FF, and their overflow was
not kept.

(**) Global route ended 578 tracks over the capacity less its 0.25 margin, on
563 gcell edges that all had free tracks, and the detailed route had no
violation.

The top's sign-off row of 9f92354 failed the crossing check and the static
drop (2.11%) and gives no figures here (runs/njombe_rdc_release_1_1.rst,
run 1).

Releases
========

Each release names the commit whose clean checkout gave its figures and the
commit that holds its documents.

=======  ==========  ==========  ==============================================
Release  Figures     Documents   Record
=======  ==========  ==========  ==============================================
1.0      f70c1da     d3262e9     njombe_rdc_release.rst, run 3
1.1      6266ff3     c247bc1     njombe_rdc_release_1_1.rst, run 2
1.2      5f7166f     75af7e9     rdc_ingest_eco.rst, section 4
1.3      194ddfa     aab126c     eco_release_1_3.rst, section 4
2.0      142f717     486e183     release_2_0.rst, section 1
2.1      4351f8d     7ecca1d     release_2_1.rst, section 1
2.2      c8700d4     14d1983     release_2_2.rst, section 4
=======  ==========  ==========  ==============================================

The tag v1.0 did not reach the repository that others check out, so
releases are named by their commits. The documents of a release are those
of the commit that adds its row to this table, and the commit after it
writes that commit's name here and in the README and changes nothing else.
The ECO rows of releases 1.2 and 1.3 are the sign-off runs of the ECO
configurations on the release 1.1 layouts after each release's ECO
(rdc_ingest_eco.rst and eco_release_1_3.rst). Release 2.0 built both levels
again from RTL, and its rows are the whole runs of the released
configurations, whose verdicts read SIGNOFF OPEN on the frozen check alone
(release_2_0.rst, section 6). Their overflow was not kept. Release 2.1
built the same layouts from a clean checkout and signed them off with
``--release`` (SIGNOFF PASS at both levels, release_2_1.rst). Release 2.2
laid the top out again, and its rows are the release run of commit c8700d4
(release_2_2.rst, section 4).
