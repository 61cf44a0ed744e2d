=============================
MONAL-FST Integration Notes
=============================

1. Macro
========

MONAL-FST is delivered as one hard macro, ``monal_fst``, for each proof
pipeline of the prover ASIC. It contains ``TILES`` copies of the hardened tile
``fst_tile`` and the top's own logic, in the ASAP7 kit with no SRAM macro.
The routed macro is 756.9 x 367.5 um at 16 tiles (run top-08). The function and the ports are specified in
the MONAL-FST Specification and the MONAL-FST Interface Specification.

2. Views
========

The views of both levels are built by ``make views`` into ``build/views/``,
with one folder for each level. The files of the top are listed below, and
the tile's files follow the same pattern under ``build/views/fst_tile/``.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - View
     - File
     - Contents
   * - GDS
     - ``build/views/monal_fst/monal_fst.gds``
     - Full layout with the tiles merged in
   * - LEF
     - ``build/views/monal_fst/monal_fst.lef``
     - Abstract with signal and supply pins and obstructions on M1 to M7
   * - Liberty
     - ``build/views/monal_fst/monal_fst_ss.lib``
     - SS, 0.63 V, 100 C
   * - Liberty
     - ``build/views/monal_fst/monal_fst_tt.lib``
     - TT, 0.70 V, 25 C
   * - Liberty
     - ``build/views/monal_fst/monal_fst_ff.lib``
     - FF, 0.77 V, 0 C
   * - Netlist
     - ``build/views/monal_fst/monal_fst.v``
     - Gate-level Verilog, with the tiles as instances of ``fst_tile``
   * - SPEF
     - ``build/views/monal_fst/monal_fst_ss.spef`` (also ``_tt``, ``_ff``)
     - Parasitics of the top, from the kit's one extraction set
   * - SDC
     - ``build/views/monal_fst/monal_fst.sdc``,
       ``build/views/monal_fst/monal_fst_shift.sdc``
     - Constraints of the functional and the scan shift mode

Each Liberty view is written in a session with its corner alone, from
constraints without the ports' driving cell and load, so that neither is
counted into the arcs. The timing-model writer gives each input's setup and
hold arc as a single value, for an ideal edge and without the 5% derates.
The flow therefore replaces every such arc by a table over the input
transition (0 to 480 ps), computed in the same session with the derates in
force and counted from the port. The macro's views assume an ideal edge at
core_clk and cfg_clk, so the integrating design's clock slew at these pins
adds a few picoseconds of internal latency that the views do not contain.
The tile's views assume the edge that the top's root clock gates deliver,
42 ps at SS, 29 ps at TT and 22 ps at FF (run top-08).

The timing-model writer gives each clock-to-output arc the late delay,
computed with the larger pin capacitance of each range in the kit's
Liberty. In the FF view, which serves hold, the flow lowers every such arc
to the early arrival, by up to 9.0 ps on the tile (run tile-09). Setup at
FF read from that view is then the optimistic side, where FF setup has the
most slack. With it, flat timing agrees with the top's timing on the views
within 5.25 ps on every tile pin (run top-11).

3. Port timing
==============

The port budgets are the delays allowed outside the macro. They count from the
mean clock arrival at the macro's port registers, not from the clock pin. The
registers that drive or receive these ports must therefore be clocked at that
arrival, which is the macro's insertion latency given below for each corner.
The figures are the latest and the earliest arrival at the reference register
of each clock, with the 5% derates (run top-08); ``cfg_clk`` gives the latest
only.

=============  ====================  ====================  ====================
Clock          SS                    TT                    FF
=============  ====================  ====================  ====================
``core_clk``   595.2 / 523.3 ps      480.6 / 421.8 ps      417.7 / 366.8 ps
``cfg_clk``    128.8 ps              98.5 ps               82.2 ps
=============  ====================  ====================  ====================

The budgets hold with the drive and load below. The maximum outside delays are
424 ps for the ``cmt_`` and ``cmd_`` inputs and for ``chl_ready`` and
``qry_ready``, 376 ps for the ``chl_`` and ``qry_`` outputs and for
``cmt_ready`` and ``cmd_ready``, and 2.0 ns for the register port on
``cfg_clk``. The minimum outside delay is 0 ps everywhere, so the macro holds
its own hold time.

=====================  ===========================
Condition              Value
=====================  ===========================
Input driver           ``BUFx4_ASAP7_75t_L``
Output load            10 fF
Setup uncertainty      28 ps (core), 100 ps (cfg)
Hold uncertainty       8 ps
=====================  ===========================

4. Pins
=======

The inputs, the register port, the clocks, the resets and the scan inputs are
on the west edge (367 pins), and the outputs with their ready inputs and the
scan outputs are on the east edge (170 pins). The signal pins are on M6 and
are spread over 60 um of each edge, centred on the strip between the tile
rows. The exact positions are in the LEF. The macro routes on M1 to
M7, so chip routing can cross it on M8 and above.

5. Supplies
===========

``VDD`` and ``VSS`` are brought out as M7 straps over the whole macro. The
macro's own grid uses M6 and M7 at the top level and M1, M2 and M5 inside each
tile. Its static IR drop is held to 3% per rail, shared equally between the
tiles and the top. The chip's grid adds its own drop above the M7 pins. The
macro has one supply domain and no power switch.

6. Clocks and resets
====================

``core_clk`` runs at up to 1.0625 GHz (941 ps) and ``cfg_clk`` at up to
250 MHz. The two are asynchronous, and every crossing between them is inside
the macro. Both clocks must run while a reset is asserted, because every
register resets synchronously.

``core_rst_n`` and ``cfg_rst_n`` are active low and may be asserted and
released at any time, since the macro synchronizes both edges. ``core_rst_n``
must be held low for at least 32 ``core_clk`` cycles and ``cfg_rst_n`` for at
least 4 ``cfg_clk`` cycles. Either can be applied alone, as described in the
MONAL-FST Interface Specification, section 8.

7. Scan
=======

The macro has ten scan chains, from ``scan_in[9:0]`` on the west edge to
``scan_out[9:0]`` on the east edge. Chains 0 to 7 run through the tiles and
chains 8 and 9 hold the top's own flip-flops. In shift, both clocks run at
250 MHz with ``scan_en`` and ``test_mode`` high. ``test_mode`` makes every clock
gate transparent and bypasses the reset synchronizers, so the test controller
drives both resets directly during capture. In functional operation
``scan_en`` and ``test_mode`` must be held low. Chains 0 to 7 hold 17,144
flip-flops each, chain 8 holds 90 (``cfg_clk``) and chain 9 holds 1,636
(``core_clk``), as traced in the netlist of run top-04. Every chain returns
its pattern with the polarity shifted in.

8. Power states
===============

The prover is expected to leave the macro idle between grinding calls. When no
grind runs, the root clock gates stop every tile clock. The top's own logic
stays clocked, and row A runs only while a transcript permutation is computed.
Idle power must then be at most 15% of the sustained grinding power. The two
figures are below.

=====================  ======================================
State                  Power
=====================  ======================================
Grinding, sustained    341.4 mW at TT (run top-08)
Idle                   9.17 mW at TT, 2.69% of grinding (run top-08)
=====================  ======================================
