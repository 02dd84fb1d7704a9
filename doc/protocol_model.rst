Protocol model
==============

The L1 return path is the part of the BLU where requests meet. A tag is
reused as soon as its line is back, lines come back in any order, and a BLU
reset can cut in while the L1 still holds lines. The reorder buffer drains
the complete rows of every commanded block, oldest block first, through two
bypasses, and rows of different blocks may interleave on their way to the
slices. Each slice stages four blocks, and block ``n`` takes buffer
``n mod 4`` once block ``n - 4`` has given its last register. We check this
protocol in Murphi with two small models in ``model/murphi``:

- ``l1_messages.m`` holds the messages between the BLU and the L1
- ``rob_pipeline.m`` holds the address generator, the tracker, the ROB slot
  table, the drain, the sequencer and the staging buffers, cycle by cycle

``make model`` generates each verifier with rumur, compiles it with
``-O2 -mcx16``, runs it on two threads and fails on any error, on a
missing rumur, or when a model runs past 300 s. ``make model-faults`` runs
the planted faults (see below) and fails unless each one is found with its
expected error. Both targets are in ``mk/model.mk`` and run outside CI.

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

The drain of this model takes no account of block commands, which only
narrow the rows that may leave, so the model still holds for the four-buffer
design and was not changed.

Pipeline model
--------------

One rule firing is one clock edge. The inputs of each cycle are chosen
freely: which held tag the L1 returns (or none), ``l1_req_ready``, a BLU
reset, which eligible slot the drain reads, and whether the L1 raises
``l1_idle`` in the cycle of its last return. The model holds these
registers and tables:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - state
   * - ports
     - ``l1_req_`` port register with its hold, ``l1_ret_`` return
       register, ``l1_idle`` register and the wait flag after reset
   * - address generator
     - block queue tail, next block register, row stage (block, row, upper
       line next) and the slot of a two-line row
   * - tracker
     - slot and half of each tag
   * - ROB
     - per slot: block sequence number, row, lines due, commanded bit and
       the data of each half. ROB read register, merge register and ROB
       output register
   * - sequencer
     - next block to command, ``released_q``, ``drain_mask`` and the
       command register
   * - slices
     - per buffer: pending flag, block and row-present bits. Output
       buffer, register count, a flag for a register given in the cycle
       before, and the count of released blocks

The workload is a descriptor of four blocks, repeated, so block ``n`` is of
kind ``n mod 4`` and goes to buffer ``n mod 4``:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - kind
     - row 0
     - row 1
   * - 0
     - one line
     - two lines
   * - 1
     - two lines
     - one line
   * - 2
     - outside the surface
     - outside the surface
   * - 3
     - outside the surface
     - one line

Each block gives two registers at the slices, register ``k`` from row ``k``,
as in plain mode where a group is one row. The sizes are three tags, two ROB
slots, two block queue entries, four staging buffers and 3-bit block
sequence numbers. With these sizes the tracker and the ROB both fill, all
four buffers hold a block at once, and blocks wrap onto their buffers every
four. The ROB (2 of 64 slots), the tracker (3 of 48 tags) and the block
queue (2 of 8 entries) are cut. The buffers are at full size.

Data is the identity of a line, made of its block sequence number, row and
half. The L1 answers with the line of the request, or with a marker for a
line requested before the last reset. Each slot half keeps what was written
into it. The model checks:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - property
     - check
   * - slot ownership
     - No tag is in flight twice. No two tracker entries name one slot half,
       and no tracker entry names a free slot. A line goes only to a slot
       that still expects one. No slot is read and written in one cycle. At
       most one row loads the ROB output register at an edge. The commanded
       bit of a used slot equals its block's ``drain_mask`` bit, except in
       the cycle in which the block's command is in the command register.
       No block sequence number is held by two blocks at once.
   * - complete before read
     - A row read before all its lines are in fails the data check, because
       its unwritten half is undefined and rumur stops on reading it.
   * - delivery
     - A row goes only to the buffer of its own block, and only while that
       buffer holds the block. No row arrives twice. When a block gives its
       last register, no row of it is left in the ROB or its registers.
   * - buffer reuse
     - A command only goes to a buffer whose previous block has given its
       last register. With the delivery check, no row of a new block reaches
       a buffer before the output of its previous block is done.
   * - output order
     - The slices start the blocks in sequence order.
   * - data
     - Each row holds its own lines, and no line from before a reset.
   * - progress
     - Once resets stop, a block can finish its output from any reachable
       state, including those with a full tracker and a full ROB. The
       stuttering deadlock check of rumur is also on.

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
     - 3 tags, 2 slots, 2 queue entries, 4 buffers
     - 167,754
     - 1,298,243
     - no error, 15 to 20 s
   * - ``rob_pipeline``, run once by hand
     - 3 tags, 3 slots, 2 queue entries, 4 buffers
     - 3,823,138
     - 30,564,611
     - no error, 476 s

``make model`` takes 25 to 35 s on two threads, and ``make model-faults``
about 90 s, most of it to compile the generated C. Every cover statement in both
models is reached. In the pipeline model this shows that the full tracker
and ROB, four blocks staged at once, a slot allocated before its block's
command, rows of two blocks interleaved, a block started on its first row,
both bypasses, a held-back bypass, the clipped block, a line dropped after
reset and ``l1_idle`` rising in the cycle of the last return all occur.

Decisions
---------

The pipeline model follows the specification (Reorder buffer, Drain
sequencer, Slice) and the interface specification (Partition ports). Where
these are not precise it follows ``blu_rob`` and ``blu_seq``:

- A ROB slot is allocated with the first line request of a row and loads
  its commanded bit from ``drain_mask``. The bit is set while the block's
  command is in the command register. A slot allocated in the cycle that
  issues the command therefore gets its bit a cycle later.
- A slot is eligible when it is used, has no line due and has its
  commanded bit. The drain reads one eligible slot each cycle. The model
  tries every eligible slot, so the oldest-first preference of the RTL is
  one of the choices tried and its order is not checked.
- A line takes a bypass when it completes its row, its block is in
  ``drain_mask``, no slot is eligible and no ROB read was made in the cycle
  before. The specification words the third condition as "no complete row
  of any commanded block is waiting". The RTL tests the commanded bits, so
  a complete row of a block whose command is in the command register does
  not hold a bypass back. Both readings are safe, because that row is not
  read in that cycle either. The specification should say which is meant.
- The block stage pushes a block into the block queue ahead of its first
  request, so a block can be commanded before any of its rows has a slot.
- Block ``n`` is commanded when it is queued and ``n`` is less than four
  blocks ahead of the released count. Its ``drain_mask`` bit is set at the
  command and cleared one cycle after its release.
- A command is loaded into its buffer in the cycle in which it is in the
  command register, and a row in the cycle in which it is in the ROB output
  register. In the RTL the row path has one more register than the command
  path, so the model gives the command less lead than the RTL does.
- A block is released at the edge that gives its last register. The RTL
  counts it at the shuffle's lane station, two edges later. An earlier
  release only brings the next command to the buffer sooner, so the buffer
  check is stricter in the model.
- A block that follows straight on, with a register given in the cycle
  before, starts once row 0 is in. Otherwise it starts when all its rows
  are in. Register ``k`` waits for row ``k``. The slice's start hold (a
  block after a pause waits 12 cycles more while a taller transpose is
  commanded behind it) is left out, because it only delays a start, and
  the model's blocks are all plain.

Counterexamples
---------------

The current design passes. No property fails and every cover is reached,
and we found no fault in the specification or in the protocol that
``blu_rob`` and ``blu_seq`` implement. The five counterexamples below were
found in earlier rules. Each is kept as a planted fault, now written
against the four-buffer design, and the make target named reproduces its
trace.

One-line bypass against a ROB read (``model-fault-rob_pipeline.3``). In
block 0 the two lines of row 1 return in consecutive cycles, and the line of
row 0 in the next cycle. The second line of row 1 completes its row and
starts a partner read. In the next cycle row 0 completes, no slot is
eligible, and without the read-port condition it bypasses. The partner
data and the bypassed line load the ROB output register at the same edge,
and one row is lost. A drain read followed by a one-line bypass fails the
same way. A line now bypasses only when no ROB read was made in the cycle
before.

Bypass of a block without its command (``model-fault-rob_pipeline.4``).
Blocks 0 to 3 hold the four buffers. The line of block 4's row 0 completes
its row in the cycle in which block 0 gives its last register. Without the
``drain_mask`` condition the row bypasses and reaches buffer 0 in the next
cycle, before block 4's command. A bypass now requires the block's
``drain_mask`` bit.

Slot of a bypassed row (``model-fault-rob_pipeline.5``). A slot goes back to
the free list when its row is read, and a row that takes the one-line bypass
is never read. In the trace the slot of block 0's row 0 stays in use after
the row bypasses, and when block 0 gives its last register the slot still
names it. Two such slots fill the ROB for good and stop the address
generator. The slot is now freed at the bypass.

``l1_idle`` late after a take (``model-fault-rob_pipeline.6``). The L1 takes
tag 2 at the edge at which a one-cycle reset begins. An L1 that updates
``l1_idle`` a cycle after a take still shows it high, so the BLU leaves the
wait. The old line of tag 2 then returns and is looked up with no entry in
flight. The interface specification (L1 returns) now says that a request is
held from the edge at which the L1 takes it through the cycle in which its
line is on ``l1_ret_``, and that ``l1_idle`` is low in all of those cycles.
The BLU also copes with an L1 that raises ``l1_idle`` in the cycle of its
last return, because both ports are registered and a return registered in
the wait is dropped. The model allows that case and passes.

Block with no row (``model-fault-rob_pipeline.7``). Block 2 lies wholly
outside the surface and sends no row. If its command does not mark the rows
outside the block as present, the slices wait after block 1 for rows that
never come, and rumur reports a deadlock. The earlier form of this fault, a
drain that waited on its head block for a row, has no counterpart now that
every commanded block drains. The command marks the rows outside
``[cmd_row_lo, cmd_row_hi)``, which also covers kind 3.

Two more planted faults check the four-buffer drain. They are not faults
that we found in the design.

Buffer counted free early (``model-fault-rob_pipeline.8``). The sequencer
takes a buffer as free when the block is up to four ahead of the released
count. Block 4 is commanded into buffer 0 before block 0 has given its
registers.

Commanded bit set only at allocation (``model-fault-rob_pipeline.9``).
Block 4's row 0 gets its slot in the cycle that issues block 4's command,
when the ``drain_mask`` bit is still clear, and the bit is never set. The
invariant fails a cycle later. Without the invariant the row never drains
and rumur reports a deadlock, which we checked once by hand.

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
       the one-line row returning in the cycle after a drain read.
     - each row is written once with its data
   * - pipeline 4
     - Two four-block descriptors back to back. The last line of block 0
       is held back until the lines of the first rows of block 4 are in.
     - all registers of block 0 are written before those of block 4, and
       block 4's data is correct
   * - pipeline 5
     - More than 64 one-line rows whose lines return in request order with
       no backlog, so that each row takes the bypass.
     - no hang, one register per cycle
   * - pipeline 6
     - Reset of one cycle, beginning at an edge at which the L1 takes a
       request. The bench L1 holds ``l1_idle`` low from the cycle after
       the take and returns the line after reset.
     - the old line is dropped, and no tag appears on ``l1_req_`` while the
       L1 holds it
   * - pipeline 7
     - A four-block descriptor whose third block lies wholly outside the
       surface and whose fourth starts above it, followed at once by another
       descriptor. Again with a pause before the clipped block's command.
     - the clipped block writes zero registers, the rows above the surface
       are zero, and the next descriptor completes
   * - pipeline 8
     - Four blocks staged, with the last line of block 0 returning long
       after all lines of block 4.
     - block 4's registers follow all of block 0's, with the right data
   * - pipeline 9
     - Descriptors of short blocks back to back with a full block queue, so
       that a block's first request often falls in the cycle in which its
       command is issued.
     - every block completes and no run hangs
   * - messages 3
     - ``l1_req_ready`` low while a request waits on the port when reset
       begins, then high after reset.
     - the request is withdrawn and not taken after reset
   * - messages 1, pipeline 2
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
     - return for a tag not in flight
   * - ``rob_pipeline.3``
     - one-line bypass not held back after a ROB read
     - two rows into the ROB output register
   * - ``rob_pipeline.4``
     - bypass of rows of a block without its command
     - row for a buffer that is not filling with its block
   * - ``rob_pipeline.5``
     - slot of a bypassed row kept
     - row left in the ROB after its block
   * - ``rob_pipeline.6``
     - ``l1_idle`` a cycle behind the L1's takes
     - return for a tag not in flight
   * - ``rob_pipeline.7``
     - rows outside the block not marked at the command
     - deadlock
   * - ``rob_pipeline.8``
     - buffer counted free one block early
     - command for a buffer still in use
   * - ``rob_pipeline.9``
     - commanded bit loaded only at allocation
     - commanded bit against the drain mask

What the models leave out
-------------------------

The message model has no timing. It says nothing about the cycle in which
a tag is freed or ``l1_idle`` is sampled. It has no block commands, no
slices and no sequencer, and a single descriptor shape.

The pipeline model leaves out:

- the bytes of a line. Data is the identity of each line, and rotation,
  the byte mask, zero fill and the byte maps are not checked
- the skid register behind the request port, which is taken as a port
  register that holds its request while ``l1_req_ready`` is low
- the registered free lists of tags and slots. The model allocates from the
  current tables, a cycle sooner than the RTL
- the L1's minimum round trip of 4 cycles. The model's L1 may return a line
  in the cycle after it takes it, which only adds behaviours
- the oldest-first preference of the drain, as all eligible slots are tried
- the crossbar, the stations and the shuffle, with the timing given under
  Decisions
- the slice internals (unit capture, the gather bypass, the pair choice of
  each row) and every mode but plain. Groups of 2, 4, 8 and 16 rows are
  not checked
- the slices' reset one cycle after the top's, and the two quiet cycles
  after reset
- the descriptor queue, configuration packets, error responses, geometry
  other than the two clipped kinds, and rows that share a line. One
  workload is repeated
- the 4-bit block sequence number and the 8-entry block queue. The model
  has 3-bit numbers and two entries, and checks that no number is held by
  two blocks. In the RTL at most eight queued and four commanded blocks
  hold a number, so 16 numbers suffice
- fairness. Progress means that a finished block can be reached, not that
  it must be

What was run
------------

We ran ``make model`` and ``make model-faults``. Both models pass, and each
planted fault is found with the error in the table. Covers were read from a
run of each model generated without ``--quiet``. The pipeline model was also
run once by hand with three ROB slots, with the result in the table above.
That size is not part of ``make model``, because it runs past 300 s.

The pipeline model was written from the specification, with ``blu_rob``,
``blu_seq``, ``blu_agen``, ``blu_slice_output`` and ``blu_shuf`` read for
the points listed under Decisions. It has not been compared with the RTL by
simulation. The bench cases above are not yet directed runs of the
testbench. The runs ``workload``, ``latency``, ``edges`` and ``reset`` carry
similar traffic, but we have not checked which of these traces they reach.
