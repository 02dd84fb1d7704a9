# Tambov-BLU

Tambov-BLU is the 2D block load unit of a GPU vector engine. It takes block
descriptors from the engine's send port, requests 64-byte lines from the L1,
puts the out-of-order returns back in order, transposes or VNNI-packs the rows
and writes one 512-bit register per cycle into the register file. It is built
in ASAP7 at 1.125 GHz (889 ps) as one top level, `blu`, with four copies of
one hardened partition, `blu_slice`, eight ROB SRAMs at the top and four
staging SRAMs in each slice.

![The routed top, run top-15 after its three-pass ECO: the four slices in a row as their abstracts, the ROB banks and crossbar in the north strip, the shuffle in the south strip](runs/top-15-eco-routed.png)

The routed top level of run top-15 (454.0 x 199.3 um) after its three-pass
ECO, commit 9dc8c0d, drawn by `scripts/picture_routed.tcl`.

![The routed slice after its ECO, run slice-eco-2: staging SRAMs in columns on the west and east edges, rows in from the north, lanes out to the south](runs/slice-10-routed.png)

The routed partition `blu_slice` after its ECO, run slice-eco-2
(91.6 x 116.6 um), drawn by the same script.

The specification is in `doc/spec.rst` (structure, floorplan and clocking)
and `doc/interface.rst` (everything at the ports). The review of the plan is
in `doc/design_review.rst`, the bus plan in `doc/bus_plan.rst`, the notes for
the chip's integrator (views, outline, clocking, port budgets, test, power)
in `doc/integration.rst`, the test plan
in `doc/testbench.rst` and the protocol model in `doc/protocol_model.rst`.
Every run that decided something has a record in `runs/`.

## Status

The design is **not signed off** as a whole. The partition `blu_slice` is
signed off: its whole `signoff` run on the ECO'd layout of run slice-eco-2
ends in SIGNOFF PASS (28 checks, setup +7.6 ps and hold +4.1 ps at the slice
alone), and it gave the same figures each time the slice was built again
from an empty build folder on a replaced machine, last on commit fc52633
(runs/slice-10.rst and runs/top-15.rst).

The top's latest build is top-15 with its three-pass ECO (commit 9dc8c0d,
runs/top-15.rst). The ECO repairs setup by threshold swaps, which keep
their place and their wires, with SLVT offered at the top as in the slice.
Its first pass makes every change and routes the whole top again; the second
and third repair on sign-off's extraction of the pass before, with threshold
swaps, hold buffers and driver sizing, and route only a few nets again
(28, then 6). Every pass routes with no violation. The whole sign-off run on
it (run signoff-top-7) passes every check of timing (setup +3.2 ps at SS,
hold +4.5 ps at FF), clocks (port skew 25.0 ps against 44.45 ps), slew,
LVS, DRC (the deck on 184 of 920 windows), routing, power, equivalence, the
bench, coverage and mutants. It ended in SIGNOFF FAIL only on three pending
rows that nothing failed under any more. With those rows removed, the same
layout's whole run (signoff-top-8, commit 07dc57c) ends in **SIGNOFF OPEN**:
28 checks pass, with the same figures, and only the IR check is open, on
sign-off's IR drop model at the slices' middle (2.05% VDD, 2.19% VSS), a
'tool:' row with the own check standing in.

`make signoff` from a clean clone of commit d682ca1 (run clean-1, in about
five hours on this machine) rebuilt both levels with every database and
netlist identical to those signed off here, and its sign-off runs ended in
SIGNOFF PASS (slice) and SIGNOFF OPEN (top) with the same figures
(runs/clean-1.rst).

Every one of the project's own checks passes on signoff-top-8: flat timing
in both modes at SS and FF (setup +4.9 ps at SS, hold +4.1 ps at FF, skew
78.7 ps at SS and 66.8 ps at FF, insertion 452.8 ps), the SLVT share (0.76%
at the top), the IR sum (2.47%) and the IR drop with the macros' current
spread (1.20% and 1.08%). Flat shift mode is now judged: the script puts
shift mode's constant on the scan flops' SE pins rather than on the
`scan_en` port, so that the 911 clock gates pass the clock
(runs/top-15.rst).
All eight scan chains of the top shift through their 26,304 flops, and the
slice's four through 4,525. The top's need after a slice output, 640.9 ps
on top-13 against a 560 ps budget, is 556.7 ps here, so that budget is met.

Function is complete and all twelve bench runs pass, among them the
sustained workload and the `opening` stream at 72.0 GB/s and the latency run
at a worst first write of 14 cycles. Coverage is 100% of lines and branches
at both levels, and the mutant check passes at both levels (28 of 30 and 29
of 30 caught). A stale-row sweep in the `turns` run now catches the slice's
capture `row_valid` survivor. Three survivors remain. Two of them, the
slice's `halves_in[1]` and staging SRAM enable mutants, are shown equivalent
at the ports by three small k-induction proofs (`make proofs`, in CI) together
with the slice's wiring as read from the RTL; the drain-order survivor is not
equivalent and has no catching test (doc/testbench.rst, Mutants).

RTL freeze is declared at commit 20912fe. Any later RTL change needs a reason
from a report, a review or a failing test. One change has been made since:
commit d7c41d7 gives each slice's reset copy a module of its own
(`blu_reset_copy`), because synthesis had merged the four registers into one
that drove all four slices and missed setup by 128 ps in flat timing (run
top-11). Function is unchanged: all twelve bench runs pass, and equivalence
passes at the top.

Every open item stands in `signoff/pending` with its figure and reason. The
ones that matter most:

- the top's IR share in sign-off's model (2.05% and 2.19% at the slices'
  middle), a 'tool:' row: the own check `make ir-spread` passes (1.20% and
  1.08%)
- each slice stages four blocks, not two descriptors as the requirements
  describe; this deviation needs the customer's agreement
- the clock arrival at the L1 and register file, which the port budgets take
  as the BLU's own mean arrival, needs the integrator's confirmation
- the write stream falls below 72.0 GB/s in probe streams that the bench
  runs do not contain: two stream openings on some L1 seeds, and longer
  streams of short or late transposes after the opening (71.769 GB/s at
  worst), which the interface specification promises at full rate
- the drain-order mutant survives without a catching test (the other two
  survivors are shown equivalent)

Earlier builds (top-11, top-12) and their sign-off runs are described in
their records in `runs/`.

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
| mutants | sign-off's bars | 28 of 30 (top, control 20 of 20), 29 of 30 (slice, control 20 of 20) | sign-off, 0292ca5 |
| slice setup slack at SS, 889 ps | at least 0 | +7.6 ps | slice-eco-2, 0d67e17 |
| slice hold slack at FF | at least 0 | +4.1 ps | slice-eco-2, 0d67e17 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | slice-eco-2, run again on d7c41d7, and rebuilt from an empty build folder on ffbb3dd |
| top setup slack at SS | at least 0 | -82.1 ps on 162 endpoints (top's own run, slice as views; before the ECO) | signoff-top-2, top-12, d7c41d7 |
| top hold slack at FF | at least 0 | -25.0 ps on 225 endpoints (top's own run, before the ECO) | signoff-top-2 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL before the ECO, 21 checks pass; failed: routing, drc, lvs, slack, levels, record; open: ir, clocks, electrical | signoff-top-2 |
| top sign-off, top-13 | SIGNOFF PASS | before the ECO: setup -11.5 ps on 17 endpoints, slew 32 pins, IR 2.65% / 2.18%; hold (+5.1 ps), routing, LVS, DRC, port skew pass | signoff-top-3, top-13, 7384607 |
| top ECO, top-13 | no route violation, every timing check | setup +5.2 ps before routing and -0.06 ps after (flow's extraction), 18 slew pins, 473 route violations left: not signed off | ECO of top-13, 159d721 |
| top sign-off, top-14 | SIGNOFF PASS | SIGNOFF FAIL before the ECO, 23 checks pass (routing, levels, power among them): setup -532.5 ps on 1,371 endpoints, hold -115.7 ps (FF), port skew 200 ps, slew 115 pins, IR 2.05% / 2.19% (tool row); DRC and LVS failed on the run's set-up (ECO'd slice views against a GDS with the routed slice) | signoff-top-4, top-14, bb8113b |
| top timing, top-15 | setup and hold at least 0, port skew at most 44.45 ps, slew at most 320 ps | before the ECO: setup -25.0 ps on 115 endpoints (SS), hold -2.3 ps on one (FF), port skew 46.8 ps (SS), 61 slew pins (SS); setup at TT, hold at SS and TT pass | signoff-top-5 (timing groups only), top-15, 0d5e024 |
| top global route, top-15 | no overflow | no overflow, +0.1 ps at the stage's end (top-14: -568 ps); detailed route with no violation after six passes, 471,893 um of wire | top-15, 0d5e024 |
| top ECO, top-15 | no route violation, every timing check | first ECO: +5.0 ps setup, +4.3 ps hold before routing, stuck at 998 route violations; with the whole top routed again: no route violation, setup -28.9 ps, hold +2.7 ps, 3 slew pins (flow's extraction); not signed off | ECO of top-15, 0d5e024 and 312d801 |
| top ECO, top-15, threshold swaps in place | no route violation | +5.1 ps setup, +4.3 ps hold before routing (422 swaps kept their wires, 92 nets rerouted), stuck at 1,896 route violations | ECO of rebuilt top-15, 7d17b05 |
| top ECO, top-15, two passes | no route violation, every timing check | no route violation in either pass; setup +6.0 ps, hold -0.2 ps on the flow's extraction | ECO of rebuilt top-15, 5aa5482 |
| top sign-off, top-15 after its two-pass ECO | SIGNOFF PASS | SIGNOFF FAIL, 23 checks pass; setup +4.2 ps (SS), hold +0.1 ps (FF), port skew 25.0 ps, LVS, DRC, routing pass; 1 slew pin (338.9 ps, SS); IR 2.05% / 2.19% (tool row); the other failures were pending rows left with nothing under them | signoff-top-6, 5aa5482 |
| top sign-off, top-15 after its three-pass ECO | SIGNOFF PASS | SIGNOFF FAIL, 27 checks pass, among them slack (setup +3.2 ps at SS, hold +4.5 ps at FF), clocks (port skew 25.0 ps), electrical (no slew pin), LVS, DRC and routing; IR 2.05% / 2.19% open (tool row); failed only on three pending rows left with nothing under them, since removed | signoff-top-7, 9dc8c0d |
| top sign-off, top-15 after its three-pass ECO, cleaned pending list | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass with signoff-top-7's figures; open: IR 2.05% / 2.19% (tool row) | signoff-top-8, 07dc57c |
| flat timing, both levels | every target | functional: setup +4.9 ps (SS), hold +4.1 ps (FF), slice inputs 449.6 ps after the mean (560), top needs 556.7 ps after slice outputs (560); shift: setup +403.1 ps (SS), hold +4.1 ps (FF) | make flat, signoff-top-8 and slice-eco-2 |
| insertion delay, both levels | at most 595 ps | 452.8 ps at SS (flat, both modes) | make flat, signoff-top-8 |
| clock skew, both levels | at most 100 ps | 78.7 ps at SS, 66.8 ps at FF (flat, both modes) | make flat, signoff-top-8 |
| clock skew, both levels, top-12 | at most 100 ps | 155.2 ps at SS, 127.5 ps at FF (flat) | make flat, top-12 |
| top routing layers | M1 to M7, power M8 and M9 | M2 to M7 signal, supply on M8 and M9; 19 route violations at the slices' north edge before the ECO | top-12 |
| top global route | no overflow | no overflow, setup +0.1 ps after its repair, M6 10.9% used; detailed route with no violation after six passes | top-13, ffbb3dd |
| slice utilization, routed | 54% | 54.3% | slice-eco-2 |
| channel between slices | at most 12 um | 11.664 um | top floorplan |
| die | about 2.5 aspect ratio | 454.032 x 199.26 um (90,470 um2), 2.28 | top floorplan, run top-4 onwards |
| slice outline | | 91.584 x 116.64 um (10,682 um2) | slice-eco-2 |
| slice routing layers | M1 to M5 | M2 to M5 signal, supply pins on M5 | slice-eco-2 |
| SLVT share | at most 28% per level | slice 1.62%, top 0.76% (423 of 55,442 cells) | make vt-share, signoff-top-8 |
| static IR drop | 3% (1.5% per level) | slice 0.28%; top 2.05% VDD / 2.19% VSS in sign-off's model, at the slices' middle (tool: pending row); own check with the macros' current spread: 1.20% / 1.08%; sum 2.47% | slice-eco-2, signoff-top-8, make ir-spread, make ir-sum |
| scan | full scan, every chain | slice: four chains, all 4,525 flops; top: eight chains through the slices, all 26,304 flops, on the routed netlists | make scan-shift, slice-eco-2 and signoff-top-8 |
| cells | 22,000 a slice, 18,000 top (estimates) | 12,215 a slice, 43,479 top | synthesis of slice-10 and top-12 |

## Tools

The project needs the tools of this machine image: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
Verilator 5, Icarus Verilog, KLayout, SymbiYosys with Yices, Python 3 and, for `make model` only,
rumur (Debian package). Sign-off is the installed `signoff` command, which
judges every level; only its SIGNOFF PASS counts as signed off. Where the
command cannot serve the design, the item stays open in a `signoff/pending`
row whose reason starts with 'tool:', and the project's own check stands in:
sign-off's IR check places a macro's whole current at the middle of each of
its supply pin shapes (one row across each slice), so the top's IR share is
also judged by `make ir-spread`, which spreads that current along the pins.

## Commands

| command | what it does |
| --- | --- |
| `make check` | the CI checks: function of both levels (lock, design, bench, coverage, mutants), the proofs, the slice through placement with its floorplan check and early sign-off, and the top's early sign-off |
| `make proofs` | three k-induction proofs in SymbiYosys (`formal/`), each run with a self-test task that must fail |
| `make sim` | every bench run on the RTL with Verilator |
| `make xsim` | the four-state reset simulation in Icarus |
| `make model` | the two Murphi protocol models (outside CI) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make slice-route`, `make top-place` and the other stage targets | the flow of each level, stage by stage |
| `make flat` | flat timing of both levels from their sign-off netlists and SPEF (`FLAT_TOP_RUN` and `FLAT_SLICE_RUN` name the sign-off runs to read) |
| `make own-checks` | flat timing, scan shift, SLVT share, IR sum, IR with the macros' current spread, and the four-state reset simulation |
| `make signoff` | every level to GDS with the ECO stage of each, `signoff` on each level, then the own checks (hours, outside CI) |
| `make handoff` | the hand-off views from the sign-off runs: GDS, netlist and SPEF of both levels; the top's own LEF and Liberty at SS and FF (`make top-views`) and the slice's; each level's SDC for each mode, written out with the budgets' reference pins resolved |
| `make flat-self-test` | flat shift mode with the SDC's constant on the `scan_en` port, which must fail on a sink without a clock arrival |
| `make slice-parasitics`, `make slice-views` | sign-off's extraction of the routed slice, and the routed slice's views on it (one corner a session), which the top is built on while the slice's ECO runs |
| `make slice-eco`, `make slice-eco-views` | the slice's ECO stage on that extraction, and the ECO'd slice's views, which the top's ECO and sign-off read |
| `make top-parasitics`, `make top-eco` | the same for the top |
| `make scan-shift`, `make scan-shift-self-test` | the scan shift of both levels, and its failure on two bad netlists |
| `make ir-spread`, `make ir-spread-self-test` | the top's IR drop with each macro's current spread along its supply pins (`IR_SPREAD_RUN` names the top's sign-off run), and its failure with the pins whole |
| `make detours` | a report, with no verdict, of the routed nets that run more than 50 um longer than their pins span (`DETOUR_DB` names the database; default the top's routed one) |
| `make top-ir-trial` | a grid trial: the routed top with its grid replaced by `TRIAL_PDN`, on a sign-off run's instance powers (a design aid, not a check) |

The test command, which `.ci/run` calls, is `make check`.
