=====================================================================
top-17: the top with the STATUS fix, on the views of run tile-13
=====================================================================

The top built from synthesis to its ECO stage on eight threads in
``build/flow/monal_fst``: RTL at commit ``43e31a2`` (a command that ends
without a job sets its STATUS and ERROR bits at the edge at which it ends),
constraints with ``scan_en`` timed in the shift mode, and the views of run
tile-13. The tile's views carry ``scan_en``'s checks. The top is not signed
off.

.. image:: top-17.png

1. Flow
=======

The stage results from the flow's reports are given below, with run top-16
beside them.

==============================  ======================  ======================
Stage                           top-16                  top-17
==============================  ======================  ======================
Synthesis (cells)               8,376                   8,312
Die                             698.112 x 338.850 um    698.112 x 338.850 um
Clock tree                      -10.1 ps, -25.7 ps      -23.8 ps, +9.8 ps
Global route, after repair      -39.4 ps, +10.3 ps      -28.9 ps, -6.7 ps
Detailed route (s)              4,397                   1,796
Router violations               0                       0
ECO stage                       16 faster flavours      5 faster flavours
SS setup, FF hold after it      +5.2 ps, +1.5 ps        +5.5 ps, +17.6 ps
==============================  ======================  ======================

The ECO stage's log::

    eco before  ss setup WNS  -16.2 ps, hold WNS   26.1 ps
    eco before  ff setup WNS  263.6 ps, hold WNS   17.6 ps
    eco swapped ss setup WNS    5.5 ps, hold WNS   26.1 ps
    eco: 5 faster flavours and no other change, misses left setup 0 hold 0

The top's own views first stopped with ``views: no hold margin for
scan_en (rise)``: with ``scan_en`` free, its checks at the top relate to
both clocks, and the view writer's check tables take one clock an arc.
The top's view now keeps ``scan_en`` held low, as before, and only the
tile's view leaves it free.

2. Checks run
=============

- Die area (``scripts/check_die_area.py --max 250300`` on ``7_eco.odb``)::

      monal_fst: die 698.112 x 338.850 um, 236,555 um2, limit 250,300 um2
      PASS: die area 236,555 um2 within 250,300 um2

- SLVT (``scripts/check_slvt.py``): tile 29.26%, the top's own cells
  15.13% of 11,913, flat 29.13% of 1,275,353, PASS.
- Routed trunk (``scripts/check_floorplan.py --routed``): FAIL, 8 passed,
  3 missed. The trunk's five nets have M6 524.2 um and M7 28.9 um, and
  leave M6 and M7 away from their pins on ``clock_trunk_port_net`` (M4
  85.76 um from x 49.5 um), ``clock_trunk_1_net`` (M5 1.74 um at x 277.7
  um) and ``clock_trunk_2_net`` (M5 0.26 um at x 286.2 um).

- Sign-off's slack check alone (``signoff run signoff/monal_fst.toml
  --only slack``, timed by the tile's Liberty views, with the shift
  constraints of commit ``0b34371``): FAIL, 27 of 30 items. Every item of
  the functional mode passes. The shift mode's setup misses on
  ``scan_en``::

      fail setup/shift/SS: -3.5345 ns (at least 0), scan_en to gen_tile[7].u_tile/scan_en;
           760 of 6539 endpoints miss, by 823.2 ns in all
      fail setup/shift/TT: -2.2174 ns; fail setup/shift/FF: -1.4681 ns

  The check at each tile's ``scan_en`` pin is the tile's own tree, which
  misses by about 1 ns inside the tile (run tile-13). The later change of
  those constraints (commit ``b228059``) bounds only the pairing of one
  clock's window with the other clock's registers, so this path is timed
  the same under it.

3. Not run
==========

The top's sign-off other than its slack check, power and idle power, IR, flat timing, scan shift,
four-state and clock-tree checks were not run on this layout.
