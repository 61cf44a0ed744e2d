=================================================================
tile-10: the tile of release 1.0, rebuilt from a clean build folder
=================================================================

This run is the tile's part of release 1.0. A clean clone of commit
``85561ab`` with an empty build folder started ``make -j3 signoff
NUM_CORES=8``, which built the tile from synthesis to GDS and views and ran
its sign-off. The clone was then brought to commit ``a57ddd2`` and the same
command run again in it. Make ran again only the stages whose inputs had
changed in content, which were the placement of both levels (their script
now takes its last steps from ``flow/common/place_finish.tcl``) and the
tile's sign-off. Both placements came out byte-identical, so no later stage
of either level ran again.

1. Layout
=========

Synthesis, floorplan, power grid and placement are byte-identical to run
tile-09's (SHA-256 of ``1_synth.v`` and of the ``2_floorplan``, ``3_pdn``
and ``4_place`` databases). The clock-tree stage's last step,
``optimize_mirroring``, mirrored 21,957 instances against the 21,956 of run
tile-09 on the same inputs and thread count, so the databases differ from
that stage on and this run has a layout of its own. The extracted
parasitics are equal, since the SPEF files differ from run tile-09's only
in their date line, as do the SS, TT and FF Liberty views and the LEF,
which are byte-identical. The layout picture (``runs/tile-10.png``) is
byte-identical to run tile-09's.

2. Sign-off
===========

Make ran ``scripts/signoff.sh tile``, which is ``signoff run
signoff/fst_tile.toml --release -j 6``, beside the top's flow, in 1,336 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        30 of 30 items passed, 413 s
    PASS  drc          3 of 3 items passed, 1247 s
    PASS  mutants      2 of 2 items passed, 1322 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_perm_cycles=190 synth_cells=65958 ... power_mw=20.789 period_ns=0.941 setup_slack_ns=0.018712 hold_slack_ns=0.006042 timed_endpoints=34426 ...
    SIGNOFF PASS fst_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The lock check now applies, and passes. The table compares the figures of
record with this run's.

==========================  ==============  ==============
Figure                      tile-09         tile-10
==========================  ==============  ==============
Setup slack, SS             +18.7 ps        +18.7 ps
Hold slack, FF              +6.0 ps         +6.0 ps
Power, TT                   20.789 mW       20.789 mW
Wire length                 375,660.9 um    375,660.9 um
Synthesized cells           65,958          65,958
Checks passed               28              28
==========================  ==============  ==============

3. Not run
==========

The tile's own checks (scan shift, four-state reset, clock tree and SLVT
share) ran in the project's checks of the release run and are given in run
top-14. The tile was not extracted or timed apart from sign-off and those
checks.
