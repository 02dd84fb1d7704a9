Protocol model
==============

The L1 return path is the part of the BLU where requests meet. A tag is
reused as soon as its line is back, lines come back in any order, a BLU
reset can cut in while the L1 still holds lines, and the reorder buffer
sends rows out by block through two bypasses. We checked this protocol in
Murphi before its RTL, with two small models in ``model/murphi``:

- ``l1_messages.m`` holds the messages between the BLU and the L1
- ``rob_pipeline.m`` holds the tracker, the ROB slot table, the drain and
  the slice buffer handshake, cycle by cycle

``make model`` generates each verifier with rumur, compiles it with
``-O2 -mcx16``, runs it on two threads and fails on any error, on a
missing rumur, or when a model runs past 300 s. ``make model-faults`` runs
the planted faults (see below) and fails unless each one is found. Both
targets are in ``mk/model.mk`` and run outside CI.

Message model
-------------

The BLU and the L1 are two processes that exchange four messages: a request
on ``l1_req_``, a return on ``l1_ret_``, a BLU reset, and the BLU's sample
of ``l1_idle``. Each message is one atomic step, in any order that the
protocol allows. The BLU sends any free tag, writes each return into the ROB
slot half that its tracker entry names, and drains complete rows in any
order. The L1 returns what it holds in any order and after any delay, and
keeps its requests across a BLU reset. A request that is still on the port
when reset begins is withdrawn.

Each request carries its line address, and the L1 marks what it holds as
old at each reset. The model checks:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - property
     - check
   * - ownership
     - The L1 does not receive a tag that it still holds. Once the wait is
       over, each tag that the L1 holds is in flight in the tracker. No two
       tracker entries name one slot half.
   * - unexpected message
     - A return for a tag that is not in flight is an error.
   * - data
     - A return's address is the one that its slot half expects.
   * - reset
     - No line of a request made before a reset is taken after it.
   * - progress
     - A finished descriptor with an empty ROB can be reached from any
       reachable state.

The size is two tags, two ROB slots and a descriptor of two rows, one of one
line and one of two. Three requests then compete for two tags. The descriptor
repeats, with a parity bit in the address so that a line of the previous
descriptor cannot pass for one of the current.

Pipeline model
--------------

One rule firing is one clock edge. The inputs of each cycle are chosen
freely: which held tag the L1 returns (or none), ``l1_req_ready``, a BLU
reset, which complete row the drain picks, and whether the L1 raises
``l1_idle`` in the cycle of its last return. The model holds these
registers and tables:

- the ``l1_req_`` port register with its hold, the ``l1_ret_`` return
  register and the ``l1_idle`` port register
- the tracker entries (slot and half of each tag) and the wait flag after
  reset
- the ROB slot table with the block, row and count of lines due per slot,
  and the data of each half
- the ROB read data register, the merge register that holds a completing
  line for its partner, and the ROB output register
- the address generator step, the block queue count, the drain head with
  its count of rows sent, and the count of blocks with a command
- both staging buffers of the slices (free, filling with a block, or giving
  its registers) and the buffer that gives its output next

The workload is a descriptor of three blocks, repeated. Block 0 is a
one-line row then a two-line row, block 1 the reverse, and block 2 lies
wholly outside the surface. The sizes are three tags, two ROB slots and two
block queue entries. With these sizes both the tracker and the ROB
fill. A block gives
two registers at the slices.

Data is the identity of a line. The L1 answers with the line of the request
(or a marker for a line requested before the last reset), and each slot
half keeps what was written into it. The model checks:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - property
     - check
   * - ownership
     - No tag is in flight twice. No two tracker entries name one slot half,
       and no tracker entry names a free slot. A line goes only to a slot
       that still expects one. No slot is read and written in one cycle.
       At most one row loads the ROB output register at an edge.
   * - complete before read
     - A row read before all its lines are in fails the data check, because
       its unwritten half is undefined and rumur stops on reading it.
   * - slices
     - A row only goes to a buffer that is filling with its block. The
       block's command therefore came first. Each row arrives once.
   * - order
     - Every row of a block reaches the slices before any row of a later
       block.
   * - data
     - Each row holds its own lines, and no line from before a reset.
   * - progress
     - Once resets stop, a block can finish its output at the slices from
       any reachable state. The stuttering deadlock check of rumur is also on.

Progress is judged only from states where resets have stopped. A reset
leads to a fresh start from any state. With resets allowed, a stuck state
would still reach a finished block. Each model has a rule that stops resets
for good, and the liveness property asks for that rule to have fired.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 34 14 14 20

   * - model
     - size
     - states
     - rules fired
     - result
   * - ``l1_messages``
     - 2 tags, 2 slots, 3 lines
     - 3,788
     - 11,792
     - no error, under 1 s
   * - ``rob_pipeline``
     - 3 tags, 2 slots, 2 queue entries
     - 11,616
     - 87,446
     - no error, about 1 s
   * - ``rob_pipeline``, run once by hand
     - 4 tags, 3 slots, 3 queue entries
     - 1,724,290
     - 16,381,631
     - no error, 224 s

``make model`` takes about 11 s on two threads, most of it to compile the
generated C. Every cover statement in both models is reached, which shows
that the full tracker and ROB, both bypasses, a held-back bypass, the
clipped block, a line dropped after reset, a tag reused after reset and
``l1_idle`` rising in the cycle of the last return all occur.

Decisions
---------

The specification leaves these points open. The pipeline model takes the
choice given here, and the specification must state it.

- The ``l1_ret_`` and ``l1_idle`` ports are registered. The tracker looks up
  a returned tag in the cycle after the line is on the port and frees the
  entry at the end of that cycle, so a new request carries the tag on the
  port no sooner than three cycles after the return.
- Reset sets a wait flag. The flag clears at the end of the first cycle in
  which the ``l1_idle`` register holds 1. A return on the port while the
  flag is set is dropped, and no request is made.
- A request taken at the edge at which reset begins is held by the L1 like
  any other. A request that is not taken by then is withdrawn, and the L1
  does not see it again.
- A ROB slot is allocated with the first line request of a row. It is freed
  when the row is read, by the drain or by a partner read, or when the row
  leaves by the one-line bypass.
- The partner read is made in the cycle in which the completing line is in
  the return register. Its data comes back in the next cycle and is merged
  with the held line into the ROB output register. The read port is then
  busy, and the drain makes no read in that cycle.
- A returning line takes a bypass only when it completes its row, the row
  belongs to the block that the drain is on, that block has its command,
  and no other complete row of the block is waiting. A one-line bypass is
  also held back in the cycle after any ROB read. A held-back line is
  written, and the row is drained later.
- The drain picks any complete row of its block. The model tries each
  choice.
- The drain moves to the next block when the last row of its block is read
  or bypassed. A block with no row is finished in the cycle after its
  command.
- The sequencer sends block commands in order into alternate buffers, each
  once the buffer's previous block has given its last register. The drain
  sends a block's rows from the cycle after its command.

Counterexamples
---------------

The model found five faults in the rules as written. Each is kept as a
planted fault, and the make target named reproduces its trace.

One-line bypass against a ROB read (``model-fault-rob_pipeline.3``). The
specification (Reorder buffer) lets a one-line row bypass when no other
complete row of its block is waiting. In the trace the L1 returns the two
lines of a two-line row in consecutive cycles and then the line of a
one-line row of the same block. The second line completes its row and
starts a partner read. In the next cycle the one-line row completes, no
complete row is waiting, and it bypasses. The partner data and the bypassed
line load the ROB output register at the same edge, and one row is lost. A
drain read followed by a one-line bypass in the next cycle fails the same
way. We hold the one-line bypass back in the cycle after a ROB read.

Bypass of a later block (``model-fault-rob_pipeline.4``). The bypass rule
names no block. In the trace block 0 waits for the upper line of its
two-line row while both lines of block 1's first row come back. The second
completes the row, no row of block 1 is waiting, and the row is bypassed to
the slices ahead of block 0's last row, into block 0's staging buffer. We
bypass only rows of the block that the drain is on.

Slot of a bypassed row (``model-fault-rob_pipeline.5``). A slot goes back
to the free list when its row is read, and a row that takes the one-line
bypass is never read. After two such bypasses both slots are taken, the
address generator waits for a slot for ever, and rumur reports a deadlock.
We free the slot at the bypass.

Block with no row (``model-fault-rob_pipeline.7``). A block wholly outside
the surface has a block queue entry and a command but sends no row. A drain
that leaves a block at its last row stays on such a block for ever, and the
complete rows of the next descriptor wait behind it. Rumur reports a
deadlock. We finish a block with no row in the cycle after its command.

``l1_idle`` late after a take (``model-fault-rob_pipeline.6``). The
interface specification (L1 returns) says when ``l1_idle`` is high but not
from which cycle a taken request counts. In the trace the L1 takes tag 2 at
the edge at which reset begins, reset lasts one cycle, and an L1 that
updates ``l1_idle`` a cycle after a take still shows it high in that cycle.
The BLU samples it high, leaves the wait and sends tag 2 again while the L1
still holds the old request. The interface must say that a request is held
from the edge at which the L1 takes it through the cycle in which its line
is on ``l1_ret_``, and that ``l1_idle`` is low in all of those cycles. The
BLU also copes with an L1 that raises ``l1_idle`` in the cycle of its last
return, because both ports are registered and a return registered in the
wait is dropped. The model allows that case and passes.

Bench cases
-----------

Each counterexample and each planted fault becomes a testbench case. The
first column names the planted fault that the case covers.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - from
     - stimulus
     - expected outcome
   * - pipeline 3
     - In one block, the two lines of a two-line row return in consecutive
       cycles, then the line of a one-line row in the next cycle. Again with
       the one-line row returning in the cycle after the drain reads a
       waiting row.
     - each row is written once with its data
   * - pipeline 4
     - In a two-block descriptor, all lines of block 1 return before the
       upper line of a two-line row of block 0.
     - all registers of block 0 are written before those of block 1
   * - pipeline 5
     - More than 64 one-line rows whose lines return in request order with
       no backlog, so that each row takes the bypass.
     - no hang, one register per cycle
   * - pipeline 7
     - A descriptor whose second block lies wholly outside the surface,
       followed at once by another descriptor.
     - the clipped block writes its zero registers and the next descriptor
       completes
   * - pipeline 6
     - Reset of one cycle, beginning at an edge at which the L1 takes a
       request. The bench L1 holds ``l1_idle`` low from the cycle after
       the take and returns the line after reset.
     - the old line is dropped, and no tag appears on ``l1_req_`` while the
       L1 holds it
   * - messages 3
     - ``l1_req_ready`` low while a request waits on the port when reset
       begins, then high after reset.
     - the request is withdrawn and not taken after reset
   * - messages 1
     - Reset in mid-traffic while the L1 returns lines across it, with a
       descriptor in the first cycle after reset.
     - old lines are dropped and new rows have the right data
   * - messages 2, pipeline 1
     - A full tracker with long round trips, the bench L1 checking each
       tag that it takes.
     - no tag is taken while the L1 still holds it

Planted faults
--------------

``make model-faults`` runs each of these and expects the error named.
``make model-fault-MODEL.N`` runs one.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - target
     - fault
     - error
   * - ``l1_messages.1``
     - no wait for ``l1_idle`` after reset
     - return for a tag not in flight
   * - ``l1_messages.2``
     - tag freed when the L1 takes the request
     - tag owned by one request
   * - ``l1_messages.3``
     - request left on the port by reset
     - tag owned by one request
   * - ``rob_pipeline.1``
     - tag freed when the L1 takes the request
     - return for a tag not in flight
   * - ``rob_pipeline.2``
     - no wait for ``l1_idle`` after reset
     - tag in flight twice
   * - ``rob_pipeline.3``
     - one-line bypass not held back after a ROB read
     - two rows into the ROB output register
   * - ``rob_pipeline.4``
     - bypass of rows of any block
     - row for a buffer that is not filling with its block
   * - ``rob_pipeline.5``
     - slot of a bypassed row kept
     - deadlock
   * - ``rob_pipeline.6``
     - ``l1_idle`` a cycle behind the L1's takes
     - tag in flight twice
   * - ``rob_pipeline.7``
     - drain waits for a row of a block with none
     - deadlock

What the models leave out
-------------------------

The message model has no timing. It says nothing about the cycle in which
a tag is freed or ``l1_idle`` is sampled. It has no drain order, no
slices and no sequencer, and a single descriptor shape.

The pipeline model leaves out:

- the bytes of a line. Data is the identity of each line, and rotation,
  the byte mask, zero fill and the byte maps are not checked
- the skid register behind the request port, which is taken as a port
  register that holds its request while ``l1_req_ready`` is low
- the L1's minimum round trip of 4 cycles. The model's L1 may return a line
  in the cycle after it takes it, which only adds behaviours
- the crossbar, the stations, the slice internals (unit capture and the
  gather bypass) and the shuffle. A row reaches its slice in the cycle in
  which it is in the ROB output register, and each block's output takes a
  fixed two cycles
- the sequencer's copy of the slice buffer state. The model reads the slice
  state directly
- the slices' reset one cycle after the top's, and the two quiet cycles
  after reset
- the descriptor queue, configuration packets, error responses, geometry
  and partial clipping, and rows that share a line. One workload is
  repeated
- the 4-bit block sequence number. Blocks are numbered modulo 3, which
  cannot alias with two block queue entries
- the free list order. Tags and slots are taken by a fixed priority
- fairness. Progress means that a finished block can be reached, not that
  it must be

What was run
------------

We ran ``make model`` and ``make model-faults``. Both models pass, and
each planted fault is found with the error in the table. The pipeline
model was also run once by hand at four tags, three slots and three block
queue entries, with the result in the table above. That size is not part
of ``make model``. No RTL exists yet. The models have not been compared
with it, and the bench cases above are still to be written.
