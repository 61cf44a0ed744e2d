=====================================================================
top-18: the top with the balanced scan enable tree, on run tile-14
=====================================================================

The top built from floorplan to views on eight threads in
``build/flow/monal_fst`` at commit ``20a87fd``, in the same ``make -j3
signoff NUM_CORES=8`` as run tile-14 and on its views. Its synthesis is
run top-17's (RTL at ``43e31a2``). Sign-off ran with the release bars, and
the project's own checks beside it.

.. image:: top-18.png

1. Cause and fix
================

Run top-17's shift setup of ``scan_en`` missed by 3,534.5 ps at SS. Its
path to the pin of tile 7 ran through 56 buffers in series, built by
electrical repair, and the tile's view then added the tile's own chain of
35. Both levels now build the tree in their placement stage
(``flow/common/enable_tree.tcl``). At the top the branches hold four loads
each, so that each level halves the longest wire along the 700 um strip.
The placement log reads::

    enable tree: scan_en, 1833 loads, buffers by level from the leaves: 77, 20, 5, 2, root 2 loads

Repair then added repeaters on the long branch nets. The worst tile pin's
path, from the sign-off's slack check::

    2.0000    2.4916 v input external delay
    0.0182    2.5098 v scan_en (in)
    0.0324    2.5422 v scan_en_tree_root/Y (BUFx16f_ASAP7_75t_L)
    0.0534    2.5956 v wire3432/Y (BUFx16f_ASAP7_75t_R)
    0.1185    2.7141 v wire3431/Y (BUFx16f_ASAP7_75t_R)
    0.0985    2.8126 v scan_en_tree_3_1/Y (BUFx12f_ASAP7_75t_L)
    0.0876    2.9002 v wire3429/Y (BUFx16f_ASAP7_75t_R)
    0.0653    2.9655 v scan_en_tree_2_4/Y (BUFx12f_ASAP7_75t_L)
    0.1205    3.0860 v scan_en_tree_1_16/Y (BUFx12f_ASAP7_75t_L)
    0.0659    3.1519 v scan_en_tree_0_63/Y (BUFx4f_ASAP7_75t_L)
    0.0132    3.1651 v gen_tile[13].u_tile/scan_en (fst_tile)
   -0.2066    4.0386   library setup time
              0.8736   slack (MET)

2. Flow
=======

The stage results from the flow's reports are given below, with run top-17
beside them.

==============================  ======================  ======================
Stage                           top-17                  top-18
==============================  ======================  ======================
Synthesis (cells)               8,312                   8,312
Die                             698.112 x 338.850 um    698.112 x 338.850 um
Clock tree                      -23.8 ps, +9.8 ps       -0.2 ps, +10.1 ps
Global route, after repair      -28.9 ps, -6.7 ps       -8.1 ps, -7.6 ps
Detailed route (s)              1,796                   1,588
Router violations               0                       0
ECO stage                       5 faster flavours       nothing to repair
SS setup, FF hold after it      +5.5 ps, +17.6 ps       +6.9 ps, +16.1 ps
==============================  ======================  ======================

The ECO stage's log::

    eco before  max slew             0 violations, worst slack   44.4 ps
    eco before  ss setup WNS    6.9 ps, hold WNS   17.2 ps
    eco before  ff setup WNS  239.7 ps, hold WNS   16.1 ps
    eco: nothing to repair, 7_eco.odb is the routed database

3. Sign-off
===========

Sign-off's slack check alone (``signoff run signoff/monal_fst.toml -D
top=build/flow/monal_fst -D views=build/flow/fst_tile --only slack``, 72 s)
passed every item once the pending row of run top-17's miss was removed
(setup +5.9 ps at SS, hold +16.1 ps at FF). The worst slack of each mode
and corner is given below.

==========  ======  =========  ========
Mode        Corner  Setup      Hold
==========  ======  =========  ========
Functional  SS      +5.9 ps    +18.7 ps
Functional  TT      +176.0 ps  +16.2 ps
Functional  FF      +240.0 ps  +16.1 ps
Shift       SS      +417.0 ps  +18.7 ps
Shift       TT      +575.2 ps  +16.2 ps
Shift       FF      +664.4 ps  +16.1 ps
==========  ======  =========  ========

The top was built again from an empty build folder at commit ``b4f2415``,
whose flow files are this run's, on run tile-14's rebuilt views, in one
``make -j3 signoff NUM_CORES=8`` (routing 2,544 s). The enable tree, the
router's 0 violations and the ECO stage's log above came out the same.
Its sign-off with the release bars (``--release -j 10``; drc alone 6,228
s) ended::

    FAIL  crossings    8 of 9 items passed
            fail unlisted/shift: 719 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to u_register_port.request_in_q (cfg_clk), core_rst_n (asynchronous) to u_sequencer.state_q[4] (core_clk)
    FAIL  levels       0 of 1 items passed
            fail fst_tile: build/signoff/fst_tile/report.json says FAIL
    FAIL  record       13 of 20 items passed
    SIGNOFF FAIL monal_fst (not signed off): 27 passed; failed: crossings, levels, record

Slack, clocks, electrical, drc, lvs, equiv, rtl, gatesim, mutants, ir and
power pass. The crossings miss comes from the shift mode: it no longer
holds ``scan_en`` high, so the search now follows the functional paths
there, and with ``test_mode`` high each reset port reaches its domain's
registers through the synchronizers' bypass. The configuration now lists
that bypass as a crossing of the shift mode with its reason (commit
``1b7055b``), and ``signoff run signoff/monal_fst.toml -D
top=build/flow/monal_fst -D views=build/flow/fst_tile --only crossings``
then passed (9 of 9). The levels check fails because the tile's run
fails (clock slew at TT and record, run tile-14), and the record still
holds release 1.x's figures (die 236,560 um2 against 278,120, power
267.03 mW against 337.44 mW). The full release run was not repeated with
the new entry.

4. Own checks
=============

The project's own checks ran in the same make on the routed levels
(``build/signoff/checks-2.0``):

==================  ======  ==================================================
Check               Result  Figure
==================  ======  ==================================================
scan_shift_tile     PASS    4 chains return their pattern
scan_shift_top      PASS    10 chains, 34,608 shift cycles, no mismatch
four_state_tile     PASS
four_state_top      PASS
clock_tree_tile     FAIL    insertion 249.1 ps, skew 106.0 ps against 80 ps
clock_tree_top      PASS    insertion 498.6 ps, skew 15.7 ps
trunk_layers        FAIL    4 of 11 items missed, jogs of 0.1 to 2.9 um
                            below M6
die_area            PASS    236,555 um2 against 250,300 um2
slvt_tile           PASS    29.16%
slvt_top            PASS    flat 29.03%, top's own cells 15.16%
flat_timing         FAIL    skew 105.7 ps against 100 ps; the tile-pin
                            correlation passes (0 of 4,928 checks apart)
idle_power          PASS    idle 8.652 mW against grinding 267.663 mW, 3.23%
nonce_latency       PASS    6 reports, 3 to 10 cycles against 24
==================  ======  ==================================================

The three misses stand in ``signoff/pending`` with their figures.
