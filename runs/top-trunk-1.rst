====================================================================
top-trunk-1: the top's clock trunk routed first and held, a trial
====================================================================

The routed-trunk check fails on release 1.0 because the detailed router,
which routes the trunk together with every signal net, leaves M6 in six
short jogs (3.0 um) where signal wires take the track it wants. This trial
routes the trunk alone, holds it as special wiring while the other nets
are routed, and gives it back its ordinary wires and rule. It ran on a copy
of release 1.0's ``5_cts.odb`` with the release 1.0 tile views, at 4
threads, in ``build/trunk2``. The route step is not yet fit for the flow,
see section 3.

1. Method
=========

The top's route stage runs ``flow/monal_fst/route.tcl``, which sources the
common route script with its detailed route replaced. After the repairs,
the stage writes a DEF, and a scratch session (``trunk_route.tcl``) makes
every other signal net special, routes the six trunk nets globally on M6
and M7 and in detail with the flow's range, and writes the trunk's DEF
wiring. The stage encodes that wiring with the rule on every untapered
path, turns it into special wiring, routes the rest and restores the
trunk (``trunk_hold.tcl``). Two traps were met on the way::

    [ERROR DRT-0255] Maze Route cannot find path of net clock_trunk_port_net
    free(): double free ... odb::dbITerm::setAccessPoint ... drt::io::Writer::updateDbAccessPoints

The first came from the detailed router taking its bottom layer from the
M6 signal range, the second from a scratch database that carried the
stage's access points, which the DEF start avoids.

2. Results
==========

The trunk routed alone from ``5_cts.odb`` with 0 violations after two passes and
passes the routed-trunk check. In the full trial it routed the same way
(2.5 min) and the router's own count of the signal route ended at 0::

    trunk route: 0 violations after detailed routing
    violations per pass 6758 883 635 28 2 2 0
    monal_fst trunk: 6 nets, 6 by wires, 0 by guides; M2 0.6 um, M3 0.8 um, M4 1.1 um, M5 2.4 um, M6 665.8 um, M7 7.9 um
    TRUNK CHECK PASS monal_fst: 13 passed, 0 missed

The table compares the trial with release 1.0's route stage, both timed on
their own extraction as the ECO stage times them.

=================================  ==================  ==================
Figure                             Release 1.0         Trial
=================================  ==================  ==================
Routed-trunk check                 FAIL, 6 jogs        PASS, no jog
Trunk on M6 / M7                   664.8 / 38.2 um     665.8 / 7.9 um
Trunk on M2 to M5                  11.1 um             4.9 um
Trunk wire capacitance             14.7 to 20.6 fF     16.5 to 25.6 fF
Setup WNS, SS                      -24.4 ps            +5.9 ps
Hold WNS, FF                       +19.3 ps            +11.7 ps
Router's check at the trunk        not run             151 shorts
=================================  ==================  ==================

Note that the trial also ran this tree's repair script, which now repairs
setup again after hold, so the slacks do not measure the trunk alone.

3. Failure
==========

The router's check over the trunk (``drt::check_drc`` in a session of its
own) found 238 markers, 153 on trunk nets, 151 of them shorts, for example
``Short on M6 at (41.0770, 183.6800) - (43.6800, 183.7120): _04775_
clock_trunk_port_net``. Signal wires ran through the held trunk. The cause
is not yet found. A window trial (992 nets around x 130 to 175 um) left
the 261 held shapes identical and gave 0 markers at the trunk, both with
pin access after the hold and with it before, as the stage runs it. What
the stage has and the window trials lack is the trunk's guides from the
joint global route, which stay on the held nets, and the scratch session
showed that the router reads the guides of special nets (DRT-0218). The
wider wire capacitance of the trial trunk comes partly from these shorts.

The stage now ends with that check and stops on any marker on a trunk net.
It was seen to catch a probe wire at 0.016 um from the trunk, but it does
not see a wire at the layer's spacing inside the rule's double spacing.
The top's ``block.mk`` keeps the common route script until a full route
passes the check.

4. Not checked
==============

No ECO, final, extraction of the final database or sign-off ran on the
trial. The rule's spacing from the other nets to the trunk was not proven
in any run, and the trial database's check stopped the stage with an
error (the script was edited while the trial ran).
