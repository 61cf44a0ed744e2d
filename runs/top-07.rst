=================================================
top-07: the top routed on the rebuilt tile's views
=================================================

This run built the top from synthesis to GDS and views on the views of the
rebuilt tile (run tile-07), with the west-end floorplan of run top-06 and
the trunk rule that doubles the width on M6 and M7 only. It is the first
routed top. The tile's views were given to make as a copy of those in
``build/flow/fst_tile`` (``fst_tile_ABSTRACT=build/views_tile07/fst_tile``),
so that edits to the ECO script while the top ran could not start the
tile's stages again. The copy has the same content.

1. Layout
=========

The figures are the flow's own, at SS for setup and FF for hold.

==============================  ==============  ==============
Figure                          top-05          top-07
==============================  ==============  ==============
Die                             756.9 x 364.2   756.9 x 366.9
Strip                           20 rows         30 rows
Setup after placement (ideal)   +7.3 ps         +0.9 ps
Setup after clock tree          +2.4 ps         +10.1 ps
Hold after clock tree           +1.3 ps         +4.2 ps
Tile clock pins (placement RC)  383 ps          385 ps
Global-route overflow           1,988           37
Setup after route repair        -46.6 ps        -36.4 ps
Hold after route repair         +10.0 ps        +10.0 ps
Detailed-route violations       5,118, stopped  0
Setup after extraction                          -22.1 ps
Hold after extraction                           +1.4 ps
==============================  ==============  ==============

Detailed routing took 13 passes and 1 h 09 min on 12 threads (6.2 GB)::

    7774 1252 1104 184 89 53 52 52 5 4 4 1 1 0

The last four violations lay at the port's clock repeater, where the port
wires drop into the strip at the rows' west end::

    violation type: Short
        srcs: net:clock_trunk_port_net inst:u_sequencer.cmt_data_q\[211\]$_DFFE_PP_
        bbox = (33.2770, 183.2400) - (33.2870, 183.2580) on Layer M2

and cleared in the 13th pass.

The worst setup path after extraction runs between two top registers whose
clocks differ by 95 ps, because the register trees of the eight columns,
balanced to the tiles on placement parasitics, no longer agree once routed::

    620.8  620.8   clock network delay (propagated)
    525.4 1466.4   clock network delay (propagated)
                    -22.1   slack (VIOLATED)

2. ECO stage
============

The stage extracted the routed top in a session of its own and passed it
on unchanged. With the test ports free it counted 49 slew and 1
capacitance violations, almost all on the ``test_mode`` net.

3. Sign-off
===========

``signoff run signoff/monal_fst.toml --record`` ran every check on 6
threads, on the tile views in ``build/flow/fst_tile``. It read the pending
list of the first pass, whose rows all said that the top was not routed,
so every check that now passes failed with ``nothing fails under the
pending row``: antenna, placement, grid, equiv, parasitics, corners, macros,
constrained, clocks, exceptions, sdc, power and rtl. Those rows are
removed. The bench, coverage and design checks pass. The rtl check proves
all but one of 6,686 compare points, which rests on 20,000 random cycles.

The misses that stay, now in ``signoff/pending``::

    fail slew/func/SS: 47 pins over; worst gen_tile[15].u_root_gate.u_icg/SE 17.95 ns (at most 0.32)
    fail setup/func/SS: -0.022131 ns, u_sequencer.sample_lane_q[0]$_SDFFE_PP1P_/QN to sample_word[17]$_DFFE_PP_/D; 4 of 4600 endpoints miss
    fail output_setup/func/SS: -0.020399 ns, core_port_enable$_DFF_P_/QN to qry_valid; 2 of 201 endpoints miss
    fail setup/shift/SS: -0.69378 ns, core_rst_n to u_sequencer.lane_q[8][7]$_SDFFCE_PN0P_/D; 683 of 4598 endpoints miss
    fail rules/Rect_Only/M6: 3 in routing/violations.txt: core_clk at 0.024 196.688 um, ...
    fail drop/VSS: 33.21 % (at most 1.5), 232 mV at hold3807 (30.969, 179.28)
    fail synth/test=workload: fails from seed1, seed2, ones: %Error: fst_tile.sv:335:
         Assertion failed in monal_fst_tb.dut.u_gen_tile[10].u_tile.issue_read_not_pending

The ``test_mode`` net drives the root gates' test enables straight from its
port, and the flow's repair skips it because the constraints hold it at 0.
The shift-mode misses run from ``core_rst_n`` through the reset bypass,
which the flow times only in the functional mode. The VSS drop sits at the
first site of the strip's bottom row past the port keep-out, and the
gate-level failure at a tile assertion; neither is diagnosed yet.

Two checks failed on the configuration, and their entries were added after
the run without a second run:

- structure: the constant ``qry_index[31:30]`` and the unread
  ``reg_addr[1:0]``, which the interface specifies, are now listed under
  ``[[allow]]``;
- crossings: the register port's handshake, its held data and both resets
  had no ``[[crossing]]`` entry; the entries follow the check's draft.

4. The project's own checks
===========================

=========================================  ===========================================
Check                                      Result
=========================================  ===========================================
Scan shift, routed netlists                PASS, 10 chains of 17,400 bits, inverted
Four-state, grind after reset              PASS, nonce 5, challenge and status as the
                                           model, no unknown control output
SLVT share                                 PASS, top 14.5% of 9,968 cells, 21.7% of
                                           1,134,000 flat
Clock tree on the tile's views             FAIL, 642.6 ps late against 595 ps, skew
                                           44.5 ps
Flat timing, clocks                        FAIL, 623.9 ps (mean of early and late),
                                           skew 77.3 ps
Flat timing, tile pins                     FAIL, 3,484 of 4,928 checks differ by more
                                           than 10 ps, up to 93.5 ps
Idle power, TT                             PASS, 9.255 mW idle against 341.493 mW
                                           grinding, 2.71% (limit 15%)
=========================================  ===========================================

The pin checks that differ most are setup checks at the chain inputs of
tiles 0 and 8, where the top on the tile's Liberty reads up to 112.4 ps
more slack than the flat netlist (the summary's worst difference, macro
minus flat; 1,472 setup and 2,012 hold checks differ by more than 10 ps).
The view is optimistic there. Its setup arcs are computed for a 0 ps edge
and without the 5% derates, and the chain inputs of tiles 0 and 8 see 271
to 331 ps of slew. These two terms account for the worst pins of the
placed stand-ins to within 0.7 ps, and a view with derated setup tables
over the input slew agreed with flat timing there to 0.72 ps.

The pictures ``top-07.png`` and ``top-07-west.png`` show the routed top and
its west end, where the port wires cross tiles 0 and 8 on M6 and drop into
the strip.

5. Whole sign-off, second run
=============================

The run was repeated in full (``signoff run signoff/monal_fst.toml -j 8
--record``) with the pending list brought up to date, the two
configuration entries of section 3 and the shift mode's reset bound of one
shift period (4000 ps). It ended::

    SIGNOFF FAIL monal_fst (not signed off): 22 passed; failed: drc;
    open: gatesim, routing, ir, slack, electrical, levels

Structure and crossings now pass, and so does the shift mode's setup. The
drc check took 8,719 s on 563 of the die's 2,812 windows and found one rule
that stock blocks do not break::

    fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer
         multiple of its minimum width' at (272.48, 186.90) in monal_fst,
         (272.83, 186.90) in monal_fst, (147.31, 182.42) in monal_fst and 1 more

The markers are the ends of two short M6 pieces of the clock trunk at the
double width (0.064 um) that the trunk rule gives. The electrical check's port
buffers item also failed, under the electrical row: ``scan_out[9]`` met
logic with no buffer between. The levels check found no run of the tile's
own that had judged its GDS.

6. What went unchecked
======================

The trunk's layers were not read from the routed database.
