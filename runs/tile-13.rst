=====================================================================
tile-13: the tile with scan_en timed in shift, routed and signed off
=====================================================================

The tile built from synthesis to views on eight threads in
``build/flow/fst_tile`` at commit ``08b82a6``: the shift constraints time
``scan_en`` as a tester input (0.5 to 3.0 ns after the tile clock) in place
of its case analysis, the repairs free ``scan_en`` and ``test_mode``, and
the clock-tree leaf clusters are at most 25 um across (40 um in run
tile-12). The sign-off ran with the release bars on ``7_eco.odb``. The tile
is not signed off.

.. image:: tile-13.png

1. Flow
=======

The stage times and results from the flow's reports are given below, with
run tile-12 beside them.

==============================  ======================  ======================
Stage                           tile-12                 tile-13
==============================  ======================  ======================
Synthesis (cells)               69,202                  69,202
Placement (s)                   968                     436
Global route, after repair      -36.7 ps, +7.5 ps       -13.6 ps, +2.8 ps
Detailed route (s)              8,111 (shared machine)  4,518
Router violations               0                       0
Cells after route (no fill)     78,908, 8,496 um2       78,965, 8,516 um2
SS setup before the ECO stage   -9.9 ps                 -40.2 ps
ECO stage                       7 faster flavours       22 faster flavours
SS setup, FF hold after it      +5.2 ps, +1.8 ps        +1.5 ps, +4.8 ps
SLVT (own check)                29.20%                  29.26%
==============================  ======================  ======================

The ECO stage's port buffer check found ``test_mode``'s worst load slew at
92.9 ps, inside its 288 ps, so no buffer was added. The round's repair
changed nothing, and ``7_eco.odb`` is the routed tile with the 22 swaps::

    eco swapped ss setup WNS    1.5 ps, hold WNS   25.2 ps
    eco swapped ff setup WNS   99.2 ps, hold WNS    4.8 ps
    eco: no round kept, 7_eco.odb is the routed database with 22 faster flavours

2. Sign-off
===========

``signoff run signoff/fst_tile.toml --out build/signoff/fst_tile -j 6``
ended ``SIGNOFF FAIL``, with 25 checks passed and three failed::

    FAIL  electrical   slew/func/FF, slew/shift/FF: 13 pins over; worst
                       _076575_/B1 0.3334 ns (at most 0.32)
                       port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        setup/shift/SS: -1.0085 ns, scan_en to
                       u_sbox.u_square.product_rows[12]$_DFF_P_/SE; 3991 of 25747 endpoints miss
                       setup/shift/TT: -0.51282 ns; setup/shift/FF: -0.23643 ns
    FAIL  record       the figures recorded for release 1.x

Three misses of run tile-12 are gone: the clock slew at TT (``clocks``
passes, 10 of 10), the slew of ``test_mode`` at the clock gates' SE pins,
and the two M1 spacing markers (``routing`` passes, 6 of 6). Setup and hold
of the functional mode pass at every corner, worst +1.52 ps of setup at SS
and +4.80 ps of hold at FF. Hold in the shift mode passes as well.

The causes, as read from the reports and the database:

- ``scan_en`` now has a setup check in the shift mode, and the tree from
  its port to the 8,572 SE pins takes about 1.9 ns at SS against the 972 ps
  that the budget leaves. The flow's timing repairs run on the functional
  constraints, which hold ``scan_en`` low, so the tree was buffered for
  slew only, with no bound on its delay. The fix is a timing repair of
  the tree under the shift constraints in the placement or clock-tree
  stage (or a tree built for delay), which routes the tile again.
- The 13 slew pins are on one net, ``net5016``: a BUFx24 (``place5019``)
  driving 75 pins, among them the B1 inputs of OAI22 cells and a BUFx2. The route
  stage's repair left it inside the limit on the global-route estimate,
  and the ECO stage's repair, which ran on the wire-load estimate
  (EST-0027), did not split it.
- ``scan_en`` meets the logic at its port with no buffer. The ECO stage
  buffers only the ports named in its settings, and the tile names
  ``test_mode`` alone.

3. Not run
==========

The tile's own checks (scan shift, four-state and clock tree on the routed
tile) were not run on this build. The record is written again once the
tile passes. A second build for comparison was not made.
