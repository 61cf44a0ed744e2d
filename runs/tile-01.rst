=====================================================
tile-01: first placement of fst_tile at full size
=====================================================

The tile was synthesized with the kit's speed script for ABC (no adder map,
LVT first), given a 1:2 die at 60% starting utilization and placed with
timing-driven global placement, scan stitching, port buffers, electrical
repair and setup repair. The run reached detailed placement and wrote its
reports, then stopped in the trial global route on an option that this
OpenROAD build does not have, so make removed the database.

1. Results
==========

The figures below come from the placement reports (SS, ideal clocks, 5%
derates, 28 ps setup uncertainty).

=========================  ===========
Figure                     tile-01
=========================  ===========
Synthesized cells          57,603
Scan flops                 6,847
Die                        83.376 x 166.860 um
Starting utilization       60.1%
Placed cells               62,109
Placed cell area           8,512.8 um2
Worst setup slack          -110.5 ps
Total negative slack       -170,169 ps
Worst hold slack (FF)      -39.3 ps
SLVT share                 12.0%
=========================  ===========

2. Diagnosis
============

Three causes showed in the reports.

The trial global route stopped the stage::

    [ERROR STA-0562] global_route -overflow_iterations is not a known keyword or flag.
    Error: place.tcl, 77 STA-0562

Of the 500 worst endpoints, 291 were SE pins. scan_en reaches all 6,847
scan flops, and the buffer tree that repair built for it took 613 ps after
the 350 ps input budget::

    350.0  350.0 v input external delay
     26   45.1   34.5   45.1  465.8 v load_slew143/Y (BUFx16f_ASAP7_75t_SL)
     63   87.0   54.5   37.2  557.2 v load_slew137/Y (BUFx24_ASAP7_75t_SL)
     32   40.7   32.1   29.7  943.4 v load_slew110/Y (BUFx16f_ASAP7_75t_SL)
                66.1   19.6  963.0 v u_sbox.u_square.product_rows[12]$_DFF_P_/SE
                            -109.5   slack (VIOLATED)

Timing-driven placement saw this net as the worst path (-1.1 ns) and spent
its net weights on it.

The worst data path runs from the internal layer's total register through
the lane sum to its lane register, 28 cells deep. Timed on the synthesized
netlist without wires, the chain hop already missed by 31 ps: ABC had built
the START_GRIND increment on chain_in_job_data as a ripple of 20 AND gates,
since it sees no input arrival time::

    275.0  275.0 v input external delay
     2    1.2    1.9  276.9 v chain_in_job_kind[2] (in)
     ...  20 x AND2/AND3 ...
     1    0.5   20.3  928.5 ^ _104601_/Y (XOR2x2_ASAP7_75t_SL)
                     -31.2   slack (VIOLATED)

3. Fixes
========

The trial global route moved out of the placement stage into a report step
of its own, so that a fault there no longer removes the database.

scan_en changes only between shift and capture under the 250 MHz test
clock. Its paths now get four core periods by a multicycle path, with the
hold check kept at the launch edge.

ABC now maps with the kit's script that maps for delay. On the synthesized
netlist, without wires, the tile then met timing with 21 ps to spare, for
74,739 cells (+30%), 8,807 um2 (+17%) and 26.6% SLVT cells.

4. Not checked
==============

No global route, no layout picture and no floorplan check ran, since the
database was removed.
