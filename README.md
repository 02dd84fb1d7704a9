# Tambov-BLU

Tambov-BLU is the 2D block load unit of a GPU vector engine. It takes block
descriptors from the engine's send port, requests 64-byte lines from the L1,
puts the out-of-order returns back in order, transposes or VNNI-packs the rows
and writes one 512-bit register per cycle into the register file. It is built
in ASAP7 at 1.125 GHz (889 ps) as one top level, `blu`, with four copies of
one hardened partition, `blu_slice`, eight ROB SRAMs at the top and four
staging SRAMs in each slice.

![The routed slice, run slice-7: staging SRAMs in columns on the west and east edges, rows in from the north, lanes out to the south](runs/slice-7-routed.png)

The routed partition `blu_slice` of run slice-7 (91.6 x 116.6 um), drawn by
`scripts/picture_routed.tcl`.

The specification is in `doc/spec.rst` (structure, floorplan and clocking)
and `doc/interface.rst` (everything at the ports). The review of the plan is
in `doc/design_review.rst`, the bus plan in `doc/bus_plan.rst`, the test plan
in `doc/testbench.rst` and the protocol model in `doc/protocol_model.rst`.
Every run that decided something has a record in `runs/`.

## Status

The design is **not signed off**. The partition is routed to GDS and its
whole `signoff` run passes placement, grid, macros, structure, crossings,
equivalence, RTL match, clocks, constraints, routing, LVS, DRC, power and IR
drop, and misses setup by 15 ps, hold by 1 ps and slew on 26 pins, which wait
for the ECO stage (run signoff-slice-1). The top level is placed to -4.0 ps at SS
(run top-9) but its clock tree is not yet within the insertion budget and it
is not routed, so neither the flat timing of both levels nor the top's own
whole sign-off has run; its early sign-off passes.

Function is complete. Eleven of the twelve bench runs pass, including the
sustained workload at 72.0 GB/s and the first-write latency at 14 cycles.
The twelfth, `opening` (a short block followed by a 32-row transpose),
writes 67.4 GB/s and stays in as an open item; while it fails, the coverage
and mutant checks cannot run. RTL freeze has not been declared.

Every open item stands in `signoff/pending` with its figure and reason. The
ones that matter most:

- the opening stream's throughput (67.4 against 72.0 GB/s)
- the slice's setup, hold and slew misses, for the ECO stage
- the top level: routing, its own sign-off and the flat timing of both levels
- each slice stages four blocks, not two descriptors as the requirements
  describe; this deviation needs the customer's agreement
- the clock arrival at the L1 and register file, which the port budgets take
  as the BLU's own mean arrival, needs the integrator's confirmation

## Targets and measured results

Figures are from the runs named, on the commit given; `runs/` has each
record. Every timing figure on a path through an SRAM is an estimate,
because the SRAM macros have typical views only (derated by 10%), and so is
the IR drop, which takes the SRAM power as the specification states it.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| sustained write rate | at least 72.0 GB/s | 72.0 (workload), 72.0 (stream), 67.4 (opening, open) | bench, 8b82811 |
| first-write latency | at most 15 cycles | 14 (two-line rows drained), 11 for one-line rows | bench, 8b82811 |
| slice setup slack at SS, 889 ps | at least 0 | -15.0 ps on 5 endpoints | signoff-slice-1, db57e12 |
| slice hold slack at FF | at least 0 | -1.1 ps on 1 endpoint | signoff-slice-1, db57e12 |
| top setup slack at SS, placed and repaired | no worse than -44 ps | -4.0 ps WNS, -14.2 ps TNS | top-9, 8b82811 |
| slice utilization, routed | 54% | 53.9% | signoff-slice-1 |
| channel between slices | at most 12 um | 11.664 um | top floorplan |
| die aspect ratio | about 2.5 | 2.28 (454.0 x 199.3 um) | top floorplan, runs top-4 |
| slice routing layers | M1 to M5 | M2 to M5 signal, supply pins on M5 | signoff-slice-1 |
| top routing layers | M1 to M7, power M8 and M9 | not routed | |
| insertion delay, both levels | at most 595 ps | slice alone 233 ps from its clk pin | signoff-slice-1 |
| clock skew, both levels | at most 100 ps | slice alone 31 ps | signoff-slice-1 |
| SLVT share | at most 28% per level | slice 0% | own script, signoff-slice-1 netlist |
| static IR drop | 3% (1.5% per level) | slice 0.27% (estimate: SRAM power as stated) | signoff-slice-1 |
| scan | full scan, every chain | slice: four chains, all 4,520 flops shift | own script, signoff-slice-1 netlist |
| cells | 22,000 a slice, 18,000 top (estimates) | 11,992 a slice, 43,473 top | synthesis of slice-5 and top-9 |
| flat timing, both levels, SS and FF | every target | not run | |
| sign-off | SIGNOFF PASS at every level | slice: open items remain; top: not run | |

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
| `make signoff` | every level to GDS, `signoff` on each level, then the own checks (hours, outside CI) |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) from the sign-off runs |
| `make slice-eco` | the ECO stage on the routed slice |

The test command, which `.ci/run` calls, is `make check`.
