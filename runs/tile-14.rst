=====================================================================
tile-14: the tile with a balanced scan enable tree
=====================================================================

The tile built from placement to views on eight threads in
``build/flow/fst_tile`` at commit ``20a87fd``, as part of one ``make -j3
signoff NUM_CORES=8``. Synthesis, floorplan and power grid were unchanged
from run tile-13. The sign-off ran with the release bars on ``7_eco.odb``.

.. image:: tile-14.png

1. Cause and fix
================

In run tile-13 the shift mode's setup of ``scan_en`` missed by 1,008.5 ps
at SS. Its worst path ran through 35 buffers in series, each driving 17 to
29 SE pins and the next buffer::

    3.0000    3.2034 v input external delay
    0.0280    3.2313 v scan_en (in)
    0.0558    3.2871 v wire5512/Y (BUFx16f_ASAP7_75t_R)
    0.0531    3.3403 v load_slew5511/Y (BUFx16f_ASAP7_75t_R)
    ...
    0.0666    5.0958 v load_slew5468/Y (BUFx16f_ASAP7_75t_R)
    0.0058    5.1016 v u_sbox.u_square.product_rows[12]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

Electrical repair built that chain to meet the slew limit, and no timing
repair saw it, since the functional constraints hold ``scan_en`` low. The
top's enable had the same form, 56 buffers to the pin of tile 7 (run
top-17). The placement stage of both levels now builds the tree itself
(``flow/common/enable_tree.tcl``): the loads are grouped by place, 24 SE
pins to a BUFx4f leaf, leaves to BUFx12f branches of 12 (tile) or 4 (top),
and a BUFx16f root stands beside the port. In the tile this gives 358
leaves, 30 and 3 branches, and the root, four stages from the port to every
SE pin. The root also gives the port the buffer that the electrical check
asked for.

On the clock-tree database, read with the shift constraints and
propagated clocks, the tree's worst path took 256 ps and left +588.7 ps of
setup at SS and +575.8 ps of hold at FF (placement estimate)::

    3000.00 3222.11 v input external delay
      4.27 3226.38 v scan_en (in)
     26.78 3253.16 v scan_en_tree_root/Y (BUFx16f_ASAP7_75t_L)
    100.95 3354.11 v scan_en_tree_2_1/Y (BUFx12f_ASAP7_75t_L)
     61.82 3415.93 v scan_en_tree_1_14/Y (BUFx12f_ASAP7_75t_L)
     61.39 3477.32 v scan_en_tree_0_174/Y (BUFx4f_ASAP7_75t_L)
                    588.73   slack (MET)

The ECO stage was also given a step for a net whose loads break the slew
limit on the extracted parasitics: a copy of its driver takes the further
half of the loads. On run tile-13's routed database it split ``net5016``
(37 of 75 loads to the copy), but the held route of the three changed nets
left 37, 31, 10, 18 and 16 markers on them in its five rounds, and the
round was dropped after 28 min. This run's routed tile has no slew miss,
so the step did not run.

2. Flow
=======

The stage times and results from the flow's reports are given below, with
run tile-13 beside them.

==============================  ======================  ======================
Stage                           tile-13                 tile-14
==============================  ======================  ======================
Placement (s)                   436                     378
Clock tree (s)                  345                     295
Global route, after repair      -13.6 ps, +2.8 ps       +0.8 ps, +4.1 ps
Detailed route (s)              4,518                   3,824
Router violations               0                       0
Cells after route (no fill)     78,965, 8,516 um2       79,161, 8,462 um2
Slew misses before the ECO      14                      0
SS setup before the ECO stage   -40.2 ps                -3.3 ps
ECO stage                       22 faster flavours      8 faster flavours
SS setup, FF hold after it      +1.5 ps, +4.8 ps        +5.6 ps, +5.5 ps
SLVT (own check)                29.26%                  29.16%
==============================  ======================  ======================

3. Sign-off
===========

``make -j3 signoff`` ran ``signoff run signoff/fst_tile.toml -D
tile=build/flow/fst_tile --release -j 6`` (781 s), which ended ``SIGNOFF
FAIL`` with 24 checks passed::

    FAIL  electrical   fail pending/*: nothing fails under the pending row fst_tile:electrical: remove the row
    FAIL  slack        fail pending/*: nothing fails under the pending row fst_tile:slack: remove the row
    FAIL  clocks       fail slew/func/TT: 62.823 ps (at most 60), u_sbox.value_q[1][26]$_DFF_P_/CLK; 8 of 8587 pins over
                       fail slew/shift/TT: 62.823 ps (at most 60), u_sbox.value_q[1][26]$_DFF_P_/CLK; 8 of 8587 pins over
    FAIL  record       7 of 15 items passed

The shift mode's setup of ``scan_en`` is met by +594.5 ps at SS, +677.9 ps
at TT and +722.3 ps at FF. Its worst path takes 252.6 ps from the port to
the SE pin through the root, two branches and a leaf. Every slew and
capacitance is within its limit, and the port drives the root buffer
alone. The two rows of ``signoff/pending`` that covered these misses were
removed after this run, and ``signoff run signoff/fst_tile.toml -D
tile=build/flow/fst_tile --only slack,electrical`` then passed both checks
(30 and 13 items, 306 s). The timing of the functional mode passes at every
corner, with setup +5.6 ps at SS and hold +5.5 ps at FF, as in the flow.

============================  =====================  =====================
Sign-off figure               tile-13                tile-14
============================  =====================  =====================
Shift setup, SS               -1,008.5 ps            +594.5 ps
Functional setup, SS          +1.52 ps               +5.57 ps
Hold, FF                      +4.80 ps               +5.47 ps
Slew misses                   13 pins of one net     none
Clock slew at TT              within 60 ps           8 sinks up to 62.8 ps
Power (TT)                    not compared           16.38 mW
============================  =====================  =====================

The new miss is the clock slew at TT on one leaf net,
``clknet_leaf_1_clock_root_north_net``. Its 30 sinks spread 28.4 um in x
(1.3 to 29.7 um), beyond the 25 um diameter that the tree builder was
given, and the eight sinks 8 to 13 um east of the BUFx12f leaf buffer read
60.6 to 62.8 ps. On the same parasitics a BUFx16f leaf gives 61.3 ps and
a BUFx24 60.7 ps, so sizing alone does not meet it. The net must be routed
again or its cluster split, and either routes the tile again. It stands in
``signoff/pending``. The record still holds release 1.x's figures.

The tile was built again from an empty build folder at commit
``b4f2415``, whose flow files are this run's, in one ``make -j3 signoff
NUM_CORES=8`` (placement 818 s, clock tree 731 s and routing 6,613 s,
beside other work). The enable tree (358, 30 and 3 buffers), the router's
0 violations and the ECO stage's log (-3.3 ps before, 8 faster flavours,
+5.6 ps and +5.5 ps after) came out the same. Its sign-off with the
release bars (1,124 s) ended::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 62.823 ps (at most 60), u_sbox.value_q[1][26]$_DFF_P_/CLK; 8 of 8587 pins over
            fail slew/shift/TT: 62.823 ps (at most 60), u_sbox.value_q[1][26]$_DFF_P_/CLK; 8 of 8587 pins over
    FAIL  record       7 of 15 items passed
    SIGNOFF FAIL fst_tile (not signed off): 26 passed; failed: clocks, record

4. Not run
==========

The tile's own checks run in the same make on the routed tile, and are
reported with run top-18. The files of the first build were not kept, so
the two builds were compared by their logs and sign-off figures, not file
by file.
