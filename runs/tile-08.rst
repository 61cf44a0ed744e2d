=====================================================
tile-08: the tile routed again with a second repair
=====================================================

This run routed the tile again from the clock-tree database of run tile-07,
after one change to the route stage, and took it through the ECO stage,
extraction, GDS, views and a whole sign-off.

1. Change
=========

Run top-08's slew misses were traced to the order of repair at global
route. Setup repair removes buffers after the only electrical repair, and
the incremental routes after it detour some nets, so pins passed the limit
with no repair left to see them. The route stage now ends its repair with
one more ``repair_design`` at 20% inside the slew limit, with its own
incremental route and legalization. On the tile it found 2 slew
violations and inserted 4 buffers.

The stage ran outside make, on 5 threads, from a copy of ``route.tcl``
that has the same commands as commit ``ce9240b``. The stage's stamp was
then written for that commit and the outputs copied in, so that make went
on from the ECO stage. A later commit (``72482ee``) adds a setting to
``route.tcl`` that only the top sets, so the tile's commands are unchanged
and its stamp was written again by hand. A rebuild by make from a clean
checkout routes the tile on the thread count it is given, so its routes
can differ from these in detail.

2. Layout
=========

The figures are the flow's own, at SS for setup and FF for hold.

==============================  ==============  ==============
Figure                          tile-07         tile-08
==============================  ==============  ==============
Setup after global-route repair +3.6 ps         +3.6 ps
Hold after global-route repair  +5.3 ps         +5.3 ps
Slew violations, global route   not recorded    0
Detailed-route passes to 0      7 (16,661)      7 (16,566)
Logic cells, routed             70,252          70,256
SLVT share                      21.8%           21.8%
Insertion, SS late              250 ps          249.9 ps
Skew, SS late                   69.5 ps         70.0 ps
Setup after extraction          +8.9 ps         +4.2 ps
Hold after extraction (FF)      -2.6 ps         -3.2 ps
Slew violations, extraction     20 (340 ps)     5 (322 ps)
==============================  ==============  ==============

Detailed routing went::

    16566 2062 1302 18 5 5 0

The five pins that stay over the limit (``_066547_/A``, ``_066552_/B1``,
``_066571_/B1``, ``_065640_/B1``, ``_066304_/B1``) were among the worst of
tile-07 as well. They are within the 20% margin on the global routes and
pass it after detailed routing, so the estimate is more than 20% low on
their nets. The hold miss is again ``chain_in_job_data[0]`` to
``start_value[0]``, which the global-route repair leaves at +5.3 ps, inside
its 10 ps margin.

.. image:: tile-08.png

The project's own checks pass on this tile: scan shift (4 chains of 2,399
bits, inverted, no mismatch), SLVT share (21.77% of 70,256 logic cells) and
clock tree (249.9 ps late insertion, 70.0 ps skew at SS, limits 350 and
80 ps).

3. Sign-off
===========

``signoff run signoff/fst_tile.toml -j 5 --record`` ran every check on this
tile in about 40 minutes. It ended::

    SIGNOFF OPEN fst_tile (not signed off): 25 passed; open: slack, electrical

    fail slew/func/FF: 5 pins over; worst _066547_/A 0.322 ns (at most 0.32)
    fail hold/func/FF: -0.004826 ns (at least 0), chain_in_job_data[0] to
         start_value[0]$_DFF_P_/D; 1 of 17139 endpoints miss

The same two items fail in the shift mode. Both are listed in
``signoff/pending`` with these figures. Every other check passed: drc,
lvs, rtl, equiv, gatesim (16 runs), mutants, ir, clocks, corners and the
rest.

=========================  ==============  ==============
Sign-off figure            tile-07         tile-08
=========================  ==============  ==============
Setup slack                +8.9 ps         +4.2 ps
Hold slack (FF)            -3.6 ps         -4.8 ps
Slew pins over 320 ps      20 at FF        5 at FF
Power (bench workload)     20.98 mW        20.99 mW
=========================  ==============  ==============

4. What went unchecked
======================

The five slew nets were not examined on the routed database, and the ECO
stage's repair stays off, so neither miss is repaired.
