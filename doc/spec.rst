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
       rows of the oldest block.
   * - ``blu_xbar``
     - Zero-fills bytes outside the surface and maps the 64 row bytes onto the
       four slices, 16 bytes each, by the mode's byte map.
   * - ``blu_seq``
     - Sends one command per block to all slices, tracks the slices' two
       staging buffers, and tells the ROB which block may drain.
   * - ``blu_shuf``
     - Places each slice's four dwords in their register lanes, numbers the
       registers and drives the register-file port.
   * - ``blu_slice``
     - Stages two blocks in two buffers of two ``fakeram_256x64`` macros each,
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

The generator issues one line request per cycle across rows, blocks and
descriptors, without a gap, as long as a tag, a ROB slot (for a row's first
line) and a block queue entry (for a block's first row) are free. The block
queue is eight entries deep, so at most eight blocks lie between the generator
and the drain, and a 4-bit block sequence number never aliases.

Tracker and L1 port
-------------------

A tag's entry is freed at the end of the lookup cycle, the second edge after
its line is on the port, so a new request can carry the tag on the port no
sooner than three cycles after the return. Each entry holds the row's
ROB slot, ``rot`` and ``half``. The ``l1_req_`` port register holds its request
while ``l1_req_ready`` is low; ``l1_req_ready`` drives that register's hold
enable directly, and a skid register behind it takes the request that was in
flight, so the L1 can stall any cycle at full rate. This is one of two
exceptions to the registered-port rule.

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
in. The drain sends the complete rows of the oldest block that the sequencer
allows, in any order among them, and later blocks wait. A slot goes back to the
free list when its row is read, or at the bypass of a one-line row, which is
never read.

Two bypasses keep the first-write latency short:

- a one-line row whose line completes it goes from the return register
  through the rotator straight into the ROB output register, and is never
  written
- the completing line of a two-line row reads its partner from the slot in
  the cycle in which it is in the return register, and is merged into the ROB
  output register by the byte mask, which costs one cycle more

A line takes a bypass only when all of these hold: it completes its row, the
row belongs to the block that the drain is on, that block's command has been
sent, and no other complete row of that block is waiting. A partner read takes
the read port, so the drain makes no read in that cycle. A one-line bypass is
held back in the cycle after any ROB read, because both would load the ROB
output register at the same edge; the line is then written and the row drained
later. Otherwise the line is written and the row waits for the drain. The ROB
never reads and writes one slot in the same cycle: a slot is read only once
all its lines are written or bypassed. The drain finishes a block that has no
rows in the cycle after its command.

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

The slice writes each row into its staging buffer at its row number (word
``r`` of the buffer's pair). The buffers alternate by block, so one fills with
block k+1 while the other drains block k, and a pair is never read and written
in the same cycle.

The slice reads rows in units. A unit is the set of rows that gives a run of
registers: one row in plain mode, rows ``2p`` and ``2p + 1`` in V16, ``4p`` to
``4p + 3`` in V8, rows ``16g + k0 + 4m`` (m from 0 to 3) in T32 and
``8g + k0 + 4m`` (m 0 or 1) in T64, with ``k0 = (q - s) mod 4`` for the unit's
segment ``q``. A unit gives at most as many registers as it has rows: one per
column of its segment in T32 and T64 (columns beyond ``width`` are skipped),
and one per half ``h`` below ``K`` in V16 and V8. Rows outside
``[cmd_row_lo, cmd_row_hi)`` and rows at or beyond the height read as zero.

Unit 0 of each buffer is captured into registers as its rows arrive. The
output of a block starts from that capture in the cycle after the block's last
row is written, while unit 1 is read from the SRAM, one row a cycle. Each
later unit is read during the previous unit's output. This gather bypass is
what lets a transpose start within three cycles of its last row.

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

A row that spans two lines adds one edge for the partner read, so the worst
case is 12 cycles against the limit of 15. Without the ROB bypass and the
gather bypass the same path takes about 17 cycles, so both are required.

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
The top gives each slice its own registered copy of the synchronized reset,
one cycle later than the top's, and sends no command or row in the first two
cycles after reset. ``test_mode`` forces the synchronized reset inactive. SRAM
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

The estimates are 22,000 cells per slice and 18,000 at the top. The measured
counts after the first synthesis, the derived outlines and the floorplan are
given in the floorplan notes.

.. include:: floorplan.rst
