=================================================
tile-06: clock tree, routing and GDS of the tile
=================================================

This run took the tile of tile-05 (RTL of ``fb4f5a8``, unchanged by the top's
sample handshake) from its placed database through the clock tree, routing,
extraction and GDS, and wrote its views. It is the first run of
``flow/fst_tile/cts.tcl``, ``flow/common/route.tcl`` and
``flow/common/final.tcl``.

1. Clock tree
============

The first tree used LVT buffers, the RTL's ``ICGx1`` clock gates and clusters
of 24 sinks within 40 um. Its insertion at SS, on placement parasitics with
propagated clocks, ran from 289 to 359 ps. The worst branch went through a
gate::

     48.7  187.8 ^ u_external.u_store_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     68.4  302.6 ^ clkbuf_leaf_0_u_external.store_clock/Y (BUFx8_ASAP7_75t_L)

and the builder had delayed the free registers by four buffers (80 ps) to
match. The second tree sizes the 11 gates to ``ICGx4`` before it is built and
uses SLVT buffers in clusters of 16 sinks within 30 um.

=========================  ===============  ===============
Figure (SS, placement RC)  first tree       second tree
=========================  ===============  ===============
Insertion                  289 to 359 ps    244 to 303 ps
Skew                       70 ps            59 ps
Hold buffers               4,027            3,525
Setup slack after repair   +4.5 ps          +3.4 ps
Hold slack after repair    +5.5 ps          +8.1 ps
Cells                      71,170           70,435
SLVT share                 19.3%            20.5%
=========================  ===============  ===============

The insertion meets the 350 ps limit, but not the 280 ps that the
specification designs the tile to. The wire of about 100 um from the clock
pin at the south edge to the root buffer gives the worst clock slew (151 ps
at SS, ``clkbuf_0_core_clk/A``).

Most hold buffers serve the shift paths. The functional constraints hold
``scan_en`` low, which leaves every path from a flop to the next SI pin
untimed, so the stage repairs hold once with ``scan_en`` held at 1 and once
at 0. The scan enable tree itself is buffered with the pin free. A first
attempt that freed ``scan_en`` for setup repair as well spent its time on
-1,001 ps paths into every SE pin, which sign-off never times.

2. Routing
==========

Global routing had no overflow (M2 51%, M3 52%, M4 24%, M5 14%). Setup
read -45.0 ps on the global routes and +7.3 ps after repair, hold +10.0 ps.
Detailed routing went from 16,269 violations after the first pass to 0.

The first routing run stopped after detailed routing, in fill, because the
kit has fillers per threshold flavour (``DPL-0050 No fillers found for
RVTN``), and nothing had been saved. The stage now writes the routed database
before fill, and fill takes the fillers and decaps of all three flavours.
The second run repeated global and detailed routing (1 h 13 min of detailed
routing on 8 threads, 22 GB at its peak) with the same result. It then
stopped on the command after fill with ``Ambiguous command name "ch"``,
because ``route.tcl`` had been edited while the run read it: OpenROAD reads
its script as it goes. Fill, the placement check and the supply connection
were finished from the saved ``6_droute.odb`` by the same commands in a
session of their own, and the stage's stamp was renewed, since the edit
(options that only the top sets) leaves the tile's commands unchanged. A
script is never to be edited while a stage runs it.

3. Results
==========

The stage figures below come from the flow's own extraction (SS setup, FF
hold), and the clock figures from ``scripts/check_clock_tree.sh`` on the
routed database with its SPEF.

=============================  ==============  ================
Figure                         tile-05 placed  tile-06 routed
=============================  ==============  ================
Logic cells                    65,708          70,588
Logic cell area                9,025.4 um2     9,541.0 um2
Utilization before fill        59.7%           63.1%
Worst setup slack              -0.3 ps ideal   +3.8 ps
Worst hold slack               -39.5 ps ideal  +4.1 ps
Insertion, SS late             none            212 to 266 ps
Skew, SS late                  none            54.1 ps
Worst clock slew, SS           none            71.9 ps
SLVT share                     20.9%           20.4%
Detailed-route violations      none            0
Fill and decap cells           none            75,448
=============================  ==============  ================

The insertion now meets the 280 ps that the tile is designed to: the routed
clock wires on M4 and M5 are faster than the placement estimate. The view's
clock tree path arcs read 171 and 229 ps at SS. The flow reports 15 pins over
the 320 ps slew limit (worst ``place1754/A``, 346 ps), which the ECO stage is
to repair.

4. Sign-off
===========

``signoff run signoff/fst_tile.toml --record`` ran every check in 35 minutes
on 4 threads, and a second whole run with the pending list brought up to
date ended in::

    SIGNOFF OPEN fst_tile (not signed off): 24 passed; open: rtl, drc, lvs, electrical

Setup slack is +2.7 ps and hold slack +4.1 ps over every mode and corner,
with signoff's own extraction. The clock latency is 222 ps and the skew
50 ps (signoff's figures, the mean of early and late). Power is 20.99 mW in
the bench's workload (clock 2.60 mW, leakage 0.17 mW at TT), and the static
IR drop is 0.39% (2.8 mV). Coverage, bench, mutants (survivors
in ``fst_csa_tree.sv:65``, ``fst_tile_control.sv:264`` and
``fst_internal_layer.sv:260``), gate-level simulation, clocks, crossings,
the grid, antennas and placement all pass. These stay open::

    fail slew/func/SS: 15 pins over; worst place1754/A 0.346 ns (at most 0.32)
    fail registers: 2006 of 8674 registers' next states differ from the RTL
    fail gds/wires: 76878 wires, vias or pins of the database are missing from the GDS
    fail rule/V1.M2.EN.2: 12372 of 'enclosure of V1 by M2 on one side : 5nm'
    fail rule/M3.S.6: 935 of 'Min. corner-to-corner spacing between two M3 : 20nm'

The equivalence of the synthesized and the final netlist failed first on
every register, because the configuration did not yet say that scan is
inserted after synthesis. With the ``[[inserted]]`` table (``scan_en`` and
``test_mode`` held at 0) it passes. The RTL comparison still leaves 2,006
register next states unproved, and synthesis merged 152 of the RTL's
registers. The detailed router reported no violation, yet the deck finds
V1 enclosures and corner spacings on M2 and M3 that stock blocks do not
have, and 76,878 database shapes are missing from the GDS, so the stream
from the DEF is the first suspect. Its cause is not found yet.

The project's own checks on the routed tile all pass: the scan shift
simulation (4 chains of 2,143 flops, inverted, 2,399 bits each without a
mismatch), the four-state reset simulation on the synthesized netlist, the
SLVT share (20.4% of 70,588 logic cells) and the clock tree (266 ps, 54 ps).

5. Not checked here
===================

The stage reports use the flow's own extraction and both corners in one
session. The figures of record are those of the sign-off run. The picture
``tile-06.png`` shows the routed tile without M1 and M2.
