# Tambov-BLU

Tambov-BLU is the 2D block load unit of a GPU vector engine. It takes block
descriptors from the engine's send port, requests 64-byte lines from the L1,
puts the out-of-order returns back in order, transposes or VNNI-packs the rows
and writes one 512-bit register per cycle into the register file. It is built
in ASAP7 at 1.125 GHz (889 ps) as one top level, `blu`, with four copies of
one hardened partition, `blu_slice`, eight ROB SRAMs at the top and four
staging SRAMs in each slice.

![The routed top, run top-11: the four slices in a row as their abstracts, the ROB banks and crossbar in the north strip, the shuffle in the south strip](runs/top-11-routed.png)

The routed top level of run top-11 (454.0 x 199.3 um), drawn by the same
script.

![The routed slice after its ECO, run slice-eco-2: staging SRAMs in columns on the west and east edges, rows in from the north, lanes out to the south](runs/slice-10-routed.png)

The routed partition `blu_slice` after its ECO, run slice-eco-2
(91.6 x 116.6 um), drawn by `scripts/picture_routed.tcl`.

The specification is in `doc/spec.rst` (structure, floorplan and clocking)
and `doc/interface.rst` (everything at the ports). The review of the plan is
in `doc/design_review.rst`, the bus plan in `doc/bus_plan.rst`, the test plan
in `doc/testbench.rst` and the protocol model in `doc/protocol_model.rst`.
Every run that decided something has a record in `runs/`.

## Status

The design is **not signed off** as a whole. The partition `blu_slice` is
signed off: its whole `signoff` run on the ECO'd layout of run slice-eco-2
ends in SIGNOFF PASS (27 checks, setup +7.6 ps and hold +4.1 ps at the slice
alone). The top level is routed to GDS
on the signed-off slice (run top-11, 454.0 x 199.3 um) and its whole
`signoff` run ends in SIGNOFF OPEN (run signoff-top-1): 25 checks pass,
among them bench, coverage, mutants, gate-level simulation, equivalence, LVS,
DRC, routing and levels, and it misses setup by 18.7 ps on 27 endpoints, slew
on 27 pins, IR drop (4.15% against 1.5%) and the port skew of the reset
synchronizer. The flat timing of both levels finds what
the top's own run cannot: -128 ps of setup at SS on the slices' reset and
-30.5 ps of hold at FF into the slices' input registers, and a clock skew of
204 ps over both levels, set by the reset synchronizer's early clock. The
top's ECO stage is written and repaired the top's own misses before routing,
but its routing did not finish.

Function is complete and all twelve bench runs pass, among them the
sustained workload and the `opening` stream at 72.0 GB/s and the latency run
at a worst first write of 14 cycles. Coverage is 100% of lines and branches
at both levels, and the mutant check passes at both levels (28 of 30 and 29
of 30 caught); the four survivors have no catching test yet.

RTL freeze is declared at commit 20912fe. Any later RTL change needs a reason
from a report, a review or a failing test.

Every open item stands in `signoff/pending` with its figure and reason. The
ones that matter most:

- the top's IR drop: its grid over the ROB banks and the slices
- the slices' reset: one merged register drives all four slices (flat setup
  -128 ps), and the slices' input registers miss hold by 30.5 ps in flat
  timing at FF
- the clock skew over both levels (204 ps at SS against 100 ps), and the
  reset synchronizer's port skew
- the top's setup and slew misses, for the top's ECO stage
- each slice stages four blocks, not two descriptors as the requirements
  describe; this deviation needs the customer's agreement
- the clock arrival at the L1 and register file, which the port budgets take
  as the BLU's own mean arrival, needs the integrator's confirmation
- two stream openings (a 16-row block then a 16-row T32 block, and one
  descriptor of four 16-row T32 blocks) miss 72.0 GB/s on some L1 seeds in
  probes, though every bench run passes

## Targets and measured results

Figures are from the runs named, on the commit given; `runs/` has each
record. Every timing figure on a path through an SRAM is an estimate,
because the SRAM macros have typical views only (derated by 10%), and so is
the IR drop, which takes the SRAM power as the specification states it.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| sustained write rate | at least 72.0 GB/s | 72.0 (workload, stream and opening) | bench, 20912fe |
| first-write latency | at most 15 cycles | 14 (two-line rows drained), 11 for one-line rows | bench, 20912fe |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off, 20912fe |
| mutants | sign-off's bars | 28 of 30 (top), 29 of 30 (slice) | sign-off, 20912fe |
| slice setup slack at SS, 889 ps | at least 0 | +7.6 ps | slice-eco-2, 0d67e17 |
| slice hold slack at FF | at least 0 | +4.1 ps | slice-eco-2, 0d67e17 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | slice-eco-2, 0d67e17 |
| top setup slack at SS | at least 0 | -18.7 ps on 27 endpoints (top's own run, slice as views) | signoff-top-1, 9251b5e flow |
| top hold slack at FF | at least 0 | +0.9 ps (top's own run) | signoff-top-1 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 25 checks pass; open: ir, slack, clocks, electrical | signoff-top-1 |
| flat timing, both levels | every target | setup -128.0 ps (SS), hold -30.5 ps (FF), insertion 499.3 ps (SS), skew 204.3 ps (SS) | make flat on top-11 and slice-eco-2 |
| insertion delay, both levels | at most 595 ps | 499.3 ps at SS (flat) | make flat |
| clock skew, both levels | at most 100 ps | 204.3 ps at SS, 139.9 ps at FF (flat); 377.7 to 471.7 ps over the top's registers without the reset synchronizer, placed | make flat, top-11 |
| top routing layers | M1 to M7, power M8 and M9 | M2 to M7 signal, supply on M8 and M9, no route violation | top-11 |
| slice utilization, routed | 54% | 54.3% | slice-eco-2 |
| channel between slices | at most 12 um | 11.664 um | top floorplan |
| die | about 2.5 aspect ratio | 454.032 x 199.26 um (90,470 um2), 2.28 | top floorplan, run top-4 onwards |
| slice outline | | 91.584 x 116.64 um (10,682 um2) | slice-eco-2 |
| slice routing layers | M1 to M5 | M2 to M5 signal, supply pins on M5 | slice-eco-2 |
| SLVT share | at most 28% per level | slice 1.63% (247 of 15,198) | ECO report, slice-eco-2 |
| static IR drop | 3% (1.5% per level) | slice 0.28%, top 4.15% | slice-eco-2, signoff-top-1 |
| scan | full scan, every chain | slice: four chains, all 4,525 flops; top: eight chains through the slices, all 26,301 flops, on the routed netlists | own script, slice-eco-2 and top-11 |
| cells | 22,000 a slice, 18,000 top (estimates) | 12,215 a slice, 43,473 top | synthesis of slice-10 and top-9 |

## Tools

The project needs the tools of this machine image: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
Verilator 5, Icarus Verilog, KLayout, Python 3 and, for `make model` only,
rumur (Debian package). Sign-off is the installed `signoff` command, which
judges every level; only its SIGNOFF PASS counts as signed off.

## Commands

| command | what it does |
| --- | --- |
| `make check` | the CI checks: function of both levels (lock, design, bench, coverage, mutants), the slice through placement with its floorplan check and early sign-off, and the top's early sign-off |
| `make sim` | every bench run on the RTL with Verilator |
| `make xsim` | the four-state reset simulation in Icarus |
| `make model` | the two Murphi protocol models (outside CI) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make slice-route`, `make top-place` and the other stage targets | the flow of each level, stage by stage |
| `make flat` | flat timing of both levels from their sign-off netlists and SPEF |
| `make own-checks` | flat timing, scan shift, SLVT share, IR sum and the four-state reset simulation |
| `make signoff` | every level to GDS with the ECO stage of each, `signoff` on each level, then the own checks (hours, outside CI) |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) from the sign-off runs |
| `make slice-parasitics`, `make slice-eco`, `make slice-eco-views` | sign-off's extraction of the routed slice, the ECO stage on it, and the ECO'd slice's views for the top |
| `make top-parasitics`, `make top-eco` | the same for the top |
| `make scan-shift`, `make scan-shift-self-test` | the scan shift of both levels, and its failure on two bad netlists |

The test command, which `.ci/run` calls, is `make check`.
