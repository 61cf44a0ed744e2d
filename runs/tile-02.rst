======================================================
tile-02: delay mapping and the scan enable multicycle
======================================================

This run took the two fixes of tile-01 on the same RTL. scan_en got its
multicycle path, and ABC mapped with the kit's script that maps for delay
(strash, dch, map) instead of the speed script. A second placement with the
speed script and the multicycle alone separated the two effects.

1. Results
==========

All three placements ran on the same RTL, at SS with ideal clocks, 5%
derates and 28 ps of setup uncertainty.

=========================  ==============  ===============  ==============
Figure                     tile-01         speed script,    tile-02
                                           multicycle
=========================  ==============  ===============  ==============
ABC script                 speed           speed            delay map
Synthesized cells          57,603          57,603           74,739
Synthesized area           7,540 um2       7,540 um2        8,807 um2
Die                        83.4 x 166.9    83.4 x 166.9     89.9 x 179.8
Placed cells               62,109          62,166           74,795
Worst setup slack          -110.5 ps       -88.0 ps         +0.4 ps
Total negative slack       -170,169 ps     -37,850 ps       0 ps
Worst hold slack (FF)      -39.3 ps        -39.4 ps         -40.0 ps
SLVT share, placed         12.0%           12.4%            24.1%
Trial route overflow       not run         0                0
=========================  ==============  ===============  ==============

2. Diagnosis
============

The multicycle path took the SE pins out of the worst paths, and
timing-driven placement then weighted the data paths. Total negative slack
fell to a fifth, but the worst path kept its 28 cells, from the internal
layer's total register to the lane register::

    Startpoint: u_internal.gen_lane[0].rows[192]$_DFF_P_
    Endpoint: u_internal.gen_fold[4].fold_rows[62]$_DFF_P_
                                 -88.0   slack (VIOLATED)

With the delay mapping, repair found five violating endpoints after
placement and closed them::

    [INFO RSZ-0094] Found 5 endpoints with setup violations.
        final | ... |    0.319 |        0.0 |        0.0 |      0 | chain_out_job_data[31]

The cost is 30% more cells and 17% more area, and twice the SLVT share,
which stays below the 32% cap. The synthesized count stays below 1.5 times
the 52,000 cells of the tile's limits (78,000).

3. Decision
===========

The tile maps with the delay script from this run on. The hold slack of
-40 ps is the chain and south-port budget of -40 ps before the clock tree,
and is repaired with the tree.

4. Not checked
==============

The floorplan check was not run on this database, which the next run
replaced when new RTL arrived.
