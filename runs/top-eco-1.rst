=====================================================================
top-eco-1: the CONFIG layout revision on release 1.0's top
=====================================================================

The first metal-only change adds the metal revision (1) to ``CONFIG``
bits 15:8. It was made by the metal-only stage (``make eco-top``, 8
threads) on release 1.0's archived top database, with release 1.0's tile
views and GDS. The patch file ``eco/config_revision/monal_fst.eco`` connects
13 spare gates of groups 1, 16, 2 and 17 and moves the D inputs of
``cross_rdata_q[8]`` to ``[10]`` to them. The select reuses release 1.0's
read decode (``cross_word_q[13:4] == 0``, ``cross_word_q[3:0] == 1``), the
QN of ``cross_write_q`` and ``access``, so it took 4 gates, and each bit 3.

1. Start databases
==================

The stage printed the checksums below. They equal those of release 1.0's
run (tile-10 and top-14), so the change stands on the released base layers.

===================================  ==========================================================
File                                 SHA-256
===================================  ==========================================================
Top ``7_eco.odb`` (start)            ``bc0c8ed3eede818fded3d3e7dec5a28044d870e5a036804bfe8eb95842fdbfdf``
Tile GDS merged                      ``3f1e609d5cb8192662c2f5d9025697f4c2b12ee989aa97b8bcbc0778365cf7c0``
Tile LEF                             ``af99222a95e577f60096ea8a9bf87646d88498d73ca85774574681d5a3e4632e``
Tile ``7_eco.odb`` (control start)   ``2283d78b10caf62185192287ae8e07212fd138e046ef3119e9f82048ae50d600``
===================================  ==========================================================

2. Route and timing
===================

The patch moved 38 pins and gave 28 nets to route. The scratch session
held 12,851 nets as special wiring (302,110 shapes) and routed the 28 on
M2 to M4::

    metal route: 12851 nets held as special wiring (302110 shapes), 28 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    metal route: 2.0 min in the scratch session
    metal splice: 28 nets wired from the scratch route

Timing is given below, in ps. The rows before the route are on the start
database's extraction, with the patch's nets as lumped loads after the
moves. The last row is the final stage's extraction of the spliced
database. The patch column is the worst slack at the three moved D pins.

====================  =========  ========  ========  ========  ===========  ==========
Database              SS setup   SS hold   FF setup  FF hold   Patch setup  Patch hold
====================  =========  ========  ========  ========  ===========  ==========
Start                 6.7        23.3      242.6     19.3      309.2 (SS)   39.7 (FF)
Patched, estimated    6.7        23.3      242.6     19.3      201.6 (SS)   72.0 (FF)
Routed, extracted     6.7        n/a       n/a       19.3      not read     not read
====================  =========  ========  ========  ========  ===========  ==========

3. Frozen check and controls
============================

``signoff run eco/config_revision/monal_fst.toml --only frozen`` (its own
``--out``) passed 12 of 12 items with ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` at 0 and ``nets_rerouted`` at 28. The
netlist item listed 16 changed cells, the 13 spares and the three registers,
which the configuration excepts. M6, M7, V5 and V6 were unchanged. M5 and V4
were not: nets ``net3328`` and ``net3573`` gain a pin, so they were routed
again whole, on M2 to M4, and lost one VIA45 each.

The control patches each move one spare NAND2 input from its group's high
tie net to the low one. The tile's (``spare_3_nand_0``) routed 2 nets in 1.9
minutes with 0 violations, the top's (``spare_7_nand_0``) 2 nets in 0.3
minutes. Their frozen checks passed (10 of 10 and 12 of 12) with
``nets_rerouted`` at 2 and only that cell listed under netlist.

The patch reader refused three bad patches on the top's start database::

    bad_cell.eco:3: u_register_port.cross_write_q$_DFFE_PP_ is not a spare cell
    bad_net.eco:3: no net spare_7_missing
    bad_pin.eco:3: spare_7_nand_0 (NAND2x1_ASAP7_75t_L) has no pin C

4. Not run
==========

The top bench passed on the patched copy (``--only lock,design,bench``, 16
items, with the extra bench). The sign-off of the changed top with the
release bars, its mutants, equivalence and rtl checks, and the project's
checks on the changed folder were started by ``make -j3 signoff`` and
stopped before any finished, for time, so release 1.1 is not signed off.
``--record`` was not run. The pictures below show the whole top and the
strip around the register port, but the changed nets are not highlighted,
since the picture is drawn without the GUI, whose selection commands are
then unavailable.

The sign-off's routing check, run later on this database, failed it on
four corner-spacing markers on M3 between patch nets and neighbours, which
the scratch session's router had not counted. Run top-eco-2 gives the cause
and the stage's check that clears them.

.. image:: top-eco-1.png
.. image:: top-eco-1-patch.png
