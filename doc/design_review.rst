Design review
=============

The plan was reviewed twice before design work, by reviewers who had no part
in it and read only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. Every finding below
was accepted and the specification carries its fix. The last column names the
test or run that covers it; the testbench plan gives the runs in full.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A 16-row T32 block whose row 8 returns last. An in-order drain holds
       rows 9 to 15 behind it, so the first write comes 18 cycles after the
       last line, and 19 for a block clipped at the bottom that sends its zero
       rows.
     - serious
     - The drain sends the complete rows of the oldest block in any order,
       slots come from a free list, and clipped rows are zeroed in the slices
       and never sent.
     - bench run ``latency`` (middle row last, bottom-clipped block, two-line
       row)
   * - 2
     - Four adjacent 32-row blocks drain only after block 3's last line, and
       descriptors alternating one and four blocks leave the output idle 96
       of every 256 cycles.
     - serious
     - Staging buffers alternate by block, the address generator walks block
       by block, and the sequencer sends one command per block.
     - bench runs ``latency`` (each block of a four-block descriptor) and
       ``workload`` (one- and four-block descriptors mixed)
   * - 3
     - The L1 drops ``l1_req_ready`` for one cycle. With ready only
       registered, the request is lost, sent twice or the rate halves.
     - serious
     - ``l1_req_ready`` drives the request register's hold enable directly,
       with a skid register behind it.
     - bench run ``stalls``
   * - 4
     - Descriptor A, configuration C and descriptor B back to back while the
       address generator is busy. B copies the old surface because C waits in
       the queue.
     - serious
     - Configuration packets write the surface registers at acceptance, and
       each descriptor copies them at its own acceptance.
     - bench run ``config``
   * - 5
     - The BLU is reset alone in mid-traffic while the L1 keeps returning. An
       old tag-0 line lands in the first request made after reset.
     - serious
     - No request and no return is taken after reset until ``l1_idle`` has
       been sampled high (second review, case 5).
     - bench run ``reset``; protocol model
   * - 6
     - ``rst_n`` falls in mid-cycle while a descriptor is on the port. The
       engine counts it as taken at the next edge, which also clears the
       queue.
     - serious
     - ``desc_ready`` and ``l1_req_valid`` are gated after their flip-flops
       by the synchronized reset, and clock-gate enables are forced on in
       reset.
     - bench run ``reset`` (reset in mid-cycle during transfers); four-state
       reset simulation
   * - 7
     - Top sinks and slice pins balanced to the same arrival while the slice
       tree adds 220 ps, so ``seg_`` and ``lane_`` paths see 220 ps of skew.
     - serious
     - Arrival-time budget: the slice tree is held to a window, the top
       drives slice clock pins early by that window, and top sinks meet the
       slices' flip-flops within 40 ps.
     - insertion and skew script over both levels; flat timing at SS and FF
   * - 8
     - North and south strips of 20 and 15 um give too few tracks at the
       centre cut for the 540 wires crossing it.
     - serious
     - Strips sized so that the centre cut is at most two-thirds used, and
       re-derived for upright ROB macros (second review, case 3).
     - top global route with congestion map, in the run records
   * - 9
     - A slice outline derived at 54% from synthesis area ends at 61 to 64%
       after scan, taps, repair and the clock tree.
     - serious
     - The outline is derived from the expected final area and corrected from
       the first placement.
     - floorplan script on the placed slice in CI, and on the routed slice

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A configuration packet sets base 0x10000 and pitch 256, then a
       descriptor asks for base 0x40000 and pitch 512. The plan reads the
       configured base and pitch, so the engine gets the wrong rows.
     - serious
     - Base and pitch come from each descriptor. The configuration packet
       holds only the surface width and height, and the block's position is
       given by signed ``x`` and ``y`` against them.
     - reference model and bench runs ``edges`` and ``config``, which vary
       base and pitch per descriptor
   * - 2
     - An asynchronously asserted reset drops ``l1_req_valid`` or
       ``desc_ready`` inside the neighbour's setup window, so the neighbour
       can half-take a transfer.
     - serious
     - Both edges of ``rst_n`` are synchronized. The port gates and every
       internal reset come from the synchronizer's output, so the ports
       change only just after a clock edge and are timed like any output.
     - bench run ``reset``; port timing of ``desc_ready`` and
       ``l1_req_valid`` in every mode
   * - 3
     - The plan turns the ROB macros by 90 degrees, which ASAP7 does not
       allow. Upright they take 28 of the 30 um north strip.
     - serious
     - The macros stand upright and are only mirrored. The north strip,
       centre cut and die are derived again for upright macros.
     - floorplan script (macro orientation) in CI; top floorplan notes
   * - 4
     - Port budgets count from the BLU's own mean clock arrival, while the
       L1 and register file are clocked at the 595 ps cap. An ``rf_``
       register launching at 400 ps can then fail hold at the register file.
     - serious
     - The integration notes state that the L1 and register file clocks are
       balanced to the BLU's mean register arrival, which the port budgets
       assume, and the flat timing script checks port paths at SS and FF with
       that arrival. The arrival the chip gives them is for the integrator
       to confirm.
     - flat timing script; integration notes. Still open until the clock
       arrival is agreed with the customer.
   * - 5
     - A line that misses in the L1 returns after the 64-cycle post-reset
       wait and is taken as the data of a new request with the same tag.
     - serious
     - The wait is replaced by the ``l1_idle`` input: after reset no request
       is sent and every return dropped until ``l1_idle`` is sampled high.
     - bench run ``reset`` (old lines returning across reset); protocol
       model
   * - 6
     - An unaligned five-row transpose whose rows each span two lines. Rows
       complete one cycle apart, but each needs two ROB reads, so the last
       row leaves four cycles late and the first write takes 16 cycles.
     - serious
     - ROB slots hold rows. Each line is rotated into row byte order and
       written with a byte mask, so a two-line row is one slot and one read,
       and the completing line merges with its partner in the bypass.
     - bench run ``latency`` (unaligned transpose with two-line rows)

Review of the four-buffer staging
---------------------------------

Two staging buffers per slice left 382 idle cycles in the sustained workload
and 19-cycle first writes on later blocks of a four-block descriptor, so each
slice now stages four blocks and the ROB drains every commanded block. The
change was reviewed the same way, from the requirements and the changed
specification only.

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``rst_n`` sampled low at one edge only while the slices give a
       block. The top leaves reset one cycle before the slices enter theirs,
       so the lane station takes the slices' last register after reset and
       the register count of buffer 0 starts one off.
     - serious
     - The lane station ignores ``lane_valid`` while the slices' reset copy
       is asserted.
     - bench run ``reset`` (one-cycle reset during output)
   * - 2
     - The requirements describe each slice staging two descriptors in its
       four macros, a 128-bit pair each. The design stages four blocks (one
       four-block descriptor) across both pairs, and leaves the upper half of
       every macro unused.
     - serious (deviation from the requirements)
     - None yet. Four buffers are what the sustained rate and the
       first-write latency need; eight buffers in the upper halves would stage
       two four-block descriptors for about 2,000 more flops per slice. The
       deviation stands open until the customer accepts it or the eight
       buffers are built.
     - workload and latency runs; open item in the sign-off list
   * - 3
     - Four one-row plain blocks and then nothing. The next buffer's
       row-present bits still read all ones from its old block, so by the
       written rule a slice could start it again.
     - minor (gap in the text)
     - Each buffer has a bit that says it holds a block, set by the command
       and cleared by the last register and by reset. The RTL had it; the
       interface specification now states it.
     - bench run ``edges`` (one-row blocks)
   * - 4
     - Two 32-row blocks whose last lines arrive one cycle apart. The second
       block's first write follows the first block's 32 writes, 42 cycles
       after its last line.
     - minor (definition)
     - The latency of a later block counts from the later of its last line
       and the end of the earlier blocks' writes, since the port is busy
       before that.
     - bench run ``latency``
   * - 5
     - The protocol model still encodes the old drain, and one of its
       planted faults is now the intended behaviour.
     - serious (process)
     - The pipeline model is brought to the four-buffer drain with its own
       planted faults.
     - ``make model``

Review of the start hold (release 1.1)
--------------------------------------

The start hold of release 1.1 was reviewed before layout by one reviewer who
had no part in it, with the requirements, the specification and the change.
The reviewer ran the bench and the probes on a copy of the patched sources,
with case generators and a signal monitor of its own. Faults 1 and 2 were
found on the change's first form, which had a bit for the last block of a
descriptor and a one-line bit for the block's own rows. The specification
describes the form that fixes them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A descriptor of two 48-byte blocks, the first with one-line rows and
       the second with two-line rows, the first block's row 8 late. The
       second block's partner read takes the ROB read port, the first block's
       last line is written and drained, and with the short hold its first
       write comes 18 cycles after its last line (14 in release 1.0). 69 of
       1,471 blocks in 16 random latency runs came at 18, each in a
       descriptor with a two-line block.
     - serious
     - The single bit covers the whole descriptor: the pitch is a multiple of
       64 and no block's row crosses a line.
     - bench run ``latency`` (the 48-byte case, and a descriptor of two
       two-line blocks); the 16 random runs give 15 at worst
   * - 2
     - Streams that open with a descriptor of four 16-row blocks, with more
       descriptors queued behind: the first block is not the last of its
       descriptor, takes only the short hold, and the stream falls below 72.0
       GB/s. The four-block T32 descriptor with four plain ones behind
       reached it on 185 of 200 L1 seeds, and 5 of 38 seeds of the workload
       generator failed.
     - serious
     - The long hold's bit is set for a descriptor's last block and for any
       block that is commanded while the BLU holds another descriptor.
     - probes ``four_transposes_then_plain`` and ``four_block_opening``; the
       38 workload streams pass 10 L1 seeds each
   * - 3
     - The documents described the hold as applying to the first block of a
       stream and within a descriptor of one-line rows, left the condition
       out of the interface specification's partition ports, and did not
       give the hold in the slice's output timing.
     - minor (text)
     - The specification and the interface specification state the two
       bits, every block that starts after a pause, and the hold in the
       slice's output timing.
     - none (text)

The reviewer found no fault in the hold count and its release, resets during
a hold, clipped blocks, a pitch that is not a multiple of 64, error and
configuration packets between descriptors, or the pins of release 1.0. Flow,
timing, sign-off and gate-level simulation of the change were not part of the
review. With the 15-cycle hold the ``reset`` run's own coverage goal (two
one-cycle resets during register output) was missed at L1 seeds 15 and 27,
where its data checks pass. The committed seed reaches it.
