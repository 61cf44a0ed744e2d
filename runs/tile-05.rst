===================================================
tile-05: scan_en held by case analysis, TT view
===================================================

The RTL is that of tile-04 (commit fb4f5a8). The functional constraints now
hold scan_en and test_mode low by case analysis in place of the scan_en
multicycle path, and the abstract gains a TT view beside SS and FF, each
written in a session of its own. This run also reached the trial route, the
picture and the floorplan check.

1. Results
==========

The figures are at SS with ideal clocks, 5% derates and 28 ps of setup
uncertainty.

=========================  ===============  ===============
Figure                     tile-04          tile-05
=========================  ===============  ===============
scan_en in mission mode    multicycle 4     held low
Synthesized cells          66,234           66,234
Die                        88.560 x 177.120 88.560 x 177.120
Starting utilization       60.0%            60.0%
Placed cells               65,878           65,708
Placed cell area           9,111.3 um2      9,025.4 um2
Worst setup slack          +0.5 ps          -0.3 ps
Total negative slack       0 ps             -0.3 ps
Worst hold slack (FF)      -39.8 ps         -39.5 ps
SLVT share, placed         20.9%            20.9%
Trial route overflow       not run          0
Wire length, trial route   not run          453,500 um
=========================  ===============  ===============

2. Worst paths
==============

The one violating endpoint is an output, chain_out_job_kind[2], 0.3 ps
short of its 180 ps budget through the output buffer and the 10 fF load::

    -0.3 chain_out_job_kind[2]$_DFF_P_ -> chain_out_job_kind[2]
     3.8 chain_out_job_kind[1]$_DFF_P_ -> chain_out_job_kind[1]

The worst path into a register keeps 49.2 ps
(u_sbox.u_square.a[25]). Hold misses by the chain and south-port budgets
of -40 ps, for the clock tree stage to repair.

3. Floorplan check
==================

::

    fst_tile: starting utilization 0.600, chains 0:2143, 1:2143, 2:2143, 3:2143
    FLOORPLAN CHECK PASS fst_tile: 9117 passed, 0 missed

The self-test caught each of its four faults on copies of this database
(routing layer in the settings, one chain_out pin a track off, the die
3 um taller, one SI pin open).

4. Not checked
==============

With scan_en held low in the functional constraints, the flow no longer
times the SI paths, so their hold waits for a stage that reads the shift
constraints too.
