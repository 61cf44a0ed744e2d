==============================================================
top-05: clock trunk, routing and GDS of the top, on early views
==============================================================

This run took the top with the registered sample handshake (RTL of
``a4d2d82``) through placement, its clock trunk, routing and GDS. The tile's
routing (tile-06) was still running, so the top was laid out on views written
from the tile's clock-tree database with placement parasitics, in a build
folder of its own (``build/trial``), and merged with the routed tile's GDS.
Sign-off reads the routed tile's views. ``make`` builds the top from the
routed views, so a rebuild will differ from this run by the views' timing.

1. Clock tree
=============

The tree builder, given the port, the 16 root gates and the top's 1,640
core registers, put its root at the centre of the sinks, 378 um from the
port, and drove it through three long-wire buffers (217 ps). It balanced the
registers to the tiles with 12 delay buffers and then built chains of single
buffers along the strip::

     85.6  189.7 ^ wire3962/Y (BUFx24_ASAP7_75t_SL)
     18.6  239.5 ^ delaybuf_1_core_clk/Y (BUFx16f_ASAP7_75t_L)
     33.7  561.8 ^ clkbuf_1_0_2_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
     68.7  750.2 ^ clkbuf_leaf_64_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)

so the top's registers arrived between 386 and 760 ps. The stage now builds
the trunk itself (specification, section 14.2): a buffer beside the west
port, a line repeated every 94 um to the strip's centre, and a three-level
binary tree to the eight column taps. The tree builder grows only the
register trees under each column's register root, and a chain of buffers in
front of each root brings its registers to the tiles' mean insertion. With
its long-wire repair left on, the builder buffered the west branch of the
trunk but not the east one, and the columns differed by 24 ps. Without it
they agree within 1 ps.

=======  =========  =========  ==========  ==========  =======
Column   Tile pin   Target     Registers   Registers   Delay
                               before      after       buffers
=======  =========  =========  ==========  ==========  =======
0        383.9      617.8      448.6       631.4       7
3        383.3      616.8      444.4       626.2       7
4        383.5      617.2      428.9       611.3       7
7        383.1      617.2      443.8       627.0       7
=======  =========  =========  ==========  ==========  =======

The figures are SS late arrivals in ps on placement parasitics with M6
wires. The target is the tile pin's arrival plus the mean of the tile view's
clock tree path arcs (200 and 265 ps).

The far tile pin is about 700 um of trunk from the port, and the tile's own
insertion reaches 303 ps, so the flat insertion cannot meet 595 ps with this
die (section 14.3 of the specification).

2. Hold at the inputs
=====================

Every input port needs some 40 ps of hold delay: the input delay counts from
the mean clock arrival, and the 5% derates act on 630 ps of insertion. The
first pass placed 893 of its 947 hold buffers (``BUFx2``) in the first
50 um of the strip, 2,248 cells there in all, and legalization failed
(``DPL-0036``). With up to 150 um of movement it passed, but global routing
then overflowed on 7,050 edges, all within 50 um of the west edge. The
kit's hold cells (``HB1xp67`` to ``HB4xp67``), which the platform bars, are
now freed for the top's hold repair, which cut the hold buffers to 340.

3. Results
==========

The figures are at SS (setup) and FF (hold) on placement parasitics after
the clock tree, and on the global routes after their repair.

==========================  ==============  ==============  ==============
Figure                      top-04 placed   top-05 tree     top-05 routes
==========================  ==============  ==============  ==============
Cells (no tiles)            9,446           10,179          10,179 and
                                                            repair
Cell area                   1,311.2 um2     1,423.6 um2
Worst setup slack           +7.3 ps ideal   +2.4 ps         -46.6 ps
Worst hold slack            +11.9 ps ideal  +1.3 ps         +10.0 ps
Global route overflow       24 (trial)                      1,988
Hold cells                                  340
SLVT share                  15.2%           16.1%
==========================  ==============  ==============  ==============

The worst path on the global routes runs from the reset pipeline's last
register to a tile's ``core_rst_n``::

    Startpoint: tile_reset_n[0]$_DFF_P_
    Endpoint: gen_tile[8].u_tile
                             -46.6   slack (VIOLATED)

All 1,988 overflowing edges lie within 25 um of the west edge, where some
300 input ports on M4 and M6 turn into the 5.4 um strip beside their hold
cells. Detailed routing started from there with 13,112 violations and
stood at 5,242 and 5,118 after its next two passes, 15 to 25 minutes each
on 4 threads. The run was stopped in the pass after, at 4,513, so the top
has no routed database, GDS or views in this pass, and none of the top's
sign-off checks that need a layout has run.

4. What failed or went unchecked
================================

- The top was laid out on the views of the tile's clock-tree database. The
  routed tile's clock tree path arcs read 171 and 229 ps against 200 and
  265 ps there, so the top's registers are balanced some 32 ps late for
  the routed tile.
- The flat insertion, flat timing, idle power and the scan shift of the
  routed top need a routed top and were not run.
- The west end needs a floorplan change before the next run: a taller strip
  there, input pins spread further along the edge, or the port registers
  moved toward the ports' rows.

The picture ``top-05.png`` shows the top after its clock tree.
