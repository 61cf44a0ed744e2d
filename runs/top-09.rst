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

The cells of this loop sit at the same places as in run top-08, which
closed it. At the first global route the launching register's clock came
60 to 100 ps after the capturing one's (column register roots 2 and 4),
where the clock tree's estimate had them within a few picoseconds. Setup
repair stalled at -38.8 ps, and the hold repair that followed (259
endpoints, worst -42.1 ps at the ``cmt_data`` input registers) and its
legalization left -199.1 ps.

The same global route with the trunk at single width gave -91.0 ps against
-105.0 ps, so the trunk's width is not the main cause. A trial outside the
flow added an electrical repair at 20% margin and a second setup repair
after the flow's: setup went from -199.1 to -103.0 and then -59.3 ps, with
hold unchanged at -17.7 ps.

.. image:: top-09.png

The picture shows the clock-tree database.

2. What went unchecked
======================

The run has no detailed route, extraction, GDS or sign-off, and the
project's own checks were not run on it.
