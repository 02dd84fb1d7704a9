# Tambov-BLU

Tambov-BLU is the 2D block load unit of a GPU vector engine. It takes block
descriptors from the engine's send port, requests 64-byte lines from the L1,
puts the out-of-order returns back in order, transposes or VNNI-packs the rows
and writes one 512-bit register per cycle into the register file. It is built
in ASAP7 at 1.125 GHz (889 ps) as one top level, `blu`, with four copies of
one hardened partition, `blu_slice`, eight ROB SRAMs at the top and four
staging SRAMs in each slice.

LAYOUT_PICTURE

The specification is in `doc/spec.rst` (structure, floorplan and clocking)
and `doc/interface.rst` (everything at the ports). The review of the plan is
in `doc/design_review.rst`, the bus plan in `doc/bus_plan.rst`, the test plan
in `doc/testbench.rst` and the protocol model in `doc/protocol_model.rst`.
Every run that decided something has a record in `runs/`.

## Status

STATUS_TEXT

## Targets and measured results

RESULTS_TABLE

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

The test command, which `.ci/run` calls, is `make check`.
