=====================================================================
tile-eco-5: ECO route of the tile with the clock rules lifted
=====================================================================

Run tile-eco-4 traced the tile's 45 ECO spacing markers to the tree
builder's rules (``CTS_NDR_0`` to ``CTS_NDR_13``, 28 clock nets). The
router reads the tapered pin shapes of those nets back as wires of the
rule and judges them at 0.036 um. This run repeats trial tile-eco-2's
repair on release 1.0's routed tile (``6_route.odb`` of run tile-10) with
the ECO stage lifting those rules for the detailed route and putting them
back afterwards. The round routed clean in three passes and DRT-1231 did
not occur. However, a check of the geometry shows that lifting the rules
leaves a result that does not hold the rules, so the tile's repair stays
off.

1. Trial
========

The stage was run by hand in ``build/eco_tile2`` on 4 threads, with a
scratch copy of the flow at commit ``780cf29`` and the stage's new
``flow/common/eco.tcl``. The copy differed from the tile's own settings as
listed below. The trial's script lifted every non-default rule of the
tile, which is what the stage's setting ``eco_lift_rules {CTS_NDR_*}``
does.

==========================  ==============  ==============
Setting                     Tile            tile-eco-5
==========================  ==============  ==============
Setup uncertainty           28 ps           48 ps
Hold uncertainty            8 ps            16 ps
``eco_repair``              0               1
``eco_hold_margin``         10 ps           0 ps
``eco_rounds``              3               1
Rules lifted for the route  none            the 28 nets
==========================  ==============  ==============

The repair was the same as in trial tile-eco-2::

    eco before  ss setup WNS   -1.0 ps, hold WNS   13.1 ps
    eco before  ff setup WNS   75.5 ps, hold WNS   -2.0 ps
    [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco round 1 cells: 5 added, 0 resized, 5 swapped, 0 moved, 0 removed
    eco round 1 nets: 10 changed, 0 wires destroyed, 19 to route

2. Route
========

With the rules off, the router met no marker on M1 and none at the clock
gates. Its first pass left 25 markers around the new buffers (M2 to M4),
the second left one cut spacing marker on V4, and the third none::

    eco route: attempt 1, 48.3 min, violations per pass 25 1 0
    eco route: rules restored on 28 nets, 28 with new wires ...
    [INFO ANT-0002] Found 0 net violations.
    eco route check: 3 regions, markers 309 before and 309 after, 0 new
    eco round 1 ss setup WNS    5.2 ps, hold WNS   19.8 ps
    eco round 1 ff setup WNS   77.4 ps, hold WNS    0.0 ps
    eco: 1 rounds kept in 7_eco.odb

The route check is the router's check, run in a session of its own with
the rules back on, over three regions around the rerouted nets. It
counts only markers that the same check does not find in the starting
database. The 309 markers found in both are release 1.0's, which passed
sign-off's routing check, and were not examined one by one. The whole
session took 70 min, with a peak resident size of 24.9 GB.

The two trials compare as follows. Slacks are under the raised
uncertainty, after extraction.

==============================  ===================  ===================
Result                          tile-eco-2           tile-eco-5
==============================  ===================  ===================
Rules during the route          kept                 lifted
DRT-1231                        1 pin, attempt 1     none
Violations per pass             115 91 90 45 ... 45  25 1 0
Violations at the end           45                   0
Route time                      68.3 + 66.8 min      48.3 min
Round                           dropped              kept
SS setup WNS                    -1.0 ps (before)     5.2 ps
FF hold WNS                     -2.0 ps (before)     0.0 ps
==============================  ===================  ===================

3. The clock rule after the route
=================================

The stage compares each lifted net's wire, as encoded, before and after
the route. All 28 came back changed. A comparison of the DEF written from
both databases shows that every segment of the 28 nets has the same
geometry as in release 1.0, but that every segment is now marked
``TAPER``. The router writes those nets again without a rule, so the rule
that is put back on them covers no wire. For example,
``u_external.store_clock`` had its M3 wire under the rule and now has
it tapered::

    before:  NEW M3 ( 45441 116019 ) ( * 116955 )
    after:   NEW M3 TAPER ( 45441 116019 ) ( * 116955 )

The untouched clock wires still keep the double spacing, because their
geometry is that of the route stage, which routed them under the rule.

The new wires do not all keep it. A script that measures the gap from
each shape of the 16 changed or new signal nets to each shape of the 28
clock nets (wires and via metal from the DEF and the technology LEF)
found three pairs under the rule's spacing in the ECO database and none
in release 1.0. All are a short M5 wire of ``_002777_`` at x 53.292 um,
next to the M5 wire of ``u_internal.lane_clock`` at x 53.340 um near
y 46.95 um. The gap is 0.024 um, the LEF's spacing, where the rule asks
0.048 um, and that clock wire is under the rule in release 1.0::

    _002777_               M5 ( 53292 46908 ) ( * 47004 )
    u_internal.lane_clock  M5 ( 53340 43308 ) ( * 50172 )

To see how a check of the routing judges this, each of the 28 nets was
given back its own wire from release 1.0 in a copy of the ECO database
(a copy of the wire, attached to the net again, gave DEF text identical
to release 1.0 for all 28 nets). The router's check of a 10 um square
around the gap then gave 0 markers on release 1.0, on the ECO database
and on the copy with the rule's wires restored. The router's check, which
sign-off's routing check also runs, thus did not apply the rule's
spacing to the new wire. Sign-off can be expected to pass the clock wires
whether or not the rule covers them, and not to see that the new wire
breaks the rule. The stage's own route check is blind to it for the same
reason.

4. DRT-1231
===========

The pin of trials tile-eco-2 and tile-eco-3 is ``SI`` of
``u_internal.lane_sum_q[5][14]$_DFF_P_`` (net ``_007964_``), an SDFHx1
at (48.44, 59.13) in orientation MX. The pin is drawn on M1 with a short
M2 stub inside the cell, and release 1.0's database holds exactly one
access point for it, on that M2 stub at (48.933, 59.283). The nearest
shape of a net under the rule is an M4 wire of
``clknet_0_u_internal.lane_clock`` 0.64 um away, at the input of
``clkbuf_2_2_0_u_internal.lane_clock``, where trial tile-eco-2 had
markers. The rule's spacing therefore does not block that access point
itself. In this run those markers did not occur, ``_007964_`` was not
rerouted and no pin lost its access point. A pin with a single access
point fails as soon as that point is blocked, which fits a router that
ripped up the nets around the markers, but why the point became unusable
was not found.

5. Result
=========

The ECO stage has a setting ``eco_lift_rules`` that lifts the named
non-default rules for the detailed route. It is set for neither block,
so the stage behaves as before on both, and the top's trunk rule
(``clock_trunk``, 6 nets) is not lifted. The tile's repair stays off. Before the repair can
be turned on, the stage must put back each lifted net's own wire, which
the copy above showed to be exact, and it must keep the new wires at the
rule's spacing from the full-rule clock wires, for example by routing
obstructions along them during the route. That spacing then needs a
check of the geometry, because the router's check does not judge it.

The following was not checked. Sign-off was not run on the trial's
database, and neither was the final stage or the layout DRC deck. A
first attempt to run the router's check over the whole tile was stopped
by the system at 43.8 GB after 6 min, so only regions were checked.
Timing under the tile's own uncertainty was not run. With the setting
empty, the stage was not run on either block. Only its procedures were
called, which lifted 0 nets on both databases, 28 on the tile with
``CTS_NDR_*`` and 6 on the top with ``clock_trunk``. The gap check is a
scratch script. It reads only M1 to M5, and it found the three pairs in
the ECO database and none in release 1.0.
