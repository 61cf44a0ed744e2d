=====================================================================
top-16: the release 2.0 top on the routed tile of run tile-12
=====================================================================

The top built from synthesis to GDS on eight threads in
``build/top16b`` (the flow's scripts as at commit ``28dc3f1``) on the views
of run tile-12's first ECO trial: the routed tile with seven faster
flavours, whose own sign-off still misses the SE pins' slew, the clock
slew of eleven sinks and an M1 spacing pair (run tile-12, sections 2 to
4). The tile's views were written one corner a session, as before. The top
is not signed off, and a later change of the tile's ECO database changes
its views and so builds the top again from its floorplan.

.. image:: top-16.png

1. Flow
=======

==============================  ============================================
Stage                           Result (flow's reports)
==============================  ============================================
Floorplan                       die 698.112 x 338.850 um, 236,555 um2
Placement                       +3.6 ps setup, +9.8 ps hold, 9,679 cells
Clock tree                      -10.1 ps setup, -25.7 ps hold (estimate)
Global route, after repair      -39.4 ps setup, +10.3 ps hold (estimate)
Detailed route (4,397 s)        0 violations, 182,150 um of wire
ECO (90 s)                      SS setup -13.0 to +5.2 ps by 16 faster
                                flavours, FF hold +1.5 ps; no round needed
==============================  ============================================

The worst setup paths after the clock tree and the global route ran from
``tile_reset_n[0]`` to the tiles' ``core_rst_n`` pins (the worst at the
global route), whose required time is the tile's reset decode path
that the tile's ECO sped up by 32 ps only after these views were written.

2. Checks run
=============

- Die area (``scripts/check_die_area.py --max 250300`` on ``7_eco.odb``)::

      monal_fst: die 698.112 x 338.850 um, 236,555 um2, limit 250,300 um2
      PASS: die area 236,555 um2 within 250,300 um2

- SLVT (``scripts/check_slvt.py``): the top's own cells 12.49% of 12,024,
  flat 29.04% of 1,274,552, PASS.
- Routed trunk (``scripts/check_floorplan.py --routed``): FAIL, 8 passed, 3
  missed. On the new outline the trunk's five nets have M6 569.0 um and M7
  33.7 um, and leave M6 and M7 away from their pins on
  ``clock_trunk_port_net`` (M4 40.91 um, M5 5.14 um, M3 3.47 um, M2 1.37
  um, from x 153.9 um), ``clock_trunk_4_net`` (M5 3.32 um and short pieces
  below, at x 647.0 um) and ``clock_trunk_2_net`` (M5 0.26 um at x 394.0
  um).
- Sign-off's slack check alone (``signoff run signoff/monal_fst.toml
  --only slack``, timed by the tile's Liberty views): PASS, 30 of 30
  items, setup +5.25 ps, hold +1.47 ps.

3. Not run
==========

Every other sign-off check of the top, power and idle power, IR, flat
timing, clock tree, scan shift, four-state, the spare flip-flop control
patch and a second build of the top. Sign-off's power check was started
with ``--only power`` beside this record and had not finished at its
commit. The top beside release 1.0's at the same scale is not drawn yet.
