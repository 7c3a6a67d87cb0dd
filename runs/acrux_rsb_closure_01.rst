Top closure: tap master and hold repair
=======================================

Each change below was built as a trial top on the slice views of run slice_signoff_05 and judged by the
sign-off checks that it touches (``--only``), before the whole runs of both levels.

Wells at the top
----------------

Every whole run of the top before this one reported 1,920 n-wells inside the slices as untapped::

    fail wells: 1920 n-wells reach no tap (fill every row): 505.872,173.07 um, 505.872,180.63 um, ...

The slice's tap script named ``TAPCELL_ASAP7_75t_R``, while the top placed the platform's tap master,
which follows the first threshold voltage of the library list (LVT), so ``TAPCELL_ASAP7_75t_L``. Sign-off's
well check takes as taps only the masters that the checked layout places itself, so the slices' R taps were
no taps to the top, and it reported 1,920 wells, 240 in each slice. Both levels now take the tap master from one
setting, ``TAP_CELL_NAME`` in ``flow/common.mk`` (``TAPCELL_ASAP7_75t_R``). The slice rebuilt with it gave
a DEF and a netlist byte for byte equal to those of slice_signoff_05, and the top places 2,092 R taps.

========================== ========================================= =========================================
run (commit)               lvs                                       wells
========================== ========================================= =========================================
top_signoff_03 (1ed8b16)   6 of 7 items                              1,920 untapped
top_hold_10 (c03d4ff+)     7 of 7 items                              pass
top_hold_15 (c03d4ff+)     7 of 7 items                              pass
top_closure_01 (4396b7f)   7 of 7 items                              pass
========================== ========================================= =========================================

The pending row and the own well-tap check that stood in for it were removed (commit 3d2e919).

Hold repair
-----------

Run top_route_03 missed hold by 4.8 ps at FF from ``scan_in[6]`` to ``u_port1.event_count_q[6]`` SI, where
the flow had estimated +15 ps. The flow takes each port budget from the register that carries the mean clock
arrival before routing, and on the routed and extracted tree that register is no longer at the mean, so the
flow's error is at the ports. Run top_route_04 answered with a global hold margin of 25 ps, which took 7,378
hold buffers in the layout that top_signoff_03 judged. The slice already pads only its inputs' hold in the
flow. The top now does the same: its flow settings give ``ACRUX_INPUT_HOLD_PAD_PS = 40``, which the
functional constraints apply as a minimum input delay of -40 ps in the flow only, and sign-off, flat timing
and the views read the budgets as they stand. The global margin was then tried at 10 and 15 ps, on the
working tree of c03d4ff with the pad in place (runs top_hold_10 and top_hold_15)::

    top_hold_10  fail hold/func/FF: -0.00025 ns, u_ingress.nack_steer_valid_q[14]$_DFF_P_/QN to
                 u_port0.u_nack_queue.store_q[288]$_DFFE_PP_/SI; 1 of 15827 endpoints miss
    top_hold_15  PASS slack 36 of 36; worst hold +9.2 ps at FF, u_port1.cfg_addr_q[4] to
                 u_port0.u_nack_queue.store_q[318]

At 10 ps one path between registers misses by 0.25 ps, so the flow's estimate inside the top is about
10 ps above sign-off's, and 15 ps is the margin that the runs justify. The committed settings (commit
4396b7f, run top_closure_01) gave the same layout as top_hold_15: 3,710 hold buffers and the same slacks.
No port is among the worst hold endpoints.

======================================= ===================== ===================== =====================
figure                                  top_signoff_03        top_closure_01        signoff_dry_01
======================================= ===================== ===================== =====================
hold buffers                            7,378                 3,710                 3,606
placed cells, taps and fill aside       46,474                43,071                42,832
cell area                               6,548.7 um2           6,262.2 um2           6,232.6 um2
worst hold, FF                          +15.5 ps              +9.2 ps               +11.6 ps
worst setup, SS                         +117.6 ps             +60.5 ps              +99.5 ps
power on the virus, slices counted      483.2 mW              not run               483.2 mW
IR drop at 1x, VDD and VSS              1.44% and 1.75%       not run               1.44% and 1.75%
======================================= ===================== ===================== =====================

Run signoff_dry_01 is the same flow on the slice views that ``make views`` now writes, whose Liberty is
read with the flow's SPEF, so its top differs slightly from top_closure_01's. The power and the drop are
the same to the shown digits, since the register files and the slices carry nearly all of them.

The worst setup path moved to the slices' NACK ready into the top's slice FIFO (``u_slice2`` to
``u_port2.u_nack_queue.out_data_q[27]``, +60.5 ps). The input paths that carry the new hold buffers follow
with +66.8 ps (``wupd0_valid``). Power and drop rest on the register files' typical-only view and are
estimates.

Run top_closure_01 ran sign-off's layout and timing checks alone (slack, lvs, placement, grid, routing,
clocks, electrical, parasitics: all pass). Its power and ir could not run, because the bench in the
working tree was being changed and did not build.

Assertions from a random start
------------------------------

The whole run signoff_dry_01 of the new top failed gatesim on the final netlist from one of its three
random starts, in all twelve runs at 2 ns::

    fail final/test=idle: fails from seed3: %Error: rsb_op_lane.sv:78: Assertion failed in
    acrux_rsb_tb.dut.u_u_slice2.u_wupd_lane

The assertion guards the lane's two hold slots and counts whenever the slice's ``rst_n`` is high. From a
random start the top's registers that drive a slice's ``rst_n`` can start high for the first cycles,
before the core reset has passed its synchronizer, while the lane's count is random too. Sign-off judges
no output before the reset has acted, and the design's own assertions must not either. The testbench now
turns assertions off at time 0 and on again once the power-up reset has ended (commit a4056a4). The same
netlist and seed then passed ``idle`` and ``random``, and gatesim alone passed 24 of 24 on that layout
with the current bench (run top_gatesim_02, commit 0598e7c). The earlier layout had passed all three random
starts, which give each layout's registers other values. The design is unchanged.

The clean run
-------------

``make signoff`` from a clean clone of commit 0598e7c (run release_1_0) built the slice, its views (9 of 9
read back) and its whole sign-off, which passed 28 checks and failed one::

    FAIL  record       22 of 23 items passed
            fail power_mw: 57.154, recorded as 59.063 (within 1.18)
    SIGNOFF FAIL rsb_slice (not signed off): 28 passed; failed: record

The record had been renewed from the whole runs of signoff_dry_01, whose bench did not yet hold the review
cases, and then only for the bench's own figures. The new bench changes the activity that the power check
reads, so the slice's virus power fell by 3.2%. ``make signoff`` stopped at the slice, so the top was not
judged in this run. Both levels' power figures were then renewed with ``--only power --record`` (the top
at 482.9 mW on the layout of signoff_dry_01). No make signoff has run since, so neither level is signed
off.

The next clean run, release_1_0_02 (commit 0295e7f), passed the slice and failed only the top's record,
because the top's power had been renewed before the slice's. With that figure renewed, release_1_0_03
(commit 607da5b) gave SIGNOFF PASS at both levels; its record is Release 1.0 in this folder.
