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

Figures of sign-off
-------------------

================================ ==================================== ====================================
figure                           rsb_slice                            acrux_rsb
================================ ==================================== ====================================
setup slack, SS                  +76.1 ps                             +99.5 ps
hold slack, worst corner (FF)    +10.3 ps                             +11.6 ps
die area                         12,515.8 um2                         138,305.9 um2
placed cells                     24,474                               42,832
cell area                        3,778.5 um2                          6,232.6 um2
wire length                      187,232 um                           409,838 um
router violations, DRC           0, pass (stock markers not judged)   0, pass (stock markers not judged)
LVS                              7 of 7 items                         7 of 7 items, wells included
IR drop at 1x virus              0.179% VDD, 0.178% VSS (limit 0.3)   1.39% VDD, 1.68% VSS (limit 2.1)
power on the virus               57.15 mW                             467.6 mW, each slice at 57.15 mW
core_clk insertion, skew (SS)    209.8 ps, 27.9 ps                    479.3 ps mean at the port registers
mutants caught (all, control)    90%, 95%                             93.3%, 85%
coverage (lines, branches)       100%, 100%                           99.3%, 99.1%
gatesim                          24 of 24                             24 of 24
bench                            NACK rate 2.400 G/s, latency 13      as the slice (the bench is the top's)
================================ ==================================== ====================================

Own checks and figures
----------------------

``make checks`` and ``make figures`` in the same run:

============================================ ==============================================================
check                                        result
============================================ ==============================================================
scan shift                                   0 failing of 8 chains (slice), 0 of 17 (top)
four-state reset                             0 unknown control outputs, both levels, RTL and netlist
flat timing with the slices' netlists        setup +73.1 ps SS, hold +30.1 ps SS and +10.6 ps FF, root
                                             gates at least +70.2 ps; PASS at SS and FF
SLVT share                                   6.04% top, 0.21% slice, 1.26% all (limit 32%)
idle power (typical corner)                  3.74 mW idle against 71.7 mW full load in standard cells,
                                             5.21% (limit 15%); 16.1 and 497.6 mW with the register files
IR drop at 1.25x virus, both levels          1.96% VDD, 2.33% VSS (limit 3%)
placed cells, whole block                    238,624 (8 x 24,474 + 42,832), taps and fill aside
top core_clk tree at SS, own registers       460.6 to 494.9 ps, skew 34.3 ps; wake flops 210.4 ps ahead
hold at the scan inputs, minimum delay 0     +93.4 ps SS, +40.9 ps FF
============================================ ==============================================================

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
