Protocol models
===============

The replay rules of the slice are checked by two small Murphi models before the
slice RTL exists. The message model, ``model/rsb_messages.m``, follows one
connection at the level of messages: NACKs, window updates, dequeues and
fetches. The pipeline model, ``model/rsb_pipeline.m``, runs the slice pipeline
cycle by cycle with its state, bitmap and queue tables and its free-node table,
and with only the forwarding, reservation and stalls that the plan states.
Both are checked exhaustively by rumur. ``make model`` builds each model with
rumur into ``build/model/``, compiles the generated verifier with
``cc -O2 -mcx16``, runs it on four threads with a limit of five minutes, and
fails on a violated property, a deadlock, a run past the limit or a missing
rumur.

Both models scale the sequence number down. A PSN has 3 bits and the bitmap 4
bits, so PSN and PSN+4 share a bit as PSN and PSN+256 do in the slice. The
rules depend only on PSN differences and on the bit and word that a PSN picks,
so each model turns every state back to a fixed sender ``una`` and keeps one
state for all turned copies (the message model turns by any amount, the
pipeline model by multiples of two, which swaps the two bitmap words). Traces
show PSNs counted from there. Fields of idle entries are
undefined, so that an empty slot has exactly one value.

Message model
-------------

The model holds the transmit engine of one connection (``open``, ``una``,
``nxt``), two NACK lanes, the window FIFO that both window lanes feed, and the
slice at message level: the connection's state, its 4-bit bitmap, two class
queues sharing a pool of nodes, the node being dequeued and the fetch buffer.
The receiver sends a NACK for any PSN in flight. A NACK can wait in its lane
while any number of window updates pass it, so it may reach the slice after its
PSN was acknowledged, or after the connection was closed and opened again.

Each slice step is atomic: taking a window update from the FIFO, taking a NACK
from a lane (only while a node is free), picking the head of a queue (only
while the fetch buffer has room), and checking the picked node. The check
fetches the node only if it is not stale, the connection is open and its PSN is
in the current window, and the fetch clears the node's bit. An open marks every
queued node and the picked node stale, clears the bitmap and sets the new
window. An acknowledgement clears the bits of the PSNs that it passes.

A window update that the slice's state does not expect is an error: SENT, ACK
or CLOSE for a closed connection, OPEN for an open one, SENT that moves ``nxt``
back or past the window, and ACK past ``nxt``. A fetch of a PSN whose bit is
clear is an error as well.

.. list-table:: Message model sizes
   :header-rows: 1

   * - item
     - size in the model
     - size in the slice
   * - connections
     - 1
     - 256 per slice
   * - PSN, bitmap
     - 3 bits, 4 bits
     - 24 bits, 256 bits
   * - window
     - up to 4 PSNs
     - up to 256 PSNs
   * - NACK lanes
     - 2, one NACK each, class by lane
     - 3 at the top
   * - window FIFO
     - 1 update, fed by both window lanes
     - shared by both window lanes
   * - queues, nodes
     - 2 queues, 2 nodes
     - 16 queues, 240 usable nodes
   * - fetch buffer
     - 1
     - 2
   * - window updates
     - OPEN at any PSN, SENT and ACK by any step that keeps the window
     - any value
   * - opens
     - unbounded
     - unbounded

Pipeline model
--------------

The model holds the stages S0 to S3 of the NACK and window pipeline, the
dequeue stages D1 to D3 behind the pick, the clear requests and the fetch
buffer. Its tables are the state word and the two bitmap words of the checked
connection, the last cycle's state write and bitmap writes for forwarding, the
entry table with its next pointers, head and tail nodes, and the free-node
flags with the count of reserved nodes. One rule is one clock cycle. In each
cycle the environment gives at most one new input (a NACK or a window update)
and sets the fetch port's ready.

Row 0 is the checked connection. Its bitmap has two words of two bits, each in
its own bank (``psn[1]`` picks the word, as ``psn[7:6]`` picks the bank in the
slice). Row 1 is a neighbour connection in the same banks. Its NACKs reserve a
node at S0, claim bank 0 in S1 and are dropped at S2, so they compete for the
banks, the state port and the nodes, but keep no bits of their own.

The rules follow the plan and its fixes:

- A node is reserved when S0 takes a NACK and returned at S2 when the NACK is
  dropped. ``nack_ready`` is a flop, set when the unreserved free nodes, less
  one for a NACK that the current ``nack_ready`` may still admit, leave at least
  one. A node is taken from the free flags at S3 and comes back at D1.
- S0 passes one op per cycle to S1, a window update first unless the NACK has
  waited two cycles.
- S1 reads the state word (NACK and ACK only) and the bitmap words that the op
  writes in S2. A NACK claims its word's bank, ACK and OPEN claim both banks,
  SENT and CLOSE claim none.
- S2 forwards last cycle's state write field by field and last cycle's bitmap
  writes with their masks, checks the window, merges and writes. An open writes
  zero into every word of the connection and marks stale every node of the
  connection: queued, in S3, in D1 to D3, and in the clear requests.
- A dequeue clear is a read-modify-write. It reads its bank when S1 does not
  claim it, or when S1 claims the same word (the two merge), or when it has
  waited one cycle, in which case S1 waits. The clear's write forwards like the
  NACK's, and a clear and a NACK write of the same word in one cycle merge with
  the clear applied after the set. A clear of a node that has become stale is
  dropped.
- D2 reads the state word on the port that S1 uses, S1 first, and a dequeue
  read that has waited one cycle goes first. D3 forwards the state writes of
  its own cycle and of D2's cycle, then fetches and requests the clear, or
  discards the node.
- The pick takes the head of a non-empty queue only while the fetch buffer and
  everything between the pick and the buffer fit in the buffer.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - size in the model
     - size in the slice
   * - connections
     - 1 checked, 1 neighbour without bits
     - 256 per slice
   * - PSN, bitmap, words
     - 3 bits, 4 bits, 2 words of 2 bits
     - 24 bits, 256 bits, 4 words of 64 bits
   * - window
     - up to 2 PSNs
     - up to 256 PSNs
   * - queues, nodes
     - 1 queue, 3 nodes (2 usable)
     - 16 queues, 256 nodes
   * - clear requests, fetch buffer
     - 2, 2
     - not stated, 2
   * - window updates
     - OPEN at the last ``una``, SENT by 1, ACK by 1 or to ``nxt``, CLOSE
     - any value

Properties
----------

Both models check the same four properties.

.. list-table::
   :header-rows: 1

   * - property
     - message model
     - pipeline model
   * - ownership
     - while the connection is open, a PSN of the window has a set bit exactly
       when one node of the current open (not stale, not passed by an ACK)
       exists, and no bit outside the window is set
     - the same, counting queued nodes, the NACK in S3, D1 to D3 and clear
       requests, and every node is free, a tail, queued or in D1
   * - data
     - a fetch is issued only for a node of the current open whose PSN is in
       the window and not acknowledged
     - the same at D3, against the state after the cycle's write, and S2
       sees the newest state
   * - order
     - window updates reach the slice in the order sent, or the slice reports
       an unexpected update
     - each pick takes the oldest node of its queue, checked against a copy of
       the enqueue order
   * - deadlock
     - the slice can always move while work is pending, and every slice step
       lowers the pending work, so the slice drains when its inputs stop
     - in every cycle with the fetch port ready, something moves while work is
       pending, S1 never waits three cycles, and no dequeue clear is lost or
       written into a bank that another row writes

Both models assume that no node waits while its connection advances a whole
PSN space. The slice cannot tell such a node from a new one (its PSN is back in
the window), so the specification must bound how long a node may wait, to
less than 2^24 - 256 PSNs of its own connection's progress.

What the models leave out
-------------------------

The message model has one connection, so steering by connection, the lane
order within a cycle, the class function and the scheduler's weights are not
in it. The slice's steps are atomic there, and the pipeline model covers their
timing. The pipeline model has one queue, a window of two PSNs, one new input
per cycle, opens only at the last ``una``, and a neighbour whose NACKs all go
to bank 0 and are dropped, so it has no clears of another row and no pick
between queues. Its input port takes a NACK whenever the S0 flop is free and
``nack_ready`` is high, so the registered-ready handshake at the pins and the
top's FIFOs and credits are not in it. Larger pipeline models (a window of
four PSNs, three usable nodes, a second queue) ran past five minutes and were
cut down to this one. Neither model has the
fetch merge at the top, resets, initialization or the register block. These
are covered by the testbench.

Runs
----

.. list-table:: Last runs (4 threads, machine load about 15)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - rsb_messages
     - 4,056,931
     - 18,464,902
     - 47 s
     - no error
   * - rsb_pipeline
     - 8,410,374
     - 45,972,210
     - 196 s
     - no error

``make model-faults`` runs each model once per rule switch with that switch
set to false, which restores a fault of the plan, and fails unless every one of
those runs reports an error. Its counterexamples are in the next section.

Findings and decisions
----------------------

With the rules as decided, neither model finds a violation. Each fault of the
plan that the rules fix is found again when its fix is switched off, except
the lost clear of the design review (DR-3).

The runs also showed the following about the rules themselves.

- The dequeue check needs the state writes forwarded into it. A node whose
  state word D2 read before a CLOSE (or an ACK past its PSN) reached S2 is
  fetched unless D3 sees that write. This is written into the pipeline model
  as a rule and must be in the slice (first decision below).
- The clear buffer can hold two requests, one waiting and one arriving from
  D3. At the model's size no state with two pending clears is reachable,
  because the neighbour's NACKs need nodes and reach S1 no more often than
  every other cycle while the dequeue stages hold the nodes. A clear that is
  held back without the one-cycle rule is therefore never lost in the model,
  and the case of the design review (DR-3) is left to the testbench run
  ``bank_stream``.
- A node that an ACK has passed comes back into the window when its
  connection advances by a whole PSN space less the window. In the model
  (8 PSNs) this is reached in a few cycles and is excluded by an assumption. In
  the slice it needs 2^24 - 256 PSNs of progress while the node waits, and the
  specification must state that bound.

The following had to be decided to write the pipeline model, and the slice
RTL and the specification must agree with them:

- The dequeue check forwards state writes. D3 uses the state word that D2
  read, replaced field by field by the state write of D2's cycle and by the
  state write of its own cycle. The check then sees every window update applied
  before its fetch is issued. Without this, a CLOSE or an ACK past the PSN in
  those two cycles lets the node be fetched (see the counterexamples).
- ``nack_ready`` is computed from flops only. The free nodes at the start of
  the cycle, less the reserved ones, less one while ``nack_ready`` is high,
  must leave at least one. Nodes that come back in the cycle are not counted.
- A reservation is a count, and the node itself is taken from the free flags
  at S3 (the model takes the lowest free node).
- An op in S1 claims the banks that it writes in S2. OPEN claims all four
  banks of its row although it reads none, so that no clear of another row
  writes the same bank in the same cycle.
- A NACK in the window writes its word in S2 even as a duplicate, so that a
  clear of its own bit in the same cycle merges with it and the clear wins.
- A clear of the same word as the op in S1 is not held back by it, because
  the two merge in S2.
- D2 takes the state port when S1 needs no read, when S1 is held by a clear,
  or when D2 has waited one cycle.
- A clear request of a node that an open has marked stale is dropped. A clear
  that writes in the open's own cycle merges with the open's zero write.

Counterexamples and tests
-------------------------

Each row is a rule switch set to false in ``make model-faults``, the first
error that the run reports, its trace in short, and the testbench run that
repeats the case on the RTL. The fault runs use one thread, so each finds the
shortest trace and the same one every time (the longest, ``RESERVE_AT_S0``,
took 221 s). PSNs are counted from the trace's start, before the model
turns them.

.. list-table::
   :header-rows: 1
   :widths: 16 18 46 20

   * - switch
     - error
     - trace
     - testbench run
   * - ``SHARED_WINDOW_FIFO`` (messages)
     - SENT for a closed connection
     - OPEN 0 is sent on window lane 0 and SENT 1 on lane 1. With a FIFO per
       lane the slice takes lane 1 first and gets SENT for a closed
       connection (3 steps).
     - ``reopen``, ``random``
   * - ``ACK_CLEARS`` (messages)
     - no bit outside the window
     - OPEN 0, SENT 1, NACK 0 is queued and sets bit 0, ACK 1 passes PSN 0
       but leaves bit 0 set, so a later NACK of PSN 4 would be dropped as a
       duplicate (8 steps).
     - ``dup_stale``
   * - ``DEQUEUE_WINDOW_CHECK`` (messages)
     - fetch for a PSN outside the window or acknowledged
     - OPEN 0, SENT 1, NACK 0 is queued, ACK 1 passes it and clears its bit,
       and the node is dequeued and fetched (10 steps).
     - ``dup_stale``
   * - ``STALE_FLAGS`` (messages, one NACK lane)
     - fetch for a node of an earlier open
     - OPEN 0, SENT 1, NACK 0 is queued with incarnation 1. Four pairs of
       CLOSE and OPEN 0 bring the two-bit incarnation back to 1, SENT 1 puts
       PSN 0 in the window again, and the old node is fetched (26 steps).
     - ``reopen``
   * - ``RESERVE_AT_S0`` (pipeline)
     - NACK reaches S3 without a node
     - With the fetch port held not ready, ``nack_ready`` (free nodes only)
       admits NACKs on consecutive cycles. One takes the last free node at
       S3 and the next reaches S3 with none (19 cycles).
     - ``exhaust``
   * - ``CLEAR_AFTER_SET`` (pipeline)
     - ownership
     - PSN 0 is queued, picked and fetched at D3 while a duplicate NACK of
       PSN 0 is in S1. The clear reads the same word and writes it in the
       NACK's S2 cycle. With the set applied last, bit 0 stays set and no node
       owns it (13 cycles).
     - ``dup_stale``
   * - ``MASKED_FORWARDING`` (pipeline)
     - no bit outside the window
     - Two ACKs follow each other. The second reads the bitmap words in S1
       while the first writes its clear in S2. Without the first ACK's write
       forwarded, the second writes back the old word and sets the bit of an
       acknowledged PSN again (9 cycles).
     - ``reopen``, ``dup_stale``
   * - ``DEQUEUE_STATE_FORWARDING`` (pipeline)
     - fetch for a PSN outside the window or acknowledged
     - PSN 0 is queued and picked. D2 reads the state word while CLOSE is in
       S1, CLOSE writes in S2 in D3's cycle, and D3 fetches PSN 0 of a closed
       connection from the old read (11 cycles).
     - ``reopen``, ``random``

The one-cycle rule for clears (``CLEAR_WAIT_RULE``) is a switch of the
pipeline model but is not in ``make model-faults``, because its run passes at
this size (see above).

Hold-rule cycle model
---------------------

The rates that the interface specification states for a slice under a NACK
stream rest on the slice's hold rules, not on the protocol, so they are derived
by a third model, ``model/hold_rules.py``. It follows the D2 wait slots, D3,
the state read ports, the S1 holds and the pick rule of the RTL cycle by cycle
(the state fields are named after the RTL's registers), with a NACK waiting at
S0 in every cycle and queued nodes in every queue, and with the fetch merge
taking each fetch one cycle after it enters the fetch buffer. Where the RTL's
outcome depends on the connection and PSN of an operation, the model lets an
adversary choose whether the operation meets the dequeued node's state memory
or bitmap bank, so every such traffic is covered, window updates included. The
model has 27 reachable states and checks three figures:

- dequeue: at least 3k - 1 nodes are granted the state read port in any 7k
  consecutive cycles (k = 1 to 20, tight at every k), and the least long-run
  rate is exactly 3 in 7 (Acrux-RSB interface specification, section
  Throughput);
- hold: S1 is held at most four cycles in a row (a wait for the read port and
  three clears, section Order where requests meet);
- advance: S1 passes n operations within 3n + 3 cycles, so a NACK with 14
  operations ahead of it reaches S2 within 48 cycles (the 44-cycle rule of a
  NACK and a window update, Acrux-RSB design review, DR-24).

``make model-rates`` runs the model, then runs it once without each of three
rules (the hold for a clear, the hold for a refused read, and no pick while
S1 is held for a clear) and fails unless each of those runs fails a check.
It takes under a second and is a step of the continuous integration. The
model is a reading of the RTL, not a proof against it: the bench's
``bank_stream`` run measures the dequeue rate (51 fetches in 119 cycles
against 50) and the four-cycle hold on the RTL.
