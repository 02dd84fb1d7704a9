Testbench
=========

The top-level testbench ``blu_tb`` (``tb/blu_tb.sv``) drives ``blu`` as
``dut`` through its ports alone and checks every output against a reference
model. It was written from the interface specification without reading the
RTL. Every run builds from the same source under Verilator and differs only
in its plusargs, so the runs are the ones that the sign-off bench check
runs.

Reference model
---------------

``model/blu_model.py`` is the reference model. It takes packets in order of
acceptance and gives, for each run, the L1 line requests in order, the
register writes in order (register, dword enables, data, last flag) and the
error responses in order. Each result is labelled with its packet and block.
It follows the interface specification: geometry and clipping, the five
modes, the legality rules, configuration packets that apply only to later
descriptors, register numbers modulo 256, and reset values of the surface
registers.

Memory content is a function of the byte address, so the bench and the model
need no common memory image. Dword ``w = address >> 2`` holds a 32-bit hash of
``w`` (lowbias32 of the low 32 bits, with the upper bits folded in), and
byte ``address & 3`` of it is the byte. ``memory_word`` has the same text in
both languages.

``model/gen_cases.py`` builds the packet list of each run with fixed seeds,
runs the model and writes four files per run into ``tests/cases``.
``make cases`` regenerates them, byte for byte. Each file starts with a
comment naming its generator, then the entry count, then one entry a line in
``$readmemh`` form, with fields separated by underscores:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - fields, from the left
   * - ``RUN_packets.hex``
     - flags (1 wait for quiet, 2 filler, 4 reset, 8 reset gap in writes),
       reset hold in edges, gap in cycles before the packet, the 128-bit
       packet
   * - ``RUN_requests.hex``
     - segment, packet, block, row, forced round trip in cycles (0 for a
       random one), line address
   * - ``RUN_writes.hex``
     - segment, packet, block, last, register, compared dwords, dword
       enables, 16 data dwords from dword 15 down
   * - ``RUN_errors.hex``
     - segment, packet, ``id``

A segment is the traffic between two resets. Packet numbers count entries of
the packet file from 1. The hold of a reset entry is the number of edges at
which ``rst_n`` is sampled low. With flag 8 its gap counts register writes of
the packet before it instead of cycles, which places the reset inside a
block's output whatever the L1 timing.

Bench parts
-----------

- The clock period is read from ``+period_ns`` (0.889 if absent). The
  packet driver changes its inputs a fifth of a period after the rising
  edge, the L1 model changes its inputs at the edge with nonblocking
  assignments, and outputs are sampled at the edge. A cycle is numbered by
  the edge that ends it.
- The packet driver offers each packet after its gap, holds it until
  ``desc_ready``, and drives random data on ``desc_data`` while
  ``desc_valid`` is low. A packet flagged quiet waits until every result of
  earlier packets is out and the L1 holds nothing.
- The L1 model takes requests under a ready pattern chosen by the run:
  always ready, random one-cycle stalls (one cycle in four), long stalls of
  40 to 90 cycles every 200 to 400 cycles, or both. It returns each line
  once, 32 to 40 cycles after it was taken (drawn per line with
  ``$urandom``), at most one a cycle, the earliest due first and the older
  request first among those due together, so lines come back out of order.
  A request entry may force the round trip, to as much as 65,535 cycles,
  since the interface sets no upper bound. ``l1_idle`` is low from the edge
  that takes a request through the cycle in which its line is returned, and
  high otherwise. The model runs on across a BLU reset. While
  ``l1_ret_valid`` is low it drives a random tag and new data in every
  cycle, a hash of a count of idle cycles with a random dword over it.
  The hash keeps the ``$urandom`` draws of the round trips as they were.
- The bench follows ``rst_n`` through its own copy of the two-stage
  synchronizer. Reset begins at the edge after the first low sample and ends
  at the edge after the first high sample, so a pulse sampled low at one
  edge gives exactly one cycle of reset. The interface specification words
  this as the second edge at which ``rst_n`` is sampled low, which does not
  cover a single low sample. We take the synchronizer's behaviour.
- A watchdog stops a run after 40,000 cycles, or after 3,000 cycles in which
  no packet, request, return, write or error moved.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - check
     - rule
   * - requests
     - Each taken request equals the next expected line address.
   * - request tags
     - In every cycle with ``l1_req_valid`` high, the tag is below 48, not in
       flight, and at least three cycles past its last return (a tag that
       returned in cycle 100 may be on the port from cycle 103). A tag is in
       flight from the edge that takes it to the edge that ends its return
       cycle. Returns that the BLU ignores after a reset are not counted.
   * - request hold
     - A request that was not taken stays on the port, valid and unchanged,
       at the next edge.
   * - register writes
     - Each write equals the next expected one in register, dword enables,
       last flag and data, and its packet has been taken. Data is compared
       in the enabled dwords, and in T32 and T64 in all dwords, because there
       a disabled dword is a row beyond the height and reads as zero. A
       write that equals one still owed from before the last reset is named
       as such in the failure.
   * - error responses
     - Each response carries the next expected ``id``, 2 to 8 cycles after
       the packet was taken (edge of the response minus edge of acceptance).
   * - write rate
     - In the ``workload``, ``stream`` and ``opening`` runs, ``write_gbps``
       (see Figures) is at least 72.0, that is one register in every cycle
       from the first write to the last, as the interface specification
       states under Latency and throughput for such streams. The longest
       pause between two writes is printed with the write that ended it.
   * - first-write latency
     - In the ``latency`` run, ``first_write_cycles`` is at most 15, by the
       same section, which allows the 15 cycles without contention. A
       descriptor behind the block that adds no line contends for nothing,
       so the limit stands with it in the BLU.
   * - quiet ports
     - While a valid is low, the ports it qualifies are zero.
   * - reset
     - In every cycle of reset ``desc_ready`` and ``l1_req_valid`` are low.
       ``rf_wr_valid`` and ``desc_err_valid`` are low from the second cycle.
       In the first cycle they may carry a write or error response made
       before reset, which must then be the next one owed by the segment that
       the reset ends. The qualified ports are zero while their valid is low,
       except that ``l1_req_addr`` and ``l1_req_tag`` may hold the withdrawn
       request in the first cycle. ``desc_ready`` is high in the first cycle
       after reset.
   * - port timing
     - ``desc_ready``, ``desc_err_valid``, ``l1_req_valid`` and
       ``rf_wr_valid`` are sampled a tenth of a period after each edge, and
       must hold that value up to the next edge. ``rst_n`` moves in
       mid-cycle, so a port that followed it without the synchronizer fails
       here.
   * - L1 wait after reset
     - No request is taken before an edge at which ``l1_idle`` was sampled
       high after reset, counting the edge at which reset ends.
   * - end of run
     - Every expected request, write and error of the last segment is seen,
       nothing more comes in the following 64 cycles, and the L1 holds no
       line. Only then is ``BENCH PASS`` printed as the last line.

A run that fails prints the cycle, the expected and the seen values, then
``BENCH FAIL`` with the reason, and calls ``$error``. The power-up reset is
judged from its second cycle, because registers are still unknown in its
first.

At a reset, the bench moves to the next segment. Requests, writes and errors
seen before it are checked in order against the segment's lists, so they
must be a prefix of them, and what the segment still owed is dropped. After
reset everything is checked in full.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - run
     - stimulus
     - review finding
   * - ``workload``
     - 28 descriptors back to back, aligned 64-byte-wide blocks of 16, 24
       or 32 rows, in plain mode of every element size, T32, T64, V16 and
       V8, of one or four blocks, L1 always ready. Prints the write rate.
     - first review 2
   * - ``latency``
     - Each case waits for quiet, with every round trip forced to 32 cycles
       and chosen lines held longer: a middle row last in plain, T32 (16 and
       32 rows), T64, V16 and V8, a T32 block clipped at the bottom, plain
       and T32 blocks whose rows span two lines, and three four-block
       descriptors with every block measured, and a descriptor of two
       64-byte-wide blocks whose rows span two lines, where the first block
       may take no start hold. Two descriptors have blocks whose last lines
       come close together: two 32-row plain blocks one cycle apart,
       and four T32 blocks in four consecutive cycles. Three unaligned
       five-row transposes (T32 with the upper or the lower line last, and
       T64) have every row on two lines, and the completing lines of the
       five rows come in consecutive cycles. Two 64-byte-wide two-row plain
       descriptors, one of one-line rows and one of two-line rows, are each
       followed at the next edge by a second descriptor wholly above the
       surface, which adds no line. Fails unless some later block
       whose last line came within 2 cycles of the earlier block's was
       counted from the earlier block's last write. Prints the largest
       first-write latency.
     - first review 1 and 2, second review 6, four-buffer review 4
   * - ``edges``
     - Clipping at every edge and corner, elements partly inside at the
       right edge, blocks wholly outside on each side, an empty surface,
       the largest and smallest blocks, narrow widths in every mode, heights
       that are not a multiple of the mode's group, rows sharing a line
       (pitch 16 and 0), addresses near the top of the 40-bit space, and
       register numbers that wrap. A descriptor of four one-row plain blocks
       runs alone and is followed by 400 idle cycles, in which any write
       beyond its four fails. Then V16 blocks of every width from 17 to 32
       elements and V8 blocks of every width from 17 to 64, so that two to
       four halves are written and the last half leaves a different set of
       slices and dwords enabled. Before each of them a configuration packet
       places the right surface edge in its last block, at a different byte
       each time. They have one to three blocks and heights that are not a
       multiple of the group, and four more are cut on the left, at the
       bottom or on both sides. One-cycle L1 stalls.
     - second review 1, four-buffer review 3
   * - ``errors``
     - Every illegal field value and combination, both reserved packet
       types (one shaped like a configuration packet, which must not change
       the surface), single and back to back, between legal descriptors at
       the limits.
     - none
   * - ``config``
     - Configuration packets one to three in a row between descriptors,
       all back to back behind a descriptor of 128 lines, so that they are
       taken while earlier descriptors still wait in the queue. One
       configuration packet carries base 0x10000 and pitch 256 in its ignored
       bits, and the descriptors after it ask for base 0x40000 with pitch
       512 and base 0x49000 with pitch 768.
     - first review 4, second review 1
   * - ``stalls``
     - 20 descriptors at full rate, aligned and unaligned, under one-cycle
       and long L1 request stalls. Fails unless at least 20 one-cycle and 2
       long stalls met a waiting request.
     - first review 3
   * - ``reset``
     - Power-up reset with a packet already offered, then two resets in
       mid-traffic. ``rst_n`` falls in mid-cycle while filler descriptors are
       offered back to back and requests flow. The first reset lasts three
       cycles, so the L1 still returns old lines after it and ``l1_idle``
       stays low. The second lasts 60 cycles. Each next segment's first
       packet is offered through reset and must be taken at the first edge
       after it. Its first block would be clipped under the surface set
       before the reset. Then come two resets in which ``rst_n`` is sampled
       low at one edge only, each while a four-block descriptor of 32-row
       blocks is written and its later lines still return: one after 10
       writes of block 0 and one after 25. The descriptors after each
       of them write registers from 144 up, which the interrupted
       descriptor does not write, and their six blocks use buffer 0 twice. Fails unless a packet
       and a request were taken at an edge where reset began, an old line
       returned after a reset, and both one-cycle resets began with a write
       on the port and lines held by the L1.
     - first review 5 and 6, second review 2 and 5, four-buffer review 1
   * - ``random``
     - 46 random descriptors (every mode, clipping, about one in six
       illegal, a few reserved types) with random configuration packets and
       gaps, one reset in mid-traffic, one-cycle and long stalls. Run with
       ``+seed=7``.
     - none
   * - ``fill``
     - Row 3 of the first of four 8-row plain blocks is held by the L1 for
       600 cycles. The other three blocks take the remaining buffers, so
       every later row stays in the ROB: two 32-row blocks whose rows all
       span two lines, the first 24 rows held for 200 cycles so that the
       tags run out before the slots do, then V8, T64 and T32 blocks that
       wait for a slot. All of it is written and checked after the release.
       A four-block descriptor whose 128 lines all take 250 cycles is then
       cut by a three-cycle reset, and after ``l1_idle`` a descriptor whose
       lines take 120 cycles needs every tag again. Fails unless at least
       64 rows were counted in the ROB at once, and 48 tags were in flight
       at once before the reset, as it began and after ``l1_idle``.
     - none
   * - ``turns``
     - 60 descriptors of one to three blocks, T32, V16, V8, T32 and plain in
       turn, each placed in a 640-byte surface to be cut on the left, on the
       right or not at all. The transposes have 1 to 6 rows and give 16
       registers each, so the writes fall behind the L1 and a block's rows
       are complete in the ROB before its buffer is free, while the block
       four before it in the same buffer had another mode or clipping.
       Fails unless, in every buffer, at least 8 blocks had their last line
       on the port 8 or more cycles before the last write of the block four
       before. Then 41 pairs of descriptors, each waiting for quiet. The
       first has four plain blocks, of which only row ``r`` of block 0 lies
       inside the surface, so the three blocks after it send no row. The
       second is the next block of the same buffer and leaves row ``r``
       out, by its height or by clipping at the top. Its mode is V8 for
       rows 0 to 3 in every buffer, T32 for rows 0 to 15 and T64 for rows
       0 to 7, so that row ``r`` belongs to the new block's first unit in
       some slice. That row must read as zero, although the slices saw
       the old row ``r`` last. Fails unless at least 8 blocks in every
       buffer follow a block four before with no line in the three blocks
       between.
     - none
   * - ``stream``
     - The stream of the probe ``long_workload`` (Throughput probes): 60
       descriptors of the ``workload`` generator with another seed, opening
       with a 16-row block, at L1 seed 19, where release 1.0 wrote 71.751
       GB/s.
     - none
   * - ``opening``
     - A short stream of aligned 64-byte-wide blocks that opens as the probe
       ``opening_short_transpose``, with a 16-row plain block and a 16-row
       T32 block, at L1 seed 100, where release 1.0 wrote 67.879 GB/s from
       the zero start and 66.977 from all ones. Then
       a 16-row plain block followed by a 32-row T32 block, a 32-row T64
       block, V16 and V8 blocks, and four 32-row plain blocks.
     - none

Blocks are numbered in the order of their writes, from 0 again after each
reset, so block ``n`` of a segment has buffer ``n mod 4``.

The ``fill`` run counts rows in the ROB from the ports. A row whose first
line has been taken and that still has a line due holds its slot. So does a
complete row of a block four or more places behind the oldest block that
still owes writes, because that block cannot have a buffer yet. The sum of
the two is a lower bound on the slots in use. It is taken only after 16
cycles without a register write, because a buffer is freed a few cycles
before the last write of its block is on the port.

Figures
-------

The workload run prints ``FIGURE write_gbps X`` with ``X = 72 * N / C``, and
the ``stream`` and ``opening`` runs print the same value on a plain line.
``N`` is the number of register writes of the run, and ``C`` counts clock
cycles from the cycle of the first write to the cycle of the last,
both included. One write in every cycle gives exactly 72.0.

The latency run prints one line per block and ``FIGURE first_write_cycles
N``, the largest over its blocks. For each block it counts from the cycle in
which the block's last line is on the ``l1_ret_`` ports to the cycle in
which its first register write is on the ``rf_`` ports, as the cycle numbers
of the two edges that sample them. For a later block of a descriptor the
count starts at the later of its last line and the cycle after the earlier
block's last write. A block with no line is not measured.

Every run prints ``FIGURE cycles N``, its length in clock cycles.

Four-state reset simulation
---------------------------

``make xsim`` builds ``tb/reset_x_tb.sv`` with Icarus on the RTL file list
of ``design.json`` (or ``FILES``), with the ASAP7 sequential cell models for
the clock gate. It starts from unknown registers, resets, loads one
descriptor through the whole path with a small L1 that returns each line
after six cycles, then asserts ``rst_n`` in mid-cycle while a second
descriptor is offered. After that it loads four blocks of 32 rows and, once
their writes have begun, gives a pulse on ``rst_n`` that is sampled low at
one edge. A last descriptor of four rows follows.

From the cycle after reset begins it checks at both clock edges that
``desc_ready``, ``desc_err_valid``, ``l1_req_valid``, ``rf_wr_valid``,
``rf_wr_last`` and ``scan_out`` are neither X nor Z. It fails if no register
write came out, or if the writes after the one-cycle reset are not exactly
the four of the last descriptor. The last line is ``XSIM PASS`` or
``XSIM FAIL`` with the reason.

On release 1.1 the simulation does not run. Icarus Verilog stops with an
internal assertion (``elab_expr.cc``, ``base_index.size()+1 ==
net->packed_dimensions()``) at line 254 of the patched address generator,
where the last-flag window selects the ``last`` member of a queue entry at a
computed index, so ``make v1.1-xsim`` fails at compile time (run
release-1.1). Release 1.0's RTL simulates and passes. Icarus also stops with
the index in a variable of its own, and on a constant index. With the entry
first copied whole into a ``block_t`` variable and ``last`` read from that,
a scratch copy of the 1.1 sources compiled and gave ``XSIM PASS`` (955
checks, 17 register writes, 4 after the one-cycle reset). That form is the
fix, and it changes the top's synthesis input.

Commands
--------

- ``make cases`` regenerates ``tests/cases`` from the model.
- ``make sim`` builds the bench with the Verilator options of the sign-off
  bench check and runs every entry of the bench plusargs in ``design.json``
  from the repository root, with ``+period_ns`` of the first clock.
- ``make xsim`` runs the four-state reset simulation.
- ``make v1.1-sim``, ``make v1.1-xsim`` and ``make v1.1-throughput-probes``
  run the same on release 1.1, in the copy of the sources that carries its
  patch (``eco/blu-1.1.patch``), with the cases that its model writes.

Results
-------

The figures are those of release 1.1 (``make v1.1-sim``), which passes
eleven of the twelve runs and fails the latency run, in about 0.9 s of
simulation. On the same cases release 1.0's RTL fails the ``stream`` run
(71.751 GB/s) and the ``opening`` run (67.879 GB/s), and passes the other ten
with ``first_write_cycles`` 14.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - run
     - cycles
     - result
   * - ``workload``
     - 2,009
     - ``write_gbps`` 72.0
   * - ``latency``
     - 3,064
     - Fails with ``first_write_cycles`` 29, a listed miss
       (``first_write_queued`` in the sign-off pending list). A descriptor
       with a second one behind that adds no line writes 29 cycles after its
       last line with two-line rows and 26 with one-line rows. That is the
       long start hold of 15 cycles over release 1.0's RTL, which gives 14
       and 11 on the same cases. The same figure comes at L1 seeds 1 to 20
       (``+seed=N``), since every round trip of the run is forced. The lone
       descriptors of one-line rows whose blocks start after a pause with a
       block behind take the short start hold and 15 cycles, the other
       two-line rows 14, and the other later blocks -2 to 13 cycles (a plain
       block that follows on can write before its last line).
   * - ``edges``
     - 2,843
     - pass
   * - ``errors``
     - 617
     - pass
   * - ``config``
     - 425
     - pass
   * - ``stalls``
     - 2,400
     - 367 one-cycle and 5 long stalls met a waiting request
   * - ``reset``
     - 1,115
     - 75 old lines returned after a reset, 3 writes from before reset came
       out in the first cycle of reset, and both one-cycle resets began
       with a write on the port
   * - ``random``
     - 1,521
     - pass
   * - ``fill``
     - 1,873
     - at least 64 rows in the ROB at once, and 48 tags in flight before
       the reset, as it began and after ``l1_idle``
   * - ``turns``
     - 6,102
     - 40, 39, 39 and 39 blocks in buffers 0 to 3 had their rows in before
       their buffer was free, and 11, 10, 10 and 10 followed the block four
       before with no line between
   * - ``stream``
     - 4,190
     - ``write_gbps`` 72.0
   * - ``opening``
     - 440
     - ``write_gbps`` 72.0

In every run the RTL reuses a tag 4 cycles after its return at the
earliest, the bound that the interface specification gives under Requests
that meet.

Beyond ``make sim`` we ran the bench of release 1.1 with other L1 seeds
(``+seed=N``, from which the L1 draws its round trips), from the zero start.
Every run passed but the latency run, which fails on every seed as above:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - seeds
   * - ``opening``
     - 1 to 1,000, each at 72.0
   * - ``stream``, ``workload``, ``random``
     - 1 to 100
   * - ``turns``, ``edges``
     - 1 to 50
   * - ``latency``
     - 1 to 20

With a long start hold of 12 cycles instead of 15 the ``opening`` run paused
for one cycle on the seeds 214, 638 and 757 (71.744 GB/s), before the first
write of its 32-row T32 block. The specification gives the hold under
Throughput.

Throughput probes
-----------------

Seven streams of aligned 64-byte-wide blocks, each run over many L1 seeds,
check the rate that the interface specification promises under Latency and
throughput. Release 1.0 fell below one register a cycle on some seeds of
every one of them. The first five were committed with release 1.0, and
release 1.1 added the last two, from the design review of its start hold. ``make throughput-probes`` runs them, and ``make check``
runs them on release 1.1. They are not bench runs in ``design.json``, because
the sign-off mutant check needs every bench run to pass on every seed it
uses, and the ``stream`` and ``opening`` runs carry the hardest seeds of two
of them instead.

``model/gen_cases.py`` writes each stream with the other cases, as
``tests/cases/probe_NAME_*.hex``. The target builds the bench with the
Verilator options of ``make sim`` in ``build/probes/obj``. The bench measures
the write rate only in its stream runs, so every probe runs as the ``stream``
run in a folder of its own, whose ``tests/cases`` links to the probe's files.
Each L1 seed (``+seed=N``) runs from all-zero registers, and for two probes
also from all-ones registers (``+verilator+rand+reset+1``). Runs go two at a
time (``PROBE_JOBS``). A run reaches the rate when the bench passes with
``write_gbps`` 72.0. A run that fails any other check, crashes, prints no
figure or takes more than 300 s is reported as failed and counts among the
runs below. For each probe the target prints the number of runs, the runs at
72.0 GB/s, the runs that failed before the rate check and the worst figure,
then a line ``PROBE NAME PASS|FAIL runs N below K worst X GB/s``.

A probe in ``PROBE_MISSES`` (``mk/probes.mk``) is a listed miss. It prints
``MISS`` and does not fail the target, as long as none of its runs failed
before the rate check. A listed probe that passes fails the target, so that
the list is kept up to date. The target exits non-zero for any other probe
with a run below 72.0 GB/s. The one listed miss is
``opening_four_transposes``, which no start rule can close while the first
block keeps its latency (specification, Throughput).

.. list-table::
   :header-rows: 1
   :widths: 22 34 14 10 10 10

   * - probe
     - stream
     - L1 seeds, starts
     - 1.0 runs at 72.0
     - 1.1 runs at 72.0
     - 1.1 worst (GB/s)
   * - ``opening_short_transpose``
     - a 16-row plain block, then a 16-row T32 block
     - 1 to 200, zero
     - 154 of 200
     - 200 of 200
     - 72.0
   * - ``opening_four_transposes``
     - one descriptor of four 16-row T32 blocks
     - 1 to 200, zero
     - 63 of 200
     - 189 of 200
     - 64.901
   * - ``long_workload``
     - 60 descriptors of the workload generator with seed 2
     - 1 to 20, both
     - 11 of 40
     - 40 of 40
     - 72.0
   * - ``late_transposes``
     - 40 descriptors of one or four 16-row T32 blocks, the last 4 rows of
       every block at 40 cycles
     - 1, zero
     - 0 of 1
     - 1 of 1
     - 72.0
   * - ``short_blocks``
     - 60 descriptors of one to four 16-row blocks, in plain mode of every
       element size, T64, V16 and V8
     - 1 to 10, both
     - 13 of 20
     - 20 of 20
     - 72.0
   * - ``four_transposes_then_plain``
     - the descriptor of ``opening_four_transposes``, then four 16-row plain
       descriptors
     - 1 to 200, zero
     - 58 of 200
     - 200 of 200
     - 72.0
   * - ``four_block_opening``
     - 60 descriptors of the workload generator with seed 7, which opens with
       a descriptor of four 16-row blocks
     - 1 to 10, both
     - 0 of 20
     - 20 of 20
     - 72.0

The figures are from ``make v1.1-throughput-probes`` on release 1.1, about
30 s, and from ``make throughput-probes`` on release 1.0, with the case files
of release 1.1 for the last two. No run failed
before the rate check. In each of the 11 runs of ``opening_four_transposes``
that stay below 72.0 the longest pause is 5 to 7 cycles, before the second or
the third block. A block that starts after a pause takes the start hold
again, so a pause is 4 cycles longer than the late line alone would make
it. The probe's worst, 64.901 GB/s, is the worst of its 200 seeds, not of
the stream: with lines that return in 32 to 40 cycles the stream falls to
64.0 GB/s at worst (specification, Throughput, The open case).

The listed-miss rule was seen to work both ways: with ``late_transposes``
added to ``PROBE_MISSES`` the target failed on its passing probe, and on
release 1.0 it failed on the four other probes. In release 1.0 the target was
also run on copies of case files in a scratch folder (``ROOT`` and
``PROBES`` set on the command line). It reported every run as failed and
exited non-zero for a case with one expected dword changed (``data
differs``), for missing case files, and with ``PROBE_SECONDS`` cut to 1 ms.

Mutants
-------

The sign-off mutant check needs every run to pass with no mutant on. It runs
each mutant from a start of all ones when the run passes from there, and
from all zeros otherwise. The coverage check needs the same. Since the
latency run fails on release 1.1 (``first_write_queued``), both checks now
stop with an error at both levels (``make v1.1-check-function``, which runs
``signoff run ... --only lock,design,bench,coverage,mutants`` in the copy),
and stand in the pending list. The figures below are from the sign-off of
both levels in run release-1.1 (commit 0b764f9), whose latency run did not
yet have the cases of a descriptor queued behind. The slice's design file has its own bench runs, with the same
seeds as ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 20 36

   * - level
     - mutants caught
     - lines, branches
     - survivors
   * - ``blu``
     - 27 of 30, control 20 of 20
     - 773 of 773, 285 of 285
     - the drain-order, ``halves_in[1]`` and other-bit window mutants below
   * - ``blu_slice``
     - 29 of 30 (1 more proved equivalent, 1 set aside), control 20 of 20
       (2 more proved equivalent)
     - 192 of 192, 84 of 84
     - the staging SRAM enable below

Release 1.0 caught 28 of 30 at the top and 29 of 30 in the slice, with the
same survivors but the other-bit window, which is new logic of release 1.1.
Two mutants of the start hold survived the first runs of release 1.1 and are
now caught. A wait count that restarts at 8, which shortens the long hold to
7 cycles, survived while the ``opening`` run used L1 seed 138, and the run
now uses seed 100, where it fails from the all-ones start (71.237 GB/s in a
copy of the RTL with the mutant in every slice). A mutant that read the last
bit of the buffer two above, in the first form of the change, survived until
the latency run had blocks that start after a pause in the middle of a
descriptor. It no longer exists in that form.

Every bar is met. Before the stale-row part of ``turns`` the slice caught
19 of 20 control mutants. ``row_valid`` stuck at 1 in the capture write of
buffer 0, slot 2, survived, and ``turns`` now catches it (``data differs``).

The survivors were studied at the ports only. We ran each against new
stimulus with the mutant switched on in the bench program that the
sign-off check built, from both starts. To compare write cycles we built the
same mutated sources once more with a copy of the bench that prints every
return and write, in the build folder:

- Capture ``row_valid`` stuck at 1 (caught). The slot then reloads
  whatever the row bus holds while the bus carries its buffer and row
  number. No earlier run let the slices see a new command while the last
  row on the bus had the number of a row that the new block leaves out.
  The stale-row part of ``turns`` does this for every slot of every buffer
  in V8, and for every row of the first unit of T32 and T64. The packet
  driver already drove random data on ``desc_data`` while ``desc_valid``
  was low, and the L1 model one random dword repeated on ``l1_ret_data``,
  which now differs in every dword. The mutant survived those, so the row
  bus does not follow these inputs between rows. The slice has no bench of
  its own that could drive its ``seg_`` ports directly.
- Other-bit window (survives, release 1.1). Bit 1 of one queue entry read
  by the count of last blocks in ``blu_agen`` is inverted, that is the last
  flag of the entry at one distance from the commanded block. A quiet
  descriptor never has more than one block waiting when one is commanded,
  since all four buffers are free, so only the entry at distance 0 is read
  in the latency run, where a wrong other bit gives the long hold and fails.
  At a greater distance the entry is read only while buffers are busy with
  another descriptor, where both hold lengths are allowed, and a wrong bit
  changes only the hold of a block that later starts after a pause, which
  no passing stream does. No run was found that can show it.
- Drain order (survives). The mutant is one term of the OR that tells the
  drain which buffers have a row waiting: one ROB slot's row counts for no
  buffer, so the drain can take a later block's row first while that slot
  holds the oldest block's only ready row. In release 1.0 it failed 2 of 40
  ``stream`` runs from zero and none from ones, and we found no way to steer
  a row into a given slot from the ports. A copy of the RTL with every term
  of that OR cut (every waiting row hidden, not one slot's) is far stronger:
  in release 1.1 it fails ``workload`` (65.952 GB/s), ``stream`` (67.231) and
  every run of ``long_workload`` (66.767 at worst), so the hardened ``stream``
  run catches that form. Sign-off's single-slot mutant still passes all
  twelve runs, and it stays a survivor.
- Staging SRAM enable stuck at 1 on the low macro of pair 0 (survives). The
  macro then reads in every cycle without a write. A port could only see
  it if the slice used a read result one or more cycles after a cycle
  without a read. No run, no L1 seed from 1 to 40 of ``random``, ``edges``
  and ``turns``, 60 random case sets and 60 sets of transposes (every width
  and height, clipped, late rows of 40 to 120 cycles, gaps) caught it from
  either start. It is equivalent at the ports, as shown under Equivalence
  proofs below.
- ``halves_in[1]`` stuck at 0 in ``u_slice1`` (survives). It concerns the
  later group of a T32 block. The same seed sweeps and case sets, and
  streams of 32-row T32 and T64 blocks with the second group late, moved no
  register write. If the term only gates the start of a block, as its
  survival suggests, it cannot act on group 1, because a block's first
  register always lies in group 0. It is equivalent at the ports, as shown
  under Equivalence proofs below.

Equivalence proofs
~~~~~~~~~~~~~~~~~~

``make proofs`` runs three k-induction proofs in SymbiYosys (``formal/``),
each on one RTL unit with every input free, and each with a self-test task
that must fail on a bad input. All three pass, and all three self-tests
fail as they must (also in CI):

- ``block_mode``: in ``blu_slice_block``, every buffer's mode register is
  one-hot or zero once reset has been low for two rising clock edges. The
  clock gates are modelled (a latch open while the clock is low, and the
  clock gated by it), and each step is half a clock period. Self-test: a
  gate that ignores its enable leaves the registers as they powered up.
- ``output_unit``: in ``blu_slice_output``, with the sequencer's advance
  (``fire``) cut to a free input and the mode registers taken as one-hot or
  zero (``block_mode``), the sequencer is never in its unused phase, is at
  major 0 whenever it is at a block's first unit, and wherever it reads its
  unit's ``unit_ready`` (first unit, or the second unit of a single-row
  block) no T32 block's later group (mode bit 1 with ``major[0]``) is
  selected. Self-test: the same claim where it reads the gather sets fails,
  since there a T32 block's later group is reached.
- ``reader_read``: in ``blu_slice_reader``, outside reset a gather row
  register's clock gate opens only in the cycle after a staging read
  (``pipe_valid && pipe_in_range`` needs ``ram_read`` one cycle before).
  Self-test: the claim that the read falls in the same cycle fails.

The rest was read from the RTL and not proved by a tool:

- ``halves_in[1]``: within ``blu_slice_unit`` it feeds only ``unit_ready``,
  and only through the T32 term ``mode[1] && halves_in[major[0]]``; in
  ``blu_slice_output`` the unit's ``unit_ready`` feeds only ``fire``, in the
  two places that ``output_unit`` covers. With ``output_unit`` the stuck
  term never reaches ``fire``, so the slice behaves the same.
- Staging SRAM enable of the low macro of pair 0 stuck at 1: the enable is
  ``write || read``, so every write already has it, and the memory contents
  stay the same; only the read data register changes, by extra reads.
  ``pair_data`` goes only to the multiplexer that ``read_pair_q`` selects,
  and ``read_pair_q`` is the pair read in the cycle before. Its output goes
  only to the reader's gather rows, which load it outside reset only in the
  cycle after a read (``reader_read``), and then from the pair that was
  read, whose macro did the same read in both designs. In reset the rows
  load a value that is arbitrary in both (no macro has been read or
  written).

While probing for the drain-order mutant we found streams in which the
unchanged RTL writes less than one register a cycle. They are described
under Throughput probes.

While ``opening`` failed, we ran the mutant check in a copy of the repository
without that run. Of the 50 mutants drawn there, six survived before the
``fill`` and ``turns`` runs and the wide VNNI part of ``edges`` were added,
and two after:

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - mutant
     - before
     - after
   * - ``u_rob.buffer_waiting``, ``eligible[slot] & (seq_q[slot][1:0] ==
       2'(buffer))`` stuck at 0 (drain order)
     - survived
     - survived
   * - ``u_xbar`` settings enable of buffer 2, ``cmd_valid`` inverted
     - survived
     - ``turns``, data differs
   * - ``u_slice1.u_output.u_unit.halves_in[1]`` stuck at 0
     - survived
     - survived
   * - tracker entry 46, clock gate not forced on in reset
     - survived
     - ``fill``, no progress after the reset
   * - ROB slot 58, line count bit 0 stuck at 1
     - survived
     - ``fill``, no progress
   * - ROB slot 49, allocation stuck at 1
     - survived
     - ``fill``, 63 rows counted

The ``halves_in`` mutant moved no register write by a cycle in any run, nor
in 300 random sequences of one to six descriptors with late lines, so it
looks redundant. The drain-order mutant moved none in the runs other than
``stream``, nor in 150 such sequences. It lowers ``write_gbps`` of
``stream`` to 71.725 when every register starts at zero, but not from the
all-ones start that the sign-off check uses, nor in 80 further streams of the
workload generator from that start.

Scan shift
----------

``make scan-shift`` traces every chain in the gate-level netlist of each
level and then shifts a random stream through all of them in Icarus, with the
kit's cell models, the slice netlist for each ``blu_slice`` instance and the
behavioural SRAM models. ``scan_en``, ``test_mode`` and ``rst_n`` are held
high. A chain passes when its output repeats the stream after exactly its
traced length, with no unknown bit.

On the top's placed netlist of run top-10 (before the clock tree) over the
slice netlist of run slice-8, the check found eight chains of 3,285 flops and
one of 3,286, each with 1,025 or 1,026 top flops and two slice chains of 1,130,
26,281 scan flops in all, and every chain passed. The run took about 21
minutes. ``make scan-shift-self-test`` makes two bad copies of the top
netlist, one with a chain link cut and one with the clock of a chain flop tied
low, and passes only when both fail::

    SCAN FAIL blu chain 0 after \u_desc/desc_err_valid$_SDFF_PN0_ leads to nothing
    SCAN FAIL chain 0: 258 unknown bits at scan_out[0] after 3285 shifts

The routed netlists have not been run yet.

Bad inputs
----------

Every new check was seen to fail once on a bad input. The case files were
altered in a copy, and a behavioural stand-in for ``blu`` was used, both
kept in the build folder:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - bad input and failure
   * - write rate
     - The stand-in, which writes a block only once all its lines are
       back, gives ``write_gbps`` 71.804 in ``workload`` and 71.764 in
       ``stream``.
   * - first-write latency
     - The stand-in, holding each block for 16 cycles after its last line,
       gives ``first_write_cycles`` 17.
   * - ROB count
     - Without the 600-cycle hold in the ``fill`` case, 48 rows are counted.
   * - tag counts
     - With the round trips before the reset cut from 250 to 32 cycles, 32
       tags are in flight as the reset begins.
   * - blocks ahead of their buffer
     - With every ``turns`` packet waiting for quiet, no block in any
       buffer has its rows in early.
   * - data
     - One expected dword changed in a wide VNNI register of ``edges``, in
       a two-line row of ``fill`` and in a ``turns`` block gives ``data
       differs`` at that write.
   * - blocks after a lineless gap
     - With the first descriptor of every stale-row pair cut to three
       blocks, so that no block follows four after it, ``turns`` counts
       0, 0, 0 and 0 such blocks and fails.
   * - start hold
     - In the latency run of release 1.1, a copy of the RTL whose short hold
       ignores the single bit gives ``first_write_cycles`` 18, and the first
       form of the change, with a single bit for the block's own rows, also
       gives 18. In the ``opening`` run at L1 seed 100, a copy whose long hold
       is 7 cycles falls to 71.237 GB/s from the all-ones start.

Limits
------

- Address arithmetic that wraps at 2^40 inside a row is not tested, because
  the order of the two lines of such a row is not specified.
- Data in disabled dwords is not compared in plain, V16 and V8 modes,
  although the interface specification (Register writes) gives it as zero.
- Scan shift and ``test_mode`` are held at 0 here. They are left to the scan
  shift simulation.
- The port timing check covers the four valid and ready outputs only.
- The design review's findings on the floorplan, clocking, port timing and
  the protocol model are covered by their own scripts and models, not by
  this testbench.
