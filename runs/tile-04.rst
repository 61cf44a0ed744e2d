==============================================
tile-04: re-pipelined tile, placed timing met
==============================================

This run placed the tile of RTL commit fb4f5a8, which re-pipelines the tile
and moves the START_GRIND increment into its own unit, with the flow of
tile-02 (delay mapping, scan_en multicycle). tile-03 had caught the RTL in
the middle of that change and is kept only in the run table.

1. Results
==========

The figures below are at SS with ideal clocks, 5% derates and 28 ps of
setup uncertainty, against tile-02 on the earlier RTL.

=========================  ===============  ===============
Figure                     tile-02          tile-04
=========================  ===============  ===============
Synthesized cells          74,739           66,234
Synthesized area           8,807 um2        8,440 um2
Scan flops                 6,847            8,572
Die                        89.856 x 179.820 88.560 x 177.120
Starting utilization       59.7%            60.0%
Placed cells               74,795           65,878
Placed cell area           not kept         9,111.3 um2
Worst setup slack          +0.4 ps          +0.5 ps
Total negative slack       0 ps             0 ps
Worst hold slack (FF)      -40.0 ps         -39.8 ps
SLVT share, placed         24.1%            20.9%
Trial route overflow       0                0
=========================  ===============  ===============

2. Worst paths
==============

The worst setup paths are the chain outputs, each a flop, an output buffer
and the 10 fF load against the 180 ps output budget::

    0.5 chain_out_job_valid$_SDFF_PN0_ -> chain_out_job_valid
    2.5 chain_out_job_kind[0]$_DFF_P_  -> chain_out_job_kind[0]

The worst path into a register is the chain hop into the forwarded job
word, which still has the increment on it (+29.6 ps at
chain_out_job_data[20]). Paths between internal registers keep 57 ps or
more. The worst hold paths are scan_in and chain_in against their -40 ps
budgets before the clock tree::

    -39.8 scan_in[1] -> u_control.job_word_q[15][9]$_DFFE_PP_

3. Scan
=======

The four chains hold 2,143 flops each. Each climbs the western half of its
quarter of the tile and comes down the eastern half::

    0,scan_in[0],scan_out[0],2143,u_control.job_word_q\[0\]\[8\]$_DFFE_PP_,...
    3,scan_in[3],scan_out[3],2143,u_sbox.u_square.u_reduce.fold_two_sum_q\[6\]$_DFF_P_,...

4. Not checked
==============

Hold, clock insertion and skew wait for the clock tree. The SLVT share is
counted over placed cells without taps.
