Acrux-RSB top design description
================================

The top ``acrux_rsb`` carries four units along its centre spine, from west to
east in the order of the data flow. ``rsb_ingress`` takes NACKs and window
updates at the west pins and steers them to the slices. One ``rsb_slice_port``
beside each slice's pin edge holds that slice's NACK and window FIFOs, its wake
and reset flops and its event counters. ``rsb_fetch_merge`` at the east end
lands each slice's fetches and merges them onto the three fetch ports.
``rsb_regs`` at the spine centre is the AHB-Lite slave and the crossing into the
core domain. The eight slices are ``u_slice0`` to ``u_slice7``, each with its
own port ``u_port0`` to ``u_port7``. This document describes the top as built.
The rules seen at the ports are stated in the Acrux-RSB interface
specification, and the pipeline and floorplan in the Acrux-RSB design
specification.

Every signal that runs along the spine leaves a flop at one end and enters a
flop at the other. The steering sends a NACK or window update to a slice only
with a credit of that slice's FIFO, and the slice port returns the credit from a
flop, so no valid and ready pair crosses the spine within one cycle.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - module
     - place
     - content
   * - ``rsb_ingress``
     - west end
     - three NACK lane FIFOs of 2 entries with ``ready`` from a flop, one window
       FIFO of 4 entries shared by both window lanes, slice decode, NACK and
       window credit counters per slice, steering registers onto the spine
   * - ``rsb_slice_port``
     - beside each slice
     - NACK FIFO of 10 entries (three writes per cycle), window FIFO of 4
       entries (two writes per cycle), credit return flops, configuration
       register, ``wake`` flop, reset flop for the slice's ``rst_n``, three
       16-bit event counters
   * - ``rsb_fetch_merge``
     - east end
     - landing buffer of 2 entries per slice with ``fetch_ready`` from a flop,
       round-robin pick of up to three slices per cycle, output and skid
       register per port
   * - ``rsb_regs``
     - spine centre
     - AHB-Lite slave on ``hclk``, ID and STATUS, request and acknowledge
       handshake, core-side copy of SLICE_ENABLE and the weights, configuration
       broadcast, read snapshot
   * - ``rsb_reset``
     - west end
     - synchronizers of ``core_rst_n`` and of the core's copy of ``hresetn``, and the ``hclk``
       register ahead of the latter

The FIFOs of the slice ports and the landing buffers are ``rsb_port_queue``
instances. Their output register drives the slice pins or the merge directly,
and a write goes straight into it when the queue is empty. The shared window
FIFO is an ``rsb_shift_queue``, whose first two entries are registers read by the
steering.

Data paths and latency
----------------------

Edge 0 is the ``core_clk`` edge at which a pin takes a NACK. Without a backlog
the top adds two register stages before the slice and two after it.

==== ================== ===============================================================
edge unit               step
==== ================== ===============================================================
0    ingress            NACK written into its lane FIFO
1    ingress            steered with a credit, slice bits stripped, steering register
2    slice port         written into the slice port's output register, ``nack_valid``
3    slice              taken by the slice's input flops
p+3  slice              ``fetch_valid`` at the slice pin, p being the pick
p+4  fetch merge        landing buffer
p+5  fetch merge        port output register, ``fetchN_valid``
==== ================== ===============================================================

A window update takes the same three edges to the slice pin, through the shared
window FIFO. With a pick at edge 8 at the latest, the fetch port's output flop
loads at edge 13, which the interface specification's limit allows. The
testbench's ``idle`` run measures 13 with the slice RTL.

A configuration write leaves the core side of the crossing on the edge at which
the register is written, reaches every slice port's configuration register one
edge later, and is taken by the slices on the next edge. An event pulse of a
slice is counted at the edge that samples it.

Credits and FIFO depths
-----------------------

Credit loop
~~~~~~~~~~~

The steering holds one counter per slice for its NACK FIFO and one for its
window FIFO, each starting at the FIFO's depth. A credit goes round this loop.

==== ===================================================================
edge step
==== ===================================================================
k    the steering takes the credit and loads the steering register
k+1  the slice port writes the entry, into its output register if empty
k+2  the slice takes the entry at the earliest, the return flop loads
k+3  the ingress counter counts the credit back
k+4  the steering can take the credit again
==== ===================================================================

A credit is therefore away for at least four cycles, and a slice fed at its full
rate of one operation per cycle needs four credits for the loop alone. Credits
beyond four hold the backlog that builds up when three lanes hit one slice in
one cycle, or when window updates take the slice's cycles first.

Stall probability
~~~~~~~~~~~~~~~~~

A lane head that finds no credit for its slice waits, and under the sustained
workload every such cycle is lost for good, because a lane moves at most one NACK
per cycle. The sustained workload offers three NACKs per cycle and must keep
2.38 G NACKs/s, which is 2.975 per cycle at 800 MHz. A lane head may therefore
wait in at most 0.83% of the cycles. The depths below are chosen for at most
0.2% in the sustained workload, which keeps 2.395 G/s.

A cycle model of the loop was run first, with three NACK lanes and two window
lanes busy in every cycle, the slice of each drawn at random, and a slice that
takes one operation per cycle with window updates first. Its result for the NACK credits per slice
is below, without and with a further 5% of cycles in which the slice refuses a
NACK.

======= ============================ ============================
credits lane head waits, plain slice lane head waits, 5% refused
======= ============================ ============================
5       1.59%                        2.18%
6       0.52%                        0.80%
7       0.18%                        0.30%
8       0.058%                       0.10%
9       0.019%                       0.039%
======= ============================ ============================

The slice RTL refuses NACKs more often than that model. In the workload run a
NACK waiting at a slice pin is refused in about a tenth of the cycles. The
workload run of the top-level testbench was therefore repeated with the slice
RTL for each credit count, with six seeds, and with the connection of every
NACK drawn at random from 512 open connections, 64 per slice. The last column
is the share of offered NACKs that the lanes did not take.

======= ============== ============ ==========
credits lowest rate    mean rate    lost, mean
======= ============== ============ ==========
6       2.335 G/s      2.354 G/s    1.9%
7       2.366 G/s      2.374 G/s    1.1%
8       2.376 G/s      2.386 G/s    0.57%
9       2.391 G/s      2.396 G/s    0.19%
10      2.395 G/s      2.398 G/s    0.07%
12      2.397 G/s      2.399 G/s    0.03%
======= ============== ============ ==========

Ten NACK credits per slice are used, the least for which no seed lost more than
about 0.2%. The slice NACK FIFO is therefore 10 entries deep, nine of storage and
the output register. When the NACKs are spread over the slices in turn rather
than at random, six credits already give 2.400 G/s with every seed, so the
random spread is the case that sets the depth.

Depths
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 52

   * - FIFO
     - depth
     - flow control
     - basis
   * - NACK lane FIFO
     - 2
     - ``ready`` flop
     - The flop sees the occupancy one cycle late, so one entry takes a NACK
       only every other cycle and two take one per cycle. More entries do not raise
       the sustained rate, since the lane can drain only one per cycle.
   * - window FIFO
     - 4
     - ``ready`` flops
     - Two writes and two reads per cycle through registered ``ready`` need
       two cycles of two entries. With 2 or 3 entries the model's window lanes
       are not ready in 50% or 25% of the cycles, with 4 in 0.14%. Lane 0 is
       ready while one entry will be free, lane 1 while two will be.
   * - slice NACK FIFO
     - 10
     - 10 credits
     - The loop of four cycles, and the stall probability above.
   * - slice window FIFO
     - 4
     - 4 credits
     - The loop of four cycles. The slice takes window updates first, so they
       rarely back up. With 3 credits the model's window lanes are not ready in
       1.7% of the cycles, with 4 in 0.14%.
   * - landing buffer
     - 2
     - ``fetch_ready`` flop
     - The flop is set from the occupancy after the cycle's pick, so a slot
       freed at one edge is filled at the next, and two slots carry one fetch
       per cycle from one slice. At 90% of the three ports' capacity a slice's
       fetch waits for a slot in about 9% of the cycles it offers one (3% with
       three slots). The pick is work conserving, so this delays fetches but
       does not lower the rate.
   * - port register
     - 2
     - room flop
     - The output register and a skid register. The pick only looks at
       whether the skid register is empty, so it never waits on the port's
       ``ready`` pin, and a port held not ready drops out of the pick.

Steering and merge
------------------

Steering takes at most one NACK from the head of each lane per cycle, so at most
three, and gives credits in lane order. A lane counts the credits that the heads
of the lower lanes may take from the same slice, so the lower lane always wins a
credit it can use. A NACK for a disabled slice leaves its lane without a credit
and is dropped. The slice enable is read when the NACK is at the head of its
lane.

Two NACKs of one connection accepted in one cycle on different lanes must reach
the slice in lane order, although the lower lane's FIFO may be the longer one.
Each lane FIFO entry carries, for every lower lane, the number of entries of
that lane that must leave before it. The count is set at acceptance when the
lower lane takes a NACK of the same connection in that cycle, and it counts down
with that lane's steering. A head whose count is one may leave together with
that last entry, and the slice port writes the two in lane order.

Window updates leave the shared FIFO strictly in order, at most two per cycle,
and the steering stops at the first one without a credit. Both window lanes
write the FIFO in order of acceptance, lane 0 first within a cycle.

The fetch merge ranks the slices whose landing buffer holds a fetch, starting
at the round-robin pointer, and hands the first three of them to the ports with
room in port order. The pointer then moves past the last slice served. Each
slice gives at most one fetch per cycle. The slice bits are added back into the
connection field on the way to the port register.

Order rules
-----------

The top keeps these orders. Every other order between requests is free.

* NACKs of one lane reach their slice in acceptance order.
* NACKs of one connection accepted in one cycle reach the slice in lane order.
* Window updates reach each slice in acceptance order, lane 0 first within a
  cycle, across both lanes.
* Each fetch port carries each slice's fetches in the slice's order. Fetches of
  one slice on different ports have no order between them.
* A port held not ready stops only the fetches already given to it, at most
  two.
* Configuration writes reach all slices in the same cycle and in the order of
  the AHB writes.

NACKs and window updates travel separate FIFOs, so the top adds no order
between them. Without a backlog both take the same three edges to the slice pin.

Register block and crossing
---------------------------

The ``hclk`` side answers ID, STATUS and unmapped addresses at once. A core
register access waits with ``ahb_hreadyout`` low for a four-phase handshake.

==== ======== ======================================================================
step side     action
==== ======== ======================================================================
1    hclk     once the handshake is idle (request low, synchronized acknowledge low),
              load the crossing's address, direction and write data, raise the request
2    core     the request passes two flops, the core side copies address and data
3    core     apply the write, or hold the counter select steady
4    core     take the read snapshot, raise the acknowledge
5    hclk     the acknowledge passes two flops, the data phase completes, the request
              falls
6    core     the request is seen low, the acknowledge falls
==== ======== ======================================================================

The crossing's address, data and snapshot registers have no reset and load only
in steps 1, 2 and 4, so a reset of either side never changes a value that the
other side is still reading. A read takes 6 wait states in simulation with an
idle handshake. Counting three cycles of the receiving clock for each
synchronizer, an access takes at most 8 wait states from an idle handshake and
12 directly after another core access, inside the 16 that the interface
specification allows. Weights and SLICE_ENABLE are held in the core domain and
reset only by the core reset. The weights are kept in ``rsb_regs`` for reading
back and are written to every slice over the configuration bus.

STATUS bit 0 follows the core state through two flops that no reset touches, so
it is correct in the first cycle after an AHB reset. It is high while the core
domain is in reset or any slice is still initializing. The core side serves a
request only while every slice has raised ``init_done``.

==================== ========================================================================
reset                what happens to an access in the handshake
==================== ========================================================================
``hresetn`` alone    The ``hclk`` side drops the request at once. The core side's copy of the
                     reset follows one hclk flop and two core flops later. A write already copied by the core side
                     is applied, otherwise it is lost. The next request starts only after
                     the acknowledge has fallen.
``core_rst_n`` alone The ``hclk`` side sees STATUS bit 0 rise, answers ERROR and drops the
                     request, unless the acknowledge arrives first and it answers OKAY. The
                     core side serves no request until the slices have initialized, so the
                     cut write is never applied after the reset, and the register holds its
                     reset value.
both                 As for ``hresetn`` alone, with the core registers at their reset values.
==================== ========================================================================

``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from the instant ``hresetn``
falls, because both outputs are gated by the pin as well as set by the reset.

Resets and wake
---------------

``core_rst_n`` passes two flops in both directions in ``rsb_reset``, with
``test_mode`` taking the pin directly. The top's flops are reset from that
output, and each slice port adds one flop stage for its slice's ``rst_n``. The
core copy of ``hresetn`` is first registered on ``hclk``, so that the crossing
starts at a register and not at the pin, then passes its own two flops and, with
the core reset, resets the core side of the crossing. These flops have no reset
of their own, since they make the resets.

``wake`` is a flop in each slice port. It is set by the reset and stays high
until the slice raises ``init_done``. After that it is high in every cycle in
which a NACK, window update or configuration write waits at the slice pins or
arrives at the slice port, so it rises one cycle before the slice takes the
operation. NACK and window lane ``ready`` stay low until every slice has raised
``init_done``.

The top's ``scan_out`` is tied low and the slices' ``scan_in`` is tied low in the
RTL, because the flow stitches the chains.

Size and timing
---------------

Synthesis of the frozen RTL, with the slices as black boxes, gives 24,466
cells, 7,072 of them registers, against the 16,000 cells of the first plan. The
registers are mostly FIFO entries: 3,280 in the slice NACK FIFOs (ten entries of
41 bits in each of eight), 1,088 in the slice window FIFOs (four of 34 bits) and
592 in the landing buffers (two entries of the 37-bit slice fetch word in each of
eight, since 32 queues make the class field 5 bits). Each extra NACK credit
costs 328 registers. The cells of each unit, and the cells that the flow adds,
are in the Acrux-RSB design specification, section Size: the routed top of
release 1.2 places 31,238 cells, against 42,832 in release 1.0. By the synthesis
estimate of the layout the clock is met with about 3 ps to spare. In the first
synthesis of the top, without buffering of the high-fanout selects and with ideal
clocks, the worst slack was about -210 ps, on the shared window FIFO, its clock
gates and its ``ready`` flops from the window lane pins. The writes of the slice
ports' FIFOs from the steering registers miss by up to 50 ps there, and the pick
in the fetch merge by up to 27 ps. Neither figure counts the spine wire from the
steering registers to the eastern slice ports, which the placement has to close.

900 MHz speed grade
-------------------

The 900 MHz grade of release 1.3 is synthesized from this RTL with release 1.1's
change to the slice ports' counters, against ``core_clk`` at 1.111 ns, and laid
out by the top's flow on the grade's slice abstract. The outline, the spine, the
slice places, the pins and the bumps come out as the part's, 602.64 x 229.5 um,
and the top's port budgets keep their values in nanoseconds.

In run final_900_881de8e the grade's top places 33,044 cells, 1,806 more than release
1.2's, with 2,527 more hold and repair buffers and 686 fewer logic cells. SLVT
cells are 6.98% of its cells, against 1.34% in release 1.2's top of run
final_5248c3b, and 2.19% of the whole block's (own check check-vt). Sign-off
meets setup at SS by 72.2 ps, on the NACK lane input from ``nack0_data[0]``, and
hold by 28.6 ps at SS and 12.0 ps at FF, with the slices as their Liberty views.
Flat timing with the slices' routed netlists and parasitics meets setup at SS by
29.7 ps, on a bitmap write inside the slices, which is an estimate because it
rests on the register file's typical-only model. It meets hold by 22.8 ps at SS
and 8.7 ps at FF, and the root clock gates' enables by at least 170.9 ps at SS
and 76.7 ps at FF. The sustained workload measures 2.70 G NACKs/s at 1.111 ns,
against at least 2.69, and the ``idle`` run a latency of 13 cycles. Sign-off
counts each slice at the power of the slice's own run, and the virus power of
the whole block is 508.71 mW, the top's own 10.63 mW and eight slices at 62.26 mW, and the
top's drop at 1x is 1.51% on VDD and 1.83% on VSS (10.6 and 12.8 mV). Both
figures rest on the register file's typical-only model and are estimates. The
top passes its whole sign-off (``SIGNOFF PASS acrux_rsb_900: 31 passed``), with
its figures compared with the record, 24 of 24.

Checks
------

The RTL passes lint with only expected warnings (AHB-Lite inputs that are not
decoded, the scan ports and the unused occupancy output of the slice ports'
FIFOs). The top-level testbench passes all twelve runs with the slice RTL. The
``workload`` run reports 2.400 G NACKs/s and the ``idle`` run a NACK-to-fetch
latency of 13 cycles.
