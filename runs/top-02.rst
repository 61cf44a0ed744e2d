==================================
top-02: the strip fence
==================================

This run took the strip of top-01 to 20 rows (5.40 um), sized for twice the
top's synthesized cells at 60%, and mapped the top with the delay script.
The placer still diverged on its own, so the top's cells were fenced into
the strip rows for global placement.

1. Diagnosis and fixes
======================

With the fence the placer converged in 392 iterations, where it had
stalled at 28 to 36% overflow without it. Detailed placement then failed
on the repair buffers, which join no group and so could not enter the
exclusive fence::

    [INFO DPL-0034] Detailed placement failed on the following 2066 instances:
    [INFO DPL-0035]  place2907
    [ERROR DPL-0036] Detailed placement failed.

The fence now goes once global placement has placed the cells, and the
strip rows alone keep the repair buffers in the strip.

The run then placed, with 120 ps of negative slack in the sequencer::

    -120.1 u_sequencer.sample_query_q$_DFFE_PP_ -> u_sequencer.sample_lane_q[0]$_SDFFE_PP1P_

The path's cells lay at x = 513, 662, 530, 238, 269, 424, 340, 265 and
366 um: one cone of 16 cells spread over 420 um of the 757 um strip, with
a 245 ps NOR2 behind a 53 fF wire. Routability mode had inflated the cells
and spread them along the thin strip. A placement of the same database
without routability mode gave -12.7 ps, and the trial route improved too.

2. Results
==========

The figures are at SS with ideal clocks and the tile's placed SS view.

=========================  ===============  ===============
Figure                     top-02           without
                                            routability mode
=========================  ===============  ===============
Strip                      20 rows          20 rows
Placed cells (no tiles)    9,965            9,517
Placed cell area           1,416.5 um2      not kept
Worst setup slack          -120.1 ps        -12.7 ps
Total negative slack       -4,196.8 ps      -33.8 ps
Worst hold slack (FF)      +11.5 ps         not kept
Trial route overflow       43               31
=========================  ===============  ===============

3. Floorplan check
==================

The check passed every item but the starting utilization::

    monal_fst: starting utilization 0.300, chains 0:0, ..., 8:90, 9:1636
    MISS utilization: starting utilization 0.300, target 0.60 +- 0.02

Repair grew the top's cells by 16% (1,220 to 1,417 um2), so the strip at
60% of the grown cells would be 12 rows, where the placer diverged and the
strip's horizontal routing, already short at 20 rows, would be shorter
still. The miss stands until the strip height is decided.
