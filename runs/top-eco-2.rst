=====================================================================
top-eco-2: the CONFIG layout revision, checked and routed again
=====================================================================

Run top-eco-1 made the change and passed the frozen check and the bench,
but a sign-off run with ``--only`` on its database (the trial for
``--record``) failed the routing check on four corner-spacing markers on M3,
each between a patch net and a neighbour::

    FAIL  routing      5 of 6 items passed
      fail rules/Corner_Spacing/M3: 4 ...: _01911_ and net3213 at 136.359 185.501 um,
      eco_config_rdata_10 and net5426 at 142.407 185.550 um,
      eco_config_rdata_n_10 and net3832 at 151.659 185.695 um and 1 more

The scratch session's router had reported 0 violations, because it does not
judge the corner spacing of its new wires against the held nets' special
wiring. The same release run of ``make -j3 signoff`` (commit ``166ee4e``)
had by then failed the top's routing check on the same four markers, and
was stopped. The stage now checks the spliced database around the patch
with the router's check in a session of its own, as the sign-off's routing
check reads it, and routes the patch's nets again with an obstruction over
each marker on a patch net (MONAL-FST Integration Notes, section 11, step 6).
A first version ran that check in the stage's own session. It found the
same four markers in every round, because the router keeps the design that
it read at its first command, so the check was moved into a session of its
own.

This run is ``make eco-views eco-images NUM_CORES=8`` at commit ``d629459``,
from release 1.0's archived databases.

1. Start databases
==================

The stage printed the same checksums as in run top-eco-1, those of release
1.0 (run top-14 and tile-10)::

    metal start: database  bc0c8ed3eede818fded3d3e7dec5a28044d870e5a036804bfe8eb95842fdbfdf  build/eco/config_revision/start/monal_fst.odb
    metal start: macro     3f1e609d5cb8192662c2f5d9025697f4c2b12ee989aa97b8bcbc0778365cf7c0  build/eco/config_revision/fst_tile/fst_tile.gds
    metal start: view      af99222a95e577f60096ea8a9bf87646d88498d73ca85774574681d5a3e4632e  build/eco/config_revision/fst_tile/fst_tile.lef

2. Route, check and timing
==========================

The patch moved 38 pins and gave 28 nets to route. Each round held 12,851
nets as special wiring (302,110 shapes) and routed the 28 on M2 to M4 with 0
violations in the router's own count. The stage's check then read::

    metal route: round 1, 0 obstructions, 1.5 min so far
    metal check: 7 markers around the patch, 4 on its nets
    metal check: miss Corner Spacing on M3 at (136.3500, 185.5010) - (136.3680, 185.5010): _01911_ net3213
    metal check: miss Corner Spacing on M3 at (138.7620, 185.8910) - (138.7800, 185.8940): net5384 eco_config_read_n
    metal check: miss Corner Spacing on M3 at (142.3980, 185.5490) - (142.4160, 185.5520): net5426 eco_config_rdata_10
    metal check: miss Corner Spacing on M3 at (151.6500, 185.6930) - (151.6680, 185.6960): net3832 eco_config_rdata_n_10
    metal route: round 2, 4 obstructions, 3.0 min so far
    metal check: 4 markers around the patch, 1 on its nets
    metal check: miss Corner Spacing on M3 at (140.5260, 185.2790) - (140.5440, 185.2820): _06905_ eco_config_rdata_10
    metal route: round 3, 5 obstructions, 4.4 min so far
    metal check: 3 markers around the patch, 0 on its nets
    metal route: 4.5 min, 3 rounds

The first round's four markers are those that the sign-off's routing check
found on run top-eco-1's database, so the stage's check is seen to fail on
that input. The three markers left around the patch are between other nets and
are in release 1.0's database too, where the sign-off's routing check
passed.

Timing in ps. The rows before the route are on the start database's
extraction, with the patch's nets as lumped loads after the moves; the last
row is the final stage's extraction of the spliced database. The patch
column is the worst slack at the three moved D pins.

====================  =========  ========  ========  ========  ===========  ==========
Database              SS setup   SS hold   FF setup  FF hold   Patch setup  Patch hold
====================  =========  ========  ========  ========  ===========  ==========
Start                 6.7        23.3      242.6     19.3      309.2 (SS)   39.7 (FF)
Patched, estimated    6.7        23.3      242.6     19.3      201.6 (SS)   72.0 (FF)
Routed, extracted     6.7        n/a       n/a       19.3      not read     not read
====================  =========  ========  ========  ========  ===========  ==========

3. Frozen, routing and record
=============================

``signoff run eco/config_revision/monal_fst.toml --record --only
design,bench,size,placement,routing,power,slack,constrained,exceptions,frozen``
(its own ``--out``, 10 cores) passed all ten checks and wrote the changed
top's 18 recorded figures to ``runs/signoff.csv``. The routing check passed
6 of 6 items. The frozen check passed 12 of 12 items with ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and
``nets_rerouted`` at 28, and its netlist item allowed the 16 changes that the
configuration excepts (the 13 spares and the three registers). M6, M7, V5
and V6 were unchanged. The figures that moved from release 1.0's record:

=======================  ===========  ===========
Figure                   Release 1.0  Release 1.1
=======================  ===========  ===========
``synth_cells``          8,371        8,367
``timed_endpoints``      9,676        9,678
``excepted_endpoints``   1,860        1,864
``setup_slack_ns``       0.006707     0.006706
``wire_length_um``       190,080      190,453
=======================  ===========  ===========

An earlier ``--record`` trial on run top-eco-1's database ran while the
tile's sign-off folder was being emptied by the release run, so the top's
power lost the tiles' share (4.8 mW). Its figures were not kept.

The control patches ran again through the new stage (``make eco-control
NUM_CORES=4``): the tile's routed 2 nets in one round of 1.8 minutes with 5
markers around the patch and none on its nets, the top's in one round of
0.7 minutes with none. Their frozen checks passed (10 of 10 and 12 of 12).

The patch reader is now tried in CI on the placed tile
(``tests/eco/patch_reader.tcl``). On ``build/flow/fst_tile/4_place.odb``
it read::

    PASS control   accepted
    PASS bad_cell  /tmp/patchtest/bad_cell.eco:3: _060937_ is not a spare cell
    PASS bad_net   /tmp/patchtest/bad_net.eco:3: no net spare_3_none
    PASS bad_pin   /tmp/patchtest/bad_pin.eco:3: spare_3_nand_0 (NAND2x1_ASAP7_75t_L) has no pin C
    PASS bad_from  /tmp/patchtest/bad_from.eco:3: spare_3_nand_0/A is on spare_3_high, not on spare_3_low
    PASS bad_level /tmp/patchtest/bad_level.eco: patch for level 'monal_fst', database holds fst_tile
    PATCH READER PASS: 6 cases

With a copy of the reader whose spare test was taken out
(``PATCH_READER``), the test failed as it should::

    FAIL bad_cell  /tmp/patchtest/bad_cell.eco:3: _060937_/A is on _001113_, not on -
    PATCH READER FAIL: 1 of 6 cases

4. Pictures
===========

The whole top, and the change's region (about 94 x 22 um around the
register port): the change's 28 nets in highlight group 0 (green), the 13
spares in group 1 (yellow), the other cells on those nets in group 2 (cyan),
and the wiring of every other net hidden.

.. image:: top-eco-2.png
.. image:: top-eco-2-patch.png

5. Release run
==============

``make -j3 signoff NUM_CORES=8`` ran at commit ``d629459`` in the working
clone, whose build cache held release 1.0's archive and the change's stages
of this run, so make rebuilt nothing but the sign-off and the checks (it was
not a clean checkout with an empty build folder). The tile's and the top's
sign-off runs gave::

    SIGNOFF PASS fst_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS monal_fst: 31 passed; not applicable: antenna, rebuilt, faults

with the release bars (1,190 s on 6 cores and 6,957 s on 10, of which drc
took 6,941 s on 563 of the top's 2,812 windows). The top's run included
``frozen`` (12 of 12, ``nets_rerouted`` 28), ``rtl`` and ``equiv`` against
the netlist synthesized from the patched copy (7 of 7 and 6 of 6), the bench
with its extra bench on the patched copy (16 of 16), ``levels`` on the
tile's run of the same make, and ``record`` (20 of 20) against the figures
recorded in section 3. The top's mutants gave 28 of 30 and 14 of 20
(93.3% and 70.0%), as in release 1.0, with survivors 20 and 24 of the
whole draw and 93, 94, 96, 99, 100 and 106 of the control draw, all in RTL
that the change does not touch.

The project's checks in that make stopped in the idle-power check, which
did not read the patched copy's design file (its names lie under the copy's
``rtl`` folder): ``idle_power: no tile sources``. Commit ``31e4a72`` fixes
the reader, and ``make signoff-checks NUM_CORES=8`` ran every project check
again at that commit while the top's sign-off went on. That make copied the
patched sources again, since ``tests/`` had gained the patch reader's test,
and found every stage's inputs unchanged. ``scripts/signoff.sh summary``
then read::

    failed: trunk_layers
    13 passed, 1 failed

Each project check's log begins with what it read:

=================  ===================================================================================
Check              Read
=================  ===================================================================================
scan_shift_tile    ``fst_tile/6_final.v``, benches of the copy
scan_shift_top     ``monal_fst/6_final.v`` and ``fst_tile/6_final.v``, benches of the copy
four_state_tile    ``fst_tile/1_synth.v``, benches and model of the copy
four_state_top     ``monal_fst/1_synth.v`` (synthesized from the patched copy) and ``fst_tile/1_synth.v``
clock_tree_tile    ``fst_tile/7_eco.odb`` with its SPEF per corner
clock_tree_top     ``monal_fst/7_eco.odb`` with its SPEF per corner and the tile's views
trunk_layers       ``monal_fst/7_eco.odb``
slvt_tile          ``fst_tile/7_eco.odb``
slvt_top           ``monal_fst/7_eco.odb`` and ``fst_tile/7_eco.odb``
flat_timing        ``monal_fst/6_final.v`` and ``fst_tile/6_final.v`` with SS and FF SPEF, tile views
idle_power         ``monal_fst/6_final.v`` and ``fst_tile/6_final.v`` with TT SPEF, RTL of the copy
nonce_latency      RTL, bench, cases and model of the copy
=================  ===================================================================================

Every folder named is under ``build/eco/config_revision``. The figures equal
release 1.0's: flat against Liberty 0 of 4,928 tile-pin checks apart (worst
6.61 ps at SS setup, 4.38 ps at FF hold), flat clock 483.1 ps with 66.1 ps
of skew, top clock 505.0 ps late with 36.3 ps, SLVT 21.09% in the tile and
21.02% flat, idle power 9.18 mW against 338.43 mW grinding (2.71%), and the
winning nonce reported within 10 cycles. The routed trunk still fails on
release 1.0's six jogs (``top_trunk_layers``).
