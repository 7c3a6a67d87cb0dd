Acrux-RSB design specification
==============================

Acrux-RSB is the retransmit scoreboard of the transport NIC's sender, built in
ASAP7 at SS, 0.63 V and 100 C as an 800 MHz part and, from release 1.3, as a
900 MHz speed grade on the same outlines. It is hardened in two levels. The
slice (``rsb_slice``) owns 256 connections and is hardened once and placed eight
times. The top (``acrux_rsb``) holds the slices on a centre spine with the
steering, the fetch merge and the register block. The behaviour seen at
the ports and registers is given in the Acrux-RSB interface specification, and
this document does not repeat its rules.

The block was first planned at about 24,000 cells per slice and 16,000 at the
top, so 40,000 unique and about 208,000 placed, with 96 SRAM macros of 128 x 64
bits, twelve per slice. ``QUEUES`` moves the slice's size most. Trial synthesis
gave 15,845 slice cells at 16 queues (run slice_place_02) and 21,077 at 32 (run
slice_place_03), so ``QUEUES`` is 32, the value nearest the planned 24,000. The
top's FIFOs set its size, and its plan is now about 24,500 synthesized cells.
Section Size derives it and gives the placed cells of both levels.

============================== ==========================================================
item                           name
============================== ==========================================================
levels                         ``rsb_slice``, ``acrux_rsb``
slice instances                ``u_slice0`` to ``u_slice7``
clocks                         ``core_clk`` (1.25 ns, 1.111 ns in the 900 MHz grade), ``hclk``
                               (2.5 ns), both 10 ns in shift
resets                         ``core_rst_n`` and ``hresetn`` at the top, ``rst_n`` at the slice
modes                          ``func``, ``shift``
sizing parameter               ``QUEUES`` in ``rsb_pkg``, 32, allowed 8, 16 or 32
SRAM wrapper                   ``rsb_sram_128x64`` around the kit macro ``fakeregfile_128x64``
clock gate and synchronizer    ``rsb_clock_gate`` (ICG with test enable), ``rsb_sync`` (two flops)
============================== ==========================================================

RTL freeze
----------

The RTL is frozen at commit 4468ef9, whose last change registers the core's
copy of ``hresetn`` on ``hclk`` (section Changes made with the RTL). The
outlines that the 54% starting utilization gave are 135.54 x 92.34 um for the
slice and 602.64 x 229.5 um for the top. From here an RTL change needs a reason
from a report, a review or a failing test, and coverage of lines and branches
runs in continuous integration.


900 MHz speed grade
-------------------

The 900 MHz grade of release 1.3 runs ``core_clk`` at 1.111 ns at SS, 0.63 V
and 100 C. Its function is release 1.2's, the frozen RTL with release 1.1's
change to the event counters (``eco/saturating_counters``) applied to a copy,
and it is judged by that change's testbench. The top is synthesized from that
copy and the slice from the RTL, which the change does not touch, both against
the grade's clock, and both are laid out by the part's flow, so the grade has no
ECO layout. It keeps the part's outlines, pins and bumps, so that
its views take the part's place. Timed against the grade's constraints, release
1.2's layouts missed setup at SS by 88.5 ps in the slice and 16.4 ps at the top,
with no hold miss at FF (run record Release 1.3 diagnosis), so the grade is not
taken from them.

The grade's constraints are generated from the part's by
``scripts/grade_constraints.py`` and differ only where the core period enters:
the core clock's period of 1,111 ps, the slice's port budgets of half that
period (555.5 ps on each side of the boundary), and the bounds of 1,111 ps on
the crossings between ``hclk`` and ``core_clk`` and on the core reset's input.
The top's port budgets keep their values in nanoseconds, because the delays
outside the block are wire and launch time, which a faster clock does not
shorten. The uncertainties, the on-chip variation, the ``hclk`` period, the
shift mode and the timing exceptions are the part's.

Each level has a sign-off configuration of its own for the grade,
``rsb_slice_900`` and ``acrux_rsb_900``, with the part's limits at the grade's
period. The sustained workload (Acrux-RSB interface specification, section
Throughput) must keep at least 2.69 G NACKs/s there, and it measures 2.70 G/s
with a NACK-to-fetch latency of 13 cycles (run final_900_881de8e).
Setup at SS must be at least 0. The part's guard band of 25 ps and its bounds on
placed cells and power do not apply to the grade.

The part's floorplan script sets the slice's height from the cell area of its
own netlist. The grade's netlist, with 3,104.8 um2 of cells, would have given
135.54 x 92.07 um, one row less. The grade's floorplan hook therefore holds the
part's 334 rows, and the slice is 135.54 x 92.34 um at 53.8% starting
utilization (run final_900_881de8e). The top derives its outline from the slice's
abstract, which gives the part's 602.64 x 229.5 um.

In run final_900_881de8e (``make signoff-900`` from a clean clone into an empty
build folder) both levels pass their whole sign-off, each compared with the
grade's record:

::

    SIGNOFF PASS rsb_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acrux_rsb_900: 31 passed; not applicable: frozen, antenna, faults

The grade's sign-off configuration of the top names that run of the slice, so
the check levels finds the slice's GDS judged, and sign-off counts each slice at
its 62.26 mW in the top's virus power of 508.71 mW and in its drop at 1x of 1.51%
on VDD and 1.83% on VSS, which rest on the register file's typical-only model and
are estimates. The run record Release 1.3 gives the grade's targets against its
results.

Slice
-----

A slice keeps, for each of its connections, a 64-bit state word (``una``,
``nxt``, open flag) in two state macros and a 256-bit bitmap in eight bank
macros. It queues NACKs in ``QUEUES`` linked-list queues held in two entry
macros, and a weighted scheduler dequeues them towards the fetch ports. NACKs and
window updates share one pipeline that takes one operation per cycle, and the
dequeue pipeline issues one fetch per cycle.

Slice ports
~~~~~~~~~~~

Every slice port is flop to pin on both sides. Outputs are driven by flops and
inputs are captured by flops before any logic, so each side of the boundary
gets half the period. The exceptions are ``wake``, ``test_mode`` and
``scan_en``, which go straight to the root clock gate, and ``fetch_ready``, which
the slice uses directly to load its output flops within the half period of its
side, because a sampled copy would learn of a transfer one cycle late and offer
the same fetch again. The connection's slice bits are stripped by the top, and
the words below carry only the local index ``local = conn[10:3]``.

=============== ========= ============= =======================================================
port            direction width         meaning
=============== ========= ============= =======================================================
core_clk        input     1             clock, gated inside by the root clock gate
rst_n           input     1             synchronous reset from the top's synchronized core reset
nack_valid      input     1             NACK offered
nack_ready      output    1             NACK taken, low while nodes run short or initializing
nack_data       input     41            [7:0] local, [31:8] psn, [34:32] reason, [36:35] urgency,
                                        [40:37] path
wupd_valid      input     1             window update offered
wupd_ready      output    1             window update taken
wupd_data       input     34            [7:0] local, [9:8] op, [33:10] value
fetch_valid     output    1             fetch offered
fetch_ready     input     1             fetch taken by the top's landing buffer
fetch_data      output    32+CLASS_BITS [7:0] local, [31:8] psn, [36:32] class with 32 queues
cfg_valid       input     1             weight write
cfg_addr        input     5             class
cfg_data        input     8             weight
evt_duplicate   output    1             one-cycle pulse per duplicate
evt_outside     output    1             one-cycle pulse per NACK outside the window
evt_discard     output    1             one-cycle pulse per discarded node
wake            input     1             opens the root clock gate
init_done       output    1             initialization finished
scan_en         input     1             scan shift enable
test_mode       input     1             test mode, holds the root gate open
scan_in         input     8             chain inputs
scan_out        output    8             chain outputs
=============== ========= ============= =======================================================

NACK and window pipeline
~~~~~~~~~~~~~~~~~~~~~~~~

The operations are NACK, OPEN, SENT, ACK and CLOSE. At S0 a window update goes
first when both wait, except that a NACK that has waited two cycles goes first,
so neither kind of operation starves.

===== ==========================================================================================
stage work
===== ==========================================================================================
S0    input flops, decode of local index, PSN, class and operation, node reserved for a NACK
S1    read of the state word (macro ``local[0]``, row ``local[7:1]``) and of the bitmap word
      (bank ``{psn[7:6], local[0]}``, row ``local[7:1]``)
S2    forwarding of last cycle's state and bitmap writes, window check, duplicate test,
      masked write of the bitmap bits and of the state word
S3    enqueue, one entry macro write into the tail node of the class queue
S4    node visible, queue counter counts it, eligible for dequeue
===== ==========================================================================================

SENT and CLOSE are masked state writes. OPEN writes the state, clears the
connection's four bitmap words (banks ``{w, local[0]}`` for ``w`` from 0 to 3,
one row, one cycle) and marks the connection's nodes stale. ACK reads the state,
builds a clear mask from the old ``una`` to the new one, clears it in the four
words and writes ``una``.

The window check is built from three parallel 24-bit comparisons, ``psn >= una``,
``psn < nxt`` and ``nxt >= una``. The PSN is in the window when all three hold,
or when the window wraps (``nxt < una``) and one of the first two holds. The
result gates the bitmap write in the same cycle. A check by subtraction and then
comparison takes about 1,210 ps from the state macro's read data to the bitmap
write enable, against about 1,160 ps available, and the parallel form takes about
900 ps (estimates, since they rest on the SRAM's typical-only timing model). On
the routed slice this path, from the state macro's read data to a bank's write
pins, is the worst at SS with +97.5 ps of setup slack (run slice_signoff_02, an
estimate for the same reason).

A state read sampled at the same edge as a state write returns the old word, so
the write is kept in a forward record for one cycle. The record is applied
field by field to the operation in S2 and to the dequeue check in D3.

Bitmap and its loop
~~~~~~~~~~~~~~~~~~~

The bank index ``{psn[7:6], local[0]}`` puts the four words of a connection in
four different banks, in one row. Every bitmap write uses the macro's bit write
mask, so no write needs the old word. A NACK in the window writes its one bit as
a set, also when it is a duplicate, where the write changes nothing. OPEN clears
the connection's four words with a full mask, ACK clears them with its clear
mask, and a dequeue clear writes one bit. The only read of the bitmap is the
NACK's duplicate test.

A NACK's read misses the writes sampled at the same edge, which are those of the
operation then in S2 and of the dequeue clear. Two forward records in the logic
band describe them, and none are kept per bank. One holds the operation
(connection, ``psn[7:0]``, set, OPEN, or ACK with its old ``una[7:0]`` and range
results) and the other the clear (connection and ``psn[7:0]``). In S2 the NACK's
bit is the bank's bit with the operation's set or clear applied and then the
dequeue clear, so a NACK to a word written one cycle earlier sees that write,
and a masked OPEN or ACK clear reaches every NACK in flight. The compares against
the records use registered values only.

Because the writes are masked, the bank's read data no longer loops back to the
bank's write pins. It passes the bit select, the forwarding and three gates to
the flops of S3 and of the event pulses, and the bank's write enable does not
depend on the bit. The clear is applied after the set, so a duplicate that meets
the clear of its own PSN leaves the bit clear.

The dequeue clear of a node is loaded into the clear register at the edge after
its check and written at the next edge, two edges after the check, and it never
waits. To keep the bank free for it, S1 is held for one cycle whenever D3 holds
a node whose bank is one of the S1 operation's banks and whose row differs, so
the operation that would have written that bank at the same edge comes one cycle
later. A clear and an operation on the same word at the same edge are merged
into one write. While S1 is held for a clear no new node is picked, so the
clears of the nodes already in flight hold a NACK for at most three cycles in a
row. A wait for the state read port can come just before them, so a NACK is held
for at most four cycles in a row. A clear needs no stale test. A NACK can set its
bit again only behind a window update that the check did not see and a SENT
after it, so that NACK reaches the bitmap after the clear.

Queues, nodes and stale flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``QUEUES`` singly linked queues share 256 nodes in two entry macros (node ``n``
in macro ``n[7]``, row ``n[6:0]``). Each queue owns an empty tail node, so an
enqueue is one write (payload and the pointer to a newly allocated node, written
into the tail node) and a dequeue is one read of the head node. The usable
capacity is ``256 - QUEUES`` nodes. A free list in flops supplies one node per
enqueue and takes one back per dequeue.

A node is reserved when S0 accepts a NACK and returned at S2 when the NACK is
dropped, so no NACK reaches S3 without a node. A counter holds the free nodes
that no NACK has reserved. ``nack_ready`` is a flop set from the exact count.
With ``A`` the count after this cycle's reservations and returns, ``nack_ready``
is high in the next cycle only if ``A`` is at least 1 plus its current value.
A high ``nack_ready`` can still admit one NACK at the next edge, and a high
``nack_ready`` in the next cycle can admit one more at the edge after, which
needs a node of its own. Every NACK in S0 to S3 has its node already, so all
``256 - QUEUES`` nodes can be queued at once. Window updates need no node.

Each node keeps its connection's local index in flops, with a stale flag, from
its reservation until its dequeue check. An OPEN compares its local index with
every node in one cycle and sets the stale flag of every match, in the NACK
pipeline, in the queues and in the dequeue pipeline alike. The flags are exact
and need no bound on how long a node stays queued. They cost 2,304 flops (an
eight-bit index and a flag per node) and 256 eight-bit comparators per slice.
Synthesis of the slice gives 4,622 flops in all (run slice_place_03).

Dequeue pipeline and scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===== ==========================================================================================
stage work
===== ==========================================================================================
D0    pick, the entry macro samples the head address of the chosen queue
D1    node data, node returned to the free list, head advanced
D2    state read of the node's connection
D3    check of stale flag, open flag and window, then fetch buffer and clear register, or discard
===== ==========================================================================================

The pick is a weighted round robin over the non-empty queues with an 8-bit
weight per class, and it reads only per-queue counters in flops. When one queue
is picked in consecutive cycles, the head address comes from the entry macro's
read data through a two-way mux. This is the slice's second one-cycle macro loop
and takes about 840 ps (estimate). The D2 state read shares the state macros'
read port with S1. S1 goes first, and a dequeue read that has waited one cycle
goes before it. D2 has two wait slots for this.

D3 checks the node with the state word that D2 read, with the state write
sampled at the same edge as that read forwarded field by field. A CLOSE, SENT or
ACK written at the edge at which the check decides is concurrent with it and is
not seen, while an OPEN in S2 in the check's cycle marks the node stale in time.
The interface specification, section Dequeue outcome, states the outcome as
free for that case.

Behind the ``fetch_valid`` and ``fetch_data`` flops is a four-entry fetch
buffer. A new pick is made only if the output flops, the buffer, D1, the wait
slots and D3 together hold at most four nodes, so every node in flight finds a
place even if ``fetch_ready`` stays low from then on, and a discarded node and a
fetched node cost the same. Four entries are the least that let the slice pick
in every cycle while ``fetch_ready`` is high, when D1, one wait slot, D3 and the
output flops hold one node each.

Events and initialization
~~~~~~~~~~~~~~~~~~~~~~~~~

The event pulses come from flops that count in ``busy``, so no pulse stays high
while the slice clock is stopped. ``busy`` is high while any stage holds an
operation, any queue is non-empty, the fetch buffer is occupied, an event pulse
is high or the slice is initializing.

Initializing is the reset state of the slice's control. After ``rst_n`` rises,
the slice writes zero into all 128 rows of the two state macros and the eight
bitmap banks in parallel, with ``nack_ready`` and ``wupd_ready`` low, and then
raises ``init_done``. The entry macros need no clearing, since no node is
reachable until it is written.


Top
---

The spine carries the top's logic from west to east along the data flow. Every
signal along the spine goes flop to flop, and flow control on the spine is by
credits, so no valid and ready handshake crosses it combinationally.

==================== ============== ==================================================================
unit                 place          function
==================== ============== ==================================================================
``rsb_ingress``      west end       lane FIFOs, shared window FIFO, slice decode, credit counters
``rsb_slice_port``   beside each    slice NACK FIFO (three writes per cycle), slice window FIFO (two
                     slice's pins   writes per cycle), credit return, wake flop, reset flop, counters
``rsb_fetch_merge``  east end       landing buffer per slice with credits, round robin onto three
                                    ports, output flops
``rsb_regs``         spine centre   AHB-Lite slave on ``hclk``, register map, crossing
``rsb_reset``        west end       synchronizers of ``core_rst_n`` and of the core's copy of ``hresetn``
==================== ============== ==================================================================

Each NACK lane has a small FIFO at the pins, and the lane's ``ready`` is a flop
driven by that FIFO's own occupancy. The steering takes NACKs from the lane
FIFOs in lane order, at most three per cycle, and moves each one only with a
credit of its slice's NACK FIFO. A NACK never passes a NACK of the same
connection accepted on a lower lane in the same cycle. Both window lanes write
one shared window FIFO in order of acceptance, lane 0 first within a cycle, and
the steering moves window updates out of it strictly in order, at most two per
cycle, stopping at the first one without a credit. NACKs and window updates for
a disabled slice are taken and dropped here.

A registered lane ``ready`` cannot know where the next NACK goes. If it
depended on the slice FIFOs, each slice would have to keep six entries free,
and with eight entries the ready would fall in about a fifth of the cycles,
about 1.85 G NACKs/s. The lane FIFOs remove that dependence.

The slice FIFO depths are set by the credit loop and by the stall probability
accepted for the sustained workload. A credit is away for at least four cycles:
the steering takes it at edge ``k``, the slice port writes the entry at ``k + 1``,
the slice takes it and the return flop loads at ``k + 2`` at the earliest, the
ingress counts it back at ``k + 3``, and it can be taken again at ``k + 4``. A
slice fed at one operation per cycle therefore needs four credits for the loop
alone, and further credits hold the backlog when three lanes hit one slice in
one cycle. The sustained workload must keep 2.38 G NACKs/s, which is 2.975 of the
3 NACKs offered per cycle, so a lane head may wait for a credit in at most 0.83%
of the cycles. With the connections of the NACKs drawn at random, ten NACK
credits are the least for which no seed of the workload run lost more than
about 0.2% of the offered NACKs. The runs for each credit count are in the
Acrux-RSB top design description, section Credits and FIFO depths.

================== ===== ======================= ===============================================
FIFO               depth flow control            basis
================== ===== ======================= ===============================================
NACK lane FIFO     2     lane ``ready`` flop     the flop sees the occupancy one cycle late, so
                                                 two entries take one NACK per cycle
window FIFO        4     lane ``ready`` flops    two writes and two reads per cycle through
                                                 registered ``ready``, lanes not ready in 0.14%
                                                 of the cycles of the loop model (25% with 3)
slice NACK FIFO    10    10 credits              loop of four cycles and the stall probability
slice window FIFO  4     4 credits               loop of four cycles, window updates go first
                                                 at S0 (lanes not ready in 1.7% with 3 credits)
landing buffer     2     ``fetch_ready`` flop    a slot freed at one edge is filled at the next,
                                                 so two carry one fetch per cycle from a slice
port register      2     room flop               output and skid register, the pick never waits
                                                 on the port's ``ready`` pin
================== ===== ======================= ===============================================

The fetch merge keeps a landing buffer per slice, with the slice's
``fetch_ready`` from a flop on the buffer's credits. A work-conserving round
robin moves up to three slices' fetches per cycle onto the three ports. A port
keeps each slice's order, and a port held not ready does not stop the others.

Latency budget
~~~~~~~~~~~~~~

Without contention a NACK moves through the block on these edges, edge 0 being
its acceptance at the pin. The interface specification states the limits of 8
cycles to eligibility and 13 to the fetch port.

==== ================ ===================================================================
edge unit             step
==== ================ ===================================================================
0    ingress          accepted at the lane pin
1    ingress          steered into its slice's NACK FIFO with a credit
2    slice port       ``nack_valid`` driven at the slice pin
3    slice S0         input flops
4    slice S1         state and bitmap reads
5    slice S2         bitmap and state writes
6    slice S3         enqueue
7    slice S4         queue counter counts the node
8    slice D0         pick
9    slice D1         node data
10   slice D2         state read
11   slice D3         ``fetch_valid`` driven at the slice pin
12   fetch merge      landing buffer
13   fetch merge      fetch port output flop
==== ================ ===================================================================

Each slice port FIFO and landing buffer is written straight into its output
register when it is empty, which is how the path reaches the slice pin at edge
2 and the port flop at edge 13. The testbench's ``idle`` run measures 13 cycles
on the RTL. A stall at S0 or S1 makes the path longer, which the ordering
margins of the interface specification allow for.


Register block and crossing
---------------------------

Configuration (slice enables and weights) and the counters live in the core
domain. The counters are in the slice ports, 16 bits each, fed by the slices'
event pulses. A weight write is sent to every slice on the configuration bus, so
all slices hold the same table. ID and STATUS live in the ``hclk`` domain.

A core register access is a four-phase request and acknowledge handshake through
``rsb_sync`` in each direction. The address, write data and read snapshot
registers of the crossing have no reset and load only while the handshake is
idle, so that a reset of either side can never change them under a request in
flight. Only the request and acknowledge control is reset. The ``hclk`` side
starts no request until the synchronized acknowledge is low. The core side
serves a request only while the core domain is out of reset and every slice has
raised ``init_done``, so that no weight write reaches a slice that is still in
reset. It takes three ``core_clk`` cycles from the synchronized request to the
acknowledge. It copies the address and data in the first, applies the write in
the second, and takes the read snapshot and raises the acknowledge in the third.


Resets
------

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. Only pure data registers go without.

``core_rst_n`` is asynchronous. It is synchronized by ``rsb_sync`` on
``core_clk``, and ``test_mode`` selects the raw pin in place of the
synchronizer. Each slice port adds one flop stage before its slice's ``rst_n``,
which keeps the reset fanout local.

``hresetn`` is released on an ``hclk`` edge, as AHB-Lite requires, so the
``hclk`` domain uses it directly as a timed input and ``ahb_hreadyout`` is high
during it. Through a two-flop synchronizer, the port would answer the two address
phases after the release with OKAY while the logic behind it was still in reset.
The core domain takes its own copy of ``hresetn`` from an ``hclk`` register
through ``rsb_sync``, which resets the core side of the crossing. The register
is there for timing. The pin's 1.0 ns bus budget leaves the wire from the pin
to a core synchronizer no time, while a crossing from a register has the whole
core cycle.

The minimum length of each reset is 20 ns, 16 ``core_clk`` or 8 ``hclk``
cycles. It must cover the longest of these:

* the core reset synchronizer, which resets the top's flops at most four edges
  after the pin falls, then the slice port's reset flop and the slice's own
  reset flop, one edge each,
* the pipelines, which clear in one edge of synchronous reset once the reset
  reaches them,
* for ``hresetn``, the core side's copy, which must reset the acknowledge (one
  ``hclk`` edge and four ``core_clk`` edges, 7.5 ns) before the ``hclk`` side
  leaves reset, so that no stale acknowledge meets a new request,
* the root clock gates, which ``wake`` opens no later than the slice's
  ``rst_n`` falls.

The longest of these is about seven ``core_clk`` cycles, so 16 leave a wide
margin, and 8 ``hclk`` cycles cover the core side's copy of ``hresetn`` with the
same margin. The slice's root gate is open throughout, because the slice port holds
``wake`` high from reset until ``init_done``, so an idle slice is reset as well
as a busy one.


Clocking and power
------------------

``core_clk`` enters on the west edge at the spine and ``hclk`` on the north edge
with the AHB pins. The top's ``core_clk`` tree is a trunk along the spine with
one tap per slice clock pin, balanced against the slices' insertion delay as
given by their timing views. The ``hclk`` tree is small and local to the
register block at the spine centre.

Inside the slice the root clock gate ``u_root_gate`` sits at the clock pin, with
enable ``wake | busy | test_mode`` and test enable ``scan_en``. The slice port
raises ``wake`` one cycle before a NACK, window update or configuration write
reaches the slice, and holds it high from reset until ``init_done``. The gate
sits beside the ``wake`` pin, and the ``wake`` flop is clocked from the slice's
own clock tap rather than from the top's leaf level. The enable path then keeps
the full period less the wire. Launched from the top's leaf level against a gate
at the slice clock pin, it would lose the slice's insertion delay, between about
50 and 270 ps. ``busy`` is launched inside the slice, so its path to the gate
does lose the insertion delay, which its few levels of OR logic can afford.

Leaf gates are inferred by synthesis. The SRAM clock pins are kept off the tree
builder while the tree is built. Each SRAM then gets a clock buffer of its own
beside its clock pins, driven from the net one level above the leaf nearest to
it, so that it is clocked about as the flops are. Hung straight on the leaf
nets, the SRAMs were clocked up to 800 ps late and hold repair stopped at its
limit of 3,933 buffers (run slice_route_01). The flop-driven macro inputs need
hold buffers at FF, which sit in the macro channels, 1,100 of them at the tree
on the routed slice (run slice_route_10). The slice's tree has a latency of
216 ps and a skew of 26.6 ps at SS (run slice_signoff_02). The constraints set
no slew limit on clock paths, so no slew measurement of the project's own is
needed.

Clock tree as built
~~~~~~~~~~~~~~~~~~~

The top's ``core_clk`` registers form one tree, and the eight ``wake`` flops
stand apart from it at their slices' taps. Sign-off counts the skew over every
register of the level, the wake flops included, which gives about 205 ps at SS.
That figure measures how early the wake flops are clocked, as planned, and not
the tree's skew. The table gives both apart, from ``scripts/clock_figures.tcl``
(``make figures``) on the routed netlist and the flow's parasitics of run
final_5248c3b (commit 5248c3b, release 1.2's top before the ECO), each register at
the middle of its early and late arrival with 5% on-chip variation.

============================================== ===================== =====================
group                                          SS                    FF
============================================== ===================== =====================
``core_clk`` registers of the top (6,991)      412.0 to 447.9 ps     237.9 to 262.6 ps
mean arrival                                   431.5 ps              248.8 ps
skew                                           35.9 ps               24.8 ps
``wake`` flops (8)                             246.4 to 265.4 ps     150.2 to 168.9 ps
``wake`` flops against the mean                175.2 ps earlier      91.3 ps earlier
                                               (166.1 to 185.1)      (79.9 to 98.6)
skew of all 6,999 together                     201.5 ps              112.4 ps
slice clock pins (8)                           246.4 to 265.4 ps     150.2 to 169.0 ps
``hclk`` registers (73), skew                  180.0 to 184.6 ps,    89.3 to 92.0 ps,
                                               4.6 ps                2.7 ps
============================================== ===================== =====================

A slice's own tree adds 167.9 ps at SS and 99.9 ps at FF to its clock pin (run
final_5248c3b; 209.8 ps and 114.1 ps in release 1.0, whose slice tree aimed at a
sharper slew), so the slices' registers are clocked 7.3 ps before the top's mean
at SS and 8.6 ps after it at FF.

The 900 MHz grade's trees are built by the same scripts. The table gives
sign-off's figures of both levels for the grade (run final_900_881de8e) and for the
part (run final_5248c3b). Latency and skew are sign-off's figures at SS, the
top's skew with the wake flops among its registers, and slew is the largest at a
register's clock pin at TT.

===================================== ======================= =======================
figure                                800 MHz, final_5248c3b  900 MHz, final_900_881de8e
===================================== ======================= =======================
slice latency at SS                   167.9 ps                168.6 ps
slice skew at SS                      28.8 ps                 25.5 ps
slice slew at register pins, TT       52.6 ps                 43.5 ps
top latency at SS                     435.9 ps                452.7 ps
top skew at SS, wake flops included   205.4 ps                204.3 ps
top slew at register pins, TT         25.4 ps                 24.8 ps
===================================== ======================= =======================

By ``make figures-900`` the grade's top registers are clocked 428.0 to 455.5 ps
at SS (skew 27.4 ps) and 242.4 to 263.9 ps at FF (skew 21.5 ps), and its wake
flops 177.4 ps before their mean at SS and 93.9 ps at FF (run final_900_881de8e).

Idle power
~~~~~~~~~~

Idle means no NACKs, no window updates and a quiet register port. Every slice's
root gate is then closed, and idle standard-cell power is the top trunk up to
the slice clock pins, the top's own flops behind their leaf gates, leakage and
the ``hclk`` domain. The limit is 15% of the full-load standard-cell power of the
sustained workload, with the clock tree counted. The design estimate is about 6%.
Both figures come from the project's power script on the final netlists and the
parasitics extracted from both levels, with the activity of the ``idle`` and
``workload`` runs, at the typical corner. The power of the virus is sign-off's,
which counts each slice with the power of its own run. Every figure below rests
on the register file's typical-only view and is an estimate.

Release 1.2's figures are those of its layout, the ECO of release 1.1's change on
release 1.2's routed top, in run final_5248c3b (commit 5248c3b); release 1.0's
come from run release_1_0_03 (commit 607da5b). Release 1.3's are the 900 MHz
grade's, with the activity of its runs at 1.111 ns, in run final_900_881de8e
(``make signoff-900`` and ``make check-power-900`` on the same build), and the
whole block's virus power in run final_900_881de8e. The power check sets no
bound on the grade's figures in milliwatts, and the grade's limit is the share
of 15%.

=================================================== ========== ========== ============= =====================
figure                                              1.0        1.2        1.3, 900 MHz  own check or run
=================================================== ========== ========== ============= =====================
full load, sustained workload, standard cells       71.7 mW    67.4 mW    78.4 mW       ``check-power``
idle, standard cells                                3.74 mW    3.59 mW    4.13 mW       as above
idle against full load, standard cells (limit 15%)  5.21%      5.32%      5.28%         as above
full load with the register files                   497.6 mW   493.5 mW   555.6 mW      as above
idle with the register files                        16.1 mW    16.0 mW    16.5 mW       as above
power virus, whole block                            467.6 mW   465.15 mW  508.71 mW     sign-off
power virus, one slice                              57.15 mW   57.00 mW   62.26 mW      sign-off
=================================================== ========== ========== ============= =====================

The virus figure of the whole block counts the top's own cells and each slice
at the power of its own run, which for release 1.3 is the top's own 10.63 mW
and eight slices at 62.26 mW. Run signoff_dry_01 gave 483.2 mW, when each slice
counted with 59.06 mW from a bench without the review cases. By group of cells
(``check-power``), release 1.2's full load is 13.1 mW at the top (clock tree
2.58, registers 3.73, clock gates 0.51, logic 3.22, buffers 3.06) and 54.3 mW in
the eight slices (clock tree 14.66, registers 17.38, clock gates 1.96, logic
13.07, buffers 7.27), against 15.2 and 56.5 mW in release 1.0. The 900 MHz
grade's full load is 15.3 mW at the top and 63.0 mW in the eight slices
(run final_900_881de8e).

Release 1.4 (run final_r14_4cd10c1) adds the spare cells, which draw leakage
alone, under 0.1 uW at either level. On its base layers the full load is
67.9 mW (13.0 mW at the top, 54.9 mW in the eight slices) and idle 3.59 mW
(5.28%), 493.9 and 16.0 mW with the register files; the virus draws 465.46 mW,
each slice 57.05 mW. Both ECO layouts give the same full load and idle within
0.01 mW (5.29%).

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Slices have M1 and M2 rails and M5 and M6 straps. The M5 straps cross the macros
to reach their M4 supply pins, and the slice's supply pins are on M6. The top
has M7 straps, which drop onto the slices' M6 pins, and M8 and M9 over the whole
die, with its own M1, M2, M5 and M6 in the spine and the channels.

===== ================== ================== ==========================================
level layer              width, spacing     pitch
===== ================== ================== ==========================================
slice M1, M2 rails       0.018 um           every row
slice M5 strap pairs     0.12 um, 0.072 um  one sixth of a macro pair (a fifth up to
                                            release 1.3), clear of the macro pin edges
slice M6 strap pairs     0.288 um, 0.096 um 5.4 um
top   M5 strap pairs     0.12 um, 0.072 um  4.32 um
top   M6 strap pairs     0.288 um, 0.096 um 8.64 um
top   M7, outside slices 0.544 um           10.8 um
top   M7, over slices    0.544 um, 0.536 um 2.16 um, a VSS and a VDD strap 0.54 um
                                            either side of the slice's centre line
top   M8 strap pairs     2.0 um, 1.0 um     6 um
top   M9 strap pairs     2.0 um, 1.0 um     6 um
===== ================== ================== ==========================================

Release 1.4 gives the slice six M5 strap pairs to each pair of register-file
columns, where there were five. With five, the first slice with spare cells
dropped 0.303% on VSS at the scheduler at 1x the virus, over its share of 0.3%
(run final_r14_9cfe8d3); with six it dropped 0.180% on VDD and 0.178% on VSS
(run final_r14_4cd10c1). The slice's M6 pins and the top's grid are unchanged.

VDD and VSS bumps stand in a checkerboard on a 50 um pitch, centred on the die,
12 x 5 of them on 602.64 x 229.5 um, 30 for each rail (run top_place_01). Bumps
of one rail are about 71 um apart. Each bump is given to sign-off as source
points every 2 um along each M9 strap of its rail under its 16 um pad, rather
than one point. A pad covers two or three straps of its rail, so a bump has 14
or 21 points and each rail 560.

M8 and M9 are as wide as the kit's M8.W.5 and M9.W.5 allow, with the 1.0 um
spacing that the kit gives wide metal, in place of a widening at the bumps. The
dense M7 over the slices follows from how the drop analysis takes a hardened
block's current, at the middle of each of its supply pins. With straps every
10.8 um, that current ran up to 6 um along the slice's 0.288 um M6 pins, and
the top dropped 5.86% (run acrux_rsb_signoff_01 records the steps).

The limit is 3% per rail at 1.25 times the power virus. Static drop is linear in
current, so this is 2.4% at the virus's own power, which is the run that
sign-off makes. It is shared between the levels, whose drops add:

========== ======= ==========================================================
level      share   basis
========== ======= ==========================================================
top        2.1%    bump sources on M9, M7 to M9 straps, about 4.2 W/mm2 at
                   1.25 times the virus (estimate)
slice      0.3%    own grid fed over its whole area from the top's M7, about
                   0.2% expected (estimate)
========== ======= ==========================================================

In that run the sign-off configuration adds 1.2 mW to each SRAM on top of the
power of its own view, which is 3.16 mW on the virus. Each SRAM therefore counts
4.36 mW, or 5.44 mW at 1.25 times, above the requirement's 1.5 mW, so the drop
figures are pessimistic. The 96 macros are 418 mW of the block's 465.46 mW
(run macro_power_r14). Hot spots are expected over the macro rows and under
clustered clock buffers. They are cleared by added straps and vias and by
spreading clock buffers, and the IR maps from before and after are kept. The
slice drops 0.185% (run slice_ir_01) and the top 1.75% on its worse rail, which
the own check scales to 2.42% at 1.25 times for both levels together (run
top_signoff_01). These figures rest on the SRAMs' typical-only model and are
estimates.

The table gives each level's drop at the virus's own power, each against its
share, and the own check's sum at 1.25 times, for the part and for the 900 MHz
grade. The grade's virus runs at 1.111 ns, where each SRAM's view gives
3.53 mW. With the added 1.2 mW each SRAM counts 4.73 mW, or 5.91 mW at 1.25
times, and the 96 macros are 454 mW of the block's 508.71 mW (run
macro_power_900). The grade's top drop is sign-off's in run final_900_881de8e,
which counts each slice at the power of its own run, and is 10.6 mV on VDD and
12.8 mV on VSS. The own check check-ir sums both levels at 1.25 times to 2.14%
on VDD and 2.53% on VSS (``make check-ir-900``). Every figure rests on the SRAMs'
typical-only model and is an estimate.

============================== ============ ========================= ====================================
drop, VDD and VSS              limit        800 MHz, final_5248c3b    900 MHz
============================== ============ ========================= ====================================
slice at 1x                    0.3%         0.199%, 0.202%            0.194%, 0.194% (final_900_881de8e)
top at 1x                      2.1%         1.39%, 1.68%              1.51%, 1.83% (final_900_881de8e)
both levels at 1.25 times      3%           1.98%, 2.35%              2.14%, 2.53% (final_900_881de8e)
============================== ============ ========================= ====================================


Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice's pins are on its south edge, which faces the spine. The ten loop
macros (two state, eight bitmap) stand in one row along the north edge, far from
the pins, in five facing pairs whose pins face each other across a channel. The
two entry macros form a further facing pair, flush with the east edge midway up
the logic band, beside the scheduler and the fetch pins. Logic fills the band
between the macro row and the pin edge.

The row sets the width. A macro is 8.36 x 33.6 um with all its pins on one long
edge in M4, and it takes 8.37 um in whole sites. A pair with a 9.72 um channel is
26.46 um wide, and five pairs with 0.27 um between their backs, which keeps the
macros' wide obstructions apart, are 133.38 um. With a margin of four rows
(1.08 um) on each side the slice is 135.54 um wide.

The utilization sets the height. The floorplan script takes the cell area of the
synthesized netlist and the macros' area from their LEF, and sets the core
height in whole rows so that they fill 54% of the core. With 32 queues synthesis
gives 3,108 um2 of cells (run slice_place_03) and the twelve macros cover
3,371 um2, so the core needs about 11,998 um2. Over 133.38 um that is 89.95 um,
which rounds up to 334 rows (90.18 um), and with the margins the slice is
135.54 x 92.34 um at 53.9%. Scan insertion and placement buffering bring it to
58.4% (run slice_place_03), and the routed slice has 24,409 cells, taps and fill
aside, at 59.9% (run slice_route_10). The plan's estimate had been about
135 x 85 um, for 24,000 cells of about 0.11 um2 each.

============================= ===============================================
item                          size
============================= ===============================================
macro                         8.36 x 33.6 um (8.37 um in whole sites), pins on
                              one long edge, M4
channel in a facing pair      9.72 um
gap between pair backs        0.27 um
halo around macros            1.08 um
macro row                     five pairs, 133.38 um wide, 33.6 um high
logic band                    about 55 um high, entry pair inside
core                          133.38 x 90.18 um
outline                       135.54 x 92.34 um at 53.9% (run slice_place_03)
============================= ===============================================

The state pair stands in the middle of the row, with two bank pairs on each
side, to keep the path from the state read to the bitmap write enable short.
The forward records lie in the band below the row.

The channels give pin access and hold the hold buffers, and little else. A soft
blockage keeps placed logic out of each channel and lets repair put buffers
there. A pair has about 160 flop-fed macro inputs. At one to five buffers per pin
and about 0.06 um2 per buffer, they take between 10 and 50 um2 of the channel's
327 um2, at most about 15%. The routed slice has 1,100 hold buffers from the
clock tree step in all (run slice_route_10). A merge unit per bank would have
added about 56 um2 per bank and filled a 6 um channel to between 62 and 85%
before routing, which is why the forward records stay in the band.

Top outline
~~~~~~~~~~~

The top is a rectangle with the slices in two rows of four, ``u_slice0`` to
``u_slice3`` north from west to east and ``u_slice4`` to ``u_slice7`` south.
The north row is placed as drawn and the south row mirrored about the x axis, so
that every slice's pin edge faces the spine.

The top's floorplan hooks derive the outline from the slice's LEF and the top's
cell area, as the run record of the first top placement (run top_place_01)
shows. Each slice column starts on the next multiple of 0.432 um (eight sites
and nine M5 tracks) after a 15 um margin or a 10 um channel, so the slices keep
their M5 pins on the top's tracks. The spine is the larger of 40 um, set by its
wiring, and the top's cell area at 50%, in whole pairs of rows. The wiring
binds, since the top's 5,609 um2 of placed cells fill 23% of the spine. The die
is symmetric about the spine.

======================= ==============================================================
item                    size
======================= ==============================================================
slice                   135.54 x 92.34 um
slice columns           x = 15.12, 160.704, 306.288, 451.872 um
channel between slices  10.044 um, at most 12 um
spine                   40.5 um (150 rows) high, full width
width                   15.12 + 4 x 135.54 + 3 x 10.044 + 15.228 = 602.64 um
height                  2.16 + 92.34 + 40.5 + 92.34 + 2.16 = 229.5 um
bumps                   12 x 5 on a 50 um pitch, 30 VDD and 30 VSS
======================= ==============================================================

The spine is sized by its wiring. At its busiest point it carries three NACK
words and two window words with their per-slice valids (about 230 signals), the
credit returns and configuration bus (about 30), the counter read path (about
20) and the fetch buses of the four western slices on their way east (about 150),
about 430 signals in all. They take about half of the 843 M4 tracks of the
40.5 um spine, which leaves M2 and M6 for the spine's own cells and the repeaters.
The longest spine wires, about 500 um, take about 350 ps with repeaters and fit
in one cycle between flops.

NACK and window pins are on the west edge and the fetch pins on the east edge,
centred on the spine. The AHB-Lite pins, ``hclk``, ``hresetn`` and the test pins
are on the north edge above the central channel, whose wiring runs down to the
register block. Signals route on M1 to M7 at the top and M1 to M6 in the slices.
M8 and M9 carry power only.


Size
----

The figures here come from the routed layouts of run final_5248c3b (commit 5248c3b),
the clean ``make signoff`` of release 1.2; release 1.0's (run release_1_0_03,
commit 607da5b) stand beside them. ``make figures``
counts them with ``scripts/cell_counts.py`` from the two routed DEFs and names
the files it read. Placed cells leave out the hard blocks (slices and register
files), the tap cells and the fill. Registers carry their module path, and every
other cell that synthesis made is counted with the unit of the nearest register
that it feeds, or of the nearest one that feeds it.

Cells of the top
~~~~~~~~~~~~~~~~

Synthesis of the frozen RTL gives the top 24,466 cells, 7,072 of them
registers, against the 16,000 of the first plan. The FIFOs that the credit loop
and the sustained workload need take three quarters of them.

================= ================================================== ========= ===== ======
unit              part                                               registers gates  cells
================= ================================================== ========= ===== ======
rsb_slice_port x8 NACK FIFOs, 10 entries of 41 bits, three writes        3,384   480 11,170
rsb_slice_port x8 window FIFOs, 4 entries of 34 bits, two writes         1,152   160  3,987
rsb_slice_port x8 event counters, three of 16 bits                         384     0  1,901
rsb_slice_port x8 configuration register, credit return, wake, reset       144    15    361
rsb_ingress       lane FIFOs, 2 entries of 44 bits each                    285    42    805
rsb_ingress       shared window FIFO, 4 entries of 37 bits                 154    24    778
rsb_ingress       credit counters                                           56     0    224
rsb_ingress       steering registers and slice decode                      231    28    624
rsb_fetch_merge   landing buffers, 2 entries of 37 bits per slice          632    96  1,509
rsb_fetch_merge   round-robin pick, port and skid registers                254    36  1,405
rsb_regs          class weights                                            256     0    904
rsb_regs          AHB-Lite slave, crossing, read snapshot                  135    17    789
rsb_reset         synchronizers, and one tie cell                            5     0      9
total                                                                    7,072   898 24,466
================= ================================================== ========= ===== ======

The FIFOs store 5,372 bits (3,280 in the slice NACK FIFOs, 1,088 in the slice
window FIFOs, 592 in the landing buffers, 264 in the lane FIFOs and 148 in the
shared window FIFO) at about 3.4 cells a bit, for the register, the write
select of up to three writers, the read multiplexer and a share of a leaf clock
gate. That is 18,249 cells, and the counters, the register block, the pick, the
steering and the slice ports' control add 6,217. The top is therefore planned
at about 24,500 synthesized cells. Each further NACK credit a slice costs 328
registers, about 1,100 cells.

The routed top holds 31,238 placed cells, 1.28 times its synthesized count
(42,832 and 1.75 times in release 1.0). The flow adds hold buffers, repair
buffers, the clock tree, port buffers and ties.

==================== ======== ======== ==========================================
kind                 1.0      1.2      note
==================== ======== ======== ==========================================
registers             7,072    7,072
leaf clock gates        898      898   inferred by synthesis
logic from synthesis 16,346   16,770   after resizing and the repair's remapping
hold buffers          3,606    2,071   1,399 of them on scan links in 1.2
repair buffers       13,375    2,830   for slew, load and setup
clock tree            1,211    1,200   one buffer per gated clock net, trunk, taps
port buffers            243      379   with synthesis's buffers of constant outputs
ties                     81       18
placed cells         42,832   31,238
tap cells             2,092    2,092
fill and decap       81,790   80,618
==================== ======== ======== ==========================================

Most of release 1.0's repair buffers were the router's cure against crosstalk on
nets into and over the slices, which no limit asks for and which release 1.2
turns off (run record Release 1.2 diagnosis). Release 1.2 also places both levels
without timing drive, which kept buffers of the placer's own repair, and repairs
the top's setup to 50 ps.

Cells of the whole block
~~~~~~~~~~~~~~~~~~~~~~~~

The slice synthesizes to 21,065 cells and places with 23,597 (24,474 in release
1.0), below its planned 24,000. Its flow adds 1,400 hold buffers, 835 repair
buffers, 173 clock buffers, 148 port buffers and 206 ties. Its clock tree aims at
a slew of 80 ps at SS, inside sign-off's 60 ps at TT as measured (52.6 ps), where
release 1.0's aimed at 37.5 ps and took 251 buffers.

============================= ======== ======== =========================================
count                         slice    top      whole block (eight slices and the top)
============================= ======== ======== =========================================
synthesized cells             21,065   24,466   192,986
placed cells                  23,597   31,238   220,014 (238,624 in release 1.0)
placed cells and taps         26,019   33,330   241,482
placed cells, taps and fill   56,215   113,948  563,668
register files                12                96
============================= ======== ======== =========================================

The whole block places 220,014 cells, 5.8% above the first estimate of about
208,000. The slices are below their plan, and the difference is the top's,
whose FIFOs double its synthesized size.

The 900 MHz grade is synthesized against its own clock. Its slice synthesizes to
20,477 cells, 588 fewer than the part's, and its top to 24,505 cells, against
24,806 for release 1.2's top by the same count. The table gives the placed cells
of both grades, counted as above by ``make figures`` and ``make figures-900``
(runs final_5248c3b and final_900_881de8e).

============================= ======================= =======================
placed cells                  800 MHz, final_5248c3b  900 MHz, final_900_881de8e
============================= ======================= =======================
slice                         23,597                  23,337
top                           31,238                  33,044
whole block                   220,014                 219,740
============================= ======================= =======================

The grade's top places 1,806 cells more than the part's, with more hold and
repair buffers (3,299 and 4,129 against 2,071 and 2,830) and less logic (16,084
cells against 16,770), while its slice places 260 fewer. The whole block places 219,740 cells, 5.6% above the first estimate
of about 208,000.

Release 1.4 adds the spare cells, which ``make figures`` counts apart (run
final_r14_4cd10c1). Its slice places 23,876 cells, 330 of them spares, and its top
places 32,058, 555 of them spares; both shares lie between 1% and 2% (1.38% and 1.73%). The whole
block places 223,066 cells, 219,871 without the spares, 5.7% above the first estimate of about 208,000.
Without its spares the slice places 51 fewer cells than in release 1.2, and the top 265 more.

============================= ============ ============ ============================
placed cells                  slice        top          whole block
============================= ============ ============ ============================
release 1.2                   23,597       31,238       220,014
release 1.4, spares included  23,876       32,058       223,066
spares                        330          555          3,195
release 1.4, without spares   23,546       31,503       219,871
============================= ============ ============ ============================


Spare cells
-----------

From release 1.4 both levels carry spare cells in their base layers, so that a
later fix can be made in the metal layers alone. The cells come in modules of 15,
each with its own tie cells. A module holds the gate types that the levels' logic
uses most, in the forms a metal fix builds from, and one flop of each kind.

======================= ====== =====================================================
cell                    count  use
======================= ====== =====================================================
INVx1                   2      inversion, and the flop's true output from QN
NAND2x1, NOR2x1         2, 2   any small function
AOI22x1, OAI22x1        1, 1   two-level and-or functions, the form of most of the
                               logic (AO32, AO332 and OA332 lead both netlists)
AO22x1                  1      a two-input multiplexer with an inverter, since the
                               kit has none
XOR2x1                  1      compares and parity
BUFx2                   1      a repeater on a long fix
DFFHQNx1                1      a flop without reset; the design resets its flops
                               through their data logic, so with a gate in front it
                               also serves a flop with reset
DFFASRHQNx1             1      a flop with asynchronous set and reset
TIELOx1, TIEHIx1        1, 1   the module's ties
======================= ====== =====================================================

Every cell is RVT, the lowest-leakage threshold that the logic uses. Every input
is tied through the module's own tie cells, low but for the set of the
asynchronous flop, whose reset is held, so no spare switches and the held flop
has a known output. Outputs stay open. The flops' clocks are tied low, so no
spare joins a scan chain or a clock tree. The gates, tie cells and tie nets are
dont_touch from their insertion, the flops from the clock tree on, since the tree
builder stops on a dont_touch flop.

The modules are placed by ``flow/spares.tcl`` right after global placement, on a
regular grid over the rows, and on a denser one over the units where fixes are
likeliest: at the top the register block and the fetch merge, in the slice the
NACK pipeline, whose S1 and S2 stages it holds, and the scheduler. A dense unit's
area is where the tenth to the ninetieth percentile of its cells lie after global
placement. Detailed placement then legalizes the modules beside the logic.

The pitch follows from how far a fix may wire within the slack of the paths it
mends. At SS an x1 spare gate takes about 25 ps at light load, and an x1 driver
adds 1.12 ps for each micrometre of wire (6.5 ps/fF on 0.173 fF/um). A grid of
pitch p keeps every place within a Manhattan distance p of a module, so a fix
through one spare costs at most 25 + 2.24 p ps, and with the 25 ps guard band that
flat timing keeps for ECOs it fits an endpoint whose setup slack is at least
50 + 2.24 p ps. ``make spare-reach`` gives the table from the final layouts' flat
timing at SS. On release 1.2's layouts (run final_800_4f60654) it read:

====== ================ ======== ========== ========= ======== ===============
level  grid over        pitch    slack      endpoints covered  worst endpoint
                        (um)     needed
====== ================ ======== ========== ========= ======== ===============
slice  all rows         24       104 ps     54,904    98.7%    50.5 ps
slice  NACK pipeline    10       72 ps      1,808     100%     96.8 ps
slice  scheduler        10       72 ps      7,352     100%     80.4 ps
top    all rows         40       140 ps     8,160     99.7%    122.6 ps
top    register block   9        70 ps      400       100%     316.6 ps
top    fetch merge      10       72 ps      886       100%     122.6 ps
====== ================ ======== ========== ========= ======== ===============

The slice's endpoints are counted in all eight slices. The 1.3% of them that the
coarse grid leaves uncovered lie outside the dense units, mostly in the fetch
buffer and the free list; a fix there needs a closer module or a spare on the
path's slack alone. The channels between the slice's register-file columns and
between the top's slice columns hold few cells and no module, so a place there
can lie farther from a module than the pitch.

A dense unit's area can be widened by a margin. The register block's region is
6 um wide and first held two modules: release 1.4's register change then needed
57 spares, reached modules up to 60 um away and missed setup by 529 ps through
ten spare stages in a row. Its grid now has a pitch of 9 um and reaches 10 um
beyond its cells, and the top's coarse grid went from 32 to 40 um to stay within
the share. The pitches hold each level between 1% and 2% of its placed cells, as
the plan asks: 22 modules (330 cells) in the slice and 37 modules (555 cells) at
the top, 14 of them about the register block, in release 1.4's placed layouts.
Section Size gives the counts of the signed layouts, spares apart.

The checks know the spares by name (prefix ``spare_``). The floorplan check
holds every module to its cells, ties and open outputs, and fails on an untied
input (``make slice-spare-fault`` shows it, in continuous integration). The
placed-layout checks of both levels leave the spare flops' unclocked pins out,
the scan checks count no spare on a chain, the power check gives the spares a
group of their own, and ``make figures`` counts them apart.


Test
----

Both levels are fully scanned, and every flop is a scan flop. Clock gates take
``scan_en`` on their test enable. Shift runs at 100 MHz on both clocks.

========= ====== ========================================================================
level     chains content
========= ====== ========================================================================
slice     8      the slice's flops, balanced, 577 or 578 flops each (run slice_place_03)
top       17     chains 0 to 15 each link four slice chains, wrapped in 437 to 440 of the
                 top's ``core_clk`` flops, chain 16 holds the 73 ``hclk`` flops (run
                 top_signoff_02)
========= ====== ========================================================================

No chain changes clock, and no chain ends on the first stage of a synchronizer.
No chain starts or ends on a ``wake`` flop either, since those are clocked at
their slice's tap, about 220 ps ahead of the top's registers at SS, and a scan
port's register must keep the top's clock skew. The chains are stitched by
location after global placement, and no scan port reaches a slice pin directly.

In the functional constraints sign-off holds ``scan_en`` low. The flow leaves
it free with the whole cycle as its budget, so that its nets are buffered for
slew and the shift paths get hold repair.


Constraints
-----------

Constraints are written per level and mode, arranged by clock and interface. The
top and the slice each have a ``func`` and a ``shift`` mode.

====== ============================================================================================
mode   settings
====== ============================================================================================
func   ``core_clk`` 1.25 ns (1.111 ns in the 900 MHz grade), ``hclk`` 2.5 ns, setup uncertainty
       37 ps, hold uncertainty 8 ps, ``scan_en`` and ``test_mode`` held at 0, port budgets below
shift  both clocks 10 ns, ``scan_en`` and ``test_mode`` held at 1, top ports 2.0 ns each way,
       slice ports half the period on each side
====== ============================================================================================

On-chip variation is 5% on cells and nets, early and late. The SRAM has a
typical view only, so its cells take 10% at every corner. Setup is checked at
SS, 0.63 V, 100 C, and hold also at FF.

The only timing exceptions are these, each with its reason next to it in the
constraints:

* Paths between ``hclk`` and ``core_clk`` are bounded by a maximum delay of
  1.25 ns (1.111 ns in the 900 MHz grade) ignoring clock latency, and their
  hold is not checked. Each ends at a synchronizer or at a register that loads
  only after a synchronized handshake.
* ``core_rst_n`` reaches only its synchronizer in ``func``. It is bounded to one
  core cycle, and its hold is not checked.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers. Drivers are
``BUFx2_ASAP7_75t_R`` and loads 5 fF. A budget stated for one direction holds
for the lane's other direction too, because the far end is the same distance
away.

================== ========= ============== ============== ==============================================
interface          clock     budget (func)  900 MHz grade  note
================== ========= ============== ============== ==============================================
NACK lanes         core_clk  625 ps         625 ps         receive parser across the die
window lanes       core_clk  500 ps         500 ps
fetch ports        core_clk  560 ps         560 ps
AHB-Lite, hresetn  hclk      1.0 ns         1.0 ns
scan, chains 0-15  core_clk  625 ps         625 ps         also ``scan_en`` and ``test_mode``
scan, chain 16     hclk      1.0 ns         1.0 ns
slice ports        core_clk  625 ps         555.5 ps       half the period on each side of the boundary
================== ========= ============== ============== ==============================================


Verification
------------

The interface specification and a reference model in SystemVerilog come before
the RTL. The model applies the rules of the interface specification per
transaction, and the self-checking top-level testbench compares every fetch,
counter and register read against it, accepting either outcome wherever the
interface specification leaves the order free. The testbench is written from
the specification by an engineer other than the RTL's author. The slice is
tested where it stands, inside the top.

Testbench runs
~~~~~~~~~~~~~~

Each run is selected by ``+test=NAME``, and the testbench has these twelve.

=============== ===========================================================================================
run             what it does and checks
=============== ===========================================================================================
random          random NACKs with duplicates and PSNs below and beyond the window, window updates on
                other connections, random weights, random backpressure on each fetch port and ports
                held not ready, per-port order, a port held not ready never stopping the others
dup_stale       one PSN on three lanes in one cycle and twice on one lane, again after its fetch,
                across the 24-bit wrap and at the window's edges, closed and never opened connections,
                an ACK that clears the bit of a queued PSN so that the PSN 256 on is queued, and a
                SENT that moves ``nxt`` back
reopen          close and reopen with nodes queued behind a fetch stall, five opens while older nodes
                of the connection stay queued, opens timed against NACKs and dequeue clears in flight
exhaust         fetch ports held not ready until every slice's nodes run out, window updates still
                flowing, then released, with each accepted NACK checked to give exactly one outcome
bank_stream     a NACK stream to one bank against dequeue clears of other rows of that bank, then a
                new NACK for every cleared bit, and a duplicate at every distance from 1 to 24 cycles
                from its first NACK, so that duplicates meet the clear of their own PSN
idle            single NACKs into the idle block on every lane for every slice (``FIGURE
                nack_latency_cycles``, limit 13), a lone outside NACK, a lone duplicate of a bit left
                set with no node, then a long idle with a quiet register port, the activity for idle
                power
ahb             register map, reset values, sizes, errors, wait states, pipelined transfers, weights
                (0 included) while queues are backed up, a disabled slice, two window updates of one
                connection on both lanes with the window FIFO backed up, counters read while counting
reset_core      core reset alone at its minimum length, in mid-traffic, with every slice idle and with
                one slice idle, in each cycle of a register write crossing, and words offered in the
                first cycle after
reset_ahb       AHB reset alone at its minimum length, in mid-traffic, in each cycle of a register
                write and read crossing, and accesses in each cycle around the release
reset_both      both resets together at their minimum length from the power-up state with traffic,
                overlapping in both orders, and in each cycle of a register write crossing
workload        the sustained workload, which prints ``FIGURE nack_gfps`` (at least 2.38) and gives the
                activity for full-load power
virus           every macro, queue and fetch port busy in all eight slices, with counter reads, the
                activity for IR drop
=============== ===========================================================================================

All twelve runs pass on the RTL. The ``workload`` run measures 2.400 G NACKs/s and
the ``idle`` run a latency of 13 cycles. On the netlists the runs have not been
made by sign-off yet, because its build of the testbench fails in the simulator's
code generation, which the sign-off pending list records as a fault of the
command.

Protocol models
~~~~~~~~~~~~~~~

The replay rules are model-checked in two small Murphi models, run by rumur
through ``make model`` outside continuous integration. One models the messages
(NACK, window update, dequeue and fetch) for one connection with a window of
four PSNs and two lanes. The other models the slice pipeline cycle by cycle, with
its state, bitmap and queue tables and only the forwarding and stalls stated
here. They check that a pending PSN has exactly one queued node, that no fetch
leaves for a PSN outside the window at its check, that order is kept and that
nothing deadlocks. Each counterexample becomes a testbench case. What each model
leaves out to stay within five minutes is stated with its results in the
document Protocol models.

Both models pass with the rules as decided, and each fault of the plan that a
rule fixes is found again when that rule is switched off, with one exception.
The lost clear of DR-3 is not reachable at the pipeline model's size, since no
state with two pending clears arises there, so it is covered by the
``bank_stream`` run and by the rule of the RTL that a clear never waits. The
models also found that the dequeue check needs the state writes forwarded into
it (DR-20 of the Acrux-RSB design review). The pipeline model forwards the
writes of D2's cycle and of the check's own cycle. The RTL forwards only the
write sampled at D3's read edge, so an update written at the edge of the check
is concurrent with it, and the interface specification leaves that outcome
free. The models assume that no node waits while its connection advances by
``2^24 - 256`` PSNs, and the interface specification states that bound.

Own scripts
~~~~~~~~~~~

Sign-off runs the testbench on RTL and netlists, equivalence, timing, the
physical checks and static IR drop at both levels. The project's own scripts
cover the rest:

* a scan shift simulation through every chain of both levels,
* a short four-state reset simulation in which no control output is unknown
  after reset,
* the SLVT share of each level and of the whole block,
* idle and full-load power from the runs' activity on the final netlist,
* the IR drop of both levels added and scaled to 1.25 times the power virus,
* a check in continuous integration that holds the placed design to the
  floorplan and scan targets (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers),
* flat timing of the top with every slice's routed netlist and SPEF at SS and
  FF, the root gates' enable paths included.

They are described, with the bad inputs each was seen to fail on, in the
Acrux-RSB own checks. No clock slew measurement is needed, since the
constraints set no slew limit on clock paths.


Changes since the first review
------------------------------

The design was reviewed a second time after these changes, and the findings are
DR-15 to DR-19 in the Acrux-RSB design review.

* Per-node stale flags replace the two-bit incarnation number. A number carried
  by each node aliases after four opens, however long a node may stay queued.
* Window updates go through the slice's NACK pipeline, one operation per cycle
  in total, instead of a state write of their own. ACK needs a read of the old
  ``una``, and one path keeps NACKs and updates of one connection in order.
* ACK clears the bits of the PSNs it passes, and the dequeue checks the window
  again. A node of an acknowledged PSN could otherwise keep its bit set and block
  the NACK of the PSN 256 on.
* Both window lanes share one ingress FIFO, which the steering empties strictly
  in order, so updates of one connection cannot overtake across lanes.
* The crossing's address, data and snapshot registers have no reset and load
  only while the handshake is idle, so a reset in the middle of a register write
  can neither apply it twice nor mix its address and data.
* Bitmap forwarding carries a write mask, so an OPEN or ACK clear reaches every
  read-modify-write in flight.


Changes made with the RTL
-------------------------

These changes came with the RTL and its runs. None of them changes what is seen
at the ports beyond latency, except the number of queues, which sets the class
field and the weight registers. The finding of the protocol models is DR-20 in
the Acrux-RSB design review. This section has been reviewed by reading it
against the requirements and the other documents, and the cases with their
outcome are entered in the Acrux-RSB design review.

* ``QUEUES`` is 32, the value whose trial synthesis came nearest the planned
  24,000 slice cells (21,077 against 15,845 at 16).
* Bitmap writes use the macro's bit write mask, so a dequeue clear is a masked
  write with no read, and the bank's read data no longer loops back to its
  write pins.
* A dequeue clear is written at a fixed edge two edges after its check and never
  waits. S1 is held for one cycle instead when its bank is needed for another
  row, in place of a clear that waits one cycle behind a NACK.
* The dequeue check takes the state write sampled at its read edge, forwarded
  field by field (DR-20).
* ``nack_ready`` follows an exact count of unreserved free nodes instead of a
  threshold of five, so all ``256 - QUEUES`` nodes can be queued.
* The fetch buffer has four entries behind the output flops instead of two, the
  least that lets the slice pick in every cycle with room for every node in
  flight.
* The top's FIFO depths are set from the credit loop and the workload runs: 2
  per NACK lane, 4 in the shared window FIFO, 10 credits for each slice NACK
  FIFO, 4 for each slice window FIFO and 2 per landing buffer.
* Each SRAM hangs on the slice's register tree through a clock buffer of its own
  instead of on the nearest leaf net.
* The core's copy of ``hresetn`` is registered on ``hclk`` before its
  synchronizer. From the pin, the routed top missed setup by 84.5 ps at SS in
  run ``top_route_04``, because the 1.0 ns bus budget left the wire to the core
  synchronizer 14 ps.
