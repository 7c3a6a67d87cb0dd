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

Review of release 1.4's register change
---------------------------------------

Release 1.4 changes the register block. Byte and halfword reads are answered
as word reads, STATUS bit 2 records ERROR responses, and ID reads 0x52534202.
The change, as the Acrux-RSB interface specification states it in sections
Registers and Responses, was reviewed in the same way from the specifications
alone, without its RTL or bench, and DR-26 to DR-37 come from that review, one
for each case. Sections named in the table are those of the interface
specification unless another document is named.

The bench covers the change in the run ``reset_ahb,bus_errors``, whose second
phase ``bus_errors`` is the task ``test_bus_errors``, and with one check that
every run makes. ``check_access`` compares bit 2 of each STATUS read with the
reference model's flag ("bit 2 expected"). The model sets the flag in each
observed first cycle of an ERROR, clears it at each taken STATUS read of
``ahb_hsize`` 0 to 2 at any byte offset, and clears it at each edge with
``hresetn`` low. Sequences of ``test_bus_errors`` are named below by the labels
that they print, and checks by their failure messages. Within a sequence,
``check_steps`` compares each STATUS read with the bit 2 that the step expects.
No run of the change's bench is recorded yet, so the covers below name checks,
not results.

.. list-table::
   :header-rows: 1
   :widths: 6 24 9 31 30

   * - id
     - case
     - finding
     - outcome in the specification
     - covered by
   * - DR-26
     - Byte reads at offsets 0 to 3 and halfword reads at offsets 0 and 2 of
       ID, STATUS, ``SLICE_ENABLE``, ``WEIGHT[c]`` and ``COUNT[s][e]``, with
       STATUS bit 0 low and high. A decode that still sees
       ``ahb_haddr[1:0]`` answers a byte read at offset 1 to 3 as unmapped,
       with 0 and OKAY. Two byte reads of a counter are two snapshots.
     - well defined
     - Unchanged. Responses states that such a read "is answered as a word
       read of the word that holds its address, whatever ``ahb_haddr[1:0]``
       is", with that read's response, wait states and whole word. The
       sentence proposed on reading a counter in two parts was not added,
       since each read takes a snapshot of its own (section Crossing and wait
       states). The design decodes ``ahb_haddr[11:2]`` alone, and the
       crossing carries the word address.
     - ``bus_errors``, part "byte and halfword reads at each byte offset
       return the whole word". Reads of size 0 and 1 at offsets 0 to 3 of ID,
       ``SLICE_ENABLE`` (0xA5), ``WEIGHT[13]`` (0x5C), ``COUNT[3][1]`` (seven
       outside events) and the unmapped words 0x008, 0x23C and 0x800 must
       each return the whole word with OKAY ("expected the word"), with no
       wait for ID and at most 16 for a core register (``check_access``).
       The fault patch ``byte_read_offset3`` must fail the run. Partly open,
       see below.
   * - DR-27
     - A byte read of STATUS at 0x005, 0x006 or 0x007, or a halfword read at
       0x006, clears bit 2 although its byte lanes do not hold it. A master
       that polls bit 1 with byte reads discards errors without seeing them.
       The proposal was to clear the bit only when ``ahb_haddr[1:0]`` is 0.
     - fault
     - Not taken. Every read of STATUS with ``ahb_hsize`` 0, 1 or 2 clears
       bit 2 whatever its byte offset. Responses states that such a read
       "returns bit 2 as it stands at the edge that takes the read's address
       phase, and clears it at that edge", and a narrow read is a word read.
       The release defines the flag as cleared by any read of STATUS, and the
       whole word, bit 2 included, is driven on ``ahb_hrdata``, so a master
       that keeps only lanes 1 to 3 is the one that drops the error. The
       sentence proposed for the STATUS paragraph of Registers ("whichever
       byte lanes it returns") was not added.
     - ``bus_errors``, part "narrow STATUS reads return the flag and clear
       it". After a byte or halfword write at 0x134 + k (ERROR), a STATUS
       read of the same size at 0x004 + k must return bit 2 set and one at
       0x007 - k must return it clear, for k = 0 to 3 (``check_steps``).
       Sequence "meeting" adds a byte read at 0x005 and a halfword read at
       0x006. The fault patch ``flag_not_cleared`` must fail the run.
   * - DR-28
     - Byte or halfword writes to ID, STATUS, a core register and an unmapped
       address, transfers of ``ahb_hsize`` 3 to 7, and IDLE, BUSY or
       unselected cycles that carry such sizes. Two rows of the Responses
       table match a narrow write to an unmapped address, or a ``COUNT``
       write while STATUS bit 0 is high, and the table does not say which
       applies. Its ERROR rows give the effect "none", and the AHB-Lite port
       table served words only.
     - ambiguity
     - In part. The ``ahb_hsize`` row of section AHB-Lite now reads "reads
       of 0 to 2 and writes of 2 (32 bits) are served", and Responses has one
       row for sizes above 2 and one for narrow writes, each at any address.
       Which row applies when two match is not stated, and the ERROR rows
       still give the effect "none" beside "Every ERROR response sets STATUS
       bit 2". The proposal to leave every unaligned transfer unspecified was
       not taken, because narrow reads are served whatever
       ``ahb_haddr[1:0]`` is. Only an unaligned word transfer is
       unspecified. The bench takes the size rows first, and the STATUS bit 0
       row before the ``COUNT`` write row.
     - ``bus_errors``, part "byte and halfword writes are refused
       everywhere, and every size above a word in both directions". Writes
       of size 0 and 1 at offsets 0 to 3, and writes and reads of sizes 3 to
       7, to ID, STATUS, ``SLICE_ENABLE``, ``WEIGHT[13]`` and 0x800, each
       followed by two STATUS reads (``refused_then_status``). Each must be
       ERROR ("answered OKAY, expected ERROR") and set the flag, and word
       reads of ``SLICE_ENABLE`` and ``WEIGHT[13]`` afterwards must match the
       model. Run ``ahb`` writes ID and STATUS as words with the flag clear.
       Partly open, see below.
   * - DR-29
     - A read or write of an unmapped address (0x008, 0x014, 0x180, 0x20C,
       0x27C, 0x300) while STATUS bit 0 is high. Wait states at an unmapped
       address are free, so a design may send the holes of the core map
       through the crossing and refuse them, which from release 1.4 also
       sets bit 2.
     - ambiguity
     - Unchanged. The Responses table answers an unmapped address OKAY with
       no condition on STATUS bit 0, and its ERROR row for bit 0 names core
       registers, which Registers lists. The proposed sentence "An unmapped
       address is answered OKAY also while STATUS bit 0 is high" was not
       added. The design decodes every unmapped address in the ``hclk``
       domain.
     - No test yet. Run ``ahb`` reads and writes twelve holes with the core
       domain running, and ``check_access`` fails an ERROR at an unmapped
       address in any state, but no run reaches a hole while STATUS bit 0 is
       high. Open.
   * - DR-30
     - The edge that sets bit 2, and a STATUS read whose address phase is
       taken at the edge that ends the ERROR's second cycle. A set at that
       edge, derived from the second cycle, makes the read return 0 and
       leaves the error for the read after it.
     - well defined
     - Unchanged. "The bit is set at the ``hclk`` edge that ends the first
       cycle of the ERROR response", and "the earliest STATUS read after an
       ERROR has its address phase at the edge that ends the ERROR's second
       cycle, so it returns bit 2 set and clears it" (Responses). The
       proposed sentence that forbids a set at the end of the second cycle
       was not added, since the first sentence excludes it.
     - ``bus_errors``. Every STATUS read right behind an ERROR
       (``refused_then_status`` and the sequences "meeting", "first cycle
       after a core reset" and "first cycle after hresetn") must return bit
       2 set, and ``check_steps`` fails such a read that does not complete
       one cycle after the ERROR ("did not follow the ERROR back to back").
       The fault patch ``flag_one_edge_late`` must fail the run. Partly
       open, see below.
   * - DR-31
     - "Returns bit 2 as it stands at the edge that takes the read's address
       phase, and clears it at that edge" fits a block whose ``ahb_hrdata``
       is loaded at the address phase. A block that drives STATUS live in
       the data phase needs a second flop to keep the value. A load at the
       address phase with a clear at the end of the data phase reports one
       error to two reads back to back, and live data with a clear at the
       address phase report none.
     - ambiguity
     - Unchanged. The text keeps the edge, "as it stands" meaning the value
       held in the cycle that ends there. The proposal to state only the
       observable rule was not taken. The design loads ``ahb_hrdata`` at the
       address phase and clears the flag at the same edge, the pairing that
       the text describes, with one flop.
     - ``bus_errors``. Sequence "meeting" has a STATUS read, an ERROR right
       behind it and two STATUS reads back to back that must return 1 and 0,
       and each "STATUS read size N offset K" step ends with a read that must
       return 0 (``check_steps``). Either mixed pairing fails one of them.
   * - DR-32
     - A STATUS read and an ERROR at one edge under pipelining: a STATUS read
       followed by an ERROR of the next transfer, an ERROR followed by a
       STATUS read, and two ERRORs before one read. The block samples
       ``ahb_hready``, so the stated reason holds only while the interconnect
       returns this slave's ``ahb_hreadyout`` on ``ahb_hready`` in its data
       phase.
     - well defined
     - Stated in Responses and in the row "An ERROR response and a read of
       STATUS (release 1.4)" of section Order where requests meet. The two
       never act on bit 2 at one edge, an ERROR behind a STATUS read is left
       for the next read, and a set would win over a clear. The reason keeps
       "since ``ahb_hreadyout`` is low in that cycle", which holds because
       AHB-Lite returns the selected slave's ``ahb_hreadyout`` on
       ``ahb_hready`` during its data phase. The design also takes no address
       phase in that cycle, from its own state. The bench connects
       ``ahb_hready`` to ``ahb_hreadyout``, so the proposed bench assertion
       was not added.
     - ``bus_errors``, sequence "meeting". A STATUS read (0), a byte write
       refused right behind it, STATUS reads (1, 0), two ERRORs back to back
       (a halfword write and a STATUS read of size 4), a byte read at 0x005
       (1), an ERROR of size 3, a halfword read at 0x006 (1) and a word read
       (0), each checked by ``check_steps`` and the model check.
   * - DR-33
     - ``hresetn`` low at the edge that ends an ERROR's first cycle, from the
       edge that ends its second, after it, and during the wait states of a
       narrow core read, then a STATUS read at the first edge after the
       release.
     - well defined
     - Unchanged. "``hresetn`` clears bit 2 at every ``hclk`` edge at which
       it is low, and takes precedence over a set at that edge", and a STATUS
       read at the first edge after the release returns 0 (Responses).
     - ``bus_errors``. Sequence "first cycle after hresetn" sets the flag,
       holds ``hresetn`` low for eight cycles and reads STATUS at the first
       edge after the release (0), then reads ID as a byte, writes 0x008 as
       a halfword (ERROR) and reads STATUS twice (1, 0). Sequence "hresetn K
       cycles into an ERROR", K = 0 to 3, sets the flag and drives
       ``hresetn`` low first at the edge that would take a refused write's
       address phase, at the edge that ends its first cycle, at the one that
       ends its second and one edge later. A STATUS read after each release
       must return 0. ``ahb_step`` fails ``ahb_hreadyout`` low or
       ``ahb_hresp`` high during ``hresetn``. Partly open, see below.
   * - DR-34
     - ``core_rst_n`` falls while a byte read of a core register
       (``COUNT[2][1]`` at offset 1) waits in the crossing. The response is
       OKAY or ERROR, free (section Handshake cut by a reset), so the flag is
       free too but must follow the response, and a bench must predict it
       from the response that it sees.
     - well defined, by reference
     - Responses states that every ERROR sets bit 2, including "one refused
       during its wait states because the core domain went into reset". The
       sentence proposed for the ``core_rst_n`` row of Handshake cut by a
       reset was not added, since Responses states it.
     - ``bus_errors``, sequence "core reset K half cycles into a read", K = 0
       to 5. A byte or halfword read of ``WEIGHT[13]`` at offset K mod 4,
       with ``core_rst_n`` falling K half ``hclk`` cycles after its address
       phase, then two STATUS reads. The first must show bit 2 equal to the
       read's response ("after a read answered with error"), the second 0,
       and at least one of the six must be refused with two or more wait
       states ("no core register read was refused during its wait states").
       The model check does the same for run ``reset_core``'s word reads
       across a core reset. Partly open, see below.
   * - DR-35
     - An access whose address phase falls at the edge at which STATUS bit 0
       rises, or within the 8 ``hclk`` cycles after ``core_rst_n`` falls at
       the pin. The text does not say whether "high at its address phase"
       means the value before or after that edge, and its example (the
       first ``hclk`` edge after ``core_rst_n`` rises) lies inside the span in
       which bit 0 is high, not at a boundary.
     - ambiguity
     - Unchanged. An access that is not refused at its address phase falls
       under Handshake cut by a reset, and the flag follows its response
       (DR-34), so either reading gives a specified outcome. The proposed
       convention and the replacement of the example were not taken. The
       example is correct, since bit 0 stays high through the core reset and
       the initialization.
     - ``bus_errors``, sequence "first cycle after a core reset, round N",
       timed so that its first address phase is the first ``hclk`` edge
       after ``core_rst_n`` rises. Round 0 reads STATUS there (bits 0 and 2
       set, the flag kept through the core reset), then ``WEIGHT[13]`` as a
       byte. Round 1 reads 0x136 as a halfword at that edge. Each core read
       must be refused ("answered OKAY") and set the flag. DR-34's sequence
       covers a fall after the address phase. Partly open, see below.
   * - DR-36
     - ``test_mode``, scan shift, and what the change asks of a metal-only
       fix. The flag is the one spare flop, clocked from ``hclk`` near the
       register block with hold checked at FF, outside chain 16 unless
       stitched in. ASAP7 flops output through QN, the reset is a gate on D,
       the new ID and bit 2 change ``ahb_hrdata`` bits that were constants,
       and the size check changes.
     - well defined
     - Unchanged. ``test_mode`` changes the core domain's reset path and
       root clock gates, not the rules of bit 2, and a flag loaded by scan is
       cleared by the AHB reset that follows.
       The fix puts the flag on the spare flop ``spare_20_dffhqn_0`` on the
       ``hclk`` tree, whose hold at FF and clock slew ``make metal-checks``
       measures. A spare flop is not a scan flop and joins no chain, so the
       flag is not tested by scan (Acrux-RSB ECO procedure, section
       Metal-only changes). Its pairing of read and clear is that of DR-31.
     - No test yet. Every run holds ``test_mode`` at 0, and no run deposits
       a value on the flag in place of a scan load before an AHB reset.
       Open.
   * - DR-37
     - What a bench may check on ``ahb_hrdata``: only the last cycle of an
       OKAY read, the whole word for a narrow read, STATUS bits [31:3] at 0,
       and STATUS bits 0 and 1 at either edge, since the text does not say
       when they are sampled.
     - well defined
     - Unchanged. "``ahb_hrdata`` is defined only in the last cycle of an
       OKAY read" (Responses), and unused bits read 0 (Registers).
     - Every run. The monitor ``ahb_step`` takes ``ahb_hrdata`` only in a
       transfer's completing cycle, and ``check_access`` compares it only for
       OKAY reads, requires STATUS bits [31:3] at 0 ("unused bits set"),
       checks bit 0 only 9 or more ``hclk`` cycles from its moves, and
       compares bit 2 with the model's flag ("bit 2 expected"). The model
       has no rule for a set and a clear at one edge, which the monitor
       cannot observe together.

Open cases of DR-26 to DR-37
----------------------------

The parts of these cases below have no test yet, or no text in the interface
specification.

======== ==========================================================================
id       open part
======== ==========================================================================
DR-26    Narrow reads of ID, STATUS, ``SLICE_ENABLE`` and ``COUNT`` while STATUS
         bit 0 is high (only ``WEIGHT[13]`` is read so). A STATUS read after a
         narrow read answered OKAY with no ERROR between, which would show a
         flag set by the read itself. Run ``ahb`` reaches it only by chance.
DR-28    A word write to STATUS while bit 2 is set. IDLE, BUSY and unselected
         cycles that carry ``ahb_hsize`` 3 or a narrow write (the bench drives
         them with size 2). A ``COUNT`` write while STATUS bit 0 is high. In the
         text, which row applies when two match, and the effect "none" of the
         ERROR rows.
DR-29    Any access to an unmapped address while STATUS bit 0 is high.
DR-30    A read address held on the bus from the ERROR's first cycle, and a
         master that replaces the STATUS read with IDLE in the second cycle. The
         bench presents the next address only in the second cycle.
DR-33    A byte or halfword core read cut by ``hresetn``. Run ``reset_ahb`` cuts
         word transfers only.
DR-34    Completion at most 16 wait states after STATUS bit 0 falls, for a narrow
         read cut by a core reset. The six offsets are fixed, not random.
DR-35    ``core_rst_n`` falling within the 8 ``hclk`` cycles before a core
         access's address phase. In the text, whether "at its address phase"
         means the value before or after that edge, for bits 0 and 2.
DR-36    ``test_mode`` at 1, and a flag loaded by scan and cleared by an AHB
         reset. The flag lies outside every scan chain.
======== ==========================================================================
