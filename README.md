# Tambov-BLU

Tambov-BLU is the 2D block load unit of a GPU vector engine. It takes block
descriptors from the engine's send port, requests 64-byte lines from the L1,
puts the out-of-order returns back in order, transposes or VNNI-packs the rows
and writes one 512-bit register per cycle into the register file. It is built
in ASAP7 at 1.125 GHz (889 ps) as one top level, `blu`, with four copies of
one hardened partition, `blu_slice`, eight ROB SRAMs at the top and four
staging SRAMs in each slice.

![The routed top: four slices in a row, the eight ROB banks and the tracker, ROB and crossbar cells in the north strip, the shuffle in the south strip, clk on the north edge](runs/blu-routed.png)

The routed top (454.0 x 199.3 um) of release 1.1's first build after its
four-pass ECO (commit 8a00de3), drawn by `make pictures` with the cells coloured by unit.
The routed slice of the same run is drawn the same way in
`runs/blu_slice-routed.png`.

## Status

**Release 1.0** is commit d59b2a3, signed off at both levels: `make signoff`
from a clean clone of that commit into an empty build folder (run
release-1.0) ended in SIGNOFF PASS for the slice (28 checks) and the top
(29), every own check passed, and `signoff run --release` passed at both
levels (runs/release-1.0.rst). The tag `v1.0` named in earlier notes is not
part of the repository as it travels, where only the branch main goes. To
rebuild release 1.0, check out d59b2a3 and run `make signoff` in an empty
build folder.

**Release 1.1** adds a start hold that gives the write stream its lead over
the L1 (specification, Throughput). It is the patch `eco/blu-1.1.patch` on
release 1.0's frozen sources, with its own sign-off configurations in
`eco/signoff`, and `make signoff` builds it. Its second clean build (run
release-1.1, runs/release-1.1.rst), on a new host from commit 5758b9e,
resumed up to commit 0b764f9, passed:

- Function: all twelve bench runs pass (`write_gbps` 72.0,
  `first_write_cycles` 15), coverage is 100% of lines and branches at both
  levels, mutants are caught 27 of 30 at the top and 29 of 30 in the slice
  (bars met), and six of the seven throughput probes reach 72.0 GB/s on
  every seed.
- Sign-off: SIGNOFF PASS at both levels in `make signoff`, `record`
  included (slice 29 checks, top 30).
- Own checks: all pass, flat timing included (the top's need after the
  slice's `lane_` pins 532.3 ps against 560, skew 91.7 ps against 100) and
  the four-state reset simulation (XSIM PASS).
- The top's `signoff run --release` passed (30 checks). Not yet run on this
  build: the slice's `--release` run, the
  hand-off views, the pictures and the analyses
  (`make bus-plan`, `make slice-budgets`, `make neighbour-clock`); their
  figures below and in the documents are the first build's (commit
  8a00de3), where release 1.1 passed `--release` at both levels. `make
  floorplan-compare` passed on this build (every macro and supply shape in
  release 1.0's place).

Since run release-1.1 the latency run has two more cases, in which a
descriptor is followed at the next edge by a second one that adds no line.
There the long start hold puts the first block's first write 26 and 29
cycles after its last line, against the 15 cycles that the requirements
allow without contention, so the latency run fails on release 1.1, a listed
miss (`first_write_queued`). With it the sign-off's bench check is open at
both levels, and its coverage and mutant checks, which need every run to
pass, stop with an error and are open too. Release 1.1 is therefore not
signed off as it stands. A clean build of commit aac77b0 on a new host (run
release-1.1-queued, runs/release-1.1-queued.rst) gave the layouts and every
sign-off figure of run release-1.1, and ended in SIGNOFF OPEN at both levels
(slice 24 checks pass, top 23), open only on the latency run's rows and the
levels check that follows them at the top.

The patch's changes since the first build: the address generator reads a
queue entry whole (Icarus Verilog stopped on the member select), the top's
repair sees the slice's `lane_` budget, and three clock tree steps balance
the top's tree (Top floorplan, Clock arrival budget).

## Targets and measured results

Each figure comes from the run named. release-1.1 is the clean build of
release 1.1 (runs/release-1.1.rst), and release-1.0 that of commit d59b2a3.
Figures of release 1.1 stand beside release 1.0's where they changed. Every
timing figure on a path through an SRAM is an estimate, because the SRAM
macros have typical views only (derated by 10%), and so is the IR drop, which
takes the SRAM power as the specification states it.

| target | limit | measured | run |
| --- | --- | --- | --- |
| write rate | at least 72.0 GB/s | 72.0 in the workload, stream and opening bench runs (1.0: stream 71.751 and opening 67.879 on the hardened runs); six of seven probe streams on every seed, the four-block opening on 189 of 200 (open items) | release-1.1 bench, make v1.1-throughput-probes |
| first-write latency | at most 15 cycles without contention | 15 with no other descriptor in the BLU (1.0: 14), from the short start hold; 29 with a descriptor queued behind (26 with rows of one line; 1.0: 14), a listed miss | release-1.1 bench; latency run with its queued cases, make v1.1-sim |
| coverage | 90% of lines and branches | 100% and 100% at both levels; the check now stops on the failing latency run (open items) | release-1.1, both levels |
| mutants | 26 of 30, and 14 of 20 in control | top 27 of 30 (1.0: 28) and 20 of 20, slice 29 of 30 and 20 of 20; the check now stops on the failing latency run (open items) | release-1.1, both levels |
| setup at SS, 889 ps, 5% OCV | at least 0 | slice +6.0 ps (1.0: +7.6, worse); top +5.2 ps with the slices as views (1.0: +3.2); flat +5.0 ps (1.0: +4.9) | release-1.1, make flat |
| hold | at least 0 | slice +5.3 ps at FF (1.0: +4.1); top +3.8 ps (1.0: +4.5, worse); flat +1.8 ps at FF (1.0: +4.1, worse) | release-1.1, make flat |
| scan shift at 100 MHz | setup and hold at least 0 | flat +403.2 ps at SS, +3.3 ps hold at FF; the scan enable's own transition misses its 5.0 ns budget by 2,233 ps (1.0: 1,989, worse; open items) | release-1.1, make flat, make bus-plan |
| port budgets of the top | L1 return 355 ps, descriptors 480 ps in; L1 request 400 ps, register-file write 445 ps out | met at SS, TT and FF in both sign-off modes; port-register skew 30.0 ps (1.0: 25.0, worse) against 44.45 ps | release-1.1, top |
| port budgets of the slice | 560 ps on `seg_`, `cmd_` and `lane_`, 250 ps on `rst_n` | latest input 414.1 ps; the top's need after `lane_` 532.3 ps at SS (1.0: 526.3, first 1.1 build 623.2); the `lane_` hold and `scan_out` setup rows do not hold (open items, first build's figures) | release-1.1, make flat; make slice-budgets on the first build |
| clock insertion delay | at most 595 ps, every flop and SRAM clock pin of both levels | 425.4 to 517.1 ps at SS (1.0: 374.0 to 452.8), 249.6 to 312.9 ps at FF | release-1.1, make flat |
| clock skew | at most 100 ps | 91.7 ps at SS (1.0: 78.7, worse), 63.3 ps at FF | release-1.1, make flat |
| slew, capacitance, fanout | Liberty and SDC limits | no violation at either level | release-1.1, both levels |
| static IR drop | 3% per rail: 0.5% in a slice, 2.5% in the top | sum 2.409% (1.0: 2.47%); per rail, the first 1.1 build: slice 0.23%, top 2.039% VDD and 2.178% VSS | release-1.1, make ir-sum |
| SLVT share | at most 28% of cells per level | slice 0.55%, top 0.13% (1.0: 1.62%, 0.76%) | release-1.1, make vt-share |
| utilization of the slice | 54% | 54.2% (1.0: 54.3%) | release-1.1, slice |
| channels between slices | at most 12 um | 11.664 um | top floorplan |
| outline | about 2.5 times as wide as tall; die at most 90,500 um2 (top) and 10,700 um2 (slice) | 454.032 x 199.26 um (90,470 um2, 2.28); slice 91.584 x 116.64 um (10,682 um2), both as in 1.0 | release-1.1, frozen check and make floorplan-compare |
| routing layers | slice M1 to M5; top M1 to M7, M8 and M9 for power | slice signals M2 to M5; top signals M2 to M7, grid to M9 | release-1.1, both levels |
| DRC, LVS, routing | no violation beyond a stock block's | pass at both levels | release-1.1, both levels |
| full scan | every flop on a chain | slice 4 chains, all 4,536 flops; top 8 chains through the slices, all 26,360 flops | release-1.1, make scan-shift |
| cells | estimates 22,000 a slice and 18,000 at the top | 12,205 a slice and 44,324 at the top after synthesis (1.0: 12,215 and 43,479) | release-1.1 |
| power | none stated | 213.3 mW at TT on the workload (1.0: 214.4), 30.4 mW of it in each slice | release-1.1, both levels |

## Open items

Each stands in `signoff/pending` with its figure and reason.

- `first_write_queued`: a block that starts after a pause with another
  descriptor behind it writes first 29 cycles after its last line with rows
  of two lines and 26 with rows of one, against the 15 cycles that the
  requirements allow without contention, although the descriptor behind
  contends for nothing on its path. The long start hold of release 1.1, which
  gives the promised streams their lead over the L1, counts against the
  limit. The latency run has two such cases and fails with
  `first_write_cycles` 29, so the bench check of both levels is open, and
  the coverage and mutant checks, which need every run to pass, stop with an
  error (rows `blu*:bench`, `blu*:coverage` and `blu*:mutants`). Meeting
  both the limit and the stream rate needs the lead built without holding
  the first write. An engine that needs the 15 cycles must send the next
  descriptor only after the last write of the one before.
- `opening_four_transposes`: a stream that opens with one descriptor of four
  16-row T32 blocks and nothing else in the BLU reaches 72.0 GB/s on 189 of
  200 L1 seeds (1.0: 63). With lines that return in 32 to 40 cycles it falls
  to 64.0 GB/s at worst, when the second block's last line comes 24 cycles
  after the first's. Its first block may write at most 15 cycles after
  its last line, and at seed 88 the second block's last line comes 3 cycles
  too late for that (specification, Throughput, The open case). It is a
  listed miss of `make throughput-probes`. Closing it needs a shorter path
  from the L1 to the register file, or the customer's leave for a later
  first write in a descriptor of several blocks.
- `staging_two_descriptors`: each slice stages four blocks, not two
  descriptors as the requirements describe, which needs the customer's
  agreement
- `port_clock_arrival`: the top's port budgets count from the BLU's mean
  register arrival (386.4 ps at SS), which the integrator must confirm for
  the L1 and register file (`make neighbour-clock`)
- `mutant_survivors`: 27 of 30 caught at the top and 29 of 30 in the slice
  (bars met); the drain-order survivor and the new other-bit window survivor
  are explained in the test plan, and two more are shown equivalent at the
  ports by `make proofs`
- `scan_enable_budget`, `slice_lane_hold_budget` and `slice_scan_out_budget`:
  the scan enable's buffer chain misses shift mode's 5.0 ns budget, by more
  than in 1.0, and two rows of the slice's port budgets do not hold (the
  `lane_` hold need fell to 75.1 ps from 89.5, the `scan_out` need rose to
  647.0 ps from 643.5)
- hold margins are small: +3.8 ps in the top's sign-off, +1.8 ps at FF in
  flat timing, +5.3 ps in the slice
- release 1.1's second build has not had the slice's `--release` run, hand-off,
  pictures or analyses; the analyses' rows here
  (`port_clock_arrival`, `scan_enable_budget`, the slice budget rows) give
  the first build's figures, and the tree's mean arrival is later in the
  second build (about 434 ps at SS against 386.4)

## Tools

The project needs the tools of this machine image: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
Verilator 5, Icarus Verilog, KLayout's Python module (for `make pictures`),
SymbiYosys with Yices, Python 3 and, for `make model` only, rumur (Debian
package). Sign-off is the installed `signoff` command, which judges every
level; only its SIGNOFF PASS counts as signed off. The project's own checks
(`make own-checks`) cover what the command does not: flat timing across both
levels, the scan shift through every chain, the SLVT share, the sum of the
two levels' IR drops and the four-state reset simulation. `make ir-spread`,
which spreads each macro's current along its supply pins, is kept as a design
aid outside the own checks, since the command now judges the top's IR drop
against its share.

## Commands

| command | what it does |
| --- | --- |
| `make check` | the CI checks of release 1.1, in its copy: function of both levels (lock, design, bench, coverage, mutants), the proofs, the throughput probes, the slice through placement with its floorplan check and early sign-off, and the top's early sign-off |
| `make signoff` | release 1.0's floorplans (`make frozen-start`), then release 1.1 at every level to GDS with the ECO stage of each, `signoff` on each level (the slice's beside the top's stages), and the own checks side by side (hours, outside CI) |
| `make v1.1-NAME` | `make NAME` in the copy of the committed sources with release 1.1's patch (`eco/blu-1.1.patch`) and sign-off configurations (`eco/signoff`), in `build/v1.1/src`, which has its own build folder |
| `make own-checks` | flat timing, scan shift, SLVT share, IR sum and the four-state reset simulation, on the sign-off runs in `build/signoff` (`make v1.1-own-checks` for release 1.1) |
| `make handoff` | the hand-off views from the sign-off runs: GDS, netlist and SPEF of both levels, the top's own LEF and Liberty at SS and FF and the slice's, and each level's SDC for each mode with the budgets' reference pins resolved |
| `make bus-plan` | the routed layers, crossings and longest wires of every long bus, and its flat setup and hold in both modes (fails on the scan enable, a listed miss) |
| `make slice-budgets`, `make neighbour-clock` | the slice's port budgets measured in the flat run for each slice copy, and the top's port slacks if the L1 and register file are clocked later than the BLU |
| `make throughput-probes` | the probe streams over many L1 seeds, with the listed misses of `PROBE_MISSES` reported but not failing |
| `make unit-cells`, `make floorplan-compare` | the synthesized cells and flops per unit of release 1.0 against 1.1, and release 1.1's final layouts against release 1.0's floorplans for every macro's place and every supply shape |
| `make pictures` | the layout pictures of both levels from their routed databases |
| `make proofs` | three k-induction proofs in SymbiYosys (`formal/`), each run with a self-test task that must fail |
| `make sim`, `make xsim` | every bench run on the RTL with Verilator, and the four-state reset simulation in Icarus |
| `make model`, `make cases` | the two Murphi protocol models (outside CI), and the cases in `tests/cases` from the reference model |
| `make flat`, `make flat-self-test` | flat timing of both levels from their sign-off netlists and SPEF (`FLAT_TOP_RUN`, `FLAT_SLICE_RUN`), and its failure with shift mode's constant on the `scan_en` port |
| `make scan-shift`, `make scan-shift-self-test` | the scan shift of both levels, and its failure on two bad netlists |
| `make ir-spread`, `make ir-spread-self-test` | a design aid: the top's IR drop with each macro's current spread along its supply pins, and its failure with the pins whole |
| `make slice-route`, `make top-place` and the other stage targets | the flow of each level, stage by stage; `make slice-eco`, `make top-eco` and the views and parasitics targets for the ECO stages |
| `make detours`, `make top-ir-trial` | reports with no verdict: routed nets far longer than their pins span, and a grid trial on a routed top |

Targets without `v1.1-` act on release 1.0's sources, except `make check`,
`make signoff` and the comparisons. The test command, which `.ci/run` calls,
is `make check`.

## Documents

The specification is `doc/spec.rst` (structure, floorplan and clocking) with
`doc/interface.rst` (everything at the ports). The floorplans are in
`doc/floorplan.rst` and `doc/floorplan_top.rst`, the bus plan in
`doc/bus_plan.rst`, the notes for the chip's integrator (views, outline,
clocking, port budgets of both levels, test, power) in `doc/integration.rst`,
the review of the plan in `doc/design_review.rst`, the test plan in
`doc/testbench.rst` and the protocol model in `doc/protocol_model.rst`.
`runs/README.rst` lists every run, and each run that decided something has a
record in `runs/`.
