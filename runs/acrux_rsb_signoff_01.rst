Top sign-off on the current slice
=================================

These runs rebuilt the top on the slice's views of its current layout (run slice_ir_01, whose whole
sign-off passed as run slice_signoff_05 at commit c95e65a) and took it through whole sign-off. Each fix
below was tried in a build of its own and judged by sign-off's checks for the items it touched before the
next whole run. Power and drop rest on the register files' typical-only view and on 1.2 mW for each
register file, so they are estimates.

Bus reset into the core
-----------------------

Run top_route_04 missed setup by 84.5 ps at one endpoint::

    u_reset.u_bus_reset_sync.first_stage$_DFF_P_/D  required 1217.9  arrival 1300.0  slack -82.1

(the own flat timing on the same netlist). ``hresetn`` carries the AHB input budget of 1.0 ns from
``hclk``'s mean arrival, and the crossing bound into ``core_clk`` is 1.25 ns without clock latency, so the
wire from the north pin to the core synchronizer had 14 ps. The core's copy of ``hresetn`` is now
registered on ``hclk`` first (commit 4468ef9), so the crossing starts at a register. The twelve bench runs
pass in both simulators, and the four-state reset runs show no unknown control output. The top met setup
with +78.8 ps after the change.

Scan enable slew and port buffers
---------------------------------

The first whole run on the new RTL failed electrical at SS in both modes::

    slew/func/SS: 45 pins over; worst u_port2.u_nack_queue.store_q[350]$_DFFE_PP_/SE 0.3342 ns (at most 0.32)

A BUFx2 that timing repair put in drove 45 ``SE`` pins. The functional constraints held ``scan_en`` at 0,
which leaves its nets without a slew, so no repair saw the load. The flow now leaves ``scan_en`` free with
the whole cycle as its budget, and sign-off still holds it low (commit e8b888f). With ``scan_en`` free, timing
repair took out the buffer behind ``wupd0_valid``, which sign-off wants at every port::

    port_buffers: 1 ports meet logic with no buffer or pad between: wupd0_valid

The repair hook now holds the net of every port buffer and restores a lost one (commit c853e62). The
exceptions check also wanted a reason right beside each exception, and three of the functional
constraints' exceptions shared one comment; each now has its own.

Drop on the power virus
-----------------------

Counting each slice at 59.06 mW from its own run, the top drew 483 mW on the virus, and its drop missed
the 2.1% share::

    drop/VDD: 5.8624 % (at most 2.1), 41 mV at u_slice3 (519.642, 180.177)
    drop/VSS: 5.1183 % (at most 2.1), 35.8 mV at u_slice0 (82.895, 179.793)

The current file showed where it went. The analysis takes a slice's current at the middle of each of its
M6 supply pins, a line down the slice's centre. With M7 straps every 10.8 um, 76 of slice 3's 85 mA
entered M7 through the two straps 4.6 and 6.2 um from that line, after running along the slice's
0.288 um M6 pins. The grid now has two changes. M8 and M9 are straps of 2.0 um with 1.0 um spacing (a
third of each layer for each net, against 16% and 20% before), with bump sources every 2 um along the
straps under each pad. M7 over each slice is a macro grid of 0.544 um straps at 2.16 um pitch, placed so
that a VSS and a VDD strap stand 0.54 um either side of the centre line (commit 4407630).

======================== ============ ============= =========================
run                      VDD          VSS           grid
======================== ============ ============= =========================
top_signoff_00           5.86%        5.12%         M8 1.6/10, M9 1.6/8, M7 10.8
top_grid_01              3.78%        3.96%         M8 and M9 2.0/6
top_grid_02              1.44%        1.75%         and dense M7 over the slices
======================== ============ ============= =========================

.. figure:: ../doc/images/acrux_rsb_ir_before.png

   Drop on the virus before the fix (top_signoff_00), VDD left and VSS right, red at 45 mV. Each slice is
   one point of the analysis, drawn over its outline.

.. figure:: ../doc/images/acrux_rsb_ir_after.png

   Drop after the fix, on the same scale.

Wake flop at a chain's end
--------------------------

The whole run on the new grid (top_signoff_01) failed clocks::

    port_skew/func/SS/core_clk: 0.21916 ns (at most 0.0625), u_port2.wake_q$_DFF_P_/CLK at 0.2586, mean 0.4777

Stitching by location had ended chain 4 on the wake flop of slice 2's port, which is clocked at the slice's
tap, 219 ps ahead of the top's registers, and its scan output made it a port register. The stitch now puts
every wake flop inside its chain, after the first flop that is no synchronizer's first stage.

Wells at the top
----------------

lvs reports every run the same way::

    wells: 1920 n-wells reach no tap (fill every row): 505.872,173.07 um, 505.872,180.63 um, ...

The places lie inside the slices, a few microns from the slices' own taps in the same rows, and the
slice's own run passes wells on the same GDS. The own check ``make check-wells`` flattens both GDS files
and finds every n-well touching a tap cell (489 wells in the slice, 4,003 at the top). The item stays
open as a fault of the command.

Later the item was run again alone (top_lvs_retry, on 3f8745d with sign-off 1.6d, 281 s)
and reported the same 1,920 wells, the five that it names at the same places, so the row stays.

Mutants
-------

On the bench of commit 4468ef9 the top's draw caught 25 of 30 (83.3%, at least 85) and 14 of 20 in control.
The bench was sharpened against the survivors (commit 22e5a74): an OPEN meeting a NACK of its old window in
every slice, a dequeue clear beside the seven other bitmap words of its row, ACK clears from the start of
every 16-PSN group, every queue after a core reset that met them in use, an exact fill of the free nodes,
and fetch progress while a NACK arrives every cycle. Each new check was seen to fail on a hand-made copy
of the fault it aims at. The next run (mutants_02) caught 28 of 30 (93.3%) and 17 of 20 (85%).

These survive and are left as they are:

* ``busy`` stuck active in slice 4, twice (all 1, control 105). It only keeps the root clock gate open,
  which costs power and changes nothing at the ports.
* ``bus_reset_held`` stuck inactive (all 20) and ``crossing_rst_n`` stuck inactive in the apply step
  (control 100). Both only decide whether a register write cut by ``hresetn`` is applied, and the
  interface specification, section AHB reset, leaves that free.
* the reset of slice 4's queue tails in the scheduler (control 108). The new check after a core reset
  caught a hand-made form of it, but not the command's form. The mutated netlist shows why: the mutant
  only lets an enqueue into queue 24 write that queue's tail while the slice is in reset. The enqueue
  valid is cleared in the first reset cycle, so from the second the tail takes its reset value again,
  and a core reset of the specified 20 ns keeps the slice in reset for at least 16 cycles. All twelve
  runs with this mutant on were repeated by hand and pass. Only a core reset shorter than the interface
  specification allows could show it, so it is left as a survivor (reasoned, not proved).

The fetch progress check asks for at least 30 fetches in 120 cycles of NACKs to one state memory, a loose
bound that the interface specification does not state as a number (the RTL gives 60).

Verdicts
--------

The slice's whole run on its current layout (slice_signoff_05)::

    SIGNOFF PASS rsb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's whole run top_signoff_02, which ran its mutants on the bench while it was being sharpened::

    OPEN  lvs          6 of 7 items passed, 609 s
    FAIL  mutants      2 of 3 items passed, 1611 s
            fail pending/all: nothing fails under the pending row acrux_rsb:mutants:all: remove the row
    SIGNOFF FAIL acrux_rsb (not signed off): 28 passed; failed: mutants; open: lvs

Its two mutant draws passed (93.3% and 85%), and only the stale pending row failed. The runs of mutants_02
on the committed bench, at both levels::

    acrux_rsb  all 93.333 % (at least 85), 28 of 30 caught; control 85 % (at least 70), 17 of 20 caught
    rsb_slice  all 90 % (at least 85), 27 of 30 caught; control 95 % (at least 70), 19 of 20 caught

The row was then removed, and the whole run top_signoff_03 on commit 1ed8b16 gave::

    OPEN  lvs          6 of 7 items passed, 593 s
    PASS  mutants      2 of 2 items passed, 1318 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF OPEN acrux_rsb (not signed off): 30 passed; open: lvs; not applicable: frozen, antenna, faults

Left open
---------

The top's lvs wells item stays open as a fault of the command, with the own check beside it. Every other
check of run top_signoff_03 passes.
