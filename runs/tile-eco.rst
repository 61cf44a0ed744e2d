=====================================================================
tile-eco-1 to tile-eco-4: ECO stage trials on run tile-09's route
=====================================================================

Run tile-09 needs no repair after routing, so the ECO stage passes its
routed database on unchanged and its repair stays off on the tile. The
first two trials turned the repair on in scratch copies of the flow, on a copy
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
by the repair, and run tile-09's route stage had left them clean.
Section 4 shows where they come from.

4. The unchanged database
=========================

To see whether the markers come from the repair or from routing the
read-back database again, run tile-eco-3 loaded run tile-09's ``6_route.odb``,
removed the fillers and ran the ECO stage's incremental global route and
``detailed_route`` (end at 3 passes, 8 threads) with no change at all.
Its script, run with the flow's environment for the tile, was::

    source $::env(FLOW_DIR)/common/platform.tcl
    source $::env(FLOW_DIR)/$::env(BLOCK)/settings.tcl
    if {![info exists min_clock_layer]} { set min_clock_layer M4 }
    flow_load_db $::env(BLOCK_DIR)/6_route.odb
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
    remove_fillers
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $::env(BLOCK_DIR)/reports/nochange_drc.rpt -droute_end_iter 3 -verbose 1

It gave::

    [INFO DRT-0199]   Number of violations = 45.
    [INFO DRT-0199]   Number of violations = 45.
    [ERROR DRT-1231] Pin u_internal.lane_sum_q\[5\]\[14\]$_DFF_P_/SI does not have access point
    real	32m35.241s

The unchanged database gives the same count of violations and stops on
the same pin as trial tile-eco-2, so both failures come from routing run
tile-09's database again in a new session, not from the five buffers.
The run stopped before it wrote its marker report, so its markers were not
compared one by one with the trial's. Sign-off's drc and routing checks
pass on run tile-09 and tile-10, and sign-off holds nets with a
non-default rule to the LEF's spacing. Whether the router's markers stand
for the clock nets' own double spacing, which the route stage met when
it routed them, was not checked.

5. The markers
==============

Run tile-eco-4 routed release 1.0's tile database (``7_eco.odb`` of run
tile-10, with run tile-09's wire length and via count) with the commands
of tile-eco-3 on 4 threads. It stopped after the second pass
(``-droute_end_iter 1``), before the pass in which tile-eco-3 met
DRT-1231, so the router wrote its marker report. A second session then
routed for one pass (``-droute_end_iter 0``) with the non-default rule
taken off the clock nets that carry one. Both ran the script below with
the flow's environment for the tile, the second with the lines marked
for it. Lines that only listed the rules and wrote DEF files are left
out::

    source $::env(FLOW_DIR)/common/platform.tcl
    source $::env(FLOW_DIR)/$::env(BLOCK)/settings.tcl
    if {![info exists min_clock_layer]} { set min_clock_layer M4 }
    flow_load_db $::env(BLOCK_DIR)/6_route.odb
    # second session only
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
    remove_fillers
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $::env(BLOCK_DIR)/reports/congestion.rpt
    detailed_route -output_drc $::env(BLOCK_DIR)/reports/drc.rpt -droute_end_iter 1 -verbose 1
    write_db $::env(BLOCK_DIR)/routed.odb

The rule is the tree builder's own. It covers 28 nets under 14 rules
(``CTS_NDR_0`` to ``CTS_NDR_13``). These are the net from each of the
11 clock gates and 3 root buffers to its first tree buffer, and the net
after that buffer. The rule keeps the LEF widths and doubles the
spacing, so the spacing on M1 and M2 goes from 0.018 um to 0.036 um.

With the rule, the router gave the same 45 markers as trial tile-eco-2,
with the same nets and exactly the same boxes::

    [INFO DRT-0199]   Number of violations = 45.
    Viol/Layer          M1     M2
    Metal Spacing        6     39
    [INFO DRT-0199]   Number of violations = 45.
    real	57m15.414s

The markers are listed below by layer and by the shape next to the
clock net.

=======  ==========================  =======  ========
Layer    Other shape                 Gap      Markers
=======  ==========================  =======  ========
M2       VDD or VSS rail             0.027    33
M2       signal net                  0.018    6
M1       VDD rail                    0.018    1
M1       the clock gate's own shapes 0.018    5
=======  ==========================  =======  ========

Every gap is at least the LEF's 0.018 um and below the rule's 0.036 um.
Every marker lies within 0.04 um of a clock net's shape at a pin of the
clock gate or the first buffer: a via stack (VIA12 and VIA23), a short
M2 wire or a patch. In the database written by the route stage, all of
those shapes are marked ``TAPER`` in the DEF, so they take the default
rule. For example, ``u_control.job_clock`` at (22.02, 19.72) is the M2
of a tapered VIA23 and its patch at 0.027 um above the VDD rail. The 28
nets carry 243 tapered shapes, 168 wires and vias and 75 patches. After
the route of this run, the same nets had exactly the same geometry, but
only the 75 patches were still tapered. The router thus reads the
tapered wires and vias back as wires of the full rule and judges them
against double spacing, which the route stage did not. In trial
tile-eco-2 the count stayed at 45 for the last 18 passes.

Without the rule, one pass came out clean, with the same wire length
and via count, and the marker report was empty::

    [INFO DRT-0199]   Number of violations = 0.
    real	31m17.711s

The two sessions compare as follows.

=========================  ==============  ==============
Result                     Rule kept       Rule removed
=========================  ==============  ==============
Passes                     2               1
Violations after pass 1    45              0
Violations after pass 2    45              n/a
Wire length                375,660 um      375,660 um
Vias                       698,983         698,983
Pin access, elapsed        11 min 47 s     12 min 36 s
Wall time                  57 min 15 s     31 min 18 s
=========================  ==============  ==============

The 45 markers therefore come from the clock rule's spacing applied, on
read-back, to the pin shapes that the route stage had tapered. They are
not errors of the layout, on which sign-off's drc passed in run tile-10.
Neither session reached DRT-1231, which came in the third pass of
tile-eco-3, so whether the pin without access follows from the router working
on these markers was not checked. The session without the rule was not
checked for timing, and its database is not fit for release, because it
lost the rule.

6. Result
=========

The tile's repair stays off, and the pending row ``eco_repair`` records
these trials with the two routes of run tile-08 that stopped on DRT-1231.
An ECO route of the tile will report the 45 markers whatever the repair
changes, and the stage then drops the round. A fix belongs in the ECO
stage's route, for example by taking the rule off the 28 nets for the
detailed route and putting it back before the database is written, or
by routing those nets again. Either one must then be shown on a repair
round that routes clean, with the pin of DRT-1231 checked again, before
the repair is turned on.
