==============================================================
top-13: the ECO stage's repair on run top-12's routed database
==============================================================

This run continued run top-12 with ``make NUM_CORES=8 top-final
top-views`` from commit ``ef4ddfc``, which turns on the ECO stage's repair
for the top. The stages up to routing are those of run top-12 (commit
``5177647``, tile-09 views), and make ran only the ECO, final and view
stages again. The tile's final stage also ran again, because it now reads
the constraints after the parasitics; its views came out byte-identical,
so no stage of the top before the ECO stage ran.

1. ECO stage
============

One repair round ran on the extraction of the routed database, with the
constraints read after the parasitics, as sign-off reads them. Setup repair
by sizing alone swapped three cells on the east-input paths to a faster
threshold and resized one, and hold needed no repair. Only the nets of the
changed cells were routed again::

    eco before  ss setup WNS  -24.4 ps, hold WNS   23.3 ps
    eco before  ff setup WNS  237.7 ps, hold WNS   19.3 ps
    eco round 1 cells: 0 added, 1 resized, 3 swapped, 0 moved, 0 removed
    eco route: attempt 1, 14.4 min, violations per pass 77 1 0
    eco round 1 ss setup WNS    6.7 ps, hold WNS   23.3 ps
    eco round 1: 15.3 min

The flow's slack after the stage now equals sign-off's, because the final
stage also reads the constraints after the parasitics (commit ``34da2ee``).
Before, the flow read the SDC first and the port budgets took their
reference register from estimated clock arrivals, which put the flow 6.7 ps
below sign-off on run top-12.

The table compares the figures before and after the stage.

==============================  ==============  ==============
Figure                          top-12          top-13
==============================  ==============  ==============
Setup, sign-off, SS             -27.2 ps        +6.7 ps
Setup endpoints missing         4 of 4,638      0
Hold, sign-off, FF              +19.3 ps        +19.3 ps
Electrical, sign-off            pass            pass
==============================  ==============  ==============

2. Flat check
=============

The flat check of run top-12 had failed with the tile inputs up to 110 ps
optimistic on the views. Its macro session had read the tile's SS Liberty
while ``views.tcl`` was rewriting it, and at that moment the file held the
timing-model writer's scalar check arcs, which assume an ideal edge and no
derates. The lib's time stamp was 2 min 41 s after the session. Run again
on the finished views, the check passes on runs top-12 and top-13 alike.
``views.tcl`` now writes the model under a scratch name and renames it when
the rewrite is complete (commit ``34da2ee``).

::

    ss      setup    2464      214       0           6.61 ps
    ff      hold     2464      214       0           4.38 ps
    TILE PINS PASS: 0 of 4928 pin checks differ by more than 10 ps or are timed on one side only
    CLOCK PASS: insertion 483.1 ps (limit 595), skew 66.1 ps (limit 100)
    FLAT TIMING PASS

The views read every input of tiles 0 and 8 about 6.6 ps better than flat
timing, within the check's 10 ps.

3. Project checks
=================

The clock-tree, SLVT, flat and boundary-latency checks ran on the
databases of this run (``build/signoff/checks_top13``). The routed-trunk
check fails on the four short pieces of run top-12, whose trunk wires the
ECO stage did not touch.

====================================  ======================================
Check                                 Result
====================================  ======================================
Clock tree, core_clk at SS            505.0 ps late, skew 36.3 ps, PASS
Tile clock pins, SS late              314.9 to 331.2 ps
Flat timing                           PASS, 6.61 ps at SS, 4.38 ps at FF
Flat insertion and skew               483.1 ps, 66.1 ps, PASS
SLVT share, top and flat              14.38%, 21.02%, PASS
Routed trunk                          FAIL, 4 pieces, 3.4 um below M6
Port reference, core_clk at SS        493.0 / 428.4 ps (latest / earliest)
====================================  ======================================

4. Sign-off
===========

The tile was signed off first, with the release bars, on run tile-09's
databases as its final stage wrote them again in this run (``signoff run
signoff/fst_tile.toml --release -j 3``)::

    PASS  drc          3 of 3 items passed, 2838 s
    PASS  mutants      2 of 2 items passed, 3023 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS fst_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's record was renewed in a run of its own (``--record --only
bench,design,size,exceptions,constrained,slack,power,routing,sdc`` and
``--only placement,grid,goals,macros``), since its figures had moved from
run top-08's, for example 1,416.6 to 1,546.5 um2 of cells and 8,535 to
8,371 synthesized cells. The top's whole run with the release bars
(``signoff run signoff/monal_fst.toml --release -j 12``) then passed
every check but one::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed, 7031 s
    FAIL  levels       0 of 1 items passed, 0 s
          fail fst_tile: no run of its own has judged this GDS
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL monal_fst (not signed off): 29 passed; failed: levels

The levels check looks for the tile's own run under its default folder,
and the tile's release run had been written to another one by ``--out``,
while the default folder held run tile-09's first sign-off, of a GDS
streamed before the tile's final stage ran again. With the tile's release
run moved to the default folder, ``--only levels`` passed (``PASS levels 1
of 1 items passed``). ``scripts/signoff.sh`` writes both levels to their
default folders, so ``make signoff`` meets this order by itself.

The tile's release run was moved to its default folder, and the top's
whole run with the release bars was repeated (``-j 14``)::

    PASS  slack        30 of 30 items passed
    PASS  lvs          7 of 7 items passed, 1330 s
    PASS  drc          3 of 3 items passed, 5946 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       19 of 20 items passed, 0 s
          fail power_mw: 337.44, recorded as 4.8138 (within 0.0963)
    SIGNOFF FAIL monal_fst (not signed off): 29 passed; failed: record

With the tile's own run in place, the power check counts each tile with
the 20.79 mW of that run, so the top's power is 337.44 mW. The record of
4.81 mW had been written by the partial ``--record`` run before the tile's
release run stood in its default folder, and so without the tiles. The
record was written again (``--record --only power``, 337.44 mW), but the
whole run was not repeated on it in this session, so the top is not signed
off. Every other check of the top passes, with the release bars.

The drc check judged 563 of the die's 2,812 windows, as in every top run.

5. Whole sign-off on the renewed record
=======================================

The top's whole run with the release bars was repeated on the renewed
record, with the tile's release run in its default folder (``signoff run
signoff/monal_fst.toml --release -j 14``, 2 h 5 min, commit ``4cdadf6``
for its files; the record row had been taken out of ``signoff/pending``)::

    PASS  electrical   13 of 13 items passed, 82 s
    PASS  slack        30 of 30 items passed, 86 s
    PASS  power        4 of 4 items passed, 331 s
    PASS  ir           2 of 2 items passed, 411 s
          drop/VDD pass 1.2619 % (at most 1.5), 8.83 mV at gen_tile[14].u_tile (607.704, 90.696)
          drop/VSS pass 1.2696 % (at most 1.5), 8.89 mV at gen_tile[14].u_tile (607.512, 90.696)
    PASS  lvs          7 of 7 items passed, 1859 s
    PASS  drc          3 of 3 items passed, 7414 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS monal_fst: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top is signed off on run top-13, as the tile is on run tile-09. The
report's items give setup +6.7 ps at SS (``sample_word[30]``), hold
+19.3 ps, and the worst slew 0.296 ns at SS against 0.32 ns.

The ir step of this run counts each tile at the 20.79 mW of the tile's own
run (337 mW in all) and reads 1.27% on the top's grid. The 0 W per tile of
section 4's note came from the first whole run, whose tile run stood in
another folder; the pending row built on it was wrong, and was removed.

6. Project checks under the new trunk rule
==========================================

The routed-trunk check now takes as a via stack only a group of lower
pieces that touches one of the net's pins and stays within 1.5 um of it
(commit ``3d016b3``). On this run the via stack of gen_tile[15]'s root
gate, which steps 1.05 um over an M6 power stripe pair above its pin,
passes, and a 0.26 um jog beside ``clock_trunk_1`` that the old 1 um rule
had taken for pin access fails::

    MISS trunk: clock_trunk_1_net leaves M6 and M7 away from its pins: M5 1.66 um in 2 wire pieces from (164.75, 180.69)
    MISS trunk: clock_trunk_2_net leaves M6 and M7 away from its pins: M4 0.43 um in 1 wire pieces from (258.35, 187.60), M5 0.82 um in 2 wire pieces from (258.35, 187.34)
    MISS trunk: clock_trunk_port_net leaves M6 and M7 away from its pins: M5 0.13 um in 1 wire pieces from (49.21, 182.22)
    TRUNK CHECK FAIL monal_fst: 10 passed, 3 missed

The other project checks ran again on this run's databases with
``scripts/signoff.sh checks`` (``build/signoff/checks``)::

    PASS scan_shift_tile 103
    PASS scan_shift_top 639
    PASS four_state_tile 22
    PASS four_state_top 1669
    PASS clock_tree_tile 209
    PASS clock_tree_top 75
    FAIL trunk_layers 3
    PASS slvt_tile 6
    PASS slvt_top 5
    PASS flat_timing 1755
    PASS idle_power 2572
    PASS nonce_latency 4

Their figures equal section 3's: flat insertion 483.1 ps and skew 66.1 ps,
idle power 9.182 mW against 338.425 mW grinding (2.71%), and 10 cycles to
the winning-nonce report.

A trial rerouted the three nets on a copy of this run's routed database,
with obstructions around each jog and the trunk nets' wires destroyed,
through the router's incremental passes at four threads. With M2 to M5
blocked, the passes left 691 and then 621 violations; with M4 and M5
alone, 349 after the first pass and 320 a third of the way through the
second. The ECO round of section 1 left 77, then 1 and 0. The trials were
stopped, since the router re-examined the whole strip and did not
converge; one of the boxes lay over the top's M5 power stripes beside the
port net's jog. The trunk keeps its jogs, and the row
``top_trunk_layers`` stands after three attempts: layers by resistance
(run top-10), the repeated line with the clock range from M6 (runs top-11
to top-13) and this reroute.

7. What went unchecked
======================

The top was not rebuilt from a clean build folder in this run. The ECO
stage's repair is still off for the tile.
