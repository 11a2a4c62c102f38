.. ===========================================================================
.. rdc_ingest_first_full.rst  First routed ingest partition and its sign-off
.. ===========================================================================

=======================================
Ingest partition, first whole sign-off
=======================================

1 Layout
========

The ingest partition rdc_ingest was taken from its placed database to a
routed layout by ``make final-ingest``. The clock trees are built with
BUFx12_ASAP7_75t_R on clock wires estimated at M5 resistance, the port budgets
are read again once the trees exist, and setup and hold are repaired with the
slow and fast corners loaded together. Signals and clocks are routed on M2 to
M5. Decap and filler cells of all three threshold flavours fill the rows
before the detailed route. The final stage writes final.odb, final.def,
final.v, final.spef and final.gds, the picture runs/rdc_ingest_final.png, and
the views for the top (LEF, and Liberty for SS, TT and FF, each from a session
with that corner alone).

The figures of each stage are listed below. They come from the scripts of
commit a43366a. Slack is given at the slow corner for setup and at the fast
corner for hold, on estimated wires up to the detailed route and on
extracted parasitics after it.

=================  =========  =========  ========  =========  ==========  ==============
Stage              Setup WNS  Setup TNS  Hold WNS  Overflow   Router      Cell area
                   SS (ps)    SS (ps)    FF (ps)   (tracks)   violations  (um2)
=================  =========  =========  ========  =========  ==========  ==============
Placement          +138.3     0          (ideal)   -          -           5,410.3
Clock tree         +75.8      0          +10.0     -          -           5,943.6
Global route       +74.6      0          +10.0     0          -           5,990.3
Detailed route     +74.6      0          +10.0     0          0           5,990.3
Extracted          +84.2      0          +7.6      -          0           5,990.3
Sign-off           +84.5      0          +7.3      -          0 (drc 0)   5,946.4
=================  =========  =========  ========  =========  ==========  ==============

The sign-off cell area leaves out taps, and the layout's own figure counts
them. Hold repair added 4,546 buffers after the tree and 438 more on the
global routes, 393.1 um2 in all, which is 6.56% of the standard-cell area and
below the limit of 8%. Most of them sit on scan paths from a flop's QN to the
next flop's SI, where the two clock trees differ by up to 120 ps at SS.

The clock figures at sign-off are given in the following table.

==========  =====  ==============  ==============  ==========================
Clock       Sinks  Latency SS      Latency FF      Tree skew as built
==========  =====  ==============  ==============  ==========================
clk_core    626    223 ps          120 ps          14 ps
clk_ing     10715  297 ps          159 ps          43 ps
==========  =====  ==============  ==============  ==========================

Sign-off reads a clock skew of 53.9 ps, a port skew of 25.5 ps and a clock
slew of 31.0 ps. The plan puts 600 ps of insertion delay at the partition
flops, counted from the top's clock ports. The partition takes 223 ps of it
for clk_core and 297 ps for clk_ing at SS, so the top must bring each clock
to the partition pin some 377 ps and 303 ps after its port.

2 Sign-off runs
===============

2.1 First run
-------------

The first run (scripts of commit 8fb9815) failed on two causes of its own.
The remaining failures only asked for pending rows to be removed.

::

    ERROR bench        0 of 1 items passed, 401 s
            error run: the bench does not build: %Error-MODMISSING: rtl/common/rdc_sram_256x128.sv:15:3:
            Cannot find file containing module: 'fakeram_256x128' (a macro needs its [[macro]] entry, ...)
    OPEN  electrical   12 of 13 items passed, 625 s
            fail port_buffers: 107 ports meet logic with no buffer or pad between: cfg_floor[0], ...
    SIGNOFF FAIL rdc_ingest (not signed off): 6 passed; failed: bench, coverage, mutants, ...

The partition is tested inside the top's bench, whose banks are SRAMs, and
the configuration named no model for them. The SRAM model was added as a
``[[macro]]`` entry, and the bench, mutant, gate-level and power runs then
built.

The placement buffers only the outputs, so the configuration bus, the resets,
ing_valid, ing_last and kept_ready met logic at the pin. The clock-tree stage
now gives every input that still meets logic a BUFx2 ahead of the tree (237
buffers, since the ingest data inputs were unbuffered at that point too). It
cost 16 ps of setup slack at SS, on the path from kept_ready to a clock
gate, which is now the worst.

2.2 Second run
--------------

The second run (scripts of commit a43366a) is compared with the first in the
following table.

===============================  ==============  ==============
Figure                           First run       Second run
===============================  ==============  ==============
Setup slack, SS (ns)             0.100           0.085
Hold slack, FF (ns)              0.007           0.007
Cell area (um2)                  5,933.5         5,946.4
Inputs without a buffer          107             0
Bench                            does not build  16 of 16
Power (mW)                       -               3.86
Static drop (%)                  -               0.14
DRC violations                   0               0
Router violations                0               0
===============================  ==============  ==============

::

    ERROR coverage     1 of 2 items passed, 1058 s
            error run: run test=workload of njombe_rdc_tb does not pass: %Error: tb/njombe_rdc_tb.sv:445:
            Null pointer dereferenced
    OPEN  gatesim      23 of 24 items passed, 2018 s
            fail synth/test=reclaim: fails from seed1, seed2, seed3, ones: BENCH FAIL 4 errors, after:
            ERROR 8519.000 ns: window 1 gate 0 bitmap ...44444400020 dropped 0, expected ...55555500020
    SIGNOFF FAIL rdc_ingest (not signed off): 9 passed; failed: coverage, equiv, rtl, structure, ...

Every other failure of this run was a pending row under which nothing failed,
and those rows were removed. Three rows stay in signoff/pending: the coverage
run, which stops on a null handle in the bench, test=reclaim on the
synthesized netlist (the routed netlist passes it), and the record, which is
written once the partition passes.

2.3 After the CFAR window change
--------------------------------

Commit 8b277c5 changed rtl/ingest/rdc_ing_cfar.sv after the second run, so
the partition was built again from synthesis with the same scripts and judged
with ``--only slack,electrical,clocks``. All three checks passed. The figures
of the new layout are given below.

===============================  ==============
Figure                           Value
===============================  ==============
Setup slack, SS (ns)             0.079
Hold slack, FF (ns)              0.007
Hold buffers                     3,875 (299.0 um2, 5.07%)
Global route overflow            0
Router violations                0
Latency clk_core, clk_ing, SS    223 ps, 299 ps
Clock skew, port skew            56.9 ps, 29.0 ps
===============================  ==============

The port skew of 29.0 ps is that of clk_ing, whose limit is 100 ps (5% of
its period). The whole run of section 2.2 was made on the layout before this
change.

2.4 Third run
-------------

A whole run (``signoff run signoff/rdc_ingest.toml --out
build/signoff_ingest_full2``) was made on the rebuilt layout of section 2.3,
with the testbench of commit 2013f00. Every check passed but two.

::

    FAIL  coverage     3 of 4 items passed, 539 s
            fail pending/*: nothing fails under the pending row rdc_ingest:coverage: remove the row
    FAIL  gatesim      22 of 25 items passed, 920 s
            fail synth/test=reset_core: fails from seed1: BENCH FAIL 1 errors, after: ERROR 4902.000 ns:
            no response to request w0 g1 b45 of output edge 2425
            fail final/test=reset_core: fails from seed1: (the same)
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rdc_ingest (not signed off): 25 passed; failed: coverage, gatesim; open: record

Coverage now passes, so its row was removed. The bench's null handle and the
reclaim failure of section 2.2 are gone with the testbench changes. The
gate-level run of test=reset_core fails from one random start on both
netlists while the RTL run passes, and its cause is not found yet. It stands
in signoff/pending. DRC passed on 36 of the 112 windows, IR drop is 0.14%,
and slack, clocks, electrical, LVS, equivalence, crossings and mutants
passed.

3 Open items
============

The following were not judged or not met.

* The coverage run and test=reclaim on the synthesized netlist fail in the
  bench, not in the layout.
* The DRC deck ran on 36 of the 112 windows of the die, and 15,175 markers of
  rules that stock blocks break too were not judged.
* LVS traced metal and vias to the cell pins only, because the kit has no LVS
  deck, and the kit has no antenna rules.
* The flow repairs with the functional constraints alone. Shift mode was
  judged only at sign-off, where its hold slack equals the functional one.
* The timing views leave out path exceptions with -to, so they can be tighter
  than the block. They are not yet read by the top, and the levels check
  stays unjudged until the top runs.
