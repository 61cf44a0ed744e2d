===============================================
top-01: strip sized by the synthesized cells
===============================================

The first top placed sixteen copies of the tile of tile-04, found by query
as gen_tile[i].u_tile, in two rows (row A in R0, row B in MX), with 4.032 um
channels between tiles and 10.08 um at the row ends. The strip between the
rows was sized for the top's synthesized cells, with their scan flops, at
60% utilization.

1. Results
==========

The floorplan and the power grid passed, and global placement stopped.

=========================  ===============
Figure                     top-01
=========================  ===============
Synthesized cells          9,221 (16 tiles)
Synthesized area           1,165.3 um2
Scan flops                 1,726
Die                        756.864 x 361.800 um
Strip                      2.970 um (11 rows)
Stage reached              power grid
=========================  ===============

2. Diagnosis
============

The die is 757 um wide, so the strip held its 1,291 um2 of cells in 11
rows. With taps, root clock gates, ties and the placer's own repair, the
cells filled 76% of the rows, and the placer diverged::

    [INFO GPL-0019] Utilization:                    76.410 %
    [INFO GPL-0106] Timing-driven: worst slack -2e-09
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

Runs of the placer alone on the same database, without timing and with a
four times finer bin grid, stalled at 28% overflow and diverged as well.
Every net of the top crosses a large part of the die, and the strip is
only two bins tall.

3. Fix
======

The strip is now sized for the top's cells after repair: the synthesized
area with scan flops, grown by a buffer allowance (1.0 for the next run),
at 60% utilization. The top also maps with the delay script, as the tile
does.

4. Not checked
==============

No placement, no trial route and no floorplan check.
