Acrux-RSB interface specification
=================================

Acrux-RSB is the retransmit scoreboard of the transport NIC's sender. It takes
trim NACKs from the receive parser on three lanes and window updates from the
transmit engine on two lanes. It drops NACKs that are duplicates or outside the
connection's in-flight window, queues the others by class, and issues payload
re-fetch requests to the host DMA engine on three fetch ports. An AHB-Lite
register block on its own clock holds the class weights, the slice enables and
the event counters.

The block serves 2,048 connections on eight slices. Bits ``[2:0]`` of a
connection id select its slice, and bits ``[10:3]`` are its index inside the
slice. Every connection has an in-flight window (``una``, ``nxt`` and an open
flag) and a 256-bit retransmit bitmap indexed by ``psn[7:0]``. This document
states everything that can be seen at the ports and registers of ``acrux_rsb``.
The pipeline, floorplan and clocking are in the Acrux-RSB design specification.

The package parameter ``QUEUES`` (32) sets the number of class queues per slice,
and ``CLASS_BITS`` is its base-2 logarithm (5). Because every value of the folded
class can occur, ``QUEUES`` is a power of two (8, 16 or 32).


Ports
-----

All ports are active high except the two resets. Data, lane and fetch ports are
sampled and driven on the rising edge of their clock.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ========= ===== ========== ================================================
port           direction width clock      meaning
============== ========= ===== ========== ================================================
core_clk       input     1                core clock, 1.25 ns
core_rst_n     input     1     async      core reset, active low, synchronized inside
hclk           input     1                AHB-Lite clock, 2.5 ns, asynchronous to core_clk
hresetn        input     1     hclk       AHB-Lite reset, active low, released on an hclk edge
scan_en        input     1     both       scan shift enable, 0 in functional mode
test_mode      input     1     static     test mode, 0 in functional mode
scan_in        input     17    both       scan chain inputs
scan_out       output    17    both       scan chain outputs, not specified in functional mode
============== ========= ===== ========== ================================================

Both clocks run at 10 ns in scan shift. Chains 0 to 15 are clocked by
``core_clk`` and chain 16 by ``hclk``. With ``test_mode`` high the core domain
takes ``core_rst_n`` directly, without its synchronizer, and every slice's root
clock gate is held open.

NACK lanes
~~~~~~~~~~

============== ========= ===== ======== ========================================
port           direction width clock    meaning
============== ========= ===== ======== ========================================
nackN_valid    input     1     core_clk lane N holds a NACK, N = 0, 1, 2
nackN_ready    output    1     core_clk lane N takes a NACK at this edge
nackN_data     input     64    core_clk NACK word
============== ========= ===== ======== ========================================

Window update lanes
~~~~~~~~~~~~~~~~~~~

============== ========= ===== ======== ========================================
port           direction width clock    meaning
============== ========= ===== ======== ========================================
wupdN_valid    input     1     core_clk lane N holds a window update, N = 0, 1
wupdN_ready    output    1     core_clk lane N takes an update at this edge
wupdN_data     input     48    core_clk window update word
============== ========= ===== ======== ========================================

Fetch ports
~~~~~~~~~~~

============== ========= ===== ======== ========================================
port           direction width clock    meaning
============== ========= ===== ======== ========================================
fetchN_valid   output    1     core_clk port N holds a fetch request, N = 0, 1, 2
fetchN_ready   input     1     core_clk the DMA engine takes it at this edge
fetchN_data    output    64    core_clk fetch word
============== ========= ===== ======== ========================================

AHB-Lite
~~~~~~~~

============== ========= ===== ===== ===============================================
port           direction width clock meaning
============== ========= ===== ===== ===============================================
ahb_hsel       input     1     hclk  slave select
ahb_haddr      input     12    hclk  byte address
ahb_htrans     input     2     hclk  transfer type
ahb_hwrite     input     1     hclk  write when high
ahb_hsize      input     3     hclk  transfer size: reads of 0 to 2 and writes of 2 (32 bits) are served, see Responses
ahb_hburst     input     3     hclk  burst type, not decoded
ahb_hprot      input     4     hclk  protection, not decoded
ahb_hmastlock  input     1     hclk  locked transfer, not decoded
ahb_hwdata     input     32    hclk  write data
ahb_hready     input     1     hclk  previous transfer complete on the bus
ahb_hreadyout  output    1     hclk  this slave's transfer complete
ahb_hresp      output    1     hclk  0 OKAY, 1 ERROR
ahb_hrdata     output    32    hclk  read data
============== ========= ===== ===== ===============================================

Port timing budgets are given in the design specification, section Port
budgets.


Handshakes
----------

Lanes and fetch ports use valid and ready. A word moves at every ``core_clk``
edge at which both are high. The block drives every ``ready`` from a flop, and
it never depends on ``valid`` in the same cycle. A sender may raise or drop
``valid`` at any edge, since the block only looks at edges where both are high.

On a fetch port, once ``fetchN_valid`` is high it stays high, with
``fetchN_data`` unchanged, until the edge at which ``fetchN_ready`` is high. The
only exception is a core reset, which drops ``fetchN_valid`` without a transfer.

A NACK lane's ``ready`` depends only on the occupancy of that lane's own input
FIFO. Both window lanes write one shared FIFO, and their ``ready`` outputs depend
only on its occupancy. Lane 0 is ready while one entry will be free, lane 1 while
two will be. A ``ready`` falls when NACKs or window updates arrive faster than
their slices take them or when a slice runs short of queue nodes.


Word formats
------------

NACK word
~~~~~~~~~

========= ======= =====================================
bits      field   meaning
========= ======= =====================================
[10:0]    conn    connection id, slice is conn[2:0]
[34:11]   psn     packet sequence number
[37:35]   reason  trim reason
[39:38]   urgency urgency
[43:40]   path    path
[63:44]           ignored
========= ======= =====================================

Window update word
~~~~~~~~~~~~~~~~~~

========= ======= =====================================
bits      field   meaning
========= ======= =====================================
[10:0]    conn    connection id
[12:11]   op      operation, see Window updates
[36:13]   value   PSN operand
[47:37]           ignored
========= ======= =====================================

Fetch word
~~~~~~~~~~

============================ ======= ======================================
bits                         field   meaning
============================ ======= ======================================
[10:0]                       conn    connection id, slice index in [2:0]
[34:11]                      psn     PSN to fetch again
[34+CLASS_BITS:35]           class   class of the queue that held it
[63:35+CLASS_BITS]                   zero
============================ ======= ======================================

With 32 queues the class is ``[39:35]`` and bits ``[63:40]`` are zero.


Class rule
----------

The class of a NACK is computed from a 9-bit key, ``key = {urgency[1:0],
reason[2:0], path[3:0]}``. Bit ``i`` of the class is the XOR of every key bit
``j`` for which ``j mod CLASS_BITS = i``, where key bit 0 is ``path[0]`` and key
bit 8 is ``urgency[1]``. With 32 queues the 9-bit key folds into 5 bits:

========= ===========================================
class bit value
========= ===========================================
0         path[0] ^ reason[1]
1         path[1] ^ reason[2]
2         path[2] ^ urgency[0]
3         path[3] ^ urgency[1]
4         reason[0]
========= ===========================================

The function ``class_of`` in the package ``rsb_pkg`` is the reference for every
value of ``QUEUES``.


Window updates
--------------

A window update changes one connection's state. Each operation is applied
whether or not the connection is open. PSN arithmetic is modulo 2^24.

== ====== ========================================================================
op name   effect
== ====== ========================================================================
0  OPEN   ``una = nxt = value``, open set, all 256 bitmap bits of the connection
          cleared, every node of the connection queued or in flight made stale
1  SENT   ``nxt = value``
2  ACK    ``una = value``, and the bits of the PSNs from the old ``una`` up to but
          not including ``value`` are cleared (all 256 bits when
          ``(value - old una) mod 2^24`` is 256 or more)
3  CLOSE  open cleared
== ====== ========================================================================

A window update never produces a fetch or a counter event. Its effect on queued
nodes is seen when they are dequeued.

The transmit engine is expected to open a connection before use, to move
``nxt`` and ``una`` forward only, to keep ``una`` at or behind ``nxt``, and to
keep at most 256 PSNs in flight. The rules of this document apply exactly to
every other sequence as well. Note that a bit can then stay set with no node
behind it, for example after a SENT that moves ``nxt`` back. Such a bit makes
every NACK of its PSN a duplicate until an ACK passes the PSN or an OPEN clears
the bitmap.

A queued node must not wait while its connection advances by ``2^24 - 256`` PSNs
or more without an OPEN. A node whose PSN an ACK has passed is discarded at its
dequeue because its PSN is outside the window, but after that much progress the
PSN is inside the window again and the node is fetched as if it were new. The
block cannot tell the two apart, so the rules of this document assume the bound.


NACK outcome
------------

Every accepted NACK has exactly one of the following outcomes.

=========== ============================================= ========================
outcome     condition                                     effect
=========== ============================================= ========================
queued      connection open, PSN in window, bit clear     bit set, one node queued
                                                          in queue ``class_of``
duplicate   connection open, PSN in window, bit set       dropped, duplicate event
outside     connection closed, or PSN outside the window  dropped, outside event
discarded   the connection's slice is disabled            dropped, no event
=========== ============================================= ========================

A PSN is in the window when ``(psn - una) mod 2^24 < (nxt - una) mod 2^24``, so
an empty window (``una = nxt``) holds no PSN. The bit of a PSN is bit
``psn[7:0]`` of its connection's bitmap. While the transmit engine keeps at most
256 PSNs in flight, the bit of a PSN belongs to that PSN alone.

After a core reset every connection is closed and every bit is clear, so every
NACK is outside until its connection is opened.


Dequeue outcome
---------------

Each slice dequeues at most one node per cycle, chosen by the weighted round
robin below. The node is checked once against its connection's state, in a
cycle between its pick and its fetch at a port.

=========== ========================================================= =================================
outcome     condition                                                 effect
=========== ========================================================= =================================
fetch       node not stale, connection open, PSN in the window        fetch issued, bit cleared
discard     node stale, or connection closed, or PSN outside window   no fetch, bit unchanged, discard
                                                                      event
=========== ========================================================= =================================

A node is stale when an OPEN of its connection was applied after its NACK. The
OPEN marks nodes in the NACK pipeline, in the queues and in the dequeue pipeline
up to the check, and an OPEN applied in the cycle of the check itself makes the
node stale as well.

The check takes the connection's state as it was written up to the cycle before
the check. A CLOSE, SENT or ACK applied in the cycle of the check is concurrent
with it and is not seen, so whether a CLOSE or an ACK applied then discards the
node is free. Seen at the pins, this lies inside the free interval of the case
"A window update and the dequeue check of a node of the connection" under Order
where requests meet. A fetch can therefore leave for a PSN that an ACK passed in
the cycle of its check, or for a connection closed in that cycle.

The bit of a fetched node is cleared two cycles after its check. Another NACK
can take that bit before then only behind an ACK or OPEN that passes or clears
it and a SENT that opens the window again, and each of the three takes a cycle of
the slice's pipeline. So the clear never removes the bit of a NACK queued after
the check.

Within one queue, nodes leave in the order in which they were queued.


Weighted round robin
--------------------

Each slice has one queue per class and a weight per class, set by the
``WEIGHT`` registers and the same in every slice. The scheduler visits the
non-empty queues in turn. A visit to a queue with weight ``w`` gives it ``w``
consecutive picks, or fewer if the queue empties first, and then the scheduler
moves on to the next non-empty queue. A weight of 0 counts as 1. A visit takes
its queue's weight when it starts, and Order where requests meet gives when a
written weight applies. The order in which queues are visited within a round is
free, but every queue that stays non-empty is visited once per round. Picks are
consecutive among the slice's picks, not necessarily in consecutive cycles,
since a slice only picks while its fetch path has room.

With the reset weights of 1 the scheduler is a plain round robin over the
non-empty queues.


Registers
---------

The register block is an AHB-Lite slave with 32-bit data and a 12-bit byte
address. Registers are word aligned. Two registers live in the ``hclk`` domain
and answer at once. The others live in the core domain and are reached through
a crossing.

================================= ============ ====== ====== =========== ===============================================
address                           name         domain access reset       content
================================= ============ ====== ====== =========== ===============================================
0x000                             ID           hclk   RO     0x52534202  identification, 0x52534201 up to release 1.3
0x004                             STATUS       hclk   RO     see below   bit 0 core domain in reset or initializing,
                                                                         bit 1 crossing busy,
                                                                         bit 2 ERROR response since the last read
0x010                             SLICE_ENABLE core   RW     0x000000FF  bit s enables slice s
0x100 + 4c, c < QUEUES            WEIGHT[c]    core   RW     0x00000001  bits [7:0] weight of class c
0x200 + 16s + 4e, s < 8, e < 3    COUNT[s][e]  core   RO     0x00000000  bits [15:0] event counter of slice s
================================= ============ ====== ====== =========== ===============================================

With 32 queues the weights lie at 0x100 to 0x17C. The counter events are 0
duplicate, 1 outside and 2 discard. Each counter is 16 bits wide and counts one
per event. From release 1.1 a counter stops at 0xFFFF and holds that value until
a core reset, so software can tell a count that has overflowed from a small one.
In release 1.0 a counter wraps from 0xFFFF to 0. Unused bits of every register
read 0 and ignore writes.

STATUS reads bit 0 high from a core reset until the slices have finished
initializing, and bit 1 high while a crossing handshake is open. Bit 2 is the
error flag of release 1.4. It is 0 after an AHB reset, set by every ERROR
response and cleared by a read of STATUS, as Responses states. Up to release
1.3 bit 2 reads 0 and ID reads 0x52534201.

A slice whose ``SLICE_ENABLE`` bit is 0 discards every NACK and window update
sent to it. It keeps its state, and it goes on dequeuing and fetching the nodes
it already holds. Window updates discarded while it is disabled are lost, so a
connection of a disabled slice should be opened again after the slice is
enabled.

Responses
~~~~~~~~~

A transfer is taken at an ``hclk`` edge where ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. IDLE and BUSY transfers, and cycles with
``ahb_hsel`` low, get a zero-wait OKAY.

Reads of a byte or a halfword (``ahb_hsize`` 0 or 1) are served from release
1.4. Such a read is answered as a word read of the word that holds its address,
whatever ``ahb_haddr[1:0]`` is. It gets the response and wait states of that
word read and the whole word on ``ahb_hrdata``, from which the master takes its
byte lanes. Writes are served only as words.

============================================== ================== ==========================================
case                                           response           effect
============================================== ================== ==========================================
``ahb_hsize`` above 2, any address             ERROR              none
write with ``ahb_hsize`` 0 or 1, any address   ERROR              none
ID, STATUS                                     OKAY, no wait      read, writes ignored, a STATUS read
                                                                  clears STATUS bit 2
unmapped address                               OKAY               read 0, write ignored
core register, core domain running             OKAY after waits   read snapshot or write
core register, STATUS bit 0 high               ERROR              none
write to a COUNT register                      OKAY after waits   ignored
============================================== ================== ==========================================

Up to release 1.3 every transfer with ``ahb_hsize`` other than 2 is answered
ERROR with no effect, reads of a byte or a halfword included.

ERROR is the two-cycle response of AHB-Lite. In the first cycle
``ahb_hreadyout`` is low and ``ahb_hresp`` high, in the second both are high.
Whether an unmapped address inserts wait states is free. ``ahb_hrdata`` is
defined only in the last cycle of an OKAY read. The outcome of an unaligned word
transfer is not specified, since AHB-Lite forbids it.

A core register access is refused when STATUS bit 0 is high at its address
phase. STATUS bit 0 rises at most 8 ``hclk`` cycles after ``core_rst_n`` falls
at the pin, and falls at most 8 ``hclk`` cycles after the lanes' ``ready``
first rises once the core reset has ended.

Every ERROR response sets STATUS bit 2 (release 1.4), whatever its cause: a
size that is not served, a core register access refused at its address phase,
or one refused during its wait states because the core domain went into reset.
The bit is set at the ``hclk`` edge that ends the first cycle of the ERROR
response. A read of STATUS with ``ahb_hsize`` 0, 1 or 2 returns bit 2 as it
stands at the edge that takes the read's address phase, and clears it at that
edge. A read of STATUS with ``ahb_hsize`` above 2 is answered ERROR and so sets
the bit, and a word write to STATUS leaves it unchanged.

A set and a clear at one edge would leave the bit set, but the two never fall on
one edge. The block takes no address phase at the edge that ends the first
cycle of its ERROR response, since ``ahb_hreadyout`` is low in that cycle. The
earliest STATUS read after an ERROR has its address phase at the edge that ends
the ERROR's second cycle, so it returns bit 2 set and clears it. An ERROR to a
transfer behind a STATUS read in the pipeline comes after that read's address
phase and is left for the next read. Every ERROR response is therefore reported
by the first STATUS read whose address phase follows it, and by no later read.

``hresetn`` clears bit 2 at every ``hclk`` edge at which it is low, and takes
precedence over a set at that edge. An ERROR response before an AHB reset, or
one cut by it, is therefore not reported. A STATUS read whose address phase
falls on the first edge after the release returns bit 2 as 0. A core reset
leaves bit 2 unchanged, but a core register access that it makes fail, such as
one whose address phase falls on the first ``hclk`` edge after ``core_rst_n``
rises, is answered ERROR and sets the bit.

Crossing and wait states
~~~~~~~~~~~~~~~~~~~~~~~~

A core register access is carried by a four-phase request and acknowledge
handshake. The ``hclk`` side registers the address, write data and direction,
raises the request and keeps them stable until the acknowledge arrives. The core
side takes three ``core_clk`` cycles from the synchronized request to its
acknowledge. It copies the address and data in the first, applies the write in
the second, and takes the read snapshot and raises the acknowledge in the
third. The ``hclk`` side then completes the data phase with ``ahb_hreadyout``
high, drops the request and starts no new request until the acknowledge has
fallen again. Both directions pass a two-flop synchronizer.

The access inserts wait states while the handshake runs. With the core domain
running, a core register access completes after at most 16 wait states,
including the wait for the return to zero of the handshake before it. The bound
allows three cycles of the receiving clock for each synchronizer, three
``core_clk`` cycles on the core side and one ``hclk`` cycle each for the request
and the response, both for the access and for the handshake before it. That
count gives at most 8 wait states from an idle handshake and 12 directly after
another core access, as the Acrux-RSB top design description, section Register
block and crossing, derives.

A write has taken effect in the core domain when its data phase completes, so a
later read returns the new value. A new weight and a change of ``SLICE_ENABLE``
take effect as listed under Order where requests meet.

A read of a counter returns a snapshot taken in one ``core_clk`` cycle, anywhere
between the address phase and the end of the data phase. A counter that counts
meanwhile returns a value between the counts before and after (release 1.1), or
between them modulo 2^16 (release 1.0).

Counters count events a few cycles after the NACK or dequeue that causes them.
Once no lane has accepted anything for 736 ``core_clk`` cycles, while every fetch
port was ready, every counter includes every event. The bound is 3 (272 -
``QUEUES``) + 16 cycles. It allows for a slice that still holds all ``256 -
QUEUES`` nodes and has 16 more NACKs waiting in the top (10 in its NACK FIFO and
2 in each lane FIFO), whose fetches each wait up to three cycles at the fetch
merge, and 16 cycles for the pipeline and the counter.


Order where requests meet
-------------------------

The table lists every case in which two requests meet on one connection, one
PSN, one bitmap word, one memory bank or one register, with its outcome. Where
the outcome depends on an order that the design does not fix, the order is
free, and a testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - NACKs on one lane
     - Applied in acceptance order.
   * - NACKs of one connection on two or three lanes, accepted in one cycle
     - Applied in lane order, lane 0 first.
   * - NACKs of one connection on different lanes, accepted in different cycles
     - Order free. The earlier one is normally applied first, but a lane FIFO
       held behind another slice can delay it.
   * - Two NACKs of one PSN in window with its bit clear
     - Exactly one is queued and the other is a duplicate, unless the later
       one is accepted within the free interval of the earlier one's dequeue
       (see A NACK of a PSN whose node is being dequeued). Then both can be
       queued, and the PSN is fetched twice, each time with its NACK's class.
       Where one is queued, on one lane it is the earlier NACK, and of two
       accepted in one cycle it is the lower lane's, whose class the node
       has. Otherwise which one is queued, and so the node's class, is free.
   * - Two window updates of one connection
     - Applied in acceptance order, across both lanes. In one cycle lane 0
       comes first.
   * - A NACK and a window update of one connection
     - The update is applied before every NACK of the connection accepted 12
       or more cycles after it, and after every NACK accepted 44 or more
       cycles before it. Closer than that the order is free. The bounds hold
       while the connection's slice has no backlog, that is, while every lane
       ``ready`` and every fetch port ``ready`` stays high and the slice
       receives at most one NACK or window update per cycle, from 48 cycles
       before the first acceptance to 12 cycles after the second. Under
       backlog the order is free. The bound of 44 cycles also needs every NACK
       for the slice in that time on the NACK's own lane and no window update
       of another connection of the slice, because a NACK on a lower lane
       takes the slice's NACK credit first and a window update goes ahead of a
       NACK at S0 unless the NACK has waited two cycles.

       A NACK reaches S2 at most 48 cycles after its acceptance. At most 14
       operations are ahead of it: one in its lane queue, ten on the slice's
       NACK credits, two in the slice's input slots and one in S1. S1 holds
       an operation for at most four cycles in a row (a wait for the state
       read port, then three dequeue clears), and such holds can follow each
       other while the slice dequeues in the NACKs' bank, but S1 still passes
       at least k operations in any 3 (k + 1) cycles. The fifteenth operation
       therefore leaves S1 within 3 x 16 = 48 cycles. A window update reaches
       S2 at least 5 cycles after its acceptance, which gives the bound of
       48 - 5 + 1 = 44 cycles.
   * - An OPEN with nodes of the connection still queued
     - Every node of a NACK applied before the OPEN is discarded when
       dequeued, unless it was checked before the OPEN was applied. The
       bounds above (12 cycles from the OPEN to a later NACK, 44 cycles from
       a NACK to the OPEN) decide which NACKs come before the OPEN.
       Without backlog, every fetch of the connection first valid 33 or more
       cycles after the OPEN's acceptance belongs to a NACK applied after
       it, because a node picked 12 or more cycles after the acceptance sees
       the OPEN and a fetch is first valid at most 21 cycles after its
       pick.
   * - A window update and the dequeue check of a node of the connection
     - Without backlog, the check sees every update accepted 12 or more
       cycles before the node's pick, and none accepted after it. In between
       the outcome is free. This interval holds the update applied in the
       cycle of the check itself, which the check does not see (CLOSE, SENT,
       ACK) or sees (OPEN), as Dequeue outcome states. The pick comes at least
       5 cycles before the fetch is first valid at a port, exactly 5 when the
       fetch path is free. Without backlog it comes at most 21 cycles before,
       also when every slice has fetches waiting at the merge. At the pick at
       most four nodes of the slice are ahead of it inside the slice and two
       in the top's landing buffer, and the merge serves the slice at least
       once in every three cycles.
   * - A NACK of a PSN whose node is being dequeued
     - Without backlog, a NACK accepted 48 or more cycles before the node's
       pick is a duplicate, because it has reached S2 by the pick. A NACK accepted at or after the edge at which the
       fetch is first valid at a port finds the bit clear. In between the
       outcome is free.
   * - A NACK and a dequeue clear of one bitmap word in one cycle
     - Both are merged into one write, with the clear applied after the set.
       A duplicate meeting the clear of its own PSN is dropped and leaves the
       bit clear.
   * - A NACK and a dequeue clear of different words in one bank
     - The clear never waits. It is a masked write at a fixed cycle, two
       cycles after its check, and the NACK waits one cycle before its bitmap
       read instead. Such waits come at most three cycles in a row, and
       together with a wait for the state memory's read port just before
       them a NACK waits at most four cycles in a row. No clear is lost. Only
       latency is seen.
   * - An OPEN or ACK clear and a bitmap update in flight for the same word
     - Every bitmap write is masked to the bits it changes, and the OPEN or
       ACK clear is forwarded into the duplicate test of every NACK in
       flight, so no update restores a cleared bit.
   * - An AHB write to a weight while the scheduler uses it
     - The new weight applies to every visit of its queue that starts after
       the write's data phase has completed. A visit that starts earlier
       uses the old or the new weight.
   * - A counter read while the counter counts
     - The snapshot lies between the counts before and after the access.
   * - An ERROR response and a read of STATUS (release 1.4)
     - They never act on STATUS bit 2 at one edge, since no address phase is
       taken in an ERROR's first cycle. A read whose address phase ends the
       ERROR's second cycle returns bit 2 set and clears it; an ERROR of a
       transfer behind a STATUS read is left for the next read. Were they to
       meet, the set would win.
   * - A write to ``SLICE_ENABLE`` and traffic to that slice
     - The new value applies to every NACK and window update accepted after
       the write's data phase has completed. For those accepted in the 12
       ``core_clk`` cycles before the completion, or still waiting in their
       lane FIFO then, it is free. The others get the old value.
   * - Fetches on one port
     - Each port keeps, for the fetches it carries, each slice's dequeue
       order. Fetches of one queue leave in queue order.
   * - Fetches on different ports
     - Order free. A port held not ready never stops the others.
   * - Fetches of several slices ready in one cycle
     - Up to three slices are served per cycle by a work-conserving round
       robin. Which slices go first is free. While every fetch port is
       ready, a slice with a fetch waiting is served at least once in every
       three cycles.

The pick is the cycle in which a slice chooses a node for dequeue. It is not
seen at the ports.


Resets
------

The block has two resets, one per clock domain. Each may be asserted alone or
with the other, in any order and at any time. Each must stay low for at least
20 ns, that is 16 ``core_clk`` or 8 ``hclk`` cycles. A shorter pulse is not
supported. At power-up both resets are low for at least that long with both
clocks running.

Core reset
~~~~~~~~~~

``core_rst_n`` is asynchronous and passes a two-flop synchronizer, so the core
domain enters reset at most four ``core_clk`` edges after the pin falls and
leaves it at most four edges after the pin rises. A core reset closes every
connection, clears every bitmap bit, empties every queue and FIFO, clears the
counters and sets ``SLICE_ENABLE`` and the weights to their reset values. NACKs,
window updates and fetches in flight are lost, and so is a transfer accepted in
the cycles before the reset takes hold. The ``hclk`` domain keeps running, and
ID and STATUS answer as usual.

After the core domain leaves reset, every slice writes zero into all 128 rows of
its state and bitmap memories, which takes 128 cycles, and then raises its
``init_done``. The block is initializing until every slice has done so. No NACK
or window update is accepted while the core domain is in reset or initializing,
and the lane ``ready`` outputs rise at most 144 ``core_clk`` cycles after
``core_rst_n`` rises at the pin. A NACK offered in the first cycle in which
``ready`` is high is accepted.

AHB reset
~~~~~~~~~

``hresetn`` is used directly in the ``hclk`` domain, which enters reset at the
first ``hclk`` edge at which it is low and leaves it at the first edge at which
it is high. While it is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is
OKAY, and no transfer is taken. A transfer whose address phase falls on the
first ``hclk`` edge after the release is taken and completes as usual.

The core domain takes its own copy of ``hresetn``, registered at an ``hclk``
edge and then synchronized, which resets only the core side of the crossing. Configuration, counters and traffic are not
affected, and the lanes and fetch ports keep working through an AHB reset.

Port states during and after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ====================== ======================== =====================
port                                core reset             initializing             AHB reset
=================================== ====================== ======================== =====================
``nackN_ready``, ``wupdN_ready``    low                    low                      unaffected
``fetchN_valid``                    low, no transfer       low                      unaffected
``ahb_hreadyout``                   unaffected             unaffected               high
``ahb_hresp``                       ERROR for core         ERROR for core           OKAY
                                    registers              registers
``scan_out``                        not specified          not specified            not specified
=================================== ====================== ======================== =====================

Every control output (``ready``, ``valid``, ``ahb_hreadyout``, ``ahb_hresp``) is
0 or 1, whatever the state before, from the fourth ``core_clk`` edge of a core
reset on for the core ports and from the first ``hclk`` edge of an AHB reset on
for the AHB port. ``fetchN_data`` and
``ahb_hrdata`` are not specified while the corresponding valid or read response
is absent.

Handshake cut by a reset
~~~~~~~~~~~~~~~~~~~~~~~~

A reset of either domain can cut a register access in the middle of its
crossing handshake. In every case a write is applied once or not at all, never
twice and never with mixed address and data. The address, data and snapshot
registers of the crossing have no reset and load only while the handshake is
idle, and the ``hclk`` side starts no request until the synchronized
acknowledge is low, so a leftover acknowledge cannot complete a new request.

======================== ====================================================================
reset                    outcome
======================== ====================================================================
``hresetn``              The transfer ends with the reset, as AHB-Lite defines. A write
                         already seen by the core side is applied, otherwise it is lost.
                         The register then holds the old or the new value.
``core_rst_n``           The transfer completes with OKAY or ERROR (free), at the latest
                         16 wait states after STATUS bit 0 falls. A write is applied once
                         or not at all, so the register holds its reset value or the new
                         value. Read data are not specified.
both                     As for ``hresetn``. The core registers hold their reset values or
                         the new value.
======================== ====================================================================


Latency
-------

Cycle 0 is the ``core_clk`` edge at which a lane accepts a NACK (``valid`` and
``ready`` both high). Without contention, the NACK is eligible for dequeue by
edge 8 at the latest, and the dequeue-to-port latency is exactly L = 5 cycles.
So for a NACK into an idle block, with empty queues, no other traffic and the
fetch ports ready, the fetch port's output flop loads the fetch at edge 13 at
the latest. A testbench that samples at rising edges therefore sees
``fetchN_valid`` high first at edge 14 at the latest, and counts the latency as
that edge less one. The limit is 13. The testbench's ``idle`` run measures 13
cycles on the RTL for every lane and slice.


Throughput
----------

The pins take up to three NACKs and two window updates per cycle and issue up to
three fetches per cycle. Each slice takes one NACK or window update per cycle in
total and issues one fetch per cycle. Traffic spread evenly over the slices
therefore runs at the full pin rate, and traffic aimed at one slice runs at one
operation per cycle at most. A slice that also dequeues in every cycle sustains
less, about 0.69 NACKs per cycle in a unit run of the slice, because its NACKs
and dequeues share the read ports of the state memories (Acrux-RSB slice
microarchitecture, section Known limits).

The dequeues of a slice go on whatever NACKs and window updates it takes. While
a slice has queued nodes and the fetch merge takes its fetches in every cycle
(fetch ports ready and at most three slices with fetches waiting), it dequeues
at least 3k - 1 nodes in any 7k consecutive cycles, and so issues at least as
many fetches when its nodes are fetched. The least rate, 3 nodes in 7 cycles,
comes with a NACK in every cycle to the state memory and bitmap bank of the
queued nodes. A dequeue's state read then waits once behind a NACK's, and the
next NACK is held for that read and then for the clears of three dequeued nodes
in a row, while no node is picked. These figures, the four-cycle hold and the
48 cycles in which a NACK passes S1 behind 14 operations come from a cycle model
of the slice's hold rules (Acrux-RSB protocol models, section Hold-rule cycle
model). The testbench's ``bank_stream`` run measures 51 fetches in 119 cycles of
such a stream in every slice, against at least 50.

Each slice holds 256 queue nodes, of which ``256 - QUEUES`` (224) can be queued
at once. With the fetch ports held not ready, a slice stops taking NACKs when
its free nodes run out, and the lanes that carry NACKs for it then stall. Window
updates keep flowing. Every NACK accepted before the stall still gets exactly one
outcome, and the queued ones are fetched once the ports are ready again.

The sustained workload (a NACK on every lane in every cycle, consecutive NACKs
going to the slices in turn, window updates on both lanes, fetch ports always
ready) must show an accepted NACK rate of at least 2.38 G NACKs per second,
which is the rate of minimum 84-byte frames from two 800G ports. The
testbench's ``workload`` run measures 2.400 G NACKs per second on the RTL.
