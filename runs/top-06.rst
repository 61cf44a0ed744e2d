==============================================
top-06: the top's west end, at global route
==============================================

The top of run top-05 overflowed on 1,988 global-route edges, all within
25 um of the west edge. This run took the same RTL and the views of the
routed tile of run tile-06 through the clock tree and a global route, once
for each floorplan variant below, each in a scratch copy of the repository
(``build/topx``), and then routed the chosen variant in detail. It decided
the floorplan that ``make`` now builds.

1. Cause
========

A count of the cells by position after the clock tree showed the strip's
first 30 um holding 307 input buffers (``BUFx2``), 290 hold buffers
(``HB4xp67``), 35 output buffers and 68 tie cells of tiles 0 and 8, at 96 to
98% of the rows there::

    x 0-10:   all 414/51.8  flop 42/15.3  hold 237/24.2  other 115/11.7  util 0.96
    x 10-20:  all 488/52.8  flop 42/15.3  hold 50/5.1    other 396/32.4  util 0.98

The overflowing edges carry these cells' nets together with the nets to the
chain inputs of tiles 0 and 8, whose pins face the west end channel::

    srcs: net:_07648_ net:reg_rdata[24] net:reg_addr[13] ...
          net:gen_tile\[0\].in_job_data\[2\] net:gen_tile\[0\].in_job_valid ...

The buffer of an input stands at its pin, and the hold repair puts its
buffer next to the port, so both gather at the west end whatever the
strip's height. Pins on M4 over a tile must also turn into the 10 um end
channel, because M4 over the tiles is the tiles' own.

2. Variants
===========

Each variant changes the floorplan or placement of top-05 as listed. The
overflow is that of a global route after the clock tree, with the
congestion iterations of the route stage.

=========  ======================================================  ==========  =============
Variant    Change                                                  Overflow    Hold buffers
=========  ======================================================  ==========  =============
v2         40-row strip                                            169         not counted
v3         20 rows, rows start 30 um from the west edge, pins      287         not counted
           on M6 only, port buffers before global placement
v4         as v3 with a 30-row strip                               149         263
v5         as v4 with ``HB4xp67`` as the input buffer              11          90
=========  ======================================================  ==========  =============

In v4 the hold buffers still stood at the new west end of the rows (250 of
them in x 30 to 40 um), since the repair places them beside the port. With
the hold buffer as the port's own buffer (v5), placement spreads them along
the strip with their registers. The variant with 20 rows and no other change
(v0) and one with ``HB4xp67`` alone (v1) were stopped in their congestion
iterations, as top-05 had been.

3. Clock trunk spacing
======================

Two clock-tree runs on the placement of v5 tried repeaters on the branches
of the trunk's binary tree longer than the 100 um spacing, and a spacing of
200 um. On placement parasitics with M6 wires the tile clock pins arrived at
389, 388 and 377 ps. The 12 ps of the wider spacing rest on an estimate
that ignores the layers the router gives the trunk, so the spacing stays at
100 um.

4. Routing of v5
================

On the global routes, setup read -75.9 ps and +5.6 ps after repair, hold
+9.2 ps, with 25 overflowing edges. Detailed routing went from 7,309
violations after the first pass to 1,180, then 24 after the sixth, and
stayed between 12 and 15 from the tenth to the 46th, when the run was
stopped. Every one left was on the clock trunk's double-width wires on M4
and M5::

    violation type: Rect Only
        srcs: net:clock_trunk_port_net
        bbox = (93.8400, 182.4530) - (93.8640, 182.4800) on Layer M5
    violation type: Rect Only
        srcs: net:core_clk
        bbox = (1.7280, 196.6880) - (1.7520, 196.7150) on Layer M5

The kit allows only rectangles on M4 and M5, and the router could not join
a wire of twice the width to its vias there without a notch. The trunk rule
now doubles the width on M6 and M7 only and keeps double spacing on M4 to
M7. The top's build in ``build/flow/monal_fst`` follows this run on the
views of the rebuilt tile.

5. What went unchecked
======================

The variants ran on the views of run tile-06, which the rebuilt tile has
replaced, and none of them was taken to a GDS or sign-off. The overflow of
v0 and v1 was not read, because both were stopped in their congestion
iterations.

The picture ``top-06.png`` shows the west end of v5 after the clock tree:
the keep-out, the end channel and the start of the 30-row strip.
