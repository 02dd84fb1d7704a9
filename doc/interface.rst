Tambov-BLU interface
====================

The BLU takes 128-bit packets from the engine's send port, reads 64-byte lines
from the L1, and writes 512-bit registers into the engine's register file. This
document gives everything that is visible at the ports of ``blu``, and the
ports of the partition ``blu_slice``. Every port is synchronous to ``clk``,
rising edge. A transfer on a valid/ready pair happens at a rising edge at which
both are high.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.125 GHz (889 ps) in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronized inside (see Reset)
   * - ``desc_valid``
     - in
     - 1
     - a packet is on ``desc_data``
   * - ``desc_data``
     - in
     - 128
     - descriptor or configuration packet
   * - ``desc_ready``
     - out
     - 1
     - the BLU takes the packet at this edge if ``desc_valid`` is high
   * - ``desc_err_valid``
     - out
     - 1
     - one-cycle error response for a rejected packet
   * - ``desc_err_id``
     - out
     - 8
     - the ``id`` field of the rejected packet
   * - ``l1_req_valid``
     - out
     - 1
     - a line request is on ``l1_req_addr`` and ``l1_req_tag``
   * - ``l1_req_ready``
     - in
     - 1
     - the L1 takes the request at this edge
   * - ``l1_req_addr``
     - out
     - 34
     - line address (byte address bits 39 to 6)
   * - ``l1_req_tag``
     - out
     - 6
     - tag of the request, returned with its line
   * - ``l1_ret_valid``
     - in
     - 1
     - a line is on ``l1_ret_data``
   * - ``l1_ret_tag``
     - in
     - 6
     - the tag of the request that this line answers
   * - ``l1_ret_data``
     - in
     - 512
     - the 64-byte line, byte k in bits 8k+7 to 8k
   * - ``l1_idle``
     - in
     - 1
     - the L1 holds no request of this BLU that it has not returned
   * - ``rf_wr_valid``
     - out
     - 1
     - a register write is on the ``rf_wr_`` ports
   * - ``rf_wr_reg``
     - out
     - 8
     - register number
   * - ``rf_wr_dwen``
     - out
     - 16
     - dword enables, bit d for bytes 4d to 4d+3
   * - ``rf_wr_data``
     - out
     - 512
     - register data, byte k in bits 8k+7 to 8k
   * - ``rf_wr_last``
     - out
     - 1
     - this is the last write of a descriptor
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in function
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test, holds the synchronized reset inactive; 0 in function

When a valid output is low, the ports that it qualifies (``desc_err_id``,
``l1_req_addr``, ``l1_req_tag``, and ``rf_wr_reg``, ``rf_wr_dwen``,
``rf_wr_data``, ``rf_wr_last``) are zero. The one exception is the cycle in
which reset begins, where ``l1_req_addr`` and ``l1_req_tag`` may still hold the
request on the port, if the L1 did not take it at that edge, or else the next
one.

Packets
-------

Bits 127 and 126 give the packet type: 0 is a descriptor, 1 a configuration
packet, and 2 or 3 are reserved. Bits 125 to 118 hold an ``id`` that is
returned only with an error response.

Descriptor (type 0):

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - field
     - bits
     - meaning
   * - ``id``
     - 125:118
     - returned on ``desc_err_id`` if the descriptor is rejected
   * - ``base``
     - 117:78
     - byte address of the surface origin (row 0, byte 0)
   * - ``pitch``
     - 77:60
     - bytes from one surface row to the next, unsigned
   * - ``x``
     - 59:44
     - left edge of block 0 in elements, signed two's complement
   * - ``y``
     - 43:28
     - top row of the blocks, signed two's complement
   * - ``width``
     - 27:21
     - block width in elements
   * - ``height``
     - 20:15
     - block height in rows
   * - ``blocks``
     - 14:12
     - number of adjacent blocks
   * - ``esize``
     - 11:10
     - element size: 0 is 8 bits, 1 is 16, 2 is 32, 3 is 64
   * - ``transpose``
     - 9
     - transpose 32- or 64-bit elements
   * - ``vnni``
     - 8
     - VNNI packing: 16-bit pairs or 8-bit quads
   * - ``reg``
     - 7:0
     - first destination register

Configuration packet (type 1):

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - field
     - bits
     - meaning
   * - ``surface_width``
     - 117:100
     - surface width in bytes
   * - ``surface_height``
     - 99:84
     - surface height in rows

The other bits of a configuration packet are ignored. Reset sets
``surface_width`` to 262,143 and ``surface_height`` to 65,535.

Packet acceptance
-----------------

``desc_ready`` is high in every cycle out of reset in which at most two
accepted descriptors have not made their last write, and may be low
otherwise. A packet is accepted at the edge where ``desc_valid`` and
``desc_ready`` are both high. After reset, ``desc_ready`` rises in the first
cycle and the first packet can be accepted at the next edge. The engine must
keep ``desc_data`` stable while ``desc_valid`` is high and ``desc_ready`` is
low, but the BLU does not check this.

A configuration packet writes the surface registers at the edge at which it is
accepted. Each descriptor copies the surface registers at the edge at which it
is accepted. So a configuration packet applies to every later descriptor and to
none accepted before it, even one that is still waiting in the queue.

A descriptor is rejected when any of these hold, with ``E`` the element size in
bytes (``E = 1 << esize``) and ``W = width * E`` the block width in bytes:

- ``W`` is 0 or more than 64
- ``height`` is 0 or more than 32
- ``blocks`` is 0 or more than 4
- ``transpose`` is 1 and ``esize`` is 0 or 1
- ``vnni`` is 1 and ``esize`` is 2 or 3
- ``transpose`` and ``vnni`` are both 1

A packet of type 2 or 3 is rejected too. A rejected packet writes nothing and
changes no register. Its error response is one cycle of ``desc_err_valid`` with
``desc_err_id`` set to its ``id``, given 2 to 8 cycles after acceptance. Error
responses come in the order of acceptance. Their order against the register
writes of earlier descriptors is free.

Geometry and clipping
---------------------

For block ``b`` (0 to ``blocks`` - 1) and row ``i`` (0 to ``height`` - 1)
of a descriptor:

- the block's left element is ``xb = x + b * width`` and its left byte
  ``XB = xb * E``
- the row's surface row is ``yi = y + i``
- byte ``j`` of the row (0 to ``W`` - 1) lies at surface column ``XB + j``
- the byte is inside the surface when ``0 <= yi < surface_height`` and
  ``0 <= XB + j < surface_width``; otherwise it reads as zero
- an inside byte has the address ``(base + yi * pitch + XB + j) mod 2^40``

The arithmetic is exact (signed, wide enough never to overflow) before the
final modulo. An element that is partly inside has its inside bytes from memory
and the rest zero.

L1 requests
-----------

For every row that holds at least one inside byte, the BLU requests each 64-byte
line that holds an inside byte of that row, that is one or two lines. A row with
no inside byte, and so a block wholly outside the surface, is not requested.
Two rows that share a line request it once each.

Requests are made in this order: descriptors in the order of acceptance, blocks
in order, rows in order, and the lower line of a row first. ``l1_req_addr`` is
the byte address shifted right by 6. ``l1_req_tag`` is a free tag, and a tag is
free again once its line has returned. At most ``OUTSTANDING`` requests are in
flight (48 in this build), so tags 0 to 47 are used.

A request stays on the port unchanged, with ``l1_req_valid`` high, until the L1
takes it. ``l1_req_ready`` may be low in any cycle and for any length of time,
and the BLU issues a request in every cycle in which the L1 takes one and it has
one to send. ``l1_req_valid`` does not depend on ``l1_req_ready`` in the same
cycle.

L1 returns
----------

The L1 returns every taken request exactly once, on ``l1_ret_valid`` with the
request's tag and the line's 64 bytes, at most one line a cycle, in any order,
no sooner than 4 cycles after the request was taken. The return bus has no
ready: the BLU always takes a return. The L1 must not return a tag that is not
in flight. There is no upper bound on the round trip. The testbench's L1 takes
32 to 40 cycles, drawn per line.

``l1_idle`` is high when the L1 holds no request of this BLU that it has not
returned. A request counts as held from the edge at which the L1 takes it
through the cycle in which its line is on ``l1_ret_``, so ``l1_idle`` is low in
all those cycles. It is read only after a reset (see Reset) and ignored
otherwise.

Register writes
---------------

Each descriptor writes ``blocks * R`` registers, ``R`` per block, where ``R``
depends on the mode. Block ``b`` writes the registers ``reg + b * R + k``
modulo 256, for ``k`` from 0 to ``R`` - 1. Writes are made in this order:
descriptors in the order of acceptance, blocks in order, ``k`` ascending.
There may be idle cycles between writes. ``rf_wr_last`` is high on the last
write of a descriptor. The register file takes every write, so the port has no
ready.

In the tables below, ``e(i, c)`` is element ``c`` of row ``i`` of the block:
the ``E`` bytes at row bytes ``c * E`` to ``c * E + E - 1``, the lowest byte
first, each byte as given under Geometry and clipping. ``e(i, c)`` is zero for
``i >= height``. Register bytes beyond those listed, within an enabled dword,
are zero, and dwords whose enable is low are zero. ``ceil`` rounds up.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 34 26

   * - mode
     - fields
     - ``R``
     - register ``k``
     - dword ``d`` enabled when
   * - plain
     - ``transpose = 0``, ``vnni = 0``, any ``esize``
     - ``height``
     - row ``k``: byte ``j`` is row byte ``j`` for ``j < W``
     - ``d < ceil(W / 4)``
   * - T32
     - ``transpose = 1``, ``esize = 2``
     - ``ceil(height / 16) * width``
     - ``g = k div width``, ``c = k mod width``; dword ``d`` is
       ``e(16g + d, c)``
     - ``16g + d < height``
   * - T64
     - ``transpose = 1``, ``esize = 3``
     - ``ceil(height / 8) * width``
     - ``g = k div width``, ``c = k mod width``; qword ``q`` (dwords ``2q``
       and ``2q + 1``) is ``e(8g + q, c)``
     - ``8g + d div 2 < height``
   * - V16
     - ``vnni = 1``, ``esize = 1``
     - ``ceil(height / 2) * ceil(width / 16)``
     - ``K = ceil(width / 16)``, ``p = k div K``, ``h = k mod K``; dword ``d``
       is ``e(2p, 16h + d)`` in bits 15:0 and ``e(2p + 1, 16h + d)`` in bits
       31:16
     - ``16h + d < width``
   * - V8
     - ``vnni = 1``, ``esize = 0``
     - ``ceil(height / 4) * ceil(width / 16)``
     - ``K = ceil(width / 16)``, ``p = k div K``, ``h = k mod K``; byte ``t``
       of dword ``d`` is ``e(4p + t, 16h + d)``
     - ``16h + d < width``

Latency and throughput
----------------------

The first-write latency of a block is counted from the cycle in which its last
line is on the ``l1_ret_`` ports to the cycle in which its first register write
is on the ``rf_`` ports. It must be at most 15 cycles without contention, in
every mode, for every block of a descriptor, for rows of one or two lines, and
for clipped blocks. For a later block of a descriptor, whose first write must
follow the earlier blocks' writes, the count starts at the later of its last
line and the cycle after the earlier blocks' last write, because the
register-file port is busy until then. For a block with no inside byte, the
count starts at the cycle in which its descriptor is accepted, or for a later
block at the cycle after the earlier blocks' last write. Configuration packets,
rejected packets and descriptors waiting behind the block are not traffic
here.

The BLU meets the 15 cycles only when no other descriptor is in the BLU. A
block that starts after a pause with another descriptor behind it takes the
long start hold below, and its first write comes 26 cycles after its last line
with rows of one line and up to 29 with rows of two. This misses the
requirement, and the project lists it as open.

With lines that return in 32 to 40 cycles, a stream of descriptors of aligned
64-byte-wide blocks of 16 or more rows writes one register per cycle once the
first write is out. To build the lead that this needs over the L1, a block
that starts after a pause (the first block of a stream, or one after a late
line) waits after its last line when another block is behind it:

- 15 cycles more when another descriptor is in the BLU behind it. A
  descriptor that finds the BLU idle gives its first block this long hold
  when its next descriptor is accepted at the edge after it. The last block
  of a descriptor, which is the only block of a descriptor of one block,
  never takes the 4-cycle hold. It takes the long hold when the next
  descriptor is accepted 4 or more cycles before the block's last line, and
  no hold when the next is accepted at or after that line. In the cycles
  between, either can happen.
- 4 cycles when its own descriptor is alone in the BLU, its pitch is a
  multiple of 64 and no row of its blocks crosses a line before clipping. Its
  first write then comes 15 cycles after its last line.
- no hold in every other case.

A stream that opens with a descriptor of several blocks, whose next
descriptor is not accepted at the edge after it, has only the lead of 4
cycles. It pauses when a later block's first group comes more than 4 cycles
later than the stream needs it. A 16-row T32 block, for example, needs all
its rows and can follow the block before it only if its last line comes at
most 20 cycles after that block's last line.

Reset
-----

``rst_n`` passes through a two-stage synchronizer on ``clk``. Reset begins
one edge after the first edge at which ``rst_n`` is sampled low, and ends one
edge after the first edge at which it is sampled high again, so it begins and
ends just after a clock edge. A pulse that is sampled low at one edge only
gives one cycle of reset. ``clk`` must run during reset. In reset:

- ``desc_ready`` and ``l1_req_valid`` are low from the start of reset
- ``rf_wr_valid`` and ``desc_err_valid`` are low from the second cycle of
  reset; in the first cycle a write or error response made before reset may
  still be on the port, complete and in order, since those port registers
  reset at the first edge in reset
- the ports that the valids qualify are zero whenever their valid is low (with
  the exception given under Top-level ports)
- every return on ``l1_ret_`` is ignored
- the descriptor queue, every request in flight, every line held, every
  write still to be made and every error response not yet given are
  discarded
- the surface registers return to their reset values

A transfer at the edge at which reset begins is taken, because both sides see
the port high before that edge, and is then discarded with the rest.

The L1 is not reset with the BLU, so lines for requests made before the reset
can still return after it. Once out of reset, the BLU sends no request, and
ignores every return, until the cycle after the first edge at which it samples
``l1_idle`` high. Packets are accepted from the first cycle after reset and
wait in the queue.

``test_mode`` high holds the BLU out of reset whatever ``rst_n`` does. It is
for scan test, where the reset synchronizer is not in a chain. When
``test_mode`` falls while ``rst_n`` is held low, reset begins at once and ends
as above.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - a tag returns and is reused
     - a new request can carry the tag on the port from the fourth cycle after
       its return
   * - two lines of one row return in either order, or in consecutive cycles
     - the row is complete when both are in, and its data is the same in every
       order
   * - two rows of one descriptor need the same line
     - the line is requested once for each row
   * - a configuration packet is accepted while earlier descriptors are queued
       or in flight
     - they keep the surface they copied; later descriptors take the new one
   * - configuration packets back to back
     - each takes effect at its own edge, so the last one before a descriptor
       is the one it copies
   * - reset begins in a cycle with a transfer on ``desc_`` or ``l1_req_``
     - the transfer is taken at that edge and then discarded by reset
   * - lines return after reset
     - ignored until ``l1_idle`` has been sampled high
   * - a return arrives in the same cycle as ``l1_idle`` is first sampled high
     - cannot happen, since the L1 holds nothing then
   * - two descriptors write the same register (register numbers wrap at 256)
     - both writes are made, in the order of acceptance

Partition ports
---------------

The partition ``blu_slice`` has four identical copies, ``u_slice0`` to
``u_slice3`` from west to east. Copy ``s`` receives 16 bytes of every row and
produces four dwords of every output register (see the specification). Its
ports are driven from registers and drive registers, on both sides.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from a register in the top
   * - ``cmd_valid``
     - in
     - 1
     - a block command is on the ``cmd_`` ports
   * - ``cmd_buf``
     - in
     - 2
     - staging buffer of the block, 0 to 3
   * - ``cmd_mode``
     - in
     - 3
     - 0 plain, 1 T32, 2 T64, 3 V16, 4 V8
   * - ``cmd_width``
     - in
     - 7
     - block width in bytes ``W``, 1 to 64
   * - ``cmd_height``
     - in
     - 6
     - block height in rows, 1 to 32
   * - ``cmd_row_lo``
     - in
     - 6
     - first row that is sent
   * - ``cmd_row_hi``
     - in
     - 6
     - one past the last row that is sent; rows outside the range are zero
   * - ``cmd_other``
     - in
     - 1
     - another descriptor is behind the block: the block is the last of its
       descriptor, or the top held another descriptor when it commanded the
       block (release 1.1)
   * - ``cmd_single``
     - in
     - 1
     - the pitch is a multiple of 64 and no block of the descriptor has a row
       that crosses a line before clipping (release 1.1)
   * - ``cmd_index``
     - in
     - 2
     - the copy's index ``s``, tied off in the top
   * - ``seg_valid``
     - in
     - 1
     - a row segment is on the ``seg_`` ports
   * - ``seg_buf``
     - in
     - 2
     - staging buffer of the row
   * - ``seg_row``
     - in
     - 5
     - row number in the block
   * - ``seg_data``
     - in
     - 128
     - the copy's 16 bytes of the row, already mapped and zero-filled
   * - ``lane_valid``
     - out
     - 1
     - the copy's four dwords of the next register are on ``lane_data``
   * - ``lane_dwen``
     - out
     - 4
     - enables of those four dwords
   * - ``lane_data``
     - out
     - 128
     - the four dwords, zero when ``lane_valid`` is low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs
   * - ``test_mode``
     - in
     - 1
     - scan test

The top keeps these rules, and the slice relies on them:

- blocks use the buffers in turn (0, 1, 2, 3, 0), buffer 0 first after reset
- a command for a buffer is sent only once the buffer's previous block has
  given its last register on ``lane_``
- a command comes at least one cycle before the first row of its block
- each row in ``[cmd_row_lo, cmd_row_hi)`` is sent exactly once, in any
  order, and no other row is sent
- rows of different blocks that have their commands may come in any order
  between the blocks

Each buffer has a bit that says it holds a block: the command sets it, the
block's last register on ``lane_`` clears it, and reset clears it. A slice
starts only a block whose buffer holds one, so a buffer's old rows and
settings are never given twice. A slice gives the registers of its blocks in
buffer order, and those of a block in order, one per cycle, skipping the registers that the mode leaves
out for it. The rows of a block form groups: 1 row in plain mode, 2 in V16,
4 in V8, 8 in T64 and 16 in T32. Rows outside the range are not waited for.
A register can be on ``lane_`` no sooner than four cycles after the last row
of its group is on ``seg_``. A block's first register follows the previous
block's last register without a gap when its first group allows it.
Otherwise the block waits for all its rows, and its first register comes at
the earliest four cycles after the last of them. When a block is commanded
behind it, the start hold adds 15 cycles to that wait if ``cmd_other`` was
set with the block, and 4 if not and ``cmd_single`` was (specification,
Slice). All four copies see the
same commands and rows in the same cycles, so they give the same register in
the same cycle.
