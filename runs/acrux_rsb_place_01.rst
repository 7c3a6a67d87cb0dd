Top placement on the slice's hand-off views
============================================

The first run of the full top RTL through global placement fixed the top outline and showed that the spine
holds the top's logic with room to spare. Synthesis took the slices as black boxes timed by the slice's
slow-corner Liberty, and the floorplan read the slice's LEF, both from the routed slice of commit 402d816.
Timing is read at the slow corner (SS, 0.63 V, 100 C) with ideal clocks and wires estimated from the
placement, after the timing repair that ends the placement step. Figures that rest on the slice's views are
estimates until the top is timed flat.

Outline
-------

The outline is derived by the floorplan hooks from the slice's LEF (135.54 x 92.34 um) and the top's cell
area. Each slice column starts on the next multiple of 0.432 um (eight sites and nine M5 tracks) after a
15 um margin or a 10 um channel, so the slices keep their M5 pins on the top's tracks. The spine is the
larger of 40 um, set by its wiring, and the cell area at 50%; the wiring binds, and 40 um rounds up to 150
rows. The die is symmetric about the spine.

======================== ======================================================================
item                     size
======================== ======================================================================
slice                    135.54 x 92.34 um, pins on its south edge in M5, supply pins in M6
slice columns            x = 15.12, 160.704, 306.288, 451.872 um
channels between slices  10.044 um
spine                    40.5 um (150 rows), y = 94.5 to 135.0 um
width                    15.12 + 4 x 135.54 + 3 x 10.044 + 15.228 = 602.64 um
height                   2.16 + 92.34 + 40.5 + 92.34 + 2.16 = 229.5 um
bumps                    12 x 5 on a 50 um pitch, 30 VDD and 30 VSS, six source points each
======================== ======================================================================

``u_slice0`` to ``u_slice3`` stand in the north row as drawn (R0) and ``u_slice4`` to ``u_slice7`` in the
south row mirrored (MX), so that every pin edge faces the spine.

Results
-------

====================================== ===================================================
Figure                                 acrux_rsb_place_01
====================================== ===================================================
RTL commit                             ed15e9b (top), 402d816 (slice views)
flow commit                            09edf5a
synthesized cells, slices aside        24,409
flops                                  7,071
leaf clock gates                       898
placed cells, taps aside               32,448 (818 SLVT, 2.5%)
taps and end caps                      2,092
cell area, taps aside                  5,609 um2, 23% of the spine
die                                    602.64 x 229.5 um
scan chains 0 to 15                    437 or 438 top flops around four slice chains
scan chain 16                          72 ``hclk`` flops
worst setup slack                      +48.2 ps (``hresetn`` into its core synchronizer)
worst setup slack, ``core_clk``        +110.6 ps
worst setup slack, ``hclk``            +206.2 ps (``ahb_hreadyout``)
worst hold slack (ideal clocks)        +31.4 ps
total negative slack                   0
early sign-off on the placed DEF       PARTIAL: lock, placement, constrained, exceptions and
                                       sdc pass
make top-early from a clean build      178 s (synthesis, placement, early sign-off)
====================================== ===================================================

The worst path is the bus reset's way into its core-domain synchronizer, bounded to 1.25 ns from
``hresetn`` with its 1.0 ns input delay counted, so 250 ps remain for the wire from the north edge to the
register block. The worst ``core_clk`` ends are the first flops of western chains, in the ingress, whose scan
inputs are timed in the functional mode from the scan ports on the north edge, about 300 um away (+110.6 ps).
Scan outputs (+125.4 ps) and the fetch merge's round-robin state (+159.6 ps) follow.

The units' registers are held in placement regions along the data flow: the ingress at the west end, each
slice port in a 10.8 um band along its slice's pin edge, the fetch merge at the east end and the register
block in the central channel. Before the timing repair that ends the placement step, the spine wires from the
ingress to the eastern slice ports missed by up to 199 ps (``u_ingress.nack_steer_data_q`` to
``u_port7.u_nack_queue.store_q``, 30.6 ns of negative slack in all), with the port queues' write select behind
them. The repair took 8 s and closed them, resizing 14,630 cells (5,888 of them to another threshold) and
adding 33 buffers.

Checks seen failing
-------------------

Each check of the placed-top gate was run once on a bad input and failed as it should:

* On a copy of the placed design with ``u_slice0`` mirrored in its place: ``u_slice0 has its pins at 227.2
  um, away from the spine``, exit 1. A first version compared the pins with either edge of the spine and
  passed a slice flipped about its origin, so each slice's pins are now held to its own edge toward the
  spine.
* On a copy with the VDD pin of ``u_regs.core_write_q`` left open: ``has no supply``, exit 1. The first
  placement with the scan stitch also failed here, on the scan output buffers that the stitch adds after
  the power grid, which now get the global connections.
* On a copy of the constraints that also names ``nack*_credit``: ``get_ports nack*_credit matches nothing``,
  exit 1.
* On a copy of the constraints without the input delay of ``fetch*_ready``: ``input ports missing
  set_input_delay``, exit 1.

Not checked here: the clock tree, hold with propagated clocks at the fast corner, routing, the drop on the
bumps and flat timing across the slices.
