=============================
MONAL-FST Integration Notes
=============================

1. Macro
========

MONAL-FST is delivered as one hard macro, ``monal_fst``, for each proof
pipeline of the prover ASIC. It contains 16 copies of the hardened tile
``fst_tile`` in two rows and the top's own logic in a strip between them, in
the ASAP7 kit with no SRAM macro. The macro is 756.864 x 367.470 um, with
its origin at the south-west corner. The function and the ports are specified
in the MONAL-FST Specification and the MONAL-FST Interface Specification.

The figures in these notes come from runs tile-09 for the tile and top-13
for the top, unless a figure names another run. Run top-13 is run top-12
after the ECO stage's repair, with the same placement, clock tree and
trunk. Release 1.0 rebuilt both levels from a clean build folder as runs
tile-10 and top-14. Their views are those of runs tile-09 and top-13 but
for the GDS and the date line of the SPEF files, and every figure is
equal (MONAL-FST Release 1.0, section 6). Both levels pass their whole
sign-off with the release bars. The macro's open items are listed in
section 10.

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

Each Liberty view is written in a session with its corner alone, from the
functional constraints without the ports' driving cell, load and clock
uncertainty, so that none of them is counted into the arcs. The
timing-model writer gives each input's setup and hold arc as a single value,
for an ideal edge and without the 5% derates. The flow therefore replaces
every such arc by a table over the input transition (0 to 480 ps), computed
in the same session with the derates in force and counted from the port.
The macro's views assume an ideal edge at ``core_clk`` and ``cfg_clk``, so
the chip's clock slew at these pins is not contained in them. The tile's
views assume the edge that the top's root clock gates deliver, 42 ps at SS,
29 ps at TT and 22 ps at FF, as measured on run top-08.

The timing-model writer gives each clock-to-output arc the late delay. In
the FF view, which serves hold, the flow lowers every such arc to the early
arrival, by up to 9.0 ps on the tile (run tile-09). The SS and TT views keep
the late arcs, so hold must be judged with the FF view, and setup read from
the FF view is optimistic.

3. Modes and corners
====================

The macro is timed in two modes at three corners. The table below gives the
view that the chip's timing reads at each corner, the macro's own constraints
that its figures come from, and the worst slack of the sign-off's slack
check on run top-18, built on the views of run tile-14.

==========  ======  ====================  =======================  =========  ========
Mode        Corner  Liberty view          Macro constraints        Setup      Hold
==========  ======  ====================  =======================  =========  ========
Functional  SS      ``monal_fst_ss.lib``  ``monal_fst.sdc``        +5.9 ps    +18.7 ps
Functional  TT      ``monal_fst_tt.lib``  ``monal_fst.sdc``        +176.0 ps  +16.2 ps
Functional  FF      ``monal_fst_ff.lib``  ``monal_fst.sdc``        +240.0 ps  +16.1 ps
Shift       SS      ``monal_fst_ss.lib``  ``monal_fst_shift.sdc``  +417.0 ps  +18.7 ps
Shift       TT      ``monal_fst_tt.lib``  ``monal_fst_shift.sdc``  +575.2 ps  +16.2 ps
Shift       FF      ``monal_fst_ff.lib``  ``monal_fst_shift.sdc``  +664.4 ps  +16.1 ps
==========  ======  ====================  =======================  =========  ========

Setup is judged at SS and hold at FF. The Liberty views are written from the
functional constraints with ``scan_en`` and ``test_mode`` low, and carry the
arcs of ``scan_in`` and ``scan_out``, which the chip's shift timing reads.
The tile's views leave ``scan_en`` free, so the top's shift mode reads its
checks at every tile. The top's own ``scan_en`` reaches registers of both
clocks, and its views keep it low, so the chip times it through the
budget of section 8. The shift mode is signed off inside the macro with its
own constraints, which time ``scan_en`` from the port to every ``SE`` pin
and tile pin. In run top-18 it reaches the pin of tile 13, the tile pin
with the least slack (+873.6 ps), 673.5 ps after the port at SS, within the
strip's 0.8 ns.

4. Port timing
==============

The port budgets are the specification's delays outside the macro. They count
from the clock arrival at one reference register of each clock, which the
constraints choose when they are read. It is the register of that clock
whose rising-edge arrival, midway between earliest and latest, lies nearest
the mean over all of the top's registers of the clock (the tiles are left
out). A maximum
delay counts from the latest arrival at that register and a minimum delay
from the earliest. The chip's registers on these ports must therefore be
clocked at that arrival, and a register clocked earlier or later moves its
budget by the difference. The budgets are given below.

==============================================================  ===============  ===============
Ports                                                           Maximum outside  Minimum outside
==============================================================  ===============  ===============
``cmt_`` and ``cmd_`` inputs, ``chl_ready``, ``qry_ready``      424 ps           0 ps
``chl_`` and ``qry_`` outputs, ``cmt_ready``, ``cmd_ready``     376 ps           0 ps
``reg_`` port on ``cfg_clk``                                    2.0 ns           0 ps
``scan_in`` and ``scan_out`` in shift                           2.0 ns           0 ps
==============================================================  ===============  ===============

``scan_in[8]`` and ``scan_out[8]`` run on ``cfg_clk`` and the other scan
ports on ``core_clk``. The budgets hold with the conditions below.

=====================  ==============================================
Condition              Value
=====================  ==============================================
Input driver           ``BUFx4_ASAP7_75t_L``
Output load            10 fF
Setup uncertainty      28 ps (``core_clk``), 100 ps (``cfg_clk``)
Hold uncertainty       8 ps
Derates                5% early and late, on cells and nets
=====================  ==============================================

The arrivals at the reference registers of run top-13 are given below, with
the derates. Each corner was read in a session of its own from
``7_eco.odb`` and the corner's SPEF, and the SPEF was read before the
constraints, as in sign-off. The reference register differs between corners,
because each session chooses its own. The mean equals sign-off's
``clock_arrival`` figure of the same run at every corner.

============  ======  ========  ========  ========  ==============================================
Clock         Corner  Latest    Earliest  Mean      Reference register
============  ======  ========  ========  ========  ==============================================
``core_clk``  SS      493.0 ps  428.4 ps  460.7 ps  ``u_dispatch.start_b_q[8]$_DFFE_PP_``
``core_clk``  TT      372.6 ps  325.0 ps  348.7 ps  ``u_sequencer.lane_q[8][9]$_SDFFCE_PN0P_``
``core_clk``  FF      305.4 ps  267.0 ps  286.2 ps  ``u_sequencer.lane_q[4][28]$_SDFFCE_PN0P_``
``cfg_clk``   SS      126.8 ps  110.2 ps  118.4 ps  ``u_register_port.cross_word_q[11]$_DFFE_PP_``
``cfg_clk``   TT      94.8 ps   82.6 ps   88.7 ps   ``u_register_port.cross_wdata_q[9]$_DFFE_PP_``
``cfg_clk``   FF      77.9 ps   68.0 ps   73.0 ps   ``u_register_port.ack_sync$_DFF_P_``
============  ======  ========  ========  ========  ==============================================

The figures count from the edge at the input of the constraints' driving
cell on the clock port, so they contain its delay (21.9 ps late at SS on
``core_clk``). Every port register lies within 36.7 ps of the mean at every
corner (run top-12, whose clock tree run top-13 keeps). The table is
produced by ``scripts/boundary_latency.sh``,
which takes the top's build folder and the tile's view prefix, for example::

   scripts/boundary_latency.sh build/flow/monal_fst --tile-view build/flow/fst_tile/fst_tile

It runs one corner per session, because with several corners loaded the fast
corner is timed with slow delays. It exits with status 2 when an input is
missing and 1 when a figure cannot be read.

The top's Liberty views also carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin, as OpenSTA's timing-model
writer gives them, without the driving cell and without derates (run
top-13's views):

============  ======  ======================  ======================
Clock         Corner  Minimum (rise / fall)   Maximum (rise / fall)
============  ======  ======================  ======================
``core_clk``  SS      267.9 / 292.4 ps        292.7 / 325.7 ps
``core_clk``  TT      195.1 / 211.0 ps        240.4 / 266.6 ps
``core_clk``  FF      153.4 / 160.1 ps        219.1 / 244.0 ps
``cfg_clk``   SS      78.3 / 82.0 ps          89.0 / 92.6 ps
``cfg_clk``   TT      63.7 / 67.2 ps          72.3 / 76.0 ps
``cfg_clk``   FF      55.4 / 58.6 ps          62.9 / 66.4 ps
============  ======  ======================  ======================

For ``core_clk`` these lie more than 100 ps below the arrivals at the
reference register in the table above, even with the driving cell's 21.9 ps
and the 5% derate taken out of those (493.0 ps latest at SS), and near the
arrivals at the tiles' clock pins (314.9 to 331.2 ps late at SS with the
derate, the project's clock-tree check of run top-13). The
port budgets count from the reference register, so a chip that balances its
clock tree to the macro's clock pin should use the arrivals of the table
above, not these arcs. Which sinks the writer takes for these arcs was not
examined.

Flat timing against the tile's views
------------------------------------

The figures below come from release 1.0 (runs tile-10 and top-14) at SS. On
the views, every tile input that a top register drives reads 5.8 to 6.6 ps
more setup slack than in the flat netlist, because the tile's clock edge is
modelled late. The root clock gate drives the tile's clock pin as a lumped
15.59 fF, so its delay already contains the charging of the tile's own port
wire. The tile's check arcs count that wire a second time (4.64 ps). They
also drive it from an ideal 42 ps ramp, which reaches the first clock buffer
with a 57.5 ps edge, whereas the edge in the flat netlist is 40.0 ps. The
pieces of the capture clock for ``gen_tile[0].u_tile/chain_in_job_data[22]``
are given below (ps, derated).

==========================================  ======  =============  ===========
Piece                                       Flat    Views          Difference
==========================================  ======  =============  ===========
Root gate, CLK to GCLK                      18.07   24.06          +5.99
Wire to ``clock_spine_south``               6.52    0.51 + 4.64    -1.36
``clock_spine_south``                       24.61   26.39          +1.78
Rest of the tile's tree                     100.11  100.28         +0.17
Data path and setup                                                +0.02
Slack                                       68.86   75.45          +6.60
==========================================  ======  =============  ===========

Clock reconvergence pessimism removal is off in both sessions, and the clock
path up to the root gate is the same in both. The error is equal on every
tile (``core_rst_n`` shows 5.8 to 6.3 ps on all 16). It stands out on tiles
0 and 8 only because their inputs come from the top. Between tiles it
cancels, since the sending tile's clock-to-output arc is late by about the
same amount, and the chain inputs differ by -0.4 to +0.6 ps.

The check leaves 214 tile pins untimed at each corner. They are the supply
pins ``VDD`` and ``VSS`` of the views (32), the clock pins (16), ``scan_en``
and ``test_mode``, which case analysis holds low (32), the result inputs of
tiles 0 and 8, which are tied low (68), the job data outputs of tiles 7
and 15, which have no load (64), and their ``chain_out_result_data[31]``,
which the row end does not use (2).

5. Pins
=======

Every signal pin is a 0.032 x 0.069 um rectangle on M6 at the west or east
edge, and neighbouring pins are at least 0.128 um apart. The inputs, the
register port, the clocks, the resets and the scan inputs are on the west
edge (367 pins), and the outputs with their ready inputs and the scan outputs
are on the east edge (170 pins). The table below is generated from the LEF of
run top-12 by ``scripts/pin_table.py``. An offset is the pin's centre along
its edge, measured from the south-west corner, and a bus takes one row with
its lowest and highest offset. The bits of a bus are not in index order and
buses overlap, so the position of each bit must be taken from the LEF.

.. pin table signals begin

===============  ======  ====  =====  ====  =========  =======
Port             Dir     Edge  Layer  Pins  From (um)  To (um)
===============  ======  ====  =====  ====  =========  =======
scan_in[9:0]     input   west  M6     10    162.000    213.328
cmt_data[247:0]  input   west  M6     248   162.512    208.336
cmd_valid        input   west  M6     1     185.552
cmd_ready        output  west  M6     1     185.680
cmd_data[15:0]   input   west  M6     16    185.808    187.728
cfg_rst_n        input   west  M6     1     187.856
cfg_clk          input   west  M6     1     187.984
cmt_ready        output  west  M6     1     196.688
cmt_valid        input   west  M6     1     196.816
core_clk         input   west  M6     1     196.944
core_rst_n       input   west  M6     1     197.072
reg_ack          output  west  M6     1     197.200
reg_addr[15:0]   input   west  M6     16    197.328    213.584
reg_rdata[31:0]  output  west  M6     32    199.120    203.088
reg_req          input   west  M6     1     203.216
reg_wdata[31:0]  input   west  M6     32    203.344    207.312
reg_write        input   west  M6     1     207.440
scan_en          input   west  M6     1     207.568
test_mode        input   west  M6     1     208.208
scan_out[9:0]    output  east  M6     10    178.768    199.760
chl_data[123:0]  output  east  M6     124   179.280    200.400
qry_index[31:0]  output  east  M6     32    179.408    200.272
chl_ready        input   east  M6     1     183.504
qry_ready        input   east  M6     1     191.696
qry_valid        output  east  M6     1     195.792
chl_valid        output  east  M6     1     198.096
===============  ======  ====  =====  ====  =========  =======

.. pin table signals end

The LEF obstructs M1 to M7 over the whole outline. Chip routing may cross the
macro on M8 and M9 only, and must reach the signal pins on M6 from outside
the outline.

6. Supplies
===========

``VDD`` and ``VSS`` are brought out as M7 straps over the full height of the
macro, listed below from the same LEF by the same script. The offsets are the
strap centres from the west edge.

.. pin table supplies begin

===  =====  =========  ======  ==========  ==========  ==========  =========
Net  Layer  Direction  Straps  Width (um)  Pitch (um)  First (um)  Last (um)
===  =====  =========  ======  ==========  ==========  ==========  =========
VSS  M7     vertical   70      0.544       10.800      2.540       747.740
VDD  M7     vertical   70      0.544       10.800      3.276       748.476
===  =====  =========  ======  ==========  ==========  ==========  =========

.. pin table supplies end

The macro's own grid uses M6 and M7 at the top level and M1, M2 and M5 inside
each tile. It has one supply domain and no power switch. Sign-off computes
the drop with each strap fed over its whole length, so the chip's grid must
join every strap.

The specification holds the macro's static IR drop to 3% per rail, of which
1.5% is the tile's and 1.5% the top's, and the two add (MONAL-FST
Specification, section 15). It gives no share to the chip's grid, whose drop
adds to the macro's. Sign-off reads 0.48% (3.36 mV) in the tile (run
tile-09) and 1.27% in the top's grid with each tile drawing the 20.79 mW of
its own run (run top-13, 337 mW in all), 1.75% over both levels.

7. Clocks and resets
====================

``core_clk`` runs at up to 1.0625 GHz (941 ps) and ``cfg_clk`` at up to
250 MHz (4.0 ns). The two are asynchronous, and every crossing between them is
inside the macro.

``core_rst_n`` and ``cfg_rst_n`` are active low. Each is synchronized into its
own domain on assertion as well as on release, and every register resets
synchronously, because the scan flop ``SDFHx1`` has no asynchronous reset.
Both clocks must therefore run while a reset is asserted.
Either reset may be asserted and released at any time relative to the other
and to either clock. Outside a reset either clock may stop for any time, and a
command or register access under way waits for it. The minimum lengths and
the delays are given below.

==========================  ==========================================  =========================================
Reset                       Minimum low                                 Logic in reset from
==========================  ==========================================  =========================================
``core_rst_n``              32 ``core_clk`` cycles                      4th or 5th ``core_clk`` edge after the fall
``cfg_rst_n``               4 ``cfg_clk`` plus 4 ``core_clk`` cycles    3rd or 4th ``cfg_clk`` edge after the fall
Tile ``core_rst_n``         1 edge of the tile clock                    The first edge at which it is low
==========================  ==========================================  =========================================

At power-up both clocks are started, both resets are asserted and held for at
least their minimum, and they are released in either order. ``cmd_ready`` is
high in the first cycle after the core logic leaves reset, and a command taken
then may wait in execution until the tiles have left their reset. The
register port's logic takes its reset at the edge given for ``cfg_rst_n``
above, and ``reg_ack`` is low in the cycle that ends at that edge and while
the reset lasts. A register request made while the core is still in reset
waits for it. The outputs during a reset are described in the MONAL-FST
Interface Specification, section 8.

The synchronized core reset reaches every tile through a pipeline of three
registers, and every root clock gate is held open while it is asserted and for
two cycles after the tiles receive its release. The 32-cycle minimum covers
these stages (MONAL-FST Specification, section 11.3). The tile itself needs
its reset low at one rising edge of its clock. Every tile register with a
reset takes it synchronously from the tile's pin and is clocked ahead of the
bank clock gates, so one edge resets all of them. A register without a reset
holds data that a reset register qualifies, or makes one more write of a
context in the cycle after the reset, which every job overwrites before it
reads that context. The tile testbench applies single-cycle resets during a
permutation's output and just before a slot completes, and passes in the
tile's sign-off (run tile-09).

8. Scan
=======

The design is full scan with ``SDFHx1``. The macro has ten chains, from
``scan_in[9:0]`` on the west edge to ``scan_out[9:0]`` on the east edge. Each
tile has four chains of 2,143 flip-flops, which invert because ``SDFHx1`` has
only QN. The chains of the macro, as traced in the netlist of run top-12,
are given below. The ECO stage of run top-13 left them unchanged.

=====  ======================================  ============  ===========  ==================
Chain  Contents                                Clock         Flip-flops   At ``scan_out``
=====  ======================================  ============  ===========  ==================
0-3    Chain j of tiles 0 to 7                 ``core_clk``  17,144       As shifted in
4-7    Chain j-4 of tiles 8 to 15              ``core_clk``  17,144       As shifted in
8      The top's own flip-flops                ``cfg_clk``   90           As shifted in
9      The top's own flip-flops                ``core_clk``  1,654        As shifted in
=====  ======================================  ============  ===========  ==================

Every flip-flop of the netlist is on a chain, 8,572 in each tile and 1,744 in
the top. No chain changes clock, so none needs a lockup latch. The longest
chain takes 17,144 shift cycles, which is 68.6 us at 250 MHz.

During test both clocks run at 250 MHz, and ``test_mode`` is held high for
the whole test. ``test_mode`` makes every root and bank clock gate transparent
and bypasses both reset synchronizers, so the test controller drives both
resets directly during capture. The tile reset still passes its
three-register pipeline in this mode. ``scan_en`` switches between shift and
capture, and the test controller must change it only between 1.0 and 2.0 ns
after a rising edge of the test clock, counted from the mean clock arrival as
every port budget is (section 4). It is then settled 2.0 ns before the next
edge, and that time is left to the macro's scan enable tree, which reaches the
``SE`` pin of every flip-flop. In functional operation ``scan_en`` and
``test_mode`` must be held low. The shift simulation passes on every chain of
run top-18 (34,608 shift cycles, no mismatch).

9. Clock gating and idle power
==============================

Each tile has one root clock gate in the strip under its clock pin, enabled by
the dispatch through a registered pipeline. A tile's clock runs while a grind
or, in row A, a transcript permutation needs it, and between grinding calls
every root gate is closed. The top's own logic stays clocked. Inside each
tile, 11 bank clock gates serve the registers with a load enable. The prover
is expected to leave the macro idle between grinding calls, and idle power
must then be at most 15% of the sustained grinding power. The two figures are
given below.

=====================  ==============================================
State                  Power
=====================  ==============================================
Grinding, sustained    338.4 mW at TT (run top-13)
Idle                   9.18 mW at TT, 2.71% of grinding (run top-13)
=====================  ==============================================


10. Known limits
================

The open items below affect integration. Each is a row of ``signoff/pending``
under the key given.

======================  ===================================================================
Pending row             Limit
======================  ===================================================================
``top_trunk_layers``    Six jogs of the clock trunk, 3.0 um in all and 0.13 to 1.41 um
                        each, lie on M4 and M5 between its M6 wires, away from any via
                        stack. Sign-off's timing and extraction contain them.
``eco_repair``          The ECO stage's repair runs on the top and is off on the tile
                        (section 11).
======================  ===================================================================

Release 1.0 was rebuilt and signed off by one ``make signoff`` from a
clean build folder. Sign-off passes at both levels, and the routed-trunk
target above is not met.

Three further limits have no pending row, since no target covers them.

* A rebuild of the tile from the committed files is not release 1.0's tile
  database. The clock-tree stage's ``optimize_mirroring`` mirrored 21,957
  instances in run tile-10 and 21,956 in run tile-09 and in another clean
  build, from the same placement (SHA-256 ``7e3e37b1``). The one instance
  between them (``hold6604``) is a tie, and what settles it in the stage's
  session was not found. The routing stage's first legalization restores
  every row orientation, so the routed layouts agree, yet the routed
  databases differ (``2283d78b`` in run tile-10, ``b193a07f`` in run
  tile-09). Metal-only changes therefore start from the archived release
  databases, and a fix that moves the mirroring is a base-layer change.
* No spare flip-flop is placed (MONAL-FST Specification, section 13.5, gives
  the plan for the next base-layer build).
* The tile's views model the clock edge late by 5.8 to 6.6 ps at the inputs
  that top registers drive (section 4).

11. Changing the frozen design
==============================

The RTL is frozen (MONAL-FST Specification, section 1), and the released
layout is changed only by an ECO on its routed database. A timing or
electrical repair is made by the flow's ECO stage, and a logic fix by a
metal-only change on the spare cells.

The ECO stage (``flow/common/eco.tcl``, ``make tile-eco`` or ``make
top-eco``) reads the routed database ``6_route.odb``, extracts it in a
session of its own and reads the constraints after the parasitics. Where the
block's ``eco_settings.tcl`` turns repair on, each round fixes hold first by
slower threshold flavours of the cells on the failing paths, which share one
layout and need no new route. It then repairs slew and capacitance, sizes
cells for setup and adds hold buffers where the swaps were not enough. Every
cell that kept its footprint is locked during legalization, and only the nets
whose pins changed or moved lose their wires and are routed again. A round
that does not route clean is dropped, and the database before it goes on. The
result, ``7_eco.odb``, is extracted again and feeds the final netlist, GDS and
views. Run tile-09 passed its routed database on unchanged. In run top-13
one round on the top swapped three cells to a faster threshold and resized
one, routed their nets again in 14.4 minutes, and took the setup slack at
SS from -24.4 to +6.7 ps.

In release 2.0 the stage first meets setup misses by faster threshold
flavours along the failing paths (``eco_setup_swap``), which change no
layout; a block whose misses they remove needs no round. A round can also
put a buffer beside a test port whose net breaks the slew limit
(``eco_port_buffers``), route named nets again (``eco_reroute_nets``), and
route its nets with every other net held (``eco_route_held``), by the same
route, splice and check as the metal-only stage (``flow/common/held_route.tcl``).
On run top-16 sixteen swaps took the top from -13.0 to +5.2 ps with no
round. On the tile seven swaps met setup, and its rounds had not yet routed
clean (run tile-12, section 3).

The spare cells are placed by ``flow/common/spares.tcl`` before global
placement, from ``flow/fst_tile/place.tcl`` and ``flow/monal_fst/place.tcl``.
In release 1.0 a group holds ten cells abutted in one row: ``TIELOx1``,
``TIEHIx1`` and two each of ``INVx2``, ``BUFx2``, ``NAND2x1`` and
``NOR2x1`` (LVT). The NAND2 inputs are tied high and every other input low,
and the outputs are open. The cells are fixed and dont_touch, as are their
tie nets (``spare_N_low``, ``spare_N_high``), and their names begin with
``spare_N_``. Release 1.0's grids are given below, from the databases of
runs tile-09 and top-12.

=====  ========================  ======  =======================================  ==================================
Level  Call                      Groups  West ends of the groups                  Rows
=====  ========================  ======  =======================================  ==================================
Tile   ``spare_place 30 30``     18      14.202, 42.984 and 71.766 um             15.66 to 161.46 um, 29.16 um apart
Top    ``spare_place 50 4``      30      53.460 to 730.836 um, 48.384 um apart    181.44 and 185.49 um
=====  ========================  ======  =======================================  ==================================

Release 2.0 adds the spare flip-flops and, at the top, a cluster of twelve
further groups over the register port (MONAL-FST Specification, sections
13.4 and 13.5).

11.1 Metal-only stage
---------------------

A metal-only change starts from release 2.0's routed databases, which this
tree's stages build (``build/flow/fst_tile/7_eco.odb`` and
``build/flow/monal_fst/7_eco.odb``). The change is a patch file in
``eco/NAME`` with one line a pin move (``spare CELL PIN FROM TO`` for a
spare, ``input CELL PIN FROM TO`` for an input of another cell moved to a
net that a spare of the patch drives) and the new nets it creates. The
RTL, model and bench changes are patches in the same folder, which make
applies to a copy of the sources in ``build/eco/NAME/src``. The change is
named on make's command line (``make eco-top ECO=NAME``), and make copies
the start databases and the tile's views into ``build/eco/NAME``. The
stage ``flow/common/metal_eco.tcl`` runs as below.

1. It prints the SHA-256 of the start database, of the tile GDS that it
   merges and of the tile's views, so that a record can say which build
   the change stands on.
2. It reads the patch and refuses it on the first fault, before anything is
   changed: a cell that is not a spare, a missing cell, pin or net, a pin
   whose net is not the one stated, a spare input moved to a tie net of
   another group, a spare flip-flop pin other than ``D``, a flip-flop's
   ``D`` left open, an input moved to a net that no spare of the patch
   drives. CI runs the reader on the placed tile
   (``tests/eco/patch_reader.tcl``): it must accept the tile's control patch
   and a spare gate's move, and refuse a patch for another level, a cell
   that is not a spare, a missing net, a missing pin, a pin on another net
   than stated, a move of a flip-flop's ``SI`` or ``CLK``, a flip-flop's
   ``D`` moved to another group's tie net and a flip-flop's ``D`` left open.
3. It times the start database at SS and FF on its own extraction, applies
   the moves and times it again with the patch's nets at 0.18 fF/um of their
   half-perimeter.
4. In a scratch session from the patched DEF (``flow/common/metal_route.tcl``)
   every other net becomes special wiring, which the router avoids but does
   not move, and only the patch's nets are routed, on M2 to M4. The stage
   fails unless they route clean. A net that gains or loses a pin is routed
   again whole.
5. The new wiring is encoded into the patched database, whose other wires,
   cells and fill stay as they were.
6. The spliced database is checked around the patch (its cells' region
   widened by 5 um) by the router's own check in a session of its own
   (``flow/common/metal_check.tcl``), as the sign-off's routing check reads
   it. The router in step 4 does not judge corner spacing between its new
   wires and the held special wiring, so a route that it calls clean can
   still break that rule against a neighbour. Each marker on a patch net
   becomes a routing obstruction on its layer, 0.02 um wider than the marker
   on every side, and the patch's nets are routed again from the patched
   DEF with every obstruction so far. The stage fails after five rounds with
   a marker left. Markers between other nets belong to the start database
   and are left.
7. The database is written as ``7_eco.odb``. The final and views stages
   then run on it in the change's folder, and ``make eco-images`` draws the
   whole level and the change's region with its nets, spares and other cells
   highlighted (``flow/common/patch_image.tcl``).

Release 1.1's change (``eco/config_revision``) used 13 spare gates of groups
1, 16, 2 and 17 and routed 28 nets at the top of release 1.0. It patches
release 1.0's RTL, so it is built from release 1.1's own commit and not from
this tree. In run top-eco-1 the first route was spliced as it came, and the
sign-off's routing check then found four corner-spacing markers on M3
between patch nets and neighbours. With step 6 (run top-eco-2) the first
round found those four, the second one more, and the third was clean: 4.5
minutes in all. The kit has no 2:1 multiplexer cell.

11.2 Spare flip-flops
---------------------

From release 2.0 each group ends in spare flip-flops, one in a tile group
and two in a top group, named ``spare_N_flop_M``. Each is the kit's scan
flop ``SDFHx1`` (LVT) and is connected as listed below.

========  =========================================================
Pin       Connection
========  =========================================================
``CLK``   ``core_clk``, a sink of the clock tree as built
``SI``    The scan chain, from the previous flip-flop
``SE``    The scan enable net of the chain
``QN``    The next flip-flop's ``SI`` or the chain's ``scan_out``
``D``     The group's low tie net
========  =========================================================

The flip-flop is not dont_touch, because the tree builder stops on a
dont_touch sink, but its tie nets are. A change uses a spare flip-flop by
moving ``D`` alone, from the tie net to the net of its next-state logic,
which spare gates of the patch can build. The value is read from ``QN``
through a spare gate of the same group (an inverter where the change needs
Q), whose output drives a new net of the patch. The reader refuses a move
of ``CLK``, ``SI``, ``SE`` or ``QN``, so the chains and the tree stay as
built, as the frozen check's ``clock_tree`` item requires. It also
refuses to leave ``D`` open. ``SDFHx1`` has no reset pin, so a register
that needs a state after reset must take the reset into the logic of
``D``.

Every spare flip-flop is on ``core_clk``. A change that needs a register
on ``cfg_clk`` must move a flip-flop's clock pin to a ``cfg_clk`` leaf,
which is found only near the register port. The stage refuses that move as
it stands. Such a change needs the reader and its test extended for that
one move, and a frozen configuration that accounts for one sink leaving the
``core_clk`` tree for the ``cfg_clk`` tree, which the ``clock_tree`` item
reports. The scan shift simulation must then be run again, since the
flip-flop's chain holds a register of the other clock.

Note that the stage's patch slack (step 3 of section 11.1) covers only the
pins that ``input`` statements move. The path into a flip-flop's new ``D``
is seen in the level's worst slack and at sign-off.

11.3 Control patches
--------------------

A control patch at each level moves ``D`` of one spare flip-flop from its
group's low tie net to the high one: ``spare_3_flop_0`` in the tile
(``eco/control/fst_tile.eco``) and ``spare_7_flop_0`` at the top
(``eco/control/monal_fst.eco``). Its ``QN`` drives only the chain, and in
functional mode its value is never read, so no function changes, yet both
tie nets of the group are routed again. ``make eco-control`` runs both
through the stage into ``build/eco/control/fst_tile`` and
``build/eco/control/monal_fst``, from copies of the start databases in
``build/eco/control/start``, and judges each by the frozen check alone in a
sign-off folder of its own. The frozen check must list only the flip-flop,
and at most 2 nets may be routed again. The tie nets are not listed under
``except``, because the check reports the moved pin under its cell. Release
1.0's controls, which moved one NAND2 input from one tie net to the other,
routed 2 nets clean in one round, and the frozen check listed only that
cell.

11.4 Sign-off of a change
-------------------------

Either change gets a sign-off configuration of its own, which includes the
same limits file as the block's configuration (``signoff/monal_fst.limits.toml``
for the top) and adds a ``[frozen]`` table, so that sign-off proves that
nothing else moved. Its keys are set as below.

==================  ==========================================  ==========================================
Key                 ECO stage repair                            Metal-only change
==================  ==========================================  ==========================================
``frozen.start``    The released database                       The start database as make copied it into
                                                                the change's folder
``frozen.keep``     ``ports``, ``logic``, ``clock_tree``,       ``ports``, ``netlist``, ``base_layers``,
                    ``pins``, ``pin_order``, ``outline``        ``clock_tree``, ``pins``, ``pin_order``,
                                                                ``outline``
``frozen.layers``   Not set                                     The metal and via layers that the change
                                                                leaves alone
``frozen.except``   Not set                                     The spare cells used and the cells whose
                                                                inputs moved, as the check prints them
``frozen.reason``   Not set                                     Why the listed spare cells may differ
==================  ==========================================  ==========================================

The ``frozen`` check records the cells added, removed, resized and moved and
the nets routed again, which go into the change's run record.
