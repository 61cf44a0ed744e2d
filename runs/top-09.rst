=======================================================
top-09: the top on derated tile views, stopped at route
=======================================================

This run rebuilt the top from its floorplan with plain
``make NUM_CORES=8 top-final top-views`` at commit ``f13542a``, after two
changes, and was stopped during detailed routing because the global routes
had shown that it could not close.

- The tile's views carry each input's setup and hold check as a table over
  the input transition, derated, and are written for the 42 ps (SS) edge
  that the top's root gates deliver at the tile's clock pin. At a sharp edge
  the setup arcs rose by 18.5 ps and the hold arcs by 26.0 ps on average at
  SS. The clock-to-output arcs rose by 5.8 ps.
- The trunk rule gives triple width on M6 and M7, since the kit forbids a
  width that is an even multiple of the minimum (M7.W.3 in run top-08).

1. Layout
=========

The figures are the flow's own, at SS for setup and FF for hold.

==============================  ==============  ==============
Figure                          top-08          top-09
==============================  ==============  ==============
Setup after placement (ideal)   +10.1 ps        +22.4 ps
Setup after clock tree          +10.8 ps        +11.3 ps
Setup at the first global route not recorded    -105.0 ps
Setup after route repair        +3.9 ps         -199.1 ps
Hold after route repair         +6.5 ps         -17.7 ps
==============================  ==============  ==============

The worst paths are the dispatch loop. ``u_dispatch.state_q[1]`` at
x = 205 um feeds an ``AND3x4`` at x = 622 um, whose other inputs come from
the east end of the strip, and its output returns to ``winning_nonce`` and
``state_q`` between x = 205 and 440 um, so the path crosses about 420 um
of the strip twice::

    Startpoint: u_dispatch.state_q[1]$_SDFFE_PN0P_
    Endpoint: u_dispatch.state_q[1]$_SDFFE_PN0P_
      626.4 clock network delay (propagated)
      263.3  988.4 v place3272/Y (BUFx12f_ASAP7_75t_SL)
     1720.7   data arrival time
     -199.1   slack (VIOLATED)

The cells of this loop sit at the same places as in run top-08. Three
effects of the global router's layer choice make it miss:

- The router put the trunk root's west branch (186 um) and the nets
  ``clock_trunk_1_0``, ``1_1``, ``2_1`` and ``2_3`` on M4 at default width,
  and the east branch on M6 at triple width. The wire from the root to
  ``1_0`` took 70.5 ps against 34.6 ps to ``1_1``, and the column register
  roots, which the clock-tree stage had balanced on M6 resistance, came
  out between 597 and 646 ps. On the worst pair the launching register's
  clock is 625.3 ps late (column 2) and the capturing one's 520.4 ps early
  (column 4), with 22.9 ps of pessimism removed.
- Four strip nets of about 100 um run on M2, the most resistive horizontal
  layer, so the loop's data path grew from 835 ps on the placement
  estimate to 915.5 ps.
- The slow west branch also made 259 hold misses at the ``cmt_data`` input
  registers in column 0 (worst -45.9 ps), whose port budgets count from a
  register in column 6. Their 560 hold buffers at the west end made the
  incremental route take one 106 um net over 304 um, which left -199.1 ps.

Routed run top-08 had the root's west branch on M4 as well, but half of
``1_0`` on M6, so its two halves differed by 18.7 ps instead of about
37 ps. None of the 20 worst setup or hold endpoints of top-09 is a tile
pin, so the tile views' new arcs are not the cause.

Trials from the same clock-tree database, at global route (setup at SS,
hold at FF, after route repair unless noted):

=================================================  ====================
Variant                                            Setup, hold (ps)
=================================================  ====================
Flow as in this run                                -199.1, -17.7
Trunk at single width (first route only)           -91.0 first route
Second electrical and setup repair round           -59.3, -17.7
Clock nets on M6 and M7 only                       -458.9 (1 endpoint),
                                                   +10.0
Layers by resistance on every global route         +6.4, +10.0
=================================================  ====================

With layers by resistance the trunk comes out on M6 and M7 alone, the
column register means fall to 522 to 548 ps, and 42 hold endpoints remain
before repair. The global route takes 3 min 22 s instead of 1 min 58 s,
with no overflow. The flag is needed on every incremental route too,
since without it the reroute after electrical repair sent long nets back
to M2 (-150.5 ps). The top's settings now ask for it.

.. image:: top-09.png

The picture shows the clock-tree database.

2. What went unchecked
======================

The run has no detailed route, extraction, GDS or sign-off, and the
project's own checks were not run on it.
