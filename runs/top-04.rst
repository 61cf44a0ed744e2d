============================================
top-04: top on the views of tile-05
============================================

This run placed the top on the SS and FF views of tile-05, with the
functional constraints that hold scan_en and test_mode low by case analysis
and give the test ports the core interfaces' budgets. The flow is that of
top-03.

1. Results
==========

The figures are at SS with ideal clocks, 5% derates, 28 ps (core) and
100 ps (cfg) setup uncertainty.

=========================  ===============  ===============
Figure                     top-03           top-04
=========================  ===============  ===============
Tile views                 tile-04          tile-05
scan_en in mission mode    multicycle 4     held low
Placed cells (no tiles)    9,517            9,446
Placed cell area           1,336.1 um2      1,311.2 um2
Worst setup slack          -12.7 ps         +7.3 ps
Total negative slack       -33.8 ps         0 ps
Worst hold slack (FF)      +9.9 ps          +11.9 ps
SLVT share, placed         15.7%            15.2%
Trial route overflow       31               24
=========================  ===============  ===============

2. Worst paths
==============

The worst paths are still the sample handshake of the sequencer, now into
the top's sample word register::

    7.3 u_sequencer.sample_valid_q$_SDFF_PN0_ -> sample_word[11]$_DFFE_PP_
    7.8 u_sequencer.sample_valid_q$_SDFF_PN0_ -> sample_word[28]$_DFFE_PP_

The 20 ps between top-03 and top-04 is placement noise on the same
structure: the take signal combines the sequencer's valid with the ready
that returns from the east end of the strip. The path keeps under 10 ps of
margin until that ready is registered.

3. Floorplan check
==================

Every item but the starting utilization passed (0.300 against
0.60 +- 0.02), as in top-02. The trial route overflowed on 24 gcell edges
along the strip.

4. Strip height
===============

A copy of this flow with the strip at 12 rows (3.24 um, the top's cells
after repair at 60%) was placed from the same netlist and views, to weigh
the utilization miss against the strip's routing.

=========================  ===============  ===============
Figure                     20 rows          12 rows
=========================  ===============  ===============
Starting utilization       30.0%            49.8%
Placed utilization         32.1%            55.0%
Worst setup slack          +7.3 ps          -62.6 ps
Total negative slack       0 ps             -239.8 ps
Trial route overflow       24               382
=========================  ===============  ===============

At 12 rows the worst paths were the tile reset pipeline's last stage into
the tiles' core_rst_n pins (tile_reset_n[0] into gen_tile[1] and
gen_tile[9]), and the trial route overflowed along the whole strip::

    Total          9369030        482935            5.15%             9 /  1 / 382

The strip keeps its 20 rows, and the utilization miss stands.
