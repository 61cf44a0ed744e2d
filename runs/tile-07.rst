=================================================
tile-07: the tile rebuilt from a renamed netlist
=================================================

This run rebuilt the tile from synthesis to GDS and views after two changes
to the flow, and ran its whole sign-off. Its views are the ones the top of
run top-07 is built on.

1. Changes
==========

Sign-off's rtl check of run tile-06 left 2,006 register next states
unproved. Its logs showed flip-flops whose names cannot exist in the RTL::

    only in the final netlist: u_internal.lane_carry_q[0][39]

Yosys's memory passes had packed nine register arrays of the tile into wider
words (``Widening base width of memory u_internal.lane_carry_q ... by factor
8``) and renumbered their flip-flops, so the check paired them with the
wrong RTL bits. Synthesis now maps the arrays to flip-flops before the
generic passes. The netlist has the same 8,572 flip-flops and 65,958 cells
(66,234 before), and a trial run of the check on it proved every register
but 90, which it passed on random cycles.

The routed tile-06 had 15 pins over the 320 ps slew limit, up to 8% past
the global routes' estimate. Electrical repair now works to 10% inside the
slew and capacitance limits.

The GDS of tile-06 missed 76,878 routed shapes, which also made the V1
enclosure and M2 and M3 corner-spacing markers. The DEF for the stream was
written after ``extract_parasitics``, which drops the router's patch shapes
from the database in memory: a DEF written straight from the routed
database has 110,810 patches against 157. ``final.tcl`` now writes the DEF
before extraction, and the stream stops on any via or cell that its LEFs
lack.

2. Layout
=========

The stages ran with the same scripts as tile-06 otherwise. The figures are
the flow's own, at SS for setup and FF for hold.

==============================  ==============  ==============
Figure                          tile-06         tile-07
==============================  ==============  ==============
Synthesized cells               66,234          65,958
Setup after placement           -0.3 ps ideal   +2.6 ps ideal
Setup after global-route repair +7.3 ps         +3.6 ps
Hold after global-route repair  +10.0 ps        +5.3 ps
Global-route overflow           0               0
Detailed-route passes to 0      not recorded    7 (16,661 after the first)
Logic cells, routed             70,588          70,252
Logic cell area                 9,541.0 um2     9,540.8 um2
SLVT share                      20.4%           21.8%
Insertion, SS late              266 ps          250 ps
Skew, SS late                   54.1 ps         69.5 ps
Setup after extraction          +3.8 ps         +8.9 ps
Hold after extraction (FF)      +4.1 ps         -2.6 ps
Slew violations                 15 (346 ps)     20 (340 ps)
==============================  ==============  ==============

The 10% margin on the global routes did not prevent the slew misses after
detailed routing. Most of the 20 pins are ``B1`` inputs, and their nets were
not examined in this run.

3. ECO
======

The ECO stage extracted the routed database in a session of its own,
repaired the 20 slew misses and the hold miss (47 buffers, 94 nets) and
routed incrementally. Its detailed route stopped after 36 minutes::

    [ERROR DRT-1231] Pin _100768_/B does not have access point

on a net that the repair had not touched. The routed database therefore
goes on unchanged: ``7_eco.odb`` is a copy of ``6_route.odb``, and the GDS,
the views and sign-off are of that database.

4. Sign-off
===========

``signoff run signoff/fst_tile.toml --record`` ran every check in 35
minutes on 4 threads. It read the pending list of tile-06, so its verdict
was::

    SIGNOFF FAIL fst_tile (not signed off): 22 passed; failed: rtl, drc, lvs, slack; open: electrical

rtl, drc and lvs failed only because their tile-06 rows had nothing left
under them::

    fail pending/*: nothing fails under the pending row fst_tile:rtl: remove the row
    fail pending/*: nothing fails under the pending row fst_tile:drc: remove the row
    fail pending/*: nothing fails under the pending row fst_tile:lvs: remove the row

Those rows are removed. The rtl check is not a full proof: 90 of 26,295
compare points, bit 32 of state words in lanes 4 to 15 for the most part,
rest on 20,000 random cycles. DRC ran on 36 of the 162 windows and judged
no marker; 11,510 markers lie in 11 rules that stock blocks also break.
The misses that stay, now in ``signoff/pending``::

    fail hold/func/FF: -0.003623 ns (at least 0), chain_in_job_data[0] to start_value[0]$_DFF_P_/D; 1 of 17139 endpoints miss
    fail slew/func/FF: 20 pins over; worst _066547_/A 0.3404 ns (at most 0.32)

The run was not repeated with the updated list.

=========================  ==============  ==============
Sign-off figure            tile-06         tile-07
=========================  ==============  ==============
Setup slack                +2.7 ps         +8.9 ps
Hold slack                 +4.1 ps         -3.6 ps (FF)
Clock latency, skew        222 ps, 50 ps   204 ps, 64 ps
Power (bench workload)     20.99 mW        20.98 mW
Static IR drop             0.39%           0.35%
DRC markers judged         13,432          0
Missing GDS shapes         76,878          0
Unproved next states       2,006           0 (90 by simulation)
Mutants                    28/30, 19/20    28/30, 19/20
=========================  ==============  ==============

The project's own checks on this tile pass: the scan shift simulation (4
chains, 2,399 bits each, inverted, no mismatch), the SLVT share (21.8% of
70,252 logic cells) and the clock tree (250 ps late insertion, 69.5 ps
skew at SS, limits 350 and 80 ps).

5. Whole sign-off, second run
=============================

The run was repeated in full on the same routed tile (``signoff run
signoff/fst_tile.toml -j 3 --record``), with the pending list brought up to
date and the tile's assertions armed at its first reset (simulation only,
the synthesized netlist is byte-identical). The ECO stage ran again in
between and passed the same database on. It ended::

    SIGNOFF OPEN fst_tile (not signed off): 25 passed; open: slack, electrical

Both open items are those listed above: 20 pins over the 320 ps slew limit
at FF and 4 at TT (worst ``_066547_/A`` at 340.4 ps), and hold -3.6 ps at
FF on ``chain_in_job_data[0]`` to ``start_value[0]``. drc passed on 36 of
the 162 windows, lvs, rtl, equiv, gatesim (16 runs) and mutants passed, and
the whole run took 2,325 s on 3 threads.

6. Not checked here
===================

The ECO's repair was not applied, so the slew and hold misses stand. The
four-state run of the tile is part of the top's record.

The picture ``tile-07.png`` shows the routed tile (M3 to M5 drawn).
