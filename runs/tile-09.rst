=================================================================
tile-09: the tile rebuilt by make on calibrated parasitics
=================================================================

This run rebuilt the tile from synthesis to GDS and views with
``make NUM_CORES=8 tile-route``, then ``make NUM_CORES=8 tile-final
tile-abstract``, from commit ``80fc0c3``. It is the first tile of record
whose every stage ran under make at a pinned thread count since run
tile-06, so its figures replace those of run tile-08, whose route stage ran
by hand.

1. Changes
==========

Four changes went into this run, each judged before it on run tile-08's
databases.

* Wire parasitics. Every estimate before extraction now takes its layer
  values from ``flow/common/layer_rc.tcl``. The capacitance per layer was
  fitted on 13,087 extracted nets of run tile-08 and 10,011 of run top-10,
  and the resistance is the extraction deck's raised by 20%. On run
  tile-08 the platform's values had read the 20 worst setup endpoints up to
  17.6 ps better than extraction, and the five slew pins at 230 ps against
  322 ps extracted. The route stage's margins follow from that table
  (setup 15 ps, hold 12 ps, last slew repair 30% inside the limit).
* Clock tree. The pin drives a spine of two ``BUFx16f`` taps straight
  above it. Each of the 11 clock gates and three band roots of the free
  registers hangs on a tap, and the builder grows a tree under each
  (clusters of 30 sinks within 40 um). The old tree sent the clock to a
  root mid-die and padded the free registers by about 40 ps to meet the
  late gates. At the tree stage the latest register moved from 250.7 to
  212.1 ps after global route (SS, no derates), on 350 clock buffers
  instead of 651.
* Spare cells. 18 groups of ten cells (144 gates and 36 ties), fixed
  before global placement (specification, section 13.4).
* Views. The FF view's clock-to-output arcs are lowered to the early
  arrival (up to 9.0 ps), and the three corners are written side by side.

2. Layout
=========

The figures are the flow's own, at SS for setup and FF for hold.

==============================  ==============  ==============
Figure                          tile-08         tile-09
==============================  ==============  ==============
Setup at global route           not recorded    -5.0 ps
Setup after global-route repair +3.6 ps         +11.9 ps
Hold after global-route repair  +5.3 ps         +9.8 ps
Detailed-route passes to 0      7 (16,566)      7 (16,797)
Detailed route, elapsed         100 min (5 thr) 72 min (8 thr)
Logic cells, routed             70,256          70,886
Spare cells                     none            180
SLVT share                      21.8%           21.1%
Insertion, SS late              249.9 ps        214.6 ps
Skew, SS late                   70.0 ps         56.0 ps
Setup after extraction          +4.2 ps         +16.8 ps
Hold after extraction (FF)      -3.2 ps         +6.0 ps
Slew violations, extraction     5 (322 ps)      0 (57.7 ps inside)
==============================  ==============  ==============

Detailed routing went::

    16797 2047 1277 28 1 1 0

The ECO stage found nothing to repair (``eco: 0 electrical violations
with the test ports free, timing misses setup 0 hold 0``), so its repair,
which stays off for the tile, was not needed.

.. image:: tile-09.png

The project's own checks pass on this tile: scan shift (4 chains of 2,399
bits, inverted, no mismatch), SLVT share (21.09% of 70,886 logic cells)
and clock tree (214.6 ps late insertion, 56.0 ps skew at SS, limits 350
and 80 ps, closure budget 215 ps).

3. Sign-off
===========

``signoff run signoff/fst_tile.toml -j 4 --record`` ran every check on this
tile in about 36 minutes. It ended::

    SIGNOFF PASS fst_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

The two items that run tile-08 left open now pass, and nothing else
changed its verdict.

=========================  ==============  ==============
Sign-off figure            tile-08         tile-09
=========================  ==============  ==============
Setup slack                +4.2 ps         +18.7 ps
Hold slack (FF)            -4.8 ps         +6.0 ps
Slew pins over 320 ps      5 at FF         0
Static IR drop             0.35%           0.48%
Power (bench workload)     20.99 mW        20.79 mW
Mutants, all and control   28/30, 19/20    28/30, 19/20
Coverage, lines, branches  99.6%, 99.4%    99.6%, 99.4%
=========================  ==============  ==============

The IR drop rose to 0.48% (3.36 mV), inside the tile's 1.5%. Its worst
node is now at a leaf buffer of the south clock band
(``clkbuf_leaf_13_clock_root_south_net``); the cause of the rise was not
examined.

4. What went unchecked
======================

The drc check ran on 36 of the 162 windows that sign-off draws, as in
every run. The rtl check rests 90 of its 26,295 compare points on random
cycles. The views were not yet read by a top: the top of run top-11 was
built on the views of run tile-08, and a top on these views (run top-12)
was started by make but is not part of this record.

5. Release check
================

The final stage ran again in run top-13, because it now reads the
constraints after the parasitics. Its netlist and views came out equal to
the ones above, and its setup slack now reads +19.0 ps in the flow against
sign-off's +18.7 ps. The tile was then signed off once more with the
release bars, which count coverage and mutants by the tile's own bench
alone (``signoff run signoff/fst_tile.toml --release -j 3``)::

    PASS  coverage     3 of 3 items passed, 2297 s
    PASS  drc          3 of 3 items passed, 2838 s
    PASS  mutants      2 of 2 items passed, 3023 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS fst_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures equal the record of the first sign-off.

6. Views with the parasitics read first
=======================================

``views.tcl`` reads the view's constraints before the extraction, while
the ECO and final stages read them after it. A scratch copy of the script
with the order reversed wrote this run's SS and FF views again (2 threads,
outside the build): 53 lines of the SS view and 41 of the FF view differ,
each by 0.001 ps in its last digit, of 4,060 lines. The order does not
matter to the views, and the script was left as it is.

7. Rebuild from a clean build folder
====================================

A clean clone of commit ``85561ab`` rebuilt the tile with ``make -j3
signoff NUM_CORES=8``. Synthesis, floorplan, power grid and placement came
out byte-identical to this run's (SHA-256 of ``1_synth.v`` and of the
``2_floorplan``, ``3_pdn`` and ``4_place`` databases). The clock-tree
stage did not: its log equals this run's but for the last step,
``optimize_mirroring``, which mirrored 21,957 instances against 21,956,
for 327,581.8 um of wire length against 327,581.5 um, on the same inputs
and thread count. That step is not repeatable from run to run, so a
rebuild is not byte-identical from the clock-tree stage on, and its
figures are held to the record's tolerance (2% of each figure, 18.8 ps of
slack). The rebuilt tile's later stages gave this run's figures to 0.1 ps
(global route after repair +11.9 ps setup and +9.8 ps hold; final +19.0
and +6.0 ps, 146,308 cells), and make then ran the tile's sign-off with
the release bars beside the top's flow (``scripts/signoff.sh tile``,
``-j 6``, 1,477 s)::

    PASS  slack        30 of 30 items passed, 456 s
    PASS  drc          3 of 3 items passed, 1371 s
    PASS  ir           2 of 2 items passed, 1381 s
    PASS  mutants      2 of 2 items passed, 1467 s
    PASS  record       15 of 15 items passed, 0 s
    figures: ... wire_length_um=3.7566e+05 power_mw=20.789 period_ns=0.941 setup_slack_ns=0.018712 hold_slack_ns=0.006042 ...
    SIGNOFF PASS fst_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Every recorded figure equals this run's: setup +18.7 ps, hold +6.0 ps,
20.789 mW, 375,660.921 um of wire and 0.479% of IR drop. The lock check
was not applicable there, since the clone's folder has no locked limits
beside it; the limits are those of this repository, which equal the lock.
The top's part of the rebuild was still routing when the session ended.
