Tambov-BLU specification
========================

Tambov-BLU loads 2D blocks from memory into a vector engine's register file.
It takes descriptors from the engine's send port, requests 64-byte lines from
the L1, puts the returned lines back in order, transposes or VNNI-packs the
rows, and writes one 512-bit register per cycle. It is built in ASAP7 at
1.125 GHz (889 ps) as one top level, ``blu``, holding four copies of one
hardened partition, ``blu_slice``. The behaviour at the ports is given in the
interface specification; this document gives the structure that produces it,
the floorplan and the clocking.

Data flow
---------

A descriptor walks down the die. It enters on the west edge, its line requests
leave north, the lines come back north into the reorder buffer, the segment
crossbar sends each slice its 16 bytes of every row, the slices stage,
transpose and pack, and the shuffle merges their outputs into one register
write on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - unit
     - job
   * - ``blu_desc``
     - Registers the packet port, decodes packets, keeps the surface registers,
       rejects illegal descriptors, and holds a four-entry descriptor queue.
       Each queue entry carries the descriptor and the surface it copied.
   * - ``blu_agen``
     - Walks each descriptor block by block, row by row and line by line,
       clips at the surface edges, allocates a ROB slot for each row that has
       an inside byte, and hands line requests to the tracker. Pushes one entry
       per block into the block queue.
   * - ``blu_track``
     - ``OUTSTANDING`` entries (48), one per line in flight; the tag is the
       entry index. Drives the ``l1_req_`` port, registers the ``l1_ret_``
       port, and looks up each returning tag.
   * - ``blu_rob``
     - 64 row slots in eight ``fakeregfile_64x64`` macros. Writes each line
       into its row slot, counts the lines of each row, and drains complete
       rows of every block that has a command, the oldest block first.
   * - ``blu_xbar``
     - Zero-fills bytes outside the surface and maps the 64 row bytes onto the
       four slices, 16 bytes each, by the mode's byte map.
   * - ``blu_seq``
     - Sends one command per block to all slices, tracks the slices' four
       staging buffers, and tells the ROB which blocks may drain.
   * - ``blu_shuf``
     - Places each slice's four dwords in their register lanes, numbers the
       registers and drives the register-file port.
   * - ``blu_slice``
     - Stages up to four blocks in two pairs of ``fakeram_256x64`` macros,
       then gathers, transposes or packs them into four dwords per register.

Descriptor queue and surface
----------------------------

The packet port register takes ``desc_data`` at every accepted edge. A
configuration packet writes the surface registers at its acceptance edge. A
descriptor is checked in the cycle after acceptance; a legal one enters the
queue with a copy of the surface registers as they were at its acceptance
edge, and an illegal one goes to the error response register. The surface
registers are loaded straight from ``desc_data`` at a configuration packet's
acceptance edge. A descriptor is pushed at the edge after its acceptance with
the surface registers as they stand before that edge, which hold every
configuration packet accepted before it and none accepted after it.

The queue computes, for each descriptor, the first inside row
``ilo = max(0, -y)``, the last ``ihi = min(height, surface_height - y)``, and
``row0 = base + (y + ilo) * pitch``. The product is unsigned, 16 by 18 bits,
and is pipelined over two cycles inside the queue, where it costs no latency
that the first-write count sees.

Address generator
-----------------

For block ``b`` the generator computes ``XB = (x + b * width) * E``, the inside
byte range ``jlo = max(0, -XB)`` and ``jhi = min(W, surface_width - XB)``, and
the row address ``A = row0 + XB`` for row ``ilo``, then adds ``pitch`` per
row. A block with ``jhi <= jlo`` or ``ihi <= ilo`` sends no row; its rows are
zero. For each inside row it issues the line of ``A + jlo`` and, when
``(A + jhi - 1) >> 6`` differs, the next line. The row's rotation is
``rot = A mod 64``, and each line is ``half`` 0 or 1 depending on whether it
is the line of ``A`` or the one after it.

Two bits of each block queue entry and command serve the start hold (see
Throughput). A descriptor is single when ``pitch`` is a multiple of 64 and
``(A0 + b * W) mod 64 + W <= 64`` for every block ``b``, with ``A0`` the
first block's row address. Every row of every block then lies in one line.
Clipping only narrows rows, so it is left out. A block is marked other when
it is the last of its descriptor, or when at its command the block queue and
the descriptor queue hold a second descriptor besides its own. Each queued
last block from the commanded one on ends a descriptor, and the descriptor
queue holds the rest, so the test is that the two counts add up to two or
more.

The generator issues one line request per cycle across rows, blocks and
descriptors, without a gap, as long as a tag, a ROB slot (for a row's first
line) and a block queue entry (for a block's first row) are free. The block
queue is eight entries deep and a queue entry is freed when its block is
commanded. Rows in the ROB therefore belong to at most twelve blocks (eight
queued and four commanded), so a 4-bit block sequence number never aliases.

Tracker and L1 port
-------------------

A tag's entry is freed at the end of the lookup cycle, the second edge after
its line is on the port, so a new request can carry the tag on the port no
sooner than four cycles after the return, since the next free tag is
registered before the port. Each entry holds the row's
ROB slot, ``rot`` and ``half``. The ``l1_req_`` port register holds its request
while ``l1_req_ready`` is low; ``l1_req_ready`` drives that register's hold
enable directly, and a skid register behind it takes the request that was in
flight, so the L1 can stall any cycle at full rate. This is one of three
exceptions to the registered-port rule.

The returning tag selects its entry straight from ``l1_ret_tag``, and the
entry's slot, ``rot``, ``half`` and block are registered beside the line in
the return register. This is the third exception. The port's 355 ps budget
leaves about 480 ps for the 48-way select, and the rotator and the ROB write
then have the whole next cycle; with the select behind the return register
the placed path from the tag to the macros' write data was 170 ps short.

After reset the tracker issues no request, and drops every return, until it
samples ``l1_idle`` high. This replaces a fixed wait and does not depend on the
L1's round trip.

Reorder buffer
--------------

The ROB holds rows, not lines. Slot ``k`` is word ``k`` of all eight macros,
bytes 8i to 8i+7 of the row in macro ``i``. A returning line is rotated right
by ``rot`` bytes, which puts line byte ``(A + j) mod 64`` at row byte ``j``,
and written with a byte mask: row bytes ``j < 64 - rot`` come from the half-0
line and the rest from the half-1 line. The two lines of a row so fill
disjoint bytes of one slot, and the row leaves the ROB in one read.

Each slot counts the lines still due. A row is complete when its last line is
in. The drain sends the complete rows of every block that has a command, in
any order within a block, and rows of blocks without a command wait. A slot
goes back to the free list when its row is read, or at the bypass of a
one-line row, which is never read.

Each slot keeps a commanded bit. It is loaded from the sequencer's drain mask
when the slot is allocated and set when the command of its block is in the
command register. A slot is eligible when it is used, has no line due and
has its commanded bit. The drain prefers the oldest block:

- one picker takes the lowest eligible slot of the preferred buffer, and a
  second the lowest eligible slot of any buffer, which is used when the
  first finds none
- the preferred buffer is the oldest buffer, counted from the sequencer's
  oldest commanded block, that has an eligible row, and it is registered a
  cycle ahead so that the picker sees it from a flip-flop

Without this order a steady backlog of rows of later blocks can hold back the
last row of the oldest block for as long as the backlog lasts. Slot order
alone held a row for about 60 cycles in the sustained workload.

Two bypasses keep the first-write latency short:

- a one-line row whose line completes it goes from the return register
  through the rotator straight into the ROB output register, and is never
  written
- the completing line of a two-line row reads its partner from the slot in
  the cycle in which it is in the return register, and is merged into the ROB
  output register by the byte mask, which costs one cycle more

The drain registers the slot it picks and addresses the macros from that
register in the next cycle, since the pick over 64 slots and the address
fan-out to eight macros were 164 ps too long as one path after placement. A
drained row so reaches the ROB output register three edges after its pick.

A line takes a bypass only when all of these hold: it completes its row, its
block is in the drain mask, no complete row is waiting in a slot whose
commanded bit is set (the bit lags the drain mask by one cycle for a row
allocated before its command, which only withholds a bypass),
no pick was made in either of the two cycles before, and no partner read in
the cycle before. A partner read takes the read port, so the drain makes no
read in that cycle. The last conditions are there because a drain read, a
partner merge and a bypass would otherwise load the ROB output register at
the same edge or address the macros in the same cycle. Otherwise the line is written
and the row waits for the drain. The ROB never reads and writes one slot in
the same cycle: a slot is read only once all its lines are written or
bypassed. A block with no rows needs nothing from the drain.

Drain sequencer
---------------

Block ``n`` takes buffer ``n mod 4``. The sequencer commands the next block
in the block queue once its buffer is free, that is once the shuffle has
counted the last register of block ``n - 4`` at its lane station. The
command goes to all four slices, to the crossbar and to the shuffle, which
keep their settings per buffer. The sequencer has these registers:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - register
     - bits
     - content
   * - ``next_q``
     - 4
     - sequence number of the next block to command
   * - ``released_q``
     - 4
     - blocks whose last register has reached the lane station, a cycle
       after the shuffle's count
   * - ``drain_mask``
     - 16
     - one bit per sequence number, set at the command and cleared at the
       release
   * - ``cmd_*``
     - 73
     - the command register: valid, sequence number, buffer and the block
       settings, with the other and single bits of the start hold

A block stays in the drain mask until its last register has left the slices.
All its rows have left the ROB by then, so the mask is correct without a
count of the rows drained. With four buffers at most four blocks are in the
mask, and ``released_q`` modulo 4 is the oldest buffer for the drain.

Crossbar and byte maps
----------------------

The crossbar takes a row from the ROB output register, zeroes the bytes
outside ``[jlo, jhi)``, and gives slice ``s`` 16 bytes by the mode's map.
Byte ``b`` (0 to 15) of slice ``s``'s segment of row ``r`` is row byte:

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - mode
     - row byte
     - slice ``s`` then holds
   * - plain
     - ``16s + b``
     - register dwords ``4s`` to ``4s + 3``
   * - T32, T64
     - ``16 * ((s + r) mod 4) + b``
     - segment ``(s + r) mod 4`` of the row
   * - V16
     - ``8s + b`` for ``b < 8``, else ``32 + 8s + b - 8``
     - elements ``4s`` to ``4s + 3`` and ``16 + 4s`` to ``16 + 4s + 3``
   * - V8
     - ``16 * (b div 4) + 4s + b mod 4``
     - elements ``16h + 4s`` to ``16h + 4s + 3`` for ``h`` from 0 to 3

Each output register takes exactly four dwords from every slice:

- plain, V16 and V8: register dword ``d`` needs elements that lie in slice
  ``d div 4`` by the map above, so slice ``s`` gives dwords ``4s`` to
  ``4s + 3``
- T32: register ``(g, c)`` with ``c`` in segment ``q = c div 4`` needs row
  ``16g + i`` for dword ``i``. That row's segment ``q`` lies in slice
  ``s = (q - i) mod 4``. For a fixed ``q`` this maps the 16 values of ``i``
  onto the four slices four each (``i`` congruent to ``q - s`` modulo 4), so
  slice ``s`` gives dwords ``k0``, ``k0 + 4``, ``k0 + 8`` and ``k0 + 12``
  with ``k0 = (q - s) mod 4``
- T64: the same rotation on groups of 8 rows; slice ``s`` gives qwords ``k0``
  and ``k0 + 4``, that is dwords ``2k0``, ``2k0 + 1``, ``2k0 + 8`` and
  ``2k0 + 9``

The shuffle undoes the map: in T32 it puts slice dword ``m`` at register dword
``4m + k0``, in T64 slice qword ``m`` at register qword ``4m + k0``, and in the
other modes slice dword ``t`` at ``4s + t``.

Slice
-----

The slice has four staging buffers in its two pairs of ``fakeram_256x64``
macros. Buffer ``b`` takes words ``32b`` to ``32b + 31`` of both pairs, and
row ``r`` of the buffer goes to word ``32b + r`` of one of them. The reader
reads at most one row a cycle, so each row is written into the pair that the
reader does not address in that cycle (pair 0 when the reader is idle). A
128-bit table in flip-flops keeps the pair of every row, and the reader
looks up the pair of the row it reads. A pair therefore never reads and
writes in the same cycle, and the fill of later blocks goes on while a block
is read. The upper half of every macro is not used.

Each buffer also keeps a row-present vector of 32 bits. At the command it is
loaded with ones for the rows outside ``[cmd_row_lo, cmd_row_hi)``, and each
row that arrives sets its own bit. A block is complete when all 32 bits are
set.

The slice reads rows in units. A unit is the set of rows that gives a run of
registers: one row in plain mode, rows ``2p`` and ``2p + 1`` in V16, ``4p`` to
``4p + 3`` in V8, rows ``16g + k0 + 4m`` (m from 0 to 3) in T32 and
``8g + k0 + 4m`` (m 0 or 1) in T64, with ``k0 = (q - s) mod 4`` for the unit's
segment ``q``. A unit gives at most as many registers as it has rows: one per
column of its segment in T32 and T64 (columns beyond ``width`` are skipped),
and one per half ``h`` below ``K`` in V16 and V8. Rows outside
``[cmd_row_lo, cmd_row_hi)`` and rows at or beyond the height read as zero.

A unit's group is the set of rows that holds it in every slice: 1 row in plain
mode, 2 in V16, 4 in V8, 8 in T64 and 16 in T32. A unit may be read or given
only when its group is present. Every slice sees the same group, although
in T32 and T64 the slices read different rows of it, so the slices stay in
lockstep.

Unit 0 of each buffer is captured into registers as its rows arrive. The
output of a block starts from that capture, while the next unit is read from
the SRAM, one row a cycle. Each later unit is read during the previous unit's
output. This gather bypass is what lets a transpose start within three cycles
of its last row. The output starts a block under one of two rules:

- a block that follows straight on from the previous one, whose last
  register was given in the cycle before, starts as soon as its first group
  is present, and a later group that is still missing holds the output back
- a block that starts after a pause waits until it is complete, and then,
  when a block is commanded behind it, for a start hold of 15 cycles if
  another descriptor is in the BLU behind this block, or of 4 cycles if its
  descriptor is alone in the BLU, its pitch is a multiple of 64 and no row of
  its blocks crosses a line before clipping

The second rule makes the write stream build its margin over the L1 before the
first write, so that the stream does not stop for a late line once it runs.
The first rule keeps a running stream going while the tail of the next block
is still arriving. The start hold is explained under Throughput. The command
carries two bits for it, ``cmd_other`` (another descriptor is behind the
block) and ``cmd_single`` (the descriptor's pitch is a multiple of 64 and no
row of its blocks crosses a line before clipping), and each buffer keeps them
with its settings. The hold's condition is registered a cycle ahead, from
the next buffer's ``pending`` bit and the two bits of the block, and a
four-bit count of the cycles since the block became complete releases it.

Pipeline and latency
--------------------

The binding case is a block whose last line is the one that the first register
needs. The edges from the cycle that line is on the ``l1_ret_`` ports:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - edge
     - stage
     - place
   * - 1
     - return register
     - north strip, above the ROB
   * - 2
     - rotate, bypass into the ROB output register
     - north strip
   * - 3
     - zero fill, byte map register
     - north strip centre
   * - 4
     - station toward the slices
     - north strip, channel repeaters
   * - 5
     - slice input register
     - slice north edge
   * - 6
     - staging write, unit 0 capture complete
     - slice
   * - 7
     - first register from the capture
     - slice
   * - 8
     - slice output register
     - slice south edge
   * - 9
     - station toward the shuffle
     - south strip
   * - 10
     - shuffle register
     - south strip centre
   * - 11
     - ``rf_`` port register
     - south edge

A row that spans two lines adds one edge for the partner read, so its first
write comes 12 cycles after its last line when the ROB read port is idle.
The testbench measures 14 for such rows. Once one row waits behind the late line, the
completing line of each later row arrives just after a drain read, cannot
take the partner bypass, and is written and read back. A drained row takes
two cycles more than a bypassed one, because the drain registers its pick
before it addresses the macros (see Reorder buffer). A separate 512-bit hold
register would remove part of it, and we do not spend it. Without the ROB bypass and the gather bypass the same path takes
about 17 cycles, so both are required.

Every block of a descriptor has its own buffer, so the blocks of a
four-block descriptor drain as their rows complete and each meets the
single-block latency. The exception is the start hold (see Throughput). Its
short hold puts the first write of a descriptor's first block 15 cycles after
its last line instead of 11 when the descriptor is alone in the BLU, its pitch
is a multiple of 64 and no row of its blocks crosses a line before clipping.
Its long hold, for a block with another descriptor behind it, puts the first
write 26 cycles after the last line with rows of one line and 29 with rows of
two, above the 15 cycles. That is the worst case that the testbench's latency
run measures, and a listed miss.

Throughput
----------

A stream of 64-byte-wide blocks writes one register a cycle only if the next
block is ready when the previous one ends. Two effects decide this.

The first is the buffer turn. Block ``n + 4`` can only fill once block ``n``
has given its last register, and then takes one cycle a row plus about eight
cycles for the release, the command and the path from the ROB to the buffer.
The three blocks in between give at least 48 registers, and the largest block
has 32 rows, so ``32 + 8 <= 48`` holds for any mix of heights from 16 to 32.
With two buffers the fill of one block would have to fit in the output of a
single block, which fails for every block, and with three it fails when a
32-row block follows two 16-row blocks.

The second is the margin of the write stream over the L1. The testbench's L1
returns each line 32 to 40 cycles after the request, at most one a cycle and
the earliest first, so lines that fall due together are delayed further. In
the sustained workload the last line of a block reached the ROB 41 to 47
cycles after the block's last request. With the whole-block start rule
alone, each 32-row block after the first needs its last line no later,
relative to its request, than the first block's was. Block 0 (32 rows) took
42 cycles and set the margin, and two later 32-row blocks took 44 and 45,
which cost three idle cycles. The group rule removes them. A following block
then needs only its first group in time. The first block's whole-block wait
put the first write about 83 cycles after the first request, which covers the
47-cycle worst line with room to spare.

Measured with the testbench on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - design
     - write_gbps
     - first_write_cycles
     - idle cycles
   * - two buffers, drain of the oldest block only
     - 59.6
     - 19
     - 382
   * - four buffers, drain of every commanded block in slot order
     - 68.6
     - 13
     - 92
   * - four buffers, oldest block first
     - 71.9
     - 13
     - 3
   * - four buffers, oldest block first, group start
     - 72.0
     - 13
     - 0

The sustained workload writes 1,832 registers. Without a start hold the worst
first-write latency is 14 cycles and belongs to the two-line rows, and every
single-line case takes 11 or less.

Start hold
~~~~~~~~~~

The L1 gives at most one line a cycle, the output gives one register a cycle,
and every block of a promised stream (aligned, 64 bytes wide, 16 or more rows)
takes one line a register. The lead of the write stream over the L1 is
therefore set when the stream starts and does not grow while it runs, except
where a T32 or T64 block's last group is short of rows. The lead that the first
block's wait gives must cover two needs of every later block:

- its first group must be present when the block before it gives its last
  register, so that it can follow straight on
- each later group of a T32 or T64 block must be present five cycles before
  its first register, the time the reader takes to fill a gather set

Both come late when the L1's round trips and its one-line-a-cycle port spread
the lines. In the long workload probe (the test plan, Throughput probes) the
first group of a 24-row T32 block that follows four plain blocks completed up
to 2 cycles after the stream reached it, from a stream whose first block had
started on its last line. In the probe that opens with one descriptor of four
16-row T32 blocks, a later block's last line came up to 7 cycles late.

A block that starts after a pause therefore waits for a start hold once it is
complete, whenever a block is commanded behind it:

- 15 cycles when another descriptor is in the BLU behind this block. A
  descriptor that waits behind contends for nothing on the block's path, so
  the hold counts against the 15 cycles of the first-write latency, and the
  first write comes 26 to 29 cycles after the last line. This misses the
  requirement and is listed as open. We first built 12 cycles, as release
  1.0 had. Over the L1 seeds 1 to 1,000 of the ``opening`` run that paused for one
  cycle on 3 seeds, before the 32-row T32 block in the middle of the run.
  Holds of 15 cycles (the largest that the four-bit count gives) and of 24
  paused on none.
- 4 cycles when the BLU holds only this block's descriptor, its pitch is a
  multiple of 64 and no row of its blocks crosses a line before clipping. A
  one-line row reaches the register file 11 cycles after its line (Pipeline
  and latency), so the first write comes 15 cycles after the last line. A
  row of two lines can take 14 cycles, and its partner read can refuse the
  bypass to a one-line row of another block of the descriptor, so a
  descriptor whose rows can cross a line gets no hold. Rows that lie in one
  line only through a pitch that is not a multiple of 64, or through
  clipping, get no hold either, and write 11 cycles after their last line.
- no hold when nothing is commanded behind, which includes a lone block.

The slice cannot tell these cases from the command of release 1.0, since the
blocks of a descriptor and those of the next one can have the same settings,
and a row's lines depend on its address. The top knows both. The address
generator marks each block with the other and single bits (see Address
generator), and the drain sequencer and the crossbar's command stations carry
them to the slices on the ports ``cmd_other`` and ``cmd_single``, which
release 1.1 adds (interface specification, Partition ports). The other bit is
taken when the block is commanded. A stream whose packets come back to back
has its second descriptor queued by then, and a descriptor that comes later
finds its first block behind the last block of the one before, which is
always marked. A last block, which is the only block of a descriptor of one
block, therefore never takes the short hold. It takes the long hold when the
next descriptor's first block is commanded before it is complete, which
happens when the next descriptor is accepted 4 or more cycles before the
block's last line, and no hold when the next is accepted at or after that
line. In the cycles between, either can happen. The hold applies to every
block that starts after a pause, so a stream that stops for a late line
starts again with a lead.

Alternatives
~~~~~~~~~~~~

We ran each start rule on the RTL over the throughput probes (``make
throughput-probes``, with the committed seeds and starts) and the latency run.
The table gives the runs that reach 72.0 GB/s and the latency run's worst
first write over the run's cases of lone descriptors, which leave out its
cases of a descriptor queued behind (see Start hold). The rules other than
1.0's and 1.1's were copies of the RTL that were not kept.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - start rule after a pause
     - opening short transpose (200)
     - opening four transposes (200)
     - long workload (40)
     - late transposes (1)
     - short blocks (20)
     - first_write_cycles
   * - 1.0: 12 cycles behind a taller T32 or T64 block
     - 154
     - 63
     - 11
     - 0
     - 13
     - 14
   * - 4 cycles whenever a block is commanded behind
     - 200
     - 189
     - 36
     - 1
     - 20
     - 18
   * - 8 cycles whenever a block is commanded behind
     - 200
     - 200
     - 40
     - 1
     - 20
     - 22
   * - 12 cycles when the block behind has other settings, else 1 (no new
       ports)
     - 200
     - 106
     - 40
     - 0
     - 16
     - 15
   * - 12 cycles behind the last block of a descriptor, 4 when the block's
       own rows are one line
     - 200
     - 189
     - 40
     - 1
     - 20
     - 18
   * - 1.1: 15 cycles when another descriptor is behind, 4 in a lone
       descriptor whose pitch is a multiple of 64 and whose unclipped rows
       lie in one line
     - 200
     - 189
     - 40
     - 1
     - 20
     - 15

The latency figures are from the latency run of release 1.1. It has a
descriptor of two blocks with two-line rows, and one whose first block has
one-line rows and whose second has two-line rows. The run of release 1.0 had
neither, and measured the rule of 4 cycles at 15. The rule of 8 cycles passes
every probe only by breaking the latency. A rule within the slice alone,
which can hold long only where the settings differ, leaves three probes open.

We first built the hold with a bit for the last block of a descriptor and a
single bit for the block's own rows. The design review (design review,
release 1.1) showed two faults in it, and both bits changed to what is
described above:

- In a descriptor of a 48-byte block with one-line rows and a block with
  two-line rows behind it, the first block's last line lost the ROB bypass to
  the second block's partner read, and with the short hold its first write
  came 18 cycles after its last line. The latency run now has this case.
- A stream that opens with a descriptor of several 16-row blocks gave its
  first block only the short hold, although other descriptors were queued
  behind. Two probes of such streams were added. ``four_transposes_then_plain``
  (the four-block T32 descriptor with four plain descriptors behind) reached
  72.0 GB/s on 185 of 200 L1 seeds with that design, 58 with release 1.0's,
  and 200 with release 1.1's. ``four_block_opening`` (the workload generator
  with seed 7) reached it on 0, 0 and 20 of 20 runs.

Reading a transpose row per quad and capturing the first unit of a later
group as its rows arrive, both weighed for release 1.0, only shorten the read
of a later group. They would not change the one probe that stays open, whose
blocks have a single group, so we did not build them.

The open case
~~~~~~~~~~~~~

The stream that opens with one descriptor of four 16-row T32 blocks and
nothing behind it still pauses on 11 of the 200 seeds of its probe, and no
start rule can close it while the first block keeps its latency. The first
block may write no later than 15 cycles after its last line, so its last
register comes at most 30 cycles after that line. A 16-row T32 block's first
register needs all 16 rows, and comes 11 cycles after its last line at the
earliest. The second block therefore follows straight on only if its last
line comes at most 20 cycles after the first block's. At seed 88 the first
block's last line is on the ``l1_ret_`` ports at cycle 67 and the second's at
cycle 90, so the first block's last write is at cycle 97 at the latest, the
second block's first write at cycle 101 at the earliest, and the stream
pauses for at least 3 cycles. Closing it would need a shorter path from the
L1 to the register file, or a first block that may wait longer than 15 cycles
when its own descriptor has more blocks.

With an L1 that takes every request at once and returns every line 32 to 40
cycles after its request, the stream pauses at most once, for at most 8
cycles, and falls to 64.0 GB/s (64 writes in 72 cycles) at worst. The requests
go out one a cycle, 16 to a block, so block b's last line comes at most
16b + 8 cycles after block 0's. Without an earlier pause, block b - 1's last
register comes 30 + 16(b - 1) cycles after block 0's last line, so block b's
last line is at most 4 cycles later than a straight follow-on allows. Block b
then starts after a pause and takes the 4-cycle hold again, so its first write
comes 15 cycles after its last line, and at most 8 cycles are idle. A block
after it has its last line less than 20 cycles after block b's and follows
straight on. The worst case has every line of block 0 at 32 cycles and every
line of block 1 at 40, whose last line then comes 24 cycles after block 0's.
An L1 that returns at most one line a cycle, as the testbench's does, can
delay a line that falls due with others beyond 40 cycles, and the stream can
then pause longer.

Reset
-----

``rst_n`` passes through a two-flop synchronizer on ``clk`` (``blu_reset_sync``),
which changes only just after a clock edge, so the port gates and every
internal reset move together. ``desc_ready`` and ``l1_req_valid`` are gated
after their flip-flops by the synchronized reset, so that no transfer is taken
at the first edge at which the logic behind them is reset. This is the second
exception to the registered-port rule. Every other flip-flop resets
synchronously, because no ASAP7 scan flop has a reset pin, and clock-gate
enables are forced on during reset so that the reset reaches gated registers.
The top gives the slices a registered copy of the synchronized reset, one
cycle later than the top's (the RTL has one register for each slice, which
synthesis merges into one, and the flow buffers its net to the four
slices), and sends no command or row in the first two cycles after reset. ``test_mode`` forces the synchronized reset inactive. SRAM
contents are not reset; every slot and buffer is written before it is read.

Clock gating and scan
---------------------

Wide data registers (the ROB output, crossbar, station, capture, gather,
output and shuffle registers) are clocked through ``blu_clock_gate``, a wrapper
around the ASAP7 integrated clock gate with its test enable on ``scan_en``.
Every flip-flop but the reset synchronizer is a scan flop. The slice has four
chains and the top eight, which run through the slices' chains. The chains are
stitched by the flow after placement; until then ``scan_out`` is tied low in
the RTL.

Sizes
-----

The plan estimated 22,000 cells per slice and 18,000 at the top, 106,000 in
all. The flow's synthesis at the slow corner, with scan-ready flops and the
clock gates in, gives these counts, which now stand as the planned sizes:

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - level or unit
     - cells
     - estimate
     - note
   * - ``blu_slice``
     - 11,992
     - 22,000
     - 4,520 flops; run slice-5
   * - ``blu`` without the slices
     - 43,082
     - 18,000
     - synthesis of run top-8
   * - ROB (``blu_rob``)
     - 15,613
     -
     - 512-bit rotator, byte-masked merge, 64 slots
   * - shuffle (``blu_shuf``)
     - 7,265
     -
     - four buffers' settings, dword placement, port register
   * - crossbar (``blu_xbar``)
     - 6,246
     -
     - zero fill, byte maps, stations to four slices
   * - descriptor queue (``blu_desc``)
     - 5,722
     -
     - 16 by 18 bit product, four entries with surface copies
   * - tracker (``blu_track``)
     - 4,455
     -
     - 48 entries
   * - address generator (``blu_agen``)
     - 3,445
     -
     - eight-block queue
   * - whole design
     - 91,050
     - 106,000
     - four slices and the top

The slice is half its estimate, because its staging lives in the SRAMs and
its datapath is 128 bits wide. The top is well over its estimate, because the
row-slot ROB rotates every line and merges bytes, and the crossbar and
shuffle keep settings for four staging buffers. ``OUTSTANDING`` stays at 48:
the smallest accepted value, 32, saves about 1,500 cells of the tracker but
cannot cover the 44-cycle tag turn of a 40-cycle L1 at one line a cycle, so
it would cost the sustained rate. The top's count lies within the locked
ceiling of 36,000 times 1.5 that the synthesis check allows, and above the
36,000 itself.

Release 1.1 changes the counts as below (``make unit-cells`` in the build of
run release-1.1, which synthesized release 1.0 too). Flops are counted by
name and are exact. Combinational cells of the flat slice carry no unit in
their names, so the script assigns them by their connections, and about 8%
are shared between units. At the top, release 1.0 was synthesized over the
placed slice's views and release 1.1 over the routed slice's, so the units
that the patch leaves alone (the shuffle and the crossbar's datapath) moved by
several hundred cells with the timing of the slice's ports.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - level or unit
     - cells 1.0
     - cells 1.1
     - flops
     - change of the patch
   * - ``blu_slice``
     - 12,219
     - 12,209
     - 4,525 to 4,536
     - two input registers, two bits a buffer, two hold bits for one
   * - ``blu_slice`` output sequencer
     - 4,672
     - 4,676
     - 286 to 287
     - the start hold
   * - ``blu`` without the slices
     - 43,487
     - 44,854
     - 8,206 to 8,218
     -
   * - address generator (``blu_agen``)
     - 3,456
     - 3,726
     - 795 to 803
     - single bit a queue entry, descriptor single and other logic
   * - drain sequencer (``blu_seq``)
     - 337
     - 341
     - 93 to 95
     - two command bits
   * - crossbar (``blu_xbar``)
     - 6,168
     - 6,748
     - 1,360 to 1,362
     - two station bits
   * - shuffle (``blu_shuf``)
     - 7,272
     - 7,793
     - 1,730
     - none

.. include:: floorplan.rst
