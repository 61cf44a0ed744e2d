==================================================
top-03: top placed without routability mode
==================================================

This run placed the top with the flow as committed after top-02: the strip
fence for global placement, no routability mode, and the tile's placed SS
and FF views of tile-04.

1. Results
==========

The figures are at SS with ideal clocks, 5% derates, 28 ps (core) and
100 ps (cfg) setup uncertainty.

=========================  ===============
Figure                     top-03
=========================  ===============
Die                        756.864 x 364.230 um
Strip                      5.400 um (20 rows)
Tiles                      16, rows A (R0) and B (MX)
Synthesized cells          8,530 with the tiles
Scan flops                 1,726
Placed cells (no tiles)    9,517
Placed cell area           1,336.1 um2
Worst setup slack          -12.7 ps
Total negative slack       -33.8 ps
Worst hold slack (FF)      +9.9 ps
SLVT share, placed         15.7%
Trial route overflow       31
=========================  ===============

2. Worst paths
==============

Four endpoints miss. Three are the sequencer's squeeze lane counter behind
the sample handshake, one is a port::

    -12.7 u_sequencer.sample_query_q$_DFFE_PP_ -> u_sequencer.sample_lane_q[0]$_SDFFE_PP1P_
    -10.3 u_sequencer.sample_query_q$_DFFE_PP_ -> u_sequencer.sample_lane_q[2]$_SDFFE_PP1P_
     -0.7 core_port_enable$_DFF_P_ -> qry_valid

The lane counter steps when a word is taken, and the take is
sample_valid_q & (sample_query_q ? query_word_ready : challenge_word_ready).
The ready comes back from the query sampler and the challenge packer at
the east end, so the path crosses the strip and returns within a cycle,
with a 226 ps NOR2 behind a 51 fF wire::

     1   50.9   24.9   39.6  238.3 ^ place2846/Y (BUFx24_ASAP7_75t_SL)
     1    1.2  146.5  225.6  463.9 v _09563_/Y (NOR2x2_ASAP7_75t_SL)

A registered ready between the sequencer and the two output units would
take the crossing off this path.

3. Floorplan check
==================

As in top-02, every item passed but the starting utilization (0.300
against 0.60 +- 0.02). Chains 0 to 7 pass through the tiles of their row in
order, chain 8 holds the 90 cfg_clk flops and chain 9 the 1,636 core_clk
flops. The trial route overflowed on 31 gcell edges, horizontally in the
strip near its west end (x = 10 to 35 um) and at x = 150 to 175 um.
