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

The top's sign-off with the release bars, and the idle-power and
winning-nonce checks, have not run to completion on this layout.
