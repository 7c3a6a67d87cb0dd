Release 1.2 diagnosis: where release 1.0's area and power go
============================================================

Release 1.0 (run release_1_0_03, commit 607da5b; the same layouts were rebuilt in final_2ffa83e) places
42,832 cells at the top for 24,466 synthesized ones, and 24,474 in each slice for 21,065. This record reads
the routed databases of final_2ffa83e and the router's stage logs before any change is made. Power figures
rest on the register file's typical-only view and are estimates.

Buffers of the top by the repair that added them
------------------------------------------------

Every repair names its cells by a prefix, so the routed top's 18,018 buffers split as below. The stage is
the first one whose database holds the prefix.

============ ======= ================================ ===========================================
Prefix       Cells   Stage                            Repair
============ ======= ================================ ===========================================
load_slew    9,487   global route (9,373), placement  design repair: slew, capacitance, wire length
rebuffer     3,801   timing-driven global placement   buffering kept from placement's own repair
hold         3,606   clock tree (1,517), global route hold repair at a 15 ps margin
             (2,089)
clkbuf       894     clock tree                       register tree
input        105     global placement                 port buffers
output       125     global placement                 port buffers
============ ======= ================================ ===========================================

The design repair at global route reported 834 long wires but 8,206 nets "into or over blocks that need
sharper edges", and buffered 8,147 nets. That class is the router's cure for crosstalk on nets that enter
a hardened slice or cross one, which it applies by default. Neither the specification nor sign-off sets a
noise limit: sign-off checks Liberty's and the constraints' slew, capacitance and fanout, and the design
repair after placement, on the same limits, found only 31 slew and 2 capacitance violations (133 buffers).
Timing-driven placement runs the same repair, and kept 3,743 of its buffers (3_3_place_gp); with the
cure turned off, the first trial kept 889 (run top_r12_nocure, run record Release 1.2).
Setup at SS stood at +99.5 ps, so none of this was needed for timing.

Hold buffers
------------

The 3,606 hold buffers stand in 2,194 chains. 1,180 chains end at a scan input (a flop's SI pin or a slice's
scan_in), and 1,014 on functional paths. In each slice, 1,565 hold buffers stand in 716 chains, 402 of them
on scan links. Hold is repaired to 15 ps at the top, because at 10 ps one path missed by 0.25 ps at FF in
sign-off (run top_hold_10), and to 10 ps in the slice.

Clock tree behind the leaf clock gates
--------------------------------------

The top has 898 leaf clock gates (ICGx1), and 895 of them drive a single buffer of the tree, which drives
the gate's six or seven registers (269 gates with six, 620 with seven). The registers of one gate span a
median of 6.3 um (90% within 11.7 um). In the slice, the 640 gates with four registers drive them directly,
and only the 79 with six or seven got a buffer. The tree builder adds a cluster buffer once a weak gate
has six or more sinks, so about 900 buffers of the top clock tree toggle at the clock rate only to repeat
the gate's output over a few microns.

Power of the whole block on the sustained workload
--------------------------------------------------

The own power check (release_1_0_03, typical corner, activity of the workload's window) gives for the
standard cells of the whole block:

============= ============= ========== ============
Group         Internal (mW) Switching  Total (mW)
============= ============= ========== ============
Sequential    19.88         0.99       20.89
Combinational 8.77          20.13      28.97
Clock         7.68          14.14      21.85
Total                                  71.7
============= ============= ========== ============

Idle standard-cell power is 3.74 mW, of which the clock network is 2.57 mW. The top's buffers count in the
combinational group, and the leaf buffers behind the gates in the clock group.

What follows
------------

- Turn the router's crosstalk cure off at the top (a setting of the router, kept in ``tools/``), and repair
  setup to a margin that keeps the 25 ps guard band after extraction instead.
- Let the leaf clock gates drive their registers without a buffer of the tree.
- Look at the hold repair of the scan links and at the slice once these are judged.
