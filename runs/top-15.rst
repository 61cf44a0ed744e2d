=====================================================================
top-15: the top's floorplan and placement on the tile of run tile-11
=====================================================================

This trial placed the top of base-layer revision 1 on the placed views of
run tile-11's tile, and again on run tile-12's (``make tile-abstract-placed``), to judge the die before
the tile is routed. It ran by make from the files of commit ``f5a91ee`` (the top's
spare cluster as moved below), in a build folder of its own on four threads.

1. Floorplan
============

The floorplan derives the outline from the tile's LEF and the top's cells::

    die 694.656 x 336.690 um, strip 8.640 um (32 rows) from y 163.890, top cells 1213.3 um2, 16 tiles

The die-area check reads 233,884 um^2 against the 250,300 um^2 target::

    monal_fst: die 694.656 x 336.690 um, 233,884 um2, limit 250,300 um2
    PASS: die area 233,884 um2 within 250,300 um2

The table compares the outline with release 1.0's (run top-14).

=========================  ==================  ==================
Figure                     Release 1.0         Revision 1
=========================  ==================  ==================
Tile                       88.56 x 177.12 um   80.784 x 161.460 um
Die                        756.864 x 367.470   694.656 x 336.690
Die area                   278,125 um^2        233,884 um^2
Strip                      30 rows, 8.10 um    32 rows, 8.64 um
Channels, ends             4.03 um, 10.08 um   4.03 um, 10.08 um
=========================  ==================  ==================

The strip gains two rows because the top's cells are spread over a row
674.5 um long instead of 736.7 um.

2. Placement
============

The placement ends at +3.2 ps of setup and +9.0 ps of hold on the placed
tile's views, with 9,693 cells on 1,362 um^2 (23.8% of the strip) and 12.6%
SLVT. The floorplan check passes (5,123 items, chains 8 and 9 of 90 and
1,730 flip-flops with the 76 spare flip-flops). The spares stand in 38
groups, 12 of them in the cluster over the register port. On the first
trial placement the 32 registers of ``cross_rdata_q`` lay between x = 86 and
109 um, left of the cluster's first range (100 to 136 um, taken from
release 1.x's placement), so the range was moved to 80 to 116 um. The
placement of record put them between 92 and 108 um.

3. Not judged
=============

The clock-tree stage was run on the same views and ended at -563.4 ps of
setup and -61.6 ps of hold. The placed tile's views time its outputs from
an ideal clock (115 ps from ``core_clk`` to ``chain_out_job_data[0]`` at SS,
against 272 ps in release 1.0's routed views), so the top's tree is built
against the wrong tile latency and the stage says nothing of the real top.
The top is built again on the routed tile's views.

4. On run tile-12's tile
========================

Run tile-12 gives the job words one clock gate again, which adds 91 um^2 of
synthesized cells and grows the tile to 81.216 x 162.540 um. The top's
floorplan and placement were repeated on its placed views from commit
``dac1eb5``::

    die 698.112 x 338.850 um, strip 8.640 um (32 rows) from y 164.970, top cells 1213.3 um2, 16 tiles
    PASS: die area 236,555 um2 within 250,300 um2

The placement ends at +14.0 ps of setup and +9.6 ps of hold on those views,
the floorplan check passes again (5,123 items), and ``cross_rdata_q`` lies
between x = 91 and 107 um, inside the spare cluster's range.
