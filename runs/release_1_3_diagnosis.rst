Release 1.3 diagnosis: release 1.2's layouts against the 900 MHz grade
======================================================================

The 900 MHz grade keeps release 1.2's function and outlines and shortens ``core_clk`` to 1,111 ps at SS.
This record times release 1.2's routed layouts of run final_5248c3b against the grade's constraints
(``constraints/rsb_slice_900.func.sdc`` and ``constraints/acrux_rsb_900.func.sdc``) before any change is
made. The top is the routed top of that run before the ECO of ``eco/saturating_counters``, and the ECO
layout was not read. Every figure below comes from this record's run, named grade_900_diag. Paths that
start or end at a register file rest on its typical-only view (with its wider derate), so their figures
are estimates.

The layouts were read at three views. The slice view is the slice's routed netlist and SPEF against the
slice's grade constraints. The top view is the top's routed netlist and SPEF, with the slice as its slow
Liberty view from release 1.2's hand-off. The flat view holds both netlists, a copy of the slice's SPEF
under each of the eight instances and the top's grade constraints, as the flat timing check reads them.
Every session set ``SIGNOFF_MODE``, so ``scan_en`` and ``test_mode`` are held at 0 as in sign-off. Setup
was timed at SS and hold at FF, with the kit's LVT, RVT and SLVT libraries and the register file's view.

Totals
------

=========== ========== ============ ================= ============ ============
View        WNS at SS  TNS at SS    Failing endpoints Hold at FF   Hold at SS
=========== ========== ============ ================= ============ ============
slice       -88.5 ps   -10,589.7 ps 475               +10.7 ps     +34.9 ps
top         -16.4 ps   -118.2 ps    19                +11.2 ps     +30.2 ps
flat        -88.5 ps   -84,828.3 ps 3,817             +10.7 ps     +30.2 ps
=========== ========== ============ ================= ============ ============

No hold endpoint fails at either corner. The flat view fails by exactly eight copies of the slice's 475
endpoints and the top's 17 on the fetch merge and its clock gates. The top's two NACK lane endpoints
fail only in the top view, because there the lanes' budget counts from the mean clock arrival of the top's
registers (431.5 ps), and in the flat view from that of every register (419.1 ps). No path across a
slice's edge fails.

The flat timing check (``scripts/flat_timing.tcl``, pointed at the grade's top constraints) gives:

::

    FIGURE flat_setup_slack_ps_SS -88.5
    FIGURE flat_hold_slack_ps_SS 30.2
    FIGURE flat_root_gate_slack_ps_SS 169.0
    FLAT FAIL SS
    FIGURE flat_setup_slack_ps_FF 196.8
    FIGURE flat_hold_slack_ps_FF 10.7
    FIGURE flat_root_gate_slack_ps_FF 75.5
    FLAT PASS FF

The root clock gates' enables (design review DR-13) keep 170.1 ps of setup at SS.

Failing endpoints by class
--------------------------

Each endpoint is classed by the start and end of its worst path, by the instance names. The columns give
the failing endpoints and the worst slack at SS. A class with no failing endpoint shows its worst slack
where an endpoint lies within 150 ps.

=============================================== ============= ============= ==============
Class                                           Slice         Top           Flat
=============================================== ============= ============= ==============
dequeue check into the fetch buffer's count     6, -88.5      none          48, -88.5
window check and merge into the bitmap write    402, -64.0    none          3,216, -64.0
clock gate enables                              24, -59.8     14, -9.9      206, -59.8
scheduler pick and head read                    28, -58.6     none          224, -58.6
free list allocation                            12, -56.9     none          96, -56.9
S2 outcome (enqueue, drop, duplicate event)     3, -42.2      none          24, -42.2
fetch merge to the east ports                   none          3, -16.4      3, -16.4
NACK lane inputs                                none          2, -3.6       0, +10.1
scan chain ports in functional mode             none          0, +4.0       0, +17.7
enqueue into the node table's stale marks       0, +42.9      none          0, +42.9
ingress steering and credits                    none          0, +48.4      0, +48.4
window lane inputs                              none          0, +50.9      0, +64.6
slices' ready into the top's FIFOs              none          0, +52.3      0, +53.4
lane ready outputs                              none          0, +115.0     0, +101.3
crossings and resets                            none          none          none
scan enable                                     held at 0     held at 0     held at 0
=============================================== ============= ============= ==============

The slice's clock gate enables all gate the fetch buffer's entry registers (six registers a gate) and are
driven by the dequeue check. The top's gate the fetch merge's landing and output registers and are driven
by its pick. No endpoint of the crossings and resets lies within 150 ps. With ``scan_en`` free, as the
flow leaves it, the top still has no failing ``scan_en`` endpoint.

What dominates
--------------

The columns give the data path's cells after the first stage and their delay, the wires, the first stage
(the flop's clock-to-output or the register file's access, in ps) and the launch and capture clock arrival
in ps (launch later than capture costs slack).

=========================== ===== ======= ======= =================== ================ ===========================================
Class                       Cells Cell ps Wire ps First stage         Launch / capture Dominant
=========================== ===== ======= ======= =================== ================ ===========================================
dequeue check, fetch buffer 26    959     7       163 (x1, fo 9)      197 / 163        logic depth: ten AO332/OA332 stages in a
                                                                                       chain, then two full adders
bitmap write                14    746     65      240 (register file) 272 / 223        register file access, macro clock skew, and
                                                                                       the last AND3x1 (128 ps) into a 38 ps wire
                                                                                       to the bank pin
clock gate enables (slice)  23    836     11      163 (x1, fo 9)      197 / 115        the same cone, with the gate clocked 82 ps
                                                                                       ahead of its launch
scheduler pick, head read   23    943     16      135 (x1, fo 9)      184 / 151        logic depth of the 32-queue pick, 12 of 23
                                                                                       cells RVT
free list                   21    924     7       165 (x1, fo 14)     184 / 151        logic depth, fanout 20 behind the start,
                                                                                       14 of 21 cells RVT
S2 outcome                  18    917     31      109 (x2, fo 1)      197 / 152        fanout 32, 27 and 19 of the compare terms,
                                                                                       RVT OR4 and OR5 (126 and 84 ps)
fetch merge (top)           24    930     16      102 (x1, fo 7)      453 / 390        fanout 50 of the pick's select, a hold
                                                                                       buffer on the path (28 ps)
clock gate enables (top)    23    872     13      76 (x1, fo 3)       454 / 344        the gate clocked 110 ps ahead of its launch
NACK lane inputs (top)      9     316     13      port                budget / 400     a hold buffer at the pin (55 ps), capture
                                                                                       flop 31 ps before the mean
=========================== ===== ======= ======= =================== ================ ===========================================

Wires are small on every failing path. Only the bitmap write carries tens of picoseconds of wire, at its
last stage. The cells on the failing slice paths are already mostly LVT, with some RVT and few SLVT.

Report lines, trimmed to the start, the largest stages and the end (delay, arrival, fanout):

::

    Startpoint: u_dequeue.d3_local[0]$_DFF_P_            (slice, dequeue check)
    Endpoint: u_fetch_buffer.count[2]$_SDFF_PP0_
      clock at u_dequeue.d3_local[0]$_DFF_P_/CLK                  197.3
       163.1   360.4  fo 9   u_dequeue.d3_local[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        48.7   496.8  fo 3   _27881_/Y (OR4x2_ASAP7_75t_SL)
        75.3   620.5  fo 2   _27901_/Y (AO332x1_ASAP7_75t_R)
        46.6   846.6  fo 1   _27976_/Y (AO332x1_ASAP7_75t_L)
        46.4  1248.5  fo 1   _31917_/CON (FAx1_ASAP7_75t_R)
        32.3  1326.8  fo 1   _31921_/Y (AND2x2_ASAP7_75t_R)
      data arrival 1326.9
      clock at u_fetch_buffer.count[2]$_SDFF_PP0_/CLK             1273.8
      uncertainty -37.0, pessimism +25.3, setup -23.7
      data required 1238.4
      slack -88.5

    Startpoint: u_state.u_ram0.u_macro                   (slice, bitmap write; estimate)
    Endpoint: u_bitmap.u_bank1.u_macro
      clock at u_state.u_ram0.u_macro/rclk                        271.5
       239.8   511.3  fo 4   u_state.u_ram0.u_macro/rdata_out[10] (fakeregfile_128x64)
        87.5   601.6  fo 6   _23586_/Y (AO332x2_ASAP7_75t_R)
        95.0   986.3  fo 11  _23723_/Y (AND4x2_ASAP7_75t_SL)
        55.5  1047.1  fo 23  rebuffer962/Y (BUFx12f_ASAP7_75t_L)
        92.1  1153.4  fo 7   _24897_/Y (AND3x4_ASAP7_75t_R)
       127.7  1319.4  fo 1   _27353_/Y (AND3x1_ASAP7_75t_R)
      data arrival 1323.1
      clock at u_bitmap.u_bank1.u_macro/wclk                      1334.4
      uncertainty -37.0, pessimism +11.7, setup -50.0
      data required 1259.1
      slack -64.0

    Startpoint: u_dequeue.d3_local[0]$_DFF_P_            (slice, clock gate enable)
    Endpoint: clockgate$_159
       163.1   360.4  fo 9   u_dequeue.d3_local[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        45.3   542.5  fo 28  _27883_/Y (AND2x4_ASAP7_75t_L)
        40.9  1186.8  fo 2   _28011_/Y (OR3x2_ASAP7_75t_SL)
      data arrival 1207.6
      clock at clockgate$_159/CLK                                 1225.8
      uncertainty -37.0, pessimism +11.7, setup -52.6
      slack -59.8

    Startpoint: u_scheduler.nonempty[0]$_SDFF_PP0_       (slice, scheduler pick)
    Endpoint: u_scheduler.credit_left$_SDFFE_PP0P_
       135.4   319.6  fo 9   u_scheduler.nonempty[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
        95.4   790.8  fo 12  _22534_/Y (AO33x2_ASAP7_75t_R)
        69.9   862.6  fo 11  _30361_/Y (INVx2_ASAP7_75t_R)
        66.5  1108.7  fo 1   _30701_/Y (AND5x1_ASAP7_75t_R)
      data arrival 1278.7, required 1220.1, slack -58.6

    Startpoint: u_free_list.candidate_member[1]$_SDFFE_PP0P_   (slice, free list)
    Endpoint: u_free_list.candidate_member[7]$_SDFFE_PP0P_
       165.4   349.4  fo 14  u_free_list.candidate_member[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
        78.1   427.9  fo 20  _23438_/Y (INVx2_ASAP7_75t_L)
        90.0  1005.3  fo 10  _29373_/Y (AND4x2_ASAP7_75t_R)
      data arrival 1280.4, required 1223.5, slack -56.9

    Startpoint: u_pipe.s2_value[7]$_DFF_P_               (slice, S2 outcome)
    Endpoint: u_pipe.enqueue_valid$_SDFF_PP0_
        58.3   444.9  fo 27  _24236_/Y (AND2x6_ASAP7_75t_R)
       125.7   869.6  fo 1   _32298_/Y (OR4x2_ASAP7_75t_R)
        84.4   964.9  fo 1   _32301_/Y (OR5x1_ASAP7_75t_R)
      data arrival 1254.8, required 1212.6, slack -42.2

    Startpoint: u_fetch_merge.g_landing[4].u_landing.out_valid_q$_DFF_P_   (top, fetch merge)
    Endpoint: u_fetch_merge.g_landing[6].u_landing.out_data_q[12]$_DFFE_PP_
        77.7  1129.2  fo 39  _26199_/Y (OR4x2_ASAP7_75t_SL)
        91.9  1327.8  fo 50  _31703_/Y (OA211x2_ASAP7_75t_SL)
        28.2  1500.8  fo 1   hold7088/Y (BUFx2_ASAP7_75t_R)
      data arrival 1500.8, required 1484.4, slack -16.4

    Startpoint: nack0_data[0]                            (top, NACK lane input)
    Endpoint: u_ingress.lane_ahead_q[18]$_DFFE_PP_
        55.1  1170.6  fo 1   hold5031/Y (BUFx4_ASAP7_75t_R)
        43.7  1214.4  fo 3   input1091/Y (BUFx24_ASAP7_75t_R)
      data arrival 1444.3
      clock at u_ingress.lane_ahead_q[18]$_DFFE_PP_/CLK           1511.0
      data required 1440.7, slack -3.6

Thresholds and clock tree
-------------------------

``scripts/vt_share.py`` on the two routed netlists gives:

=========== ====== ======== ====== ====== ======
Level       Copies RVT      LVT    SLVT   SLVT
=========== ====== ======== ====== ====== ======
acrux_rsb   1      28,927   1,891  420    1.34%
rsb_slice   8      22,077   1,336  184    0.78%
all                205,543  12,579 1,892  0.86%
=========== ====== ======== ====== ====== ======

Clock arrival at the ``core_clk`` registers, midway between early and late. The top's eight wake flops,
clocked at the slices' taps, are left out of the top's figures and arrive with the slices' clock pins.

============ ======= ========== ================== ======= ========= ================== =======
View         Corner  Registers  Insertion          Skew    Macros    Insertion          Skew
============ ======= ========== ================== ======= ========= ================== =======
slice        SS      4,622      160.2 to 190.0 ps  29.8 ps 12        228.2 to 255.4 ps  27.1 ps
top          SS      6,991      412.0 to 447.9 ps  35.9 ps 8 slices  246.4 to 265.4 ps  19.0 ps
flat         SS      43,967     398.0 to 447.9 ps  50.0 ps 96        466.0 to 512.2 ps  46.2 ps
slice        FF      4,622      91.7 to 107.7 ps   16.0 ps 12        128.9 to 143.2 ps  14.3 ps
top          FF      6,991      237.9 to 262.6 ps  24.8 ps 8 slices  150.2 to 169.0 ps  18.8 ps
flat         FF      43,967     237.7 to 272.5 ps  34.8 ps 96        274.9 to 308.0 ps  33.1 ps
============ ======= ========== ================== ======= ========= ================== =======

The register files' clock pins sit about 80 ps behind the slice's registers. On the worst bitmap write the
state macro's read clock arrives 48 ps after the bank's write clock, and on the other slice classes the
launching flop is clocked 33 to 45 ps after the capturing one.

Levers
------

In order of expected gain, none of it measured yet:

- SLVT on the failing cones of the slice, and on the top's fetch merge. The limit is 32% and the levels
  use 0.8% and 1.3%. The cones are 15 to 27 cells deep, almost all in cells, and mostly LVT and RVT. The
  idle limit counts leakage, so the idle figure must be taken again after the swap.
- Synthesis against the grade's clock. The dequeue check's chain of ten AO332/OA332 stages, the
  scheduler's pick and the free list were built for 1,250 ps and are the slice's depth.
- Bounded useful skew, and a clock tree aim for the register files' clock pins. Launch is later than
  capture by 33 to 48 ps on every failing slice class but the clock gates, and the state macro's read clock
  trails the banks' write clocks.
- Sizing of the start flops (SDFHx1 at fanout 9 to 14, 135 to 165 ps) and of the bitmap merge's last
  stage, with that stage placed beside the bank pins in the logic band.
- Repair margins at the top: hold buffers sit on the NACK lane input (55 ps) and on the fetch merge's
  worst path (28 ps). Port logic near the pins and the lane flops' clock arrival cover the rest of the
  NACK lanes' 3.6 ps.
- Timing-driven placement and the clock tree's slew aim promise little, because wires are 7 to 65 ps on
  the failing paths and the skew of each level is 30 to 50 ps.

What was run and what was not
-----------------------------

Run: ``scripts/grade_paths.tcl`` (new, below) at each view at SS for setup and at FF for hold, the top
view once more at SS with ``SIGNOFF_MODE`` unset for ``scan_en``, ``scripts/flat_timing.tcl`` at SS and FF
with the grade's top constraints, and ``scripts/vt_share.py``. ``scripts/grade_paths.tcl`` exited 2 on an
unreadable SPEF, as it should.

Not run: the shift mode, the slice view with ``SIGNOFF_MODE`` unset, the typical corner, sign-off on
either level, the ECO layout, power and IR drop, and any change to the layouts. The slice's Liberty view
was made for the 800 MHz part. Its arcs do not depend on the period, but its port budgets were not
checked against the grade's half period here.

``scripts/grade_paths.tcl`` reads one view at one corner, driven by the environment like the flat timing
check: ``GRADE_VIEW`` (slice, top or flat), ``GRADE_CORNER``, ``GRADE_CHECK`` (setup or hold),
``GRADE_LIBS``, ``GRADE_SDC``, ``GRADE_SLICE_NETLIST``, ``GRADE_SLICE_SPEF``, ``GRADE_SLICE_VIEW``,
``GRADE_TOP_NETLIST``, ``GRADE_TOP_SPEF``, ``GRADE_REPORT``, and optionally ``GRADE_SLACK_MAX_PS`` (150 here),
``GRADE_CLOCK_SKIP`` (``wake_q`` here) and ``GRADE_CLASSES``. It writes the totals, one line per class and
the clock arrivals, the classed endpoints to ``GRADE_REPORT.endpoints`` and the worst path of each class to
``GRADE_REPORT.paths``. It is no sign-off check and sets no pass or fail.
