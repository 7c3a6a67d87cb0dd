Release 1.0
===========

Release 1.0 is commit 607da5b. Its run is release_1_0_03: ``make signoff`` from a clean
clone of that commit, with an empty build folder, on this machine (15 cores, 47 GB, ``THREADS = 4`` for
the flow, ``-j 8`` for sign-off). Power and drop rest on the register file's typical-only view and are
estimates.

The runs before it
------------------

============== ========== ===================================================================================
run            commit     outcome
============== ========== ===================================================================================
release_1_0    0598e7c    slice: 28 checks pass, record fails on the virus power (57.15 mW against 59.06
                          recorded; the bench's review cases changed its activity). make stopped there.
release_1_0_02 0295e7f    slice: SIGNOFF PASS, 29 checks. Top: 30 checks pass, record fails::

                              fail power_mw: 467.64, recorded as 482.9 (within 9.66)

                          The top counts each slice at the virus power of the slice's own record. The top's
                          figure had been renewed while the slice's record still held 59.06 mW, and the
                          slice's was renewed to 57.15 mW after it, so the top's record was 8 x 1.91 =
                          15.3 mW high. The top's figure was renewed with ``--only power --record`` on this
                          run's layout (commit 607da5b). make stopped before the own checks, which then ran
                          on the same layouts apart from the run and passed with the figures below.
release_1_0_03 607da5b    both levels SIGNOFF PASS, every own check passes (below).
============== ========== ===================================================================================

The slice's layout is the same in all three runs and the top's in the last two (the same placed cells,
cell area, wire length and slacks), since the flow repeats exactly at a fixed thread count.

Verdicts
--------

::

    VIEWS rsb_slice: 9 of 9 checks pass
    SIGNOFF PASS rsb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    VIEWS acrux_rsb: 9 of 9 checks pass
    SIGNOFF PASS acrux_rsb: 31 passed; not applicable: frozen, antenna, faults

Excerpts of the two reports (the binding path or place of each item)::

    rsb_slice slack setup/func/SS: 0.07608 ns (at least 0), u_pipe.s2_local[7]$_DFF_P_/QN to u_bitmap.u_bank0.u_macro/wdata_in[16]
    rsb_slice slack hold/func/FF: 0.010271 ns (at least 0), u_node_table.node_local[116][3]$_DFFE_PP_/QN to u_pipe.s1_value[0]$_DFFE_PP_/SI
    rsb_slice ir drop/VDD: 0.17886 % (at most 0.3), 1.25 mV at u_state.u_ram0.u_macro (58.76, 74.592)
    rsb_slice ir drop/VSS: 0.17843 % (at most 0.3), 1.25 mV at u_state.u_ram0.u_macro (58.76, 74.208)
    rsb_slice lvs wells: 0 n-wells reach no tap (fill every row)
    rsb_slice lvs opens: 0 of 25368 nets open
    rsb_slice routing rules: 0 violations
    rsb_slice goals die_area_um2: 12516 (at most 12516)
    acrux_rsb slack setup/func/SS: 0.099451 ns (at least 0), nack2_data[1] to u_ingress.lane_ahead_q[30]$_DFFE_PP_/D
    acrux_rsb slack hold/func/FF: 0.011626 ns (at least 0), u_port2.u_wupd_queue.store_q[64]$_DFFE_PP_/QN to u_port6.u_wupd_queue.store_q[30]$_D
    acrux_rsb ir drop/VDD: 1.3911 % (at most 2.1), 9.74 mV at u_slice3 (519.642, 180.177)
    acrux_rsb ir drop/VSS: 1.6826 % (at most 2.1), 11.8 mV at u_slice7 (519.647, 49.707)
    acrux_rsb lvs wells: 0 n-wells reach no tap (fill every row)
    acrux_rsb lvs opens: 0 of 43721 nets open
    acrux_rsb routing rules: 0 violations
    acrux_rsb goals die_area_um2: 1.3831e+05 (at most 1.3831e+05)

Not applicable, in sign-off's words: no view is listed as rebuilt at the slice, the configuration freezes
nothing, the kit has no antenna rules, no macro of the slice is a hardened block, and no fault is listed.

Targets
-------

Every figure comes from run release_1_0_03 on commit 607da5b, from sign-off's reports, the own checks
(``make checks``) and ``make figures`` in that run, unless the row says otherwise (``runs/runs.csv``).
Runs final_720d886 and final_2ffa83e gave the same figures. Release 1.1 differs only in the rows given
in its run record. Timing, power and drop through the register files rest on their typical-only view and
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 26 14 32 18 10

   * - target
     - limit
     - measured
     - run (commit)
     - state
   * - slice whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - release_1_0_03 (607da5b)
     - met
   * - slice setup at SS, 1.25 ns
     - >= 0
     - +76.1 ps
     - release_1_0_03 (607da5b)
     - met
   * - slice hold, every corner
     - >= 0
     - +10.3 ps (FF)
     - release_1_0_03 (607da5b)
     - met
   * - slice routing, M1 to M6
     - no violation
     - 0
     - release_1_0_03 (607da5b)
     - met
   * - slice DRC and LVS
     - clean
     - DRC pass (stock markers not judged), LVS 7 of 7 items
     - release_1_0_03 (607da5b)
     - met
   * - slice utilization at start
     - 54%
     - 53.9% (135.54 x 92.34 um), the flow's floorplan step
     - release_1_0_03 (607da5b), flow log
     - met
   * - slice layout: utilization, clock insertion and skew at SS
     -
     - 60.0% routed; 209.8 ps; 27.9 ps
     - release_1_0_03 (607da5b)
     - recorded
   * - slice cell area, wire length
     -
     - 3,778.5 um2, 187,232 um
     - release_1_0_03 (607da5b)
     - recorded
   * - slice IR drop at 1x virus (its share)
     - 0.3%
     - 0.179% VDD, 0.178% VSS
     - release_1_0_03 (607da5b)
     - met (estimate)
   * - slice power on the virus
     -
     - 57.15 mW
     - release_1_0_03 (607da5b)
     - estimate
   * - top whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks
     - release_1_0_03 (607da5b)
     - met
   * - top setup at SS
     - >= 0
     - +99.5 ps
     - release_1_0_03 (607da5b)
     - met
   * - top hold, every corner
     - >= 0
     - +11.6 ps (FF)
     - release_1_0_03 (607da5b)
     - met
   * - top hold buffers
     -
     - 3,606
     - release_1_0_03 (607da5b), make figures
     - recorded
   * - top routing, M1 to M7
     - no violation
     - 0
     - release_1_0_03 (607da5b)
     - met
   * - top DRC
     - no class beyond a stock block's
     - pass (stock markers not judged)
     - release_1_0_03 (607da5b)
     - met
   * - top LVS
     - clean
     - 7 of 7 items, wells included
     - release_1_0_03 (607da5b)
     - met
   * - top channels between slices
     - 10 um, at most 12
     - 10.044 um, from the slices' places in the routed DEF
     - release_1_0_03 (607da5b), routed DEF
     - met
   * - die area, both levels
     - 12,516 and 138,306 um2
     - 12,515.8 and 138,305.9 um2
     - release_1_0_03 (607da5b)
     - met
   * - top cell area, wire length
     -
     - 6,232.6 um2, 409,838 um
     - release_1_0_03 (607da5b)
     - recorded
   * - top core_clk tree at SS, own registers
     -
     - 460.6 to 494.9 ps, skew 34.3 ps; 479.3 ps mean at the port registers in sign-off
     - release_1_0_03 (607da5b), make figures and sign-off
     - recorded
   * - top wake flops, clocked at the slice taps
     -
     - 210.4 ps ahead of the tree's mean at SS; all registers with them 236.4 ps apart, which is not
       the tree's skew
     - release_1_0_03 (607da5b), make figures
     - recorded
   * - top hold at the scan inputs, minimum delay 0
     -
     - +93.4 ps SS, +40.9 ps FF
     - release_1_0_03 (607da5b), make figures
     - recorded
   * - top IR drop at 1x virus (its share)
     - 2.1%
     - 1.39% VDD, 1.68% VSS (5.86% and 5.12% before the grid fix, run top_signoff_00)
     - release_1_0_03 (607da5b)
     - met (estimate)
   * - power on the virus, whole block
     -
     - 467.6 mW, each slice at 57.15 mW
     - release_1_0_03 (607da5b)
     - estimate
   * - full-load power, sustained workload
     -
     - 71.7 mW in standard cells (497.6 mW with the register files)
     - release_1_0_03 (607da5b), make checks
     - estimate
   * - idle power
     -
     - 3.74 mW in standard cells (16.1 mW with the register files)
     - release_1_0_03 (607da5b), make checks
     - estimate
   * - idle against full load
     - <= 15%
     - 5.21% in standard cells
     - release_1_0_03 (607da5b), make checks
     - met (estimate)
   * - IR drop at 1.25x virus, both levels
     - <= 3% per rail
     - 1.96% VDD, 2.33% VSS
     - release_1_0_03 (607da5b), make checks
     - met (estimate)
   * - flat timing with the slices' netlists
     - >= 0
     - setup +73.1 ps SS, hold +30.1 ps SS and +10.6 ps FF, root gates >= +70.2 ps; PASS at SS and
       FF
     - release_1_0_03 (607da5b), make checks
     - met
   * - scan shift, every chain
     - no failing chain
     - 0 of 8 (slice), 0 of 17 (top)
     - release_1_0_03 (607da5b), make checks
     - met
   * - no unknown control output after reset
     - 0
     - 0 at both levels, RTL and netlist
     - release_1_0_03 (607da5b), make checks
     - met
   * - SLVT share of cells
     - <= 32%
     - 6.04% top, 0.21% slice, 1.26% all
     - release_1_0_03 (607da5b), make checks
     - met
   * - placed cells, whole block
     - about 208,000
     - 238,624 (8 x 24,474 + 42,832), taps and fill aside
     - release_1_0_03 (607da5b), make figures
     - 14.7% over the estimate
   * - NACK rate, sustained workload
     - >= 2.38 G/s
     - 2.400 G/s at both levels, since the bench is the top's
     - release_1_0_03 (607da5b)
     - met
   * - NACK to eligible for dequeue
     - <= 8 cycles
     - 8 (13 to the port, L = 5)
     - release_1_0_03 (607da5b)
     - met
   * - gate-level runs of the bench
     - every run passes
     - 24 of 24 at each level
     - release_1_0_03 (607da5b)
     - met
   * - mutants caught (all, control)
     - 85%, 70%
     - slice 90%, 95%; top 93.3%, 85%
     - release_1_0_03 (607da5b)
     - met
   * - coverage of lines and branches
     - 90%
     - slice 100% and 100%; top 99.3% and 99.1%
     - release_1_0_03 (607da5b)
     - met

The power, idle and virus figures of the sustained workload are also given, with their runs, in the
Acrux-RSB design specification (section Idle power). The drop maps of both levels before and after the
hot-spot fixes are ``doc/images/rsb_slice_ir_before.png``, ``rsb_slice_ir_after.png``,
``acrux_rsb_ir_before.png`` and ``acrux_rsb_ir_after.png`` (VDD left, VSS right), from the runs
slice_power_01 and slice_ir_01 for the slice and top_signoff_00 and top_grid_02 for the top.

Time
----

``make signoff`` ended with exit status 0 after 6,431 s (107 minutes), started at 22:04:47 UTC on
2026-12-24. The stages, from the times of their outputs:

================================================ ===========
stage                                            minutes
================================================ ===========
slice to GDS and views, read back                4.5
slice whole sign-off                             15.4
top to GDS and views, read back                  3.7
top whole sign-off                               46.1
own checks (``make checks``)                     about 34
figures (``make figures``)                       about 3
================================================ ===========

The own checks ran beside a CI run of the same commit, which passed 9 of 9 steps in 1,014 s.
