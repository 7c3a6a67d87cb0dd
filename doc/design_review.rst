Acrux-RSB design review
=======================

The design was reviewed before any design work, from the requirements and the
design alone, by working concrete cases through it and recomputing its budgets.
Every finding below is shown by a failing case, and the design was changed for
each one. DR-1 to DR-14 come from that first review. The changes listed in the
Acrux-RSB design specification, section Changes since the first review, were
reviewed in the same way, and DR-15 to DR-19 come from that second review. The
budgets found to hold were the slice outline at 54% (within 7%), the pin edges,
the spine's wiring (about half of its M4 tracks), the bitmap loop (about 420 ps),
the head-pointer loop (about 840 ps), 500 um spine wires (about 350 ps), the NACK
input and fetch output budgets, the minimum reset lengths and an idle power of
about 6% of full load. DR-20 was found by the protocol models (document
Protocol models, section Findings and decisions), and the slice RTL has its
fix. The changes listed in the design specification, section Changes made with
the RTL, were then reviewed by reading them against the requirements, the
specifications and the RTL, and DR-21 to DR-25 come from that review. Each was
run on the design as it stands. Runs are named by their testbench name
(``+test=NAME``), by the run name of the run table, or by the own check or model
that covers them. A cover marked as not run has no result yet.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A 16-cycle core reset reaches an idle slice whose root gate is closed,
       so the slice sees no clock edge, never resets or initializes, and keeps
       old open windows. At power-on ``busy`` is unknown and the slice may
       never start.
     - serious
     - ``wake`` is held high from reset until ``init_done``, and initializing
       is the reset state of the slice's control.
     - ``reset_core`` (every slice idle, one slice idle), four-state reset
       check on RTL and netlists
   * - DR-2
     - With the fetch ports stalled, NACKs already in S0 to S2 follow the one
       that takes the last free node, because the registered ``nack_ready``
       falls too late. They set bits with no node, are never fetched, and
       every later NACK of their PSNs is a duplicate.
     - serious
     - A node is reserved at S0 and returned at S2 for a dropped NACK, and the
       registered ``nack_ready`` follows an exact count of unreserved free
       nodes, keeping one node for each NACK that it can still admit.
     - ``exhaust``, pipeline model (reservation switched off fails), slice
       assertion that every enqueue finds a node
   * - DR-3
     - NACKs to one bank in consecutive cycles hold off a dequeue clear, a
       second clear arrives behind it, and one is dropped, leaving a set bit
       with no node.
     - serious
     - A dequeue clear is a masked write at a fixed edge, two edges after its
       check, and never waits. S1 is held for one cycle instead when its
       operation needs that bank for another row.
     - ``bank_stream``, ``workload``, slice assertion of one row per bank and
       edge. The pipeline model cannot reach two pending clears at its size.
   * - DR-4
     - A connection closed and reopened keeps its old bits and nodes. A new
       NACK of the same ``psn[7:0]`` is dropped as a duplicate, and an old
       node fetches a PSN outside the new window.
     - serious
     - An OPEN clears the connection's bitmap and makes its old nodes stale,
       and stale nodes are discarded without fetch or clear (stale flags
       since DR-18).
     - ``reopen``, message model (stale flags switched off fails)
   * - DR-5
     - With ``hresetn`` through a two-flop synchronizer, the address phases
       at the two edges after its release are answered OKAY and lost.
     - serious
     - The ``hclk`` domain uses ``hresetn`` directly as a timed input, with
       ``ahb_hreadyout`` high in reset. The core domain takes its own
       synchronized copy.
     - ``reset_ahb`` (accesses in each cycle around the release)
   * - DR-6
     - A duplicate dropped as the pipeline empties leaves its event flop high
       when ``busy`` falls, and the counter gains one in every cycle until the
       slice wakes again.
     - serious
     - Event flops count in ``busy``.
     - ``idle`` (a lone outside NACK and a lone duplicate into the idle
       block, a long idle, then every counter read)
   * - DR-7
     - A work-conserving merge puts one fetch on a port held not ready and a
       later fetch of the same connection on another port, so the later one
       leaves first, against a global fetch order.
     - serious
     - Each port keeps each slice's dequeue order, and the order between
       ports is free and stated as such.
     - ``random`` (per-port order with random backpressure and ports held not
       ready)
   * - DR-8
     - A duplicate that read its bit as set meets the clear of its own PSN in
       one write, and the set applied last leaves the bit set with no node.
     - serious
     - The clear is applied after the set.
     - ``bank_stream`` (a duplicate at every distance from 1 to 24 cycles
       after its first NACK), ``dup_stale``, pipeline model (set applied last
       fails)
   * - DR-9
     - A registered lane ``ready`` that depends on the slice FIFOs must keep
       six entries free per slice, and with depth eight it falls in about a
       fifth of the cycles, about 1.85 G NACKs/s against 2.38.
     - serious
     - A FIFO per lane decouples lane ``ready`` from the steering, which moves
       a NACK only with its slice's credit. Ten credits per slice NACK FIFO
       come from the credit loop and the workload runs.
     - ``workload``, 2.400 G NACKs/s on the RTL
   * - DR-10
     - A merge unit per bank (about 56 um2) and the hold buffers of its 80
       flop-fed macro inputs fill a 6 um channel to between 62 and 85% before
       routing.
     - serious
     - Two forward records in the logic band serve all banks, channels are
       9.72 um, and the slice is 135.54 x 92.34 um.
     - slice_place_03 (floorplan check), slice_route_10 (1,100 hold buffers
       at the tree, no router violation)
   * - DR-11
     - At about 1.6 W/mm2 at 1.25 times the virus, with each bump a single
       source point and same-rail bumps 71 um apart, the top drops about 2.7%
       against its share.
     - serious
     - Each bump is source points every 2 um along the M9 straps under its
       pad, and the split is 2.1% at the top and 0.3% in the slice. M8 and M9
       are 2.0 um straps with 1.0 um spacing over the whole die in place of a
       widening at the bumps, and M7 is dense over each slice.
     - sign-off's ir at both levels (slice_ir_01, top_signoff_01) and the own
       IR check at 1.25 times, with the IR maps before and after the hot-spot
       fixes
   * - DR-12
     - Sixteen top chains of four slice chains each use all 64 slice chains,
       so the ``hclk`` flops have no chain of their own.
     - minor
     - Seventeen top chains, chain 16 for the ``hclk`` flops.
     - own scan shift check of the top, top_place_01 (72 ``hclk`` flops on
       chain 16)
   * - DR-13
     - The root gate's enable, launched at the top's leaf level against a gate
       at the slice's clock pin, loses the slice's insertion delay and keeps
       between about 50 and 270 ps.
     - minor
     - The gate sits beside the ``wake`` pin, and the ``wake`` flop is clocked
       from the slice's own clock tap.
     - flat timing at SS and FF (``make check-flat-timing``), with the
       enable of each slice's root gate and the path from its ``wake`` flop
   * - DR-14
     - A window check by subtraction and comparison takes about 1,210 ps from
       the state read to the bitmap write enable, against about 1,160 ps.
     - minor
     - Three parallel comparisons, about 900 ps.
     - slice_signoff_02 (this path is the worst at SS, +97.5 ps, an estimate
       on the SRAM's typical-only model)
   * - DR-15
     - A node of PSN P stays queued while an ACK passes P. The NACK of P + 256
       finds bit ``P mod 256`` still set and is dropped as a duplicate, and the
       old node later fetches P outside the window and clears the bit.
     - serious
     - ACK clears the bits of the PSNs it passes, and the dequeue checks the
       window. A node outside it is discarded without fetch or clear.
     - ``dup_stale``, message model (ACK clear or dequeue window check
       switched off fails)
   * - DR-16
     - Two window updates of one connection on different lanes, with the
       first held behind a full slice FIFO, are applied out of order, for
       example an ACK before the OPEN it follows.
     - serious
     - Both window lanes share one ingress FIFO, emptied strictly in order.
     - ``ahb`` (updates of one connection on both lanes with the window FIFO
       backed up), ``random``, message model (a FIFO per lane fails)
   * - DR-17
     - A NACK or dequeue clear already past its bitmap read when an OPEN
       clears the word writes back its old word and restores the old bits.
     - serious
     - Every bitmap write is masked to its own bits, so no update writes old
       bits back, and the OPEN or ACK clear is forwarded into every NACK in
       flight. A dequeue clear is written two edges after its check, before a
       NACK behind a later update can set its bit again.
     - ``reopen`` (opens timed against NACKs and dequeue clears in flight),
       pipeline model (unmasked forwarding fails)
   * - DR-18
     - The two-bit incarnation number wraps after four opens while an old
       node is still queued, which nothing bounds, so the old node passes as
       current and is fetched.
     - serious
     - A stale flag per node, set by an OPEN that matches the node's local
       index, in the queues and in both pipelines.
     - ``reopen`` (five opens with old nodes queued), message model (a
       two-bit number fails)
   * - DR-19
     - ``hresetn`` asserted during a register write resets the crossing's
       address and data registers while the core side still reads them, so
       the write lands at the wrong address or is applied twice.
     - serious
     - The crossing's address, data and snapshot registers have no reset and
       load only while the handshake is idle. Only the request and
       acknowledge are reset, and no request starts before the synchronized
       acknowledge is low.
     - ``reset_ahb``, ``reset_core`` and ``reset_both`` (a reset in each cycle
       of a register crossing)
   * - DR-20
     - A node's state word is read in D2 at the edge at which a CLOSE, or an
       ACK past its PSN, writes the state. The read returns the old word, so
       D3 fetches a node of a closed connection, or a PSN already
       acknowledged, found as a counterexample of the pipeline model in 11
       cycles.
     - serious
     - The state write sampled at D3's read edge is kept in a forward record
       and applied field by field to the check. An update written at the edge
       of the check itself is concurrent with it, and the interface
       specification leaves that outcome free.
     - pipeline model (dequeue forwarding switched off fails), ``reopen``
   * - DR-21
     - An OPEN is accepted while every slice has fetches waiting at the fetch
       merge, which serves each slice about three cycles in eight. A node of
       the connection checked just before the OPEN reaches S2 waits behind up
       to six fetches of its slice and is first valid up to 18 cycles after
       the OPEN's acceptance, where the interface specification allowed
       older fetches only up to 16 cycles after it without backlog, whose
       conditions hold here.
     - serious
     - The interface specification bounds the time from a pick to the port
       at 21 cycles without backlog, seven services of a slice that the merge
       serves at least once in every three cycles, and the OPEN bound becomes
       12 + 21 = 33 cycles. The design is unchanged.
     - ``reopen`` (an OPEN in every slice with all eight backlogged at the
       merge, three rounds, latest older fetch 18 cycles after its OPEN; the
       run fails at the old bound)
   * - DR-22
     - The fetch ports are held until every slice has all 224 nodes queued,
       the last 20 from a connection that a CLOSE at the release makes
       discard. Sharing the ports, slice 0 reaches those nodes about 547
       cycles after the last acceptance, so a counter read after the stated
       512 quiet cycles misses them.
     - minor
     - The quiet time is 3 (272 - ``QUEUES``) + 16 = 736 cycles, for 224
       nodes and 16 NACKs in the top's FIFOs whose fetches each wait up to
       three cycles at the merge. The design is unchanged.
     - ``exhaust`` (every counter read 736 cycles after the last CLOSE holds
       its final value; read after 512 cycles, slice 0's discard counter
       showed none of the 20)
   * - DR-23
     - A NACK waits a cycle for the state read port, because W in S1 refused
       a dequeue read that then goes first, and is next held by the dequeue
       clears of that node and the two behind it, four cycles in a row where
       the specifications stated three.
     - minor
     - The interface specification states four cycles when a wait for the
       read port comes first. The design is unchanged.
     - ``bank_stream`` (X's fetch first valid 17 cycles after acceptance, 13
       plus four cycles of hold, in both state memories)
   * - DR-24
     - A NACK N ends a stream on one lane into a slice that dequeues nodes of
       the NACKs' state memory and bank, so the slice serves under one
       operation per cycle and its NACK FIFO in the top fills while every lane
       stays ready. A SENT of N's connection accepted 12 cycles after N is
       applied first (N accepted at edge 15727, the SENT at 15739, and N's
       PSN fetched), against the rule "A NACK and a window update of one
       connection", whose conditions hold here.
     - serious
     - The rule is corrected. A NACK reaches S2 at most 48 cycles after its
       acceptance, behind at most 14 operations that S1 passes at one in
       three cycles under chained holds, so an update is applied after every
       NACK accepted 44 or more cycles before it. The duplicate rule and the
       OPEN row use the same figures. The design is unchanged.
     - ``bank_stream`` (streams of 8 to 15 NACKs ahead of N. A SENT 44 cycles
       after N never goes first. A SENT 12 cycles after N goes first in five
       of eight trials, which the reference model accepts as free)
   * - DR-25
     - The top design description gives 576 landing-buffer registers, but at
       32 queues the fetch word is 37 bits, so the eight buffers of two
       entries hold 592.
     - minor
     - Top design description corrected.
     - none, a count in a document

Limits of the covers of DR-21 to DR-24
--------------------------------------

DR-21 to DR-24 were fixed by correcting the interface specification to a
derived bound, each with a test that fails at the old bound. The bounds rest in
part on the cycle model of the slice's hold rules (the 3 in 7 dequeue floor,
the four-cycle hold, one operation through S1 in three cycles), which
``make model-rates`` runs in continuous integration. The model is a reading of
the RTL, not a proof against it (Protocol models, section Hold-rule cycle
model).

The NACK-before-update bound of 44 cycles (DR-24) also needs the slice's NACKs
on one lane and no update of another of its connections in between. The
reference model leaves NACKs 13 to 43 cycles before an update free, which
lowered the nodes that the ``reopen`` run checks as certain discards from 45
to 25. DR-23 is checked by one constructed sequence in ``bank_stream``, not by
a general assertion, because sign-off forbids probes inside the design.
