=========================================================
top-10: the top on the tile-08 views, layers by resistance
=========================================================

This run rebuilt the top from its floorplan with plain
``make NUM_CORES=8 top-final top-views`` at commit ``72482ee``, on the
derated views of run tile-08, with the trunk rule at triple width and the
global router choosing layers by wire resistance (run top-09 gives the
cause). It has a routed database, GDS and views, and a partial sign-off of
slack, electrical and clocks. The whole sign-off, with drc, was not run.

1. Layout
=========

The figures are the flow's own, at SS for setup and FF for hold.

==============================  ==============  ==============
Figure                          top-08          top-10
==============================  ==============  ==============
Setup after placement (ideal)   +10.1 ps        +7.2 ps
Setup after clock tree          +10.8 ps        +12.3 ps
Setup at the first global route not recorded    -90.8 ps
Setup after route repair        +3.9 ps         +8.0 ps
Hold after route repair         +6.5 ps         +10.1 ps
Detailed-route passes           9, 36 min       12, 32 min
Setup after extraction          +8.0 ps         -34.1 ps
Hold after extraction           +1.6 ps         -15.2 ps
Logic cells                     9,978           9,880
==============================  ==============  ==============

Detailed routing ran on 8 threads and ended with no violation::

    7151 1039 862 141 41 14 9 9 1 1 1 0

.. image:: top-10.png

.. image:: top-10-west.png

The ECO stage passed the routed database on, since its repair is off for
the top. Its electrical report with the test ports free lists the
``test_mode`` tree at the root gates' ``SE`` pins at up to 17.9 ns, but a
session on the final netlist and SPEF reads 61 to 196 ps on the same pins,
and sign-off's electrical check passes (section 2). The cause of the ECO
report's figure was not found.

2. Partial sign-off
===================

``signoff run signoff/monal_fst.toml --only slack,electrical,clocks -j 4
--out build/signoff/top10_partial`` judged three checks, which is no
sign-off::

    FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row monal_fst:electrical: remove the row
    OPEN  slack        26 of 30 items passed
          fail setup/func/SS: -0.026641 ns, u_sequencer.job_lane_q[0]$_SDFFE_PP0P_/QN
               to job_data[15]$_DFF_P_/D; 1 of 4600 endpoints miss
          fail output_setup/func/SS: -0.021369 ns, core_port_enable$_DFF_P_/QN to
               cmt_ready; 2 of 201 endpoints miss
          fail hold/func/FF: -0.007883 ns, cmt_data[201] to
               u_sequencer.cmt_data_q[201]$_DFFE_PP_/D; 11 of 4594 endpoints miss
    PASS  clocks       16 of 16 items passed

Every slew and capacitance limit is met: the 22 slew pins of run top-08,
up to 486.8 ps, are gone, so the electrical row is removed from the
pending list. The slack is on the derated tile views, which no earlier top
was timed by. The three setup endpoints and the 11 hold endpoints are
top-level paths that the global-route estimate had passing, at the
``cmt_data`` input registers and the ``cmt_ready`` and ``cmd_ready``
outputs.

A second partial run (``--only routing,corners,parasitics,placement,sdc,
constrained,exceptions,grid,structure,crossings -j 5``) passed all ten
checks, among them corners, which reads the tile's derated views at every
corner, and routing::

    SIGNOFF PARTIAL monal_fst (not signed off): 10 passed

A third (``--only lvs,size,equiv,power,ir -j 6``) passed all five::

    PASS  lvs          7 of 7 items passed, 920 s
    PASS  ir           2 of 2 items passed, 695 s
    SIGNOFF PARTIAL monal_fst (not signed off): 5 passed

The static IR drop is 8.97 mV (1.28%), inside the level's 1.5% but more
than three times run top-08's 0.39%. The cause was not examined. Power is
340.6 mW, 335.8 mW of it in the tiles.

3. The project's own checks
===========================

=========================================  ===========================================
Check                                      Result
=========================================  ===========================================
Scan shift, routed netlists                PASS, 10 chains of 17,400 bits, inverted
SLVT share                                 PASS, top 13.8% of 9,880 cells, 21.7% of
                                           1,133,976 flat
Clock tree on the tile's views             FAIL, 643.0 ps late against 595 ps, skew
                                           43.9 ps; tile clock pins 404.0 to 423.6 ps
=========================================  ===========================================

The flat timing check ran on this run's and tile-08's routed netlists and
parasitics with the tile-08 views::

    corner  check    pins  untimed  failed  worst difference
    ss      setup    2464      214       0           4.26 ps
    ff      hold     2464      214      45          11.50 ps

    CLOCK FAIL: insertion 611.0 ps (limit 595), skew 82.1 ps (limit 100)

Setup agrees within 4.3 ps on every tile pin. The 45 hold misses are again
the outputs of the row-end tiles 7 and 15, with the views up to 11.5 ps
more optimistic. The check compares both sides without clock reconvergence
pessimism removal, so its own slacks at the tile inputs read about 30 ps
below sign-off's (``core_rst_n`` of tile 8 at -26.9 ps flat against +4.2 ps
in the flow's timing with removal) and are not misses of the design. The
flat insertion is 611.0 ps (mean of early and late), 653.6 ps at the
latest late arrival, and the top's own registers are clocked between
563.7 and 603.9 ps.

4. What went unchecked
======================

drc, gate-level simulation, rtl, mutants and the rest of the whole sign-off
were not run on this top, nor were the idle-power and four-state checks. The trunk's layers were not read from the routed database.
