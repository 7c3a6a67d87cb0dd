Slice IR drop at the register file row
======================================

The slice's share of the static drop limit is 0.3% of the 0.7 V supply (2.1 mV) on the power virus, as
the plan's Clocks and power section derives. The first IR run of the routed slice (RTL commit d7ae597,
run slice_power_01) gave 0.568% on VDD and 0.582% on VSS, with the worst point on a register
file of the loop row in each case. The grid now gives each register file four pairs of M5 straps instead
of one, and the drop is 0.185% on both rails. Setup, hold and routing still pass.

Cause
-----

Each register file takes 4.5 mW in the IR run. Its Liberty view gives 3.29 mW, and the sign-off
configuration adds 1.2 mW to each instance. The twelve macros are 54.0 mW of the slice's 59.1 mW, so
the drop comes from the macros and not from the logic band (see the map below).

A macro's supply pins are 45 horizontal M4 stripes (alternately VDD and VSS) across its 8.36 um width.
The core grid's M5 straps repeat every 5.35 um and are placed 2 um clear of the macro pin edges, so exactly
one VDD and one VSS strap crossed each macro. All of a macro's current on one rail ran through that one
strap, its 44 V4 vias and the six V5 vias to the M6 straps above it. The current files of the first run
show it at ``u_bitmap.u_bank6``:

============================= ======================= =======================
VDD at u_bitmap.u_bank6       before                  after
============================= ======================= =======================
M5 straps over the macro      1                       4
V4 vias to the M4 pins        44, at most 0.283 mA    176, at most 0.087 mA
V5 vias to M6                 6, about 1.05 mA        24, at most 0.337 mA
largest M5 segment current    0.563 mA                0.174 mA
============================= ======================= =======================

Because the M6 straps are the slice's supply pins, sign-off holds them at the ideal supply, and the drop
lies wholly in the vias and the M5 run below them. Wider M6 straps would therefore not change the
slice's figure.

Fix
---

The register file grid now draws four pairs of M5 straps over each macro, centred on it, 1.68 um apart
and 1.44 to 1.56 um inside both edges, so the pin edge stays clear in either orientation. They replace
the core strap pair within the macro's halo, and every strap takes a via on each M4 supply pin and each
M6 strap that it crosses. The core grid over the logic band, the M6 straps and the 17 pin shapes a net
are unchanged.

Denser M6 straps were tried first, in one grid change with the macro straps. At a 2.7 um pitch the slice
would have 34 pin shapes a net, and a quick analysis of the macro currents alone, which reads higher than
sign-off (0.92% for the old grid), gave 0.09% against 0.26% at 5.4 um. The router could not close either
variant:

=========================================== ================================================
M6 straps                                   router violations after detailed routing
=========================================== ================================================
2.7 um pitch, 0.288 um wide                 3 (M5 end of line at the pin edge of ``u_bitmap.u_bank4``)
2.7 um pitch, 0.16 um wide                  28 (M4, V4 and M5 at the pin edges of several macros)
5.4 um pitch, 0.288 um wide (kept)          0
=========================================== ================================================

The pin wires of the loop row climb to M6 in the channels, and more M6 supply there leaves them too little
room. Since the macro straps alone bring the drop well under the limit, M6 stays at 5.4 um.

Results
-------

=============================== ==================== ====================
Figure                          before               after
=============================== ==================== ====================
power on the virus              59.06 mW             59.06 mW
IR drop VDD                     0.568% (3.98 mV)     0.185% (1.29 mV)
worst point VDD                 ``u_bitmap.u_bank6`` ``u_state.u_ram0``
IR drop VSS                     0.582% (4.07 mV)     0.184% (1.29 mV)
worst point VSS                 ``u_bitmap.u_bank3`` ``u_state.u_ram0``
setup slack                     +97.5 ps             +76.1 ps
hold slack                      +11.3 ps             +10.3 ps
router violations               0                    0
signal wire length              185.8 mm             187.2 mm
=============================== ==================== ====================

The slack and wire length before are the last ones recorded for the slice (runs/signoff.csv). The first
IR run did not read timing on its own layout. The layout after the change was rebuilt from the clock tree
with the same netlist, and the new placement accounts for the smaller setup margin, which still passes.

Lines of the runs before and after::

    OPEN  ir           0 of 2 items passed, 566 s
            fail drop/VDD: 0.56814 % (at most 0.3), 3.98 mV at u_bitmap.u_bank6.u_macro (112.184, 74.592)
            fail drop/VSS: 0.58157 % (at most 0.3), 4.07 mV at u_bitmap.u_bank3.u_macro (50.08, 74.208)

    PASS  grid         7 of 7 items passed, 24 s
    PASS  power        3 of 3 items passed, 375 s
    PASS  ir           2 of 2 items passed, 410 s
            note: static, with ideal supplies: VDD over its 17 pin shapes on M6; VSS over its 17 pin shapes on M6
    PASS  routing      5 of 5 items passed, 127 s
    PASS  slack        36 of 36 items passed, 140 s
    figures: wire_length_um=1.8723e+05 period_ns=1.25 setup_slack_ns=0.07608 hold_slack_ns=0.010271

The macro's power comes from its typical-only view plus the configured share, so power and drop are
estimates.

IR maps
-------

The maps are generated by scripts/ir_map.py from the voltage files of each run. VDD is on the left and
VSS on the right, with blue for no drop and red for 2.1 mV, the slice's limit. A register file is drawn
with the one voltage that the analysis gives for it.

.. figure:: ../doc/images/rsb_slice_ir_before.png

   Before: every register file is over the limit.

.. figure:: ../doc/images/rsb_slice_ir_after.png

   After: the register files are at 1.29 mV.

Not run on the new layout: drc, lvs, antenna, the bench and the rest of a whole sign-off run.
