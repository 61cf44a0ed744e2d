=========================================================
top-08: the top rebuilt for the misses of its first sign-off
=========================================================

This run rebuilt the top from synthesis to GDS and views with plain
``make NUM_CORES=8 top-final top-views``, on the tile's views of run
tile-07, after the fixes that the whole sign-off of run top-07 called for:

- one empty row height between the strip and each row of tiles, so that the
  power grid can drop vias on the strip's edge rails;
- ``test_mode`` free of its case analysis while the port buffers and
  electrical repair go in, at placement and after the clock tree;
- a buffer at ``scan_out[8]`` and ``scan_out[9]`` after stitching;
- the trunk's double-width rule kept off the port's own net;
- in the shift mode, the resets' bypass bounded by one period of the shift
  clock (4000 ps) instead of the functional 941 ps;
- the tile's assertions armed at its first reset, which the gate-level runs
  need (the synthesized netlists are byte-identical).

1. Layout
=========

The figures are the flow's own, at SS for setup and FF for hold.

==============================  ==============  ==============
Figure                          top-07          top-08
==============================  ==============  ==============
Die                             756.9 x 366.9   756.9 x 367.5
Setup after placement (ideal)   +0.9 ps         +10.1 ps
Setup after clock tree          +10.1 ps        +10.8 ps
Global-route overflow           37              0
Setup after route repair        -36.4 ps        +3.9 ps
Hold after route repair         +10.0 ps        +6.5 ps
Detailed-route passes           13, 1 h 09      9, 36 min
Setup after extraction          -22.1 ps        +8.0 ps
Hold after extraction           +1.4 ps         +1.6 ps
==============================  ==============  ==============

Detailed routing ran on 8 threads (4.8 GB)::

    6615 1097 810 105 35 13 12 12 0

Every rail of the strip now has 134 via stacks from M2 to M5, where the two
VSS edge rails had 4 in run top-07 (counted on the power-grid database).

.. image:: top-08.png

.. image:: top-08-west.png

2. ECO stage
============

The stage's repair round was tried on this top: 5 buffers and 2 resized
cells for 13 slew violations with the test ports free, with the 1,035 nets
whose guides pass within 1 um of them routed again and the other 10,354
held as fixed shapes. Detailed routing went from 4,039 violations to 304
in seven passes and was stopped, since it was no longer converging::

    4039 1108 986 391 344 318 304

A second trial, outside the flow, ran the same repair and then routed the
whole top again along the new guides, with no net held. It came out clean
in six passes on 3 threads and cleared every slew violation, but setup at
SS fell from +8.0 to -12.1 ps::

    498 47 18 6 6 0

    eco after  max slew             0 violations, worst slack    8.1 ps
    eco after  ss setup WNS  -12.1 ps, hold WNS   30.1 ps

A second repair round would be needed, and it is not in the stage yet.

Repair is therefore off for the top (``flow/monal_fst/eco_settings.tcl``),
and the stage passes the routed database on. It counted 22 slew violations
with the test ports free, and setup +8.0 ps and hold +1.6 ps.

3. Sign-off
===========

``signoff run signoff/monal_fst.toml -j 7 --record`` ran every check on the
tile's views in ``build/flow/fst_tile`` (those of run tile-07). A first
start was stopped after 13 minutes, once routing, gatesim and ir had passed
under pending rows that still listed them, and the run was started again
with those rows removed. Every check that top-07 left open on placement,
routing or simulation now passes: the ``test_mode`` tree and the port
buffers, the trunk's port net (routing), all 24 gate-level runs, the IR
drop and the shift mode's setup. The IR drop is 2.71 mV on VDD (0.39%) and
2.26 mV on VSS (0.32%), both at the strip's west end.

The run ended::

    SIGNOFF FAIL monal_fst (not signed off): 25 passed; failed: drc;
    open: slack, electrical, levels

The drc check took 9,825 s on 563 of the 2,812 windows and found one rule
that stock blocks do not break::

    fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer
         multiple of its minimum width' at (33.68, 188.14) in monal_fst,
         (33.68, 187.50) in monal_fst

The markers are the two ends of one short M7 piece of the clock trunk at
the strip's west end, at the double width (0.064 um) of the trunk rule. The
same rule gave the four M6.W.3 markers of run top-07, so the trunk's width
must become an odd multiple of the minimum. The row for drc was added to
the pending list after this run had started, which reads it at its start,
so the check failed instead of standing open. The levels check stays open
because the tile's own run is open.

The other misses that stay::

    fail slew/func/SS: 22 pins over; worst _08240_/Y 0.4868 ns (at most 0.32),
         u_reset_control.u_core_sync.meta$_DFF_P_/D 0.4063 ns (at most 0.32)
    fail hold/func/FF: -0.002557 ns (at least 0), cmt_data[235] to
         u_sequencer.cmt_data_q[235]$_SDFFCE_PN0P_/D; 1 of 4594 endpoints miss

``_08240_`` is an ``INVx1`` that drives tile 8's ``chain_in_job_data[17]``,
and the core reset's synchronizer and bypass gate hang on a long wire
behind a ``BUFx12f`` repeater. The flow's repair at global route did not see either, since
the detailed routes load these nets more than the global routes did. The
setup slack is +8.0 ps at SS in the functional mode.

4. The project's own checks
===========================

=========================================  ===========================================
Check                                      Result
=========================================  ===========================================
Scan shift, routed netlists                PASS, 10 chains of 17,400 bits, inverted
SLVT share                                 PASS, top 14.3% of 9,978 cells, 21.7% of
                                           1,134,010 flat
Clock tree on the tile's views             FAIL, 617.0 ps late against 595 ps, skew
                                           51.8 ps
Flat timing, clocks                        FAIL, 609.8 ps (mean of early and late),
                                           skew 94.4 ps
Flat timing, tile pins                     FAIL, 3,427 of 4,928 checks differ by more
                                           than 10 ps, up to 113.7 ps
Idle power, TT                             PASS, 9.171 mW idle against 341.410 mW
                                           grinding, 2.69% (limit 15%)
Four-state, grind after reset              PASS, grind outcome as the model, no
                                           unknown control output
=========================================  ===========================================

Flat timing reads four setup misses at tile inputs that the top's timing
on the tile's views does not see::

    gen_tile[8].u_tile  core_rst_n            -24.1 ps
    gen_tile[0].u_tile  core_rst_n            -24.1 ps
    gen_tile[8].u_tile  chain_in_job_data[2]   -4.3 ps
    gen_tile[9].u_tile  core_rst_n             -3.2 ps

The view's slack is always the higher. Its input arcs are computed for a
0 ps edge and without the 5% derates, and these pins see up to 487 ps of
slew at the top.

5. What went unchecked
======================

The ECO's repair is not in this database, so the slew and hold misses
stand. The trunk's layers were not read from the routed database. The
second ECO trial of section 2 was judged by the flow's figures only.

6. Flat timing on the derated views
===================================

After this run, the tile's views of run tile-07 were written again with
the input check tables (commit ``57176b7``), and the project's flat
timing check was run once more on this run's routed netlist and
parasitics with those views. A first run counted 1,071 of 4,928 tile-pin
checks apart, 968 of them at the result chain's hops between tiles, where
the flat side read up to 43.1 ps more slack. At one of these pins the
load's slack property read 526.10 ps while the worst path through it had
482.06 ps and the top on the views 483.00 ps, because a pin's required
time with clock reconvergence pessimism removed is not tied to the
launching tile's clock path. The check now compares both sides with that
removal off (``scripts/flat_timing/session.tcl``), and its selftest still
catches every planted fault. The run then read::

    corner  check    pins  untimed  failed  worst difference
    ss      setup    2464      214       0           4.17 ps
    ff      hold     2464      214      45          11.48 ps

    TILE PINS FAIL: 45 of 4928 pin checks differ by more than 10 ps

The 45 misses are hold checks at the row-end tiles' outputs (tiles 7 and
15, ``chain_out_*`` and ``scan_out``), with the views 10.5 to 11.5 ps more
optimistic than flat. Against the scalar views the same check had failed
3,427 pins by up to 113.7 ps. The flat clock figures are unchanged
(609.8 ps, skew 94.4 ps).
