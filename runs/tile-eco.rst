=====================================================================
tile-eco-1 and tile-eco-2: ECO stage trials on run tile-09's route
=====================================================================

Run tile-09 needs no repair after routing, so the ECO stage passes its
routed database on unchanged and its repair stays off on the tile. These
two trials turned the repair on in scratch copies of the flow, on a copy
of run tile-09's ``6_route.odb``, with the clock uncertainty raised so that
the extracted database misses by a few picoseconds. The flow's files and
the runs of record were not changed. Both ran ``flow/common/eco.tcl`` by
hand outside the build folder, tile-eco-2 on 4 threads.

1. Settings
===========

The settings of each trial are given below against the tile's own.

==========================  ==============  ==============  ==============
Setting                     Tile            tile-eco-1      tile-eco-2
==========================  ==============  ==============  ==============
Setup uncertainty           28 ps           48 ps           48 ps
Hold uncertainty            8 ps            18 ps           16 ps
``eco_repair``              0               1               1
``eco_hold_margin``         10 ps           10 ps           0 ps
==========================  ==============  ==============  ==============

2. tile-eco-1
=============

With the hold margin of 10 ps over the raised uncertainty, every endpoint
under 20 ps of hold slack in run tile-09 was repaired::

    eco round 1 cells: 4423 added, 0 resized, 78 swapped, 1 moved, 0 removed
    eco round 1 nets: 8822 changed, 0 wires destroyed, 8832 to route

The first pass of the router left 6,962 violations and the second 2,408 at
80% of its work, when the trial was stopped for time. No pin lost its
access point (DRT-1231). A repair of that size is not a realistic ECO on a
database that meets timing, and the trial shows only that it does not
route within two passes.

3. tile-eco-2
=============

With the margin at 0 ps, only the five endpoints under 8 ps of hold slack
in run tile-09 were repaired, and setup by threshold swaps alone::

    eco before  ss setup WNS   -1.0 ps, hold WNS   13.1 ps
    eco before  ff setup WNS   75.5 ps, hold WNS   -2.0 ps
    [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco round 1 cells: 5 added, 0 resized, 5 swapped, 0 moved, 0 removed
    eco round 1 nets: 10 changed, 0 wires destroyed, 19 to route
    [ERROR DRT-1231] Pin u_internal.lane_sum_q\[5\]\[14\]$_DFF_P_/SI does not have access point
    eco route: attempt 1 stopped after 68.3 min (passes 70 46), 1 nets without access: _007964_
    eco route: attempt 2, 66.8 min, violations per pass 115 91 90 45 45 45 45 45 45 45 45 45 45 45 45 45 45 45 45 45 45
    eco: round 1 dropped, detailed routing left 45 violations, see 7_eco_drc.rpt

The stage worked as scripted. It destroyed the wires of the net without an
access point and routed again, and it dropped the round when the route did
not come out clean, so ``7_eco.odb`` stayed the routed database. The
second attempt did not converge, though. All 45 markers that it left are
metal spacing on M1 and M2 between the rails (VDD, VSS) and the clock
nets at the 11 clock gates and their first buffers, for example
``clknet_0_u_internal.lane_clock`` at (49.52, 59.68) and
``u_control.job_clock`` at (22.02, 19.72). None of those nets was changed
by the repair, and run tile-09's route stage had left them clean. Their
cause was not found.

4. Result
=========

The tile's repair stays off, and the pending row ``eco_repair`` records
these trials with the two routes of run tile-08 that stopped on DRT-1231.
A next attempt would first route run tile-09's database again in the ECO
stage with no change at all, to see whether the clock-gate markers come
from the incremental route itself.
