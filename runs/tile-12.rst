=====================================================================
tile-12: the revision 1 tile routed, and its ECO stage
=====================================================================

The tile of release 2.0 (revision 1 RTL, xp cells, Han-Carlson carry
trees, clock gates in place of the external layer's hold multiplexers),
built from synthesis to detailed route at commit ``dac1eb5`` on eight
threads in ``build/flow/fst_tile``. Its synthesis, floorplan and clock tree
are in run tile-11, section 7. This record covers the route, a sign-off
run on the routed tile and the ECO stage's rounds on it. The tile is not
signed off.

.. image:: tile-12.png

1. Route
========

The global route's repair ended at -36.7 ps of setup on the global-route
estimate and +7.5 ps of hold, at 67.0% utilization (8,496 um2 of cells,
78,908 cells) and 29.2% SLVT. The detailed route (8,111 s on a shared
machine) finished with no violation and no antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 344411 um.
    [INFO ANT-0002] Found 0 net violations.

On the extracted parasitics the flow's final report gave -9.9 ps of setup
at SS (three endpoints, -11.2 ps in all) and +1.8 ps of hold at FF. The
SLVT check passes at 29.20% (``scripts/check_slvt.py`` on ``7_eco.odb``).

2. Sign-off of the routed tile
==============================

``signoff run signoff/fst_tile.toml -D tile=build/snap/tile12 --out
build/signoff/tile12_pre -j 5``, without the release bars, on a copy of the
routed database as it stood at commit ``a0f27f1`` (the ECO stage passed it
on unchanged). It ended ``SIGNOFF FAIL``: 23 checks passed (drc, lvs,
equiv, ir, power, gatesim, mutants, crossings and the rest) and five
failed::

    FAIL  electrical   slew/func/SS and slew/shift/SS: 3 pins over; worst
                       u_external.gen_word_gate[2].u_gate.u_icg/SE 0.3378 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.01041 ns, core_rst_n to
                       u_control.shared_select_q[2]$_SDFF_PN0_/D; 3 of 17160 endpoints miss
    FAIL  clocks       slew/func/TT: 71.752 ps (at most 60),
                       u_sbox.value_q[1][26]$_DFF_P_/CLK; 11 of 8587 pins over
    FAIL  routing      rules/Metal_Spacing/M1: 2, _000058_ and _027295_ at 11.435 92.291 um,
                       _027295_ and inst:_084351_ at 11.410 92.296 um
    FAIL  record       the figures recorded for release 1.x (cell area 8,496 against
                       9,586 um2, power 16.28 against 20.789 mW, and so on)

The causes, as read from the database:

- The three SE pins are on ``test_mode``, which drives the 17 clock gates'
  SE pins from its port. The route stage's repair keeps ``test_mode`` under
  case analysis, so it never saw this net's slew; the clock-tree stage had
  eight such pins over the limit.
- The setup path starts at ``core_rst_n`` and runs through five R-flavour
  cells of the reset decode.
- The eleven clock pins sit on two leaf nets:
  ``clknet_leaf_1_clock_root_north_net`` (31 pins, BUFx12f SLVT, 71.8 ps
  at its far sinks with 17.0 ps at the driver) and
  ``clknet_1_0__leaf_u_internal.u_word_gate.gated_clk`` (62.0 ps). The
  first has 33.4 um of M2 and 28.2 um of M3 and 7.6 um of M4: the global
  router keeps leaf clock nets on M1 to M3 whatever the clock's layer range
  (``set_routing_layers -clock M4-M5``), which a fresh global route of the
  placed tile in a session of its own repeated (guides M1 30, M2 50, M3
  19, M4 0).
- The router's own check reported no violation at the end of the route;
  the M1 pair is found by sign-off's routing check, which runs the same
  router's check on the database as written, region by region.

3. ECO stage
============

The ECO stage was given, one change at a time, what these causes called
for. Each trial ran ``make tile-abstract NUM_CORES=8`` on the routed
database.

==============  ===========================================================
Trial (commit)  What ran, and how it ended
==============  ===========================================================
1 (``cc8bdca``) Setup by faster flavours (no layout change): 9 endpoints
                under the 5 ps margin, 7 cells swapped R or L to SLVT; SS
                setup -9.9 to +5.2 ps, FF hold +1.8 ps unchanged (list in
                ``reports/7_eco_setup_swaps.txt``). The round's repair
                (wire-load estimate, EST-0027) put one buffer on
                ``test_mode``; the incremental detailed route with the 40
                clock nets' rules lifted stopped on DRT-1231 at
                ``u_internal.lane_sum_q[14][20]/SE`` (net ``net5669``), and
                its second attempt left 18 violations (shorts of the new
                net ``net13713`` and of ``test_mode`` with untouched nets)
                through all 20 passes (56, 26, 22, 18, ... 18). Round
                dropped; ``7_eco.odb`` is the routed tile with the 7 swaps.
                Run top-16 stands on this database.
2 (``db23c3d``) Held route of the round's nets (the metal-only stage's
                route, ``flow/common/held_route.tcl``), a buffer beside the
                ``test_mode`` port, the M1 pair and the two leaf nets
                routed again, the leaf nets under a rule of double width:
                the scratch session's DEF reader refused that rule, which
                named only M2 to M5 (ODB-0387, ODB-0421). Round dropped.
4 (``28dc3f1``) As trial 2 with the rule on every layer: four held-route
                rounds (20 to 27 min each) left 1,012, 911, 897 markers in
                the 15 check regions, of them 406, 305, 291 on the routed
                nets; 1,234 of the 1,241 listed misses were on the
                double-width leaf net (shorts, end-of-line keep-out, rect
                only and minimum width on M2 and M3), which the kit's lower
                metals do not allow. The other nets' seven corner-spacing
                misses of the first round were gone in the second. Stopped
                by hand.
5 (this record) As trial 4 without the leaf nets: not finished at this
                commit.
==============  ===========================================================

Trial 3 had trial 4's settings with the scratch route's first end
criterion (any marker fails it, whichever nets it lies between); it was
stopped during its route when that criterion was changed.

4. State at this commit
=======================

- Closed by the stage: the setup misses (faster flavours, trial 1).
- Open: the SE pins' slew (a buffer at the ``test_mode`` port, routed in
  trial 5), the M1 spacing pair (routed again in trial 5), and the clock
  slew of eleven sinks, for which the ECO stage has no fix in this kit:
  a wider rule breaks the M2 and M3 width rules, and the leaf nets stay on
  those layers. The source fix is in the clock-tree or route stage (a
  smaller cluster diameter than 40 um, or a layer range that the global
  router applies to leaf nets), which routes the tile again.
- Not run: sign-off of any ECO database, the tile's own checks (scan shift,
  four-state, clock tree) on the routed tile, the spare flip-flop control
  patch through the metal-only stage.
- The route stage's repair leaves ``test_mode`` under case analysis; a
  fix there also routes the tile again, so it was left for the next build
  of the tile.

A second build of the tile from the same commit at eight threads
(``build/repeat20``) gave byte-identical ``1_synth.v``, ``2_floorplan.odb``,
``3_pdn.odb`` and ``4_place.odb`` (``cmp``); its later stages had not
finished at this commit.
