=================================================================
top-14: release 1.0, make signoff from a clean build folder
=================================================================

This run is release 1.0. A clean clone, whose build folder had held nothing
before the release started, ran ``make -j3 signoff NUM_CORES=8``. The run
began at commit ``85561ab`` and was stopped in the top's routing stage. The
clone was brought to commit ``a57ddd2`` and the same command run again, and
make resumed from the stages whose inputs it had finished (the stamps hold
the content hashes of every input). The tile's part is run tile-10.

1. Layout
=========

The placement of both levels ran again, since its script had changed in
form, and came out byte-identical to runs tile-09 and top-12. The top's
clock-tree stage had already run on the tile's views, which are
byte-identical to run tile-09's, and its database equals run top-12's. The
route stage then gave run top-12's routed database byte for byte, and the
ECO stage repeated run top-13's round and wrote its database byte for
byte::

    eco before  ss setup WNS  -24.4 ps, hold WNS   23.3 ps
    eco round 1 cells: 0 added, 1 resized, 3 swapped, 0 moved, 0 removed
    eco route: attempt 1, 12.6 min, violations per pass 77 1 0

The top's own layout is therefore run top-13's. Its GDS differs, since it
merges run tile-10's GDS, and so does every file that carries its date.
The layout picture is ``runs/top-14.png``.

2. Sign-off
===========

Make ran the top's sign-off with the release bars (``scripts/signoff.sh
top``, which is ``signoff run signoff/monal_fst.toml --release -j 10``)
after the tile's, so that the levels check found run tile-10's own run in
its default folder::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        30 of 30 items passed, 68 s
    PASS  ir           2 of 2 items passed, 324 s
    PASS  mutants      2 of 2 items passed, 1015 s
    PASS  lvs          7 of 7 items passed, 1462 s
    PASS  drc          3 of 3 items passed, 7350 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=8371 ... cell_area_um2=1546.5 wire_length_um=1.9008e+05 power_mw=337.44 period_ns=0.941 setup_slack_ns=0.006707 hold_slack_ns=0.019263 timed_endpoints=9676 ...
    SIGNOFF PASS monal_fst: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check applies in the clone, which stands beside the locked
limits, and passes. IR drop is 1.2619% on VDD and 1.2696% on VSS with
each tile at the 20.79 mW of its own run, and the deck ran on 563 of the
die's 2,812 windows with no violation. The sign-off took 7,357 s, most
of it in drc.

3. Project checks
=================

Make ran the project's own checks (``scripts/signoff.sh checks``) beside
the top's sign-off, on the routed databases of runs tile-10 and top-14.
The results are given below.

====================================  ==============================================  =========
Check                                 Result                                          Time
====================================  ==============================================  =========
Scan shift, tile                      PASS, 4 chains of 2,399, 4,542 shift cycles     84 s
Scan shift, top                       PASS, 10 chains, 34,544 shift cycles            432 s
Four-state reset, tile                PASS                                            15 s
Four-state reset and grind, top       PASS, grind outcome as the model predicts       1,471 s
Clock tree, tile, SS                  PASS, 214.6 ps late, skew 56.0 ps               170 s
Clock tree, top, SS                   PASS, 505.0 ps late, skew 36.3 ps               56 s
Routed trunk                          FAIL, 6 jogs below M6, 3.0 um                   1 s
SLVT share, tile                      PASS, 21.09%                                    3 s
SLVT share, top and flat              PASS, 14.38% and 21.02%                         4 s
Flat against Liberty timing           PASS, worst 6.61 ps at SS, 4.38 ps at FF        1,439 s
Flat insertion and skew               PASS, 483.1 ps, 66.1 ps                         1,439 s
Idle power, TT                        PASS, 9.182 mW against 338.425 mW, 2.71%        2,109 s
Winning-nonce latency                 PASS, 6 cases, at most 10 cycles                69 s
====================================  ==============================================  =========

The routed-trunk check reports the same six jogs as on run top-13, since
the trunk wires are the same::

    monal_fst trunk: 6 nets, 6 by wires, 0 by guides; M2 1.3 um, M3 1.9 um, M4 1.9 um, M5 6.0 um, M6 664.8 um, M7 38.2 um
    MISS trunk: clock_trunk_1_net leaves M6 and M7 away from its pins: M5 1.66 um in 2 wire pieces from (164.75, 180.69)
    MISS trunk: clock_trunk_2_net leaves M6 and M7 away from its pins: M4 0.43 um in 1 wire pieces from (258.35, 187.60), M5 0.82 um in 2 wire pieces from (258.35, 187.34)
    MISS trunk: clock_trunk_port_net leaves M6 and M7 away from its pins: M5 0.13 um in 1 wire pieces from (49.21, 182.22)
    TRUNK CHECK FAIL monal_fst: 10 passed, 3 missed

Make's summary, with the whole command's time::

    PASS  signoff_top  (7357 s)
    failed: trunk_layers
    13 passed, 1 failed
    make: *** [Makefile:78: signoff] Error 1
    real	195m34.885s

The time is that of the second part, from the tile's placement
to the end. The first part had run synthesis to views of the tile, the
tile's sign-off and the top's stages up to its clock tree.

The ECO stage's electrical report, written with the test ports free,
lists no violator at either level (``7_eco_electrical.txt`` is empty; worst
slew slack 24.0 ps at the top and 57.7 ps at the tile), in agreement with
sign-off's electrical check. The 17.9 ns that run top-10's report gave on
the ``test_mode`` tree is thus gone, but which change removed it was not
traced.

4. Figures against the record
=============================

The table compares the figures of runs top-13 and top-14.

==============================  ==============  ==============
Figure                          top-13          top-14
==============================  ==============  ==============
Setup slack, SS                 +6.7 ps         +6.7 ps
Hold slack, FF                  +19.3 ps        +19.3 ps
Power with the tiles, TT        337.44 mW       337.44 mW
IR drop, VDD and VSS            1.2619/1.2696%  1.2619/1.2696%
Wire length of the top          190,080 um      190,080 um
Synthesized cells of the top    8,371           8,371
drc, sign-off                   7,414 s         7,350 s
Checks passed                   30              30
==============================  ==============  ==============

Every figure equals run top-13's, as it must for a byte-identical
database on byte-identical views.

5. Not run
==========

The boundary-latency script was not run again, because the top's database
equals run top-13's, on which the integration notes' table was measured.
The layout pictures are made by the route targets, not by ``make signoff``,
and were made in the clone after the run. The release run did not record
its figures (``--record`` cannot be combined with ``--release``), so
``runs/signoff.csv`` still holds the figures of runs tile-09 and top-13,
which the record check held this run to.
