Acrux-RSB slice microarchitecture
=================================

The slice ``rsb_slice`` takes one NACK or window update per cycle, checks it
against the connection's state and bitmap, queues accepted NACKs in ``QUEUES``
linked-list queues and dequeues one node per cycle towards its fetch port. This
document describes the RTL as built. The rules seen at the block's ports are in
the Acrux-RSB interface specification, and the plan of both levels is in the
Acrux-RSB design specification.

Modules
-------

====================== ==================================================================
module                 function
====================== ==================================================================
``rsb_slice``          root clock gate, weight table, ``init_done``, ``busy``, wiring
``rsb_slice_init``     128-cycle sweep after reset
``rsb_op_lane``        pin capture, two hold slots and the registered ``ready`` of one lane
                       (one instance for NACKs, one for window updates)
``rsb_nack_pipe``      S0 arbitration, S1 to S3, window check, ACK clear mask, forwarding,
                       state read port arbitration
``rsb_state_store``    two state macros ``u_ram0``, ``u_ram1`` with the initialization write
``rsb_bitmap``         eight bank macros ``u_bank0`` to ``u_bank7``, write merge per bank
``rsb_queue_store``    two entry macros ``u_entry0``, ``u_entry1``
``rsb_free_list``      free node vector, next free node, unreserved node count
``rsb_node_table``     local index and stale flag of every node
``rsb_scheduler``      head, tail and count of every queue, weighted round robin, pick,
                       enqueue write
``rsb_dequeue``        D1 to D3, dequeue check, bitmap clear, fetch room
``rsb_fetch_buffer``     four-entry buffer behind the ``fetch_valid`` and ``fetch_data`` flops
====================== ==================================================================

Every slice output is a flop. Every input is captured by a flop before any
logic, except ``wake``, ``test_mode`` and ``scan_en``, which go straight to the
root clock gate, and ``fetch_ready``, which is described under Fetch port.

Operation pipeline
------------------

NACKs and window updates (OPEN, SENT, ACK, CLOSE) share one pipeline that takes
one operation per cycle. Edge ``s`` is the edge at which the slice's lane
accepts the word (``valid`` and ``ready`` both high at the slice pins), which is
also the edge at which the input flop captures it.

====== ======= ===============================================================================
edge   stage   work in the cycle after the edge
====== ======= ===============================================================================
s      S0      input flop, arbitration between the NACK and window lanes, class of a NACK
s+1    S1      state read address (macro ``local[0]``, row ``local[7:1]``) for NACK and ACK,
               bitmap read address (bank ``{psn[7:6], local[0]}``, row ``local[7:1]``) for a NACK
s+2    S2      read data, forwarding, window check, duplicate test, ACK clear mask,
               bitmap and state write data at the macro pins
s+3    S3      bitmap and state writes sampled, event flops, enqueue write data at the
               entry macro pins
s+4            entry write sampled, queue count and tail updated, node can be picked
s+5    D0      earliest pick (entry macro samples the head address)
====== ======= ===============================================================================

At S0 a window update goes first when both lanes hold a word, except that a
NACK that has waited two cycles goes first. A word that is not taken in its
capture cycle moves into one of the lane's two hold slots, and the oldest word
is always the lane's candidate. S0 takes a word only while S1 is empty or
advances. Only S1 can stall, so S2 and S3 never hold an operation for more than
one cycle.

S1 is held for one cycle in two cases. A dequeue read that has already waited a
cycle for the same state macro takes the read port (see Dequeue pipeline). A
dequeue clear in D3 needs one of the operation's bitmap banks for another row
two edges later (see Bitmap writes). Both cases are decided in the cycle before,
from the operation that will be in S1 (the one held there, or the lane word that
S0 takes) and the node that will be in D2 or D3, and the hold is a flop.

State store and window check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The state word holds ``una`` in bits [23:0], ``nxt`` in [47:24] and the open
flag in bit 48. Window updates are masked writes of the fields they change, at
the end of S2. A read sampled at the same edge as a write returns the old word,
so the write is kept in a forward record (connection, field enables, value) for
one cycle. S2 and D3 both take the forwarded fields when the record's
connection matches theirs. Writes at earlier edges are already in the macro.

The window check uses three parallel 24-bit comparisons on the forwarded
fields, ``psn >= una``, ``psn < nxt`` and ``una <= nxt``. The PSN is in the
window when the connection is open and either the window does not wrap and the
first two hold, or the window wraps and one of them holds. There is no
subtractor on this path.

ACK clear mask
~~~~~~~~~~~~~~

The ACK's mask covers bit ``i`` of the 256 when ``i`` lies in
``[old una[7:0], value[7:0])`` taken around the circle, or every bit when
``(value - old una) mod 2^24`` is 256 or more. The range is built from two
256-bit thermometer codes, one of the forwarded old ``una[7:0]`` and one of
``value[7:0]``, each made of 16 upper-nibble and 16 lower-nibble compares. The
distance test needs no subtractor either. The upper 16 bits of ``value`` and of
``value`` less 256 are registered at S1, and the test compares the old
``una[23:8]`` with one of them, chosen by whether ``value[7:0]`` is below
``old una[7:0]``.

Bitmap writes
~~~~~~~~~~~~~

Every bitmap write uses the macro's bit write mask, so no write needs the old
word. A NACK in the window writes its one bit as a set (the write is made for a
duplicate as well, where it changes nothing). OPEN clears the connection's four
words (banks ``{w, local[0]}`` for ``w`` from 0 to 3, one row) with a full
mask, and ACK clears them with its clear mask. A dequeue clear writes one bit.
The only read of the bitmap is the NACK's duplicate test.

The dequeue clear of a node checked in D3 at cycle ``t`` is loaded into the
clear register at the next edge and written at the edge after it. To keep the
bank free for it, S1 is held whenever D3 holds a node whose bank is one of the
S1 operation's banks and whose row differs. The operation that would have
written that bank at the same edge is therefore behind by one cycle, and no
clear ever waits. A clear and an operation on the same word at the same edge
are merged into one write, with the clear applied after the set. While S1 is
held for a clear no new node is picked, so the clears of the nodes already in
flight hold a NACK for at most three cycles in a row. A wait for the state read
port can come just before them, so a NACK is held for at most four cycles in a
row.

A NACK's read at edge ``r`` misses the writes sampled at the same edge, which
are the operation then in S2 and the clear register. Two forward records
describe them, one for the operation (connection, PSN bits [7:0], set, OPEN,
ACK with its old ``una[7:0]``, wrap and distance results) and one for the clear
(connection and PSN bits [7:0]). In S2 the NACK's bit is the macro's bit, with
the operation's clear or set applied and then the dequeue clear. The compares
against the records use registered values only. The bank's write enable does
not depend on the bit, since a NACK in the window writes its set in any case, so
the path from the bank's read data ends at the flops of S3 and of the two event
pulses, after the bit select and three gates. The path from the state macro's
read data through the window check to the bank's write enable and mask is the
longest one behind a macro.

A NACK is a duplicate when it is in the window and its bit is set. It is queued
when it is in the window and its bit is clear. Otherwise it is outside.

Nodes
-----

The free list keeps a 256-bit vector of free nodes. Nodes 0 to ``QUEUES - 1``
start as the empty tails of the queues. The next node to allocate (the
candidate) is held in a register as two one-hot halves (group of sixteen and
node in the group). It stays in the vector until an enqueue allocates it, and
the search for the following candidate leaves it out, so the enqueue only
decides whether the search result is taken. The search finds the lowest node of
every group and the lowest group with a free node in parallel. A node picked at
edge ``p`` returns to the vector and to the count at edge ``p + 2``, and the
search takes it into account from then on.

A counter holds the free nodes that no NACK has reserved. A NACK reserves a node
in the cycle after its capture, and gives it back in the cycle after S2 if it
was dropped. Let ``A`` be the count after this cycle's changes. The registered
``nack_ready`` is high in the next cycle only if ``A`` is at least 1 plus the
current ``nack_ready``. If ``nack_ready`` is high now, one NACK can still be
captured at the next edge and takes a node, and a high ``nack_ready`` in the
next cycle can admit one more at the edge after, which needs a node of its own.
Every NACK from S0 to S3 has reserved its node already. So no NACK reaches S3
without a node, and all ``256 - QUEUES`` nodes can be queued at once.

The lane's own condition is that the words that can be held after this cycle,
plus the one that the current ``ready`` can still admit, fit in one hold slot,
so the two hold slots never overflow. A lane taken every cycle keeps ``ready``
high.

Stale flags
~~~~~~~~~~~

The node table keeps the local index of each node, written at its enqueue, and
a stale flag. An OPEN in S2 compares its connection with all 256 indices and
sets the flag of every match. The same compare marks the NACK in S3 that is
being enqueued, the node in D1 (by the index read from the entry macro), both
wait slots and D3. D1 reads the flag of its node from the table, and each stage
carries it on. A node is never stale for an OPEN that comes after its check.

Queues and scheduler
--------------------

An entry word holds the local index in bits [7:0], the PSN in [31:8] and the
next node in [39:32]. Node ``n`` is in macro ``n[7]`` at row ``n[6:0]``. An
enqueue writes the NACK and the newly allocated node into the queue's tail node
and makes the new node the tail. Each queue has a count and a registered
non-empty flag, both updated at the enqueue and at the pick.

The pick is a weighted round robin that reads only flops. The scheduler keeps
the queue it is visiting and the picks left in the visit. It stays on that queue
while the queue is non-empty and picks are left, and otherwise moves to the
first non-empty queue after it and loads that queue's weight less one (a weight
of 0 counts as 1). A pick is made whenever a queue is non-empty and the dequeue
pipeline has room. When the queue picked in the previous cycle is picked again,
its head is the next node from the entry macro's read data, through one 2-way
mux, because the head register is only updated at the end of D1.

Dequeue pipeline
----------------

====== ======= ===============================================================================
edge   stage   work in the cycle after the edge
====== ======= ===============================================================================
p      D1      entry read data (payload, next node), stale flag read, node released
p+1    D2      node in a wait slot, state read request
p+2    D3      state read data with forwarding, check of stale flag, open flag and window
p+3            ``fetch_valid`` and ``fetch_data`` flops loaded, clear register loaded,
               ``evt_discard`` flop loaded for a discarded node
p+4            bitmap clear written
====== ======= ===============================================================================

The D2 read shares each state macro's read port with S1. When S1 and D2 need the
same macro, S1 goes first, and a D2 read that has waited one cycle goes before
S1. D2 has two wait slots, and a pick is made only if the slots can take every
node in flight even if D2 waits once more.

A node is fetched when it is not stale, its connection is open and its PSN is in
the window. A fetched node clears its bit. Any other node is discarded with no
fetch and no clear.

Fetch port
~~~~~~~~~~

``fetch_valid`` and ``fetch_data`` follow the valid and ready handshake of the
top's landing buffer. A fetch moves at an edge where both ``fetch_valid`` and
``fetch_ready`` are high, and ``fetch_data`` stays unchanged until then.
``fetch_ready`` comes from a flop in the landing buffer, and the slice uses it
directly to load its output flops and advance its buffer's read pointer, so it
has the half period that the slice side of the port is given. A sampled copy would learn of a
transfer one cycle late and offer the same fetch again.

Behind the output flops is a four-entry buffer. A new pick is made only if the
output flops, the buffer, D1, the wait slots and D3 together hold at most four
nodes, so even with ``fetch_ready`` low from then on every node in flight finds
a place. With ``fetch_ready`` high, D1, one wait slot, D3 and the output flops
hold one node each, so the slice picks in every cycle.

Latency
-------

Without contention, a NACK captured at edge ``s`` is picked at edge ``s + 5``,
and ``fetch_valid`` is high at the slice pin from edge ``s + 8``, three edges
after the pick. With the top's path of the design specification (slice pin at
edge 2, capture at edge 3), the pick is at edge 8 and ``fetch_valid`` rises at
edge 11. The duplicate and outside events rise at edge ``s + 3`` and the discard
event at ``p + 3``.

Contention adds cycles in these places: the S0 arbitration, an S1 hold for the
state read port or a dequeue clear, a wait in D2, a full queue of nodes, the
pick order of the weighted round robin and a low ``fetch_ready``.

Events, clock gate and reset
----------------------------

========================= ======================================================================
event                     meaning
========================= ======================================================================
``evt_duplicate``         one cycle high for each NACK in the window whose bit was set
``evt_outside``           one cycle high for each NACK of a closed connection or outside the window
``evt_discard``           one cycle high for each dequeued node that was not fetched
========================= ======================================================================

The root clock gate ``u_root_gate`` takes ``wake | busy | test_mode`` and
``scan_en`` as its test enable. ``busy`` is the OR of flops only: the
initialization flag, a captured or held word in either lane, S1 to S3, the
dropped-NACK flag, a non-empty queue, D1, the wait slots, D3, the clear
register, the fetch buffer and output flops, the three event flops and a
pending weight write. So every event pulse ends and every operation completes
before the clock stops.

``rst_n`` is captured by a flop inside the slice, which then resets every
control flop synchronously, so the reset tree starts inside the slice with a
whole cycle. The root gate must therefore pass at least two edges while
``rst_n`` is low, which ``wake`` provides. Initializing is the reset state, and
for 128 cycles after ``rst_n`` rises the slice writes zero into one row of both
state macros and all eight banks per cycle, with ``nack_ready`` and
``wupd_ready`` low. If edge ``e`` is the first at which the slice samples
``rst_n`` high, the rows are written at edges ``e + 1`` to ``e + 128``, and
``init_done``, ``nack_ready`` and ``wupd_ready`` rise at edge ``e + 129``. The
entry macros, the node table and the data registers have no reset, since nothing
reads them before they are written.

Differences from the plan
-------------------------

These points differ from the Acrux-RSB design specification, sections Bitmap
and its loop, Queues, nodes and stale flags, and Dequeue pipeline and scheduler.
None of them changes what is seen at the block's ports beyond latency.

* Bitmap writes use the macro's bit write mask, so a dequeue clear is a masked
  write with no read, a forward record only needs to give the NACK's own bit,
  and the bank's read data no longer loops back to its write pins.
* A dequeue clear is written at a fixed edge, two edges after its check, and S1
  is held to keep the bank free, in place of a clear that waits one cycle behind
  a NACK. The fixed edge also means that no clear is still pending when a later
  ACK, SENT and NACK of the same bit could follow each other.
* ``nack_ready`` follows an exact count of unreserved nodes instead of a
  threshold of five, so all ``256 - QUEUES`` nodes can be queued.
* The fetch buffer has four entries behind the output flops instead of two, the
  least that lets the slice pick in every cycle with room for every node in
  flight.

Known limits
------------

The two state macros each have one read port, shared by S1 (NACK and ACK) and
D2. When a slice takes a NACK in every cycle and also dequeues in every cycle,
about half of the cycles find both reads on one macro, and with the one-cycle
alternation the slice sustains about 0.69 NACKs and as many dequeues per cycle
in a unit run of that case (eight connections, every NACK queued, fetch port
always ready). Traffic spread evenly over the eight slices gives each slice
about 0.375 NACKs, 0.25 window updates and at most 0.375 dequeues per cycle,
which needs about 0.85 state reads per cycle of its two ports, so the sustained
workload is expected to stay below this limit. The sustained workload of the
top-level testbench measures it.

Size
----

Synthesis of the slice at ``QUEUES = 32`` with the slow-corner libraries gives
21,065 cells, of which 4,622 are flops and 718 are leaf clock gates inferred by
synthesis. The routed slice of run slice_signoff_05 (commit 4468ef9) has 24,474
placed cells besides its twelve register files, 2,422 tap cells and 30,951 fill
and decap cells. The table gives them by module, from ``scripts/cell_counts.py``
on the routed DEF. Logic, gates and buffers are counted with the module of the
nearest register or register file that they feed. The clock tree (251 cells),
the port buffers (156) and the ties (206) are left out of it. Release 1.2's slice,
placed without timing drive and with its clock tree aimed at a slew of 80 ps,
has 23,597 placed cells, with 1,400 hold buffers, 835 repair buffers and 173
clock tree cells (run final_5248c3b; Acrux-RSB design specification, section
Size).

======================== ========= ===== ===== ==== ====== =====
module                   registers gates logic hold repair cells
======================== ========= ===== ===== ==== ====== =====
``rsb_node_table``           2,304   513 4,263  216    371 7,667
``rsb_scheduler``              919    71 3,705   82    148 4,925
``rsb_bitmap``                   0     0 3,624  132    378 4,134
``rsb_free_list``              330     0 1,787   18    136 2,271
``rsb_nack_pipe``              226     6   894   96    110 1,332
``rsb_dequeue``                135    12   658    9     69   883
``rsb_op_lane`` (NACK)         128    12   146  304      7   597
``rsb_op_lane`` (window)       107    10   120  224     11   472
``rsb_fetch_buffer``           193    30   221   43     25   512
``rsb_queue_store``              0     0    56  227     15   298
``rsb_state_store``              0     0    59   83     33   175
``rsb_slice_init``               8     1    22    6      0    37
``rsb_slice`` itself           272    64    77  125     20   558
======================== ========= ===== ===== ==== ====== =====

The node table's stale flags and the scheduler's per-queue head, tail and count
registers make up half of the slice. The hold buffers of the two lanes sit at
the input pins, and those of the register files on their flop-driven inputs.
Timing figures through the register files rest on their typical-only timing
model and are estimates.

900 MHz speed grade
-------------------

The 900 MHz grade of release 1.3 builds this RTL unchanged, because release
1.1's change lies in the top's slice ports, and synthesizes it against
``core_clk`` at 1.111 ns. Its port budgets are half of that period, 555.5 ps on
each side of the boundary. From its 3,104.8 um2 of synthesized cells the slice's
floorplan script would have made the slice one row lower, 135.54 x 92.07 um, so
a floorplan hook of the grade holds the part's 135.54 x 92.34 um (334 rows), at
53.8% starting utilization, and the grade's slice takes the part's place at the
top.

In run final_900_881de8e the grade's slice synthesizes to 20,477 cells, 4,622 of them
flops, and places 23,337 cells besides its register files, at a utilization of
59.7% in sign-off's report. SLVT cells are 1.34% of its cells, against 0.78% in
the part's slice of run final_5248c3b (own check check-vt). Setup at SS is met
by 35.7 ps, on the path from a state macro's read data to a bitmap bank's write
data, which is an estimate because it rests on the register file's typical-only
model. Hold is met by 34.3 ps at SS and 8.2 ps at FF. The slice passes its whole
sign-off (``SIGNOFF PASS rsb_slice_900: 29 passed``), with its figures compared
with the record, 23 of 23.
