#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s")


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


# CELL LIBRARY
# The kit ships RVT models only, with their UDPs repeated in several files, so
# the run-time copy keeps one of each UDP and adds the LVT and SLVT names.
def cell_library(folder):
    primitives = {}
    modules = []
    for name in CELL_FILES:
        path = os.path.join(CELL_DIR, name)
        if not os.path.exists(path):
            fail(f"missing cell models {path}")
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+\w+.*?^endmodule", text, re.S | re.M):
            modules.append(match.group(0))
    body = "\n".join(modules)
    library = ["`timescale 1ns/1ps", "`celldefine"] + list(primitives.values())
    library.append(body)
    library.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", body))
    library.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", body))
    library.append("`endcelldefine")
    path = os.path.join(folder, "cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(library))
    return path


def clean_netlist(source, folder):
    path = os.path.join(folder, "netlist.v")
    with open(source) as read, open(path, "w") as write:
        for line in read:
            if not PHYSICAL.match(line):
                write.write(line)
    return path


def scan_flops(netlist):
    count = 0
    with open(netlist) as handle:
        for line in handle:
            if re.match(r"^\s*SDFH\w+_ASAP7_75t_\w+\s", line):
                count += 1
    return count


# BENCH
# Shift mode holds scan_en and test_mode high and every other input low. A
# random stream goes into each chain, and the chain's length is the one delay
# at which its output repeats the stream, straight or inverted.
def bench(folder, top, chains, cycles, period_ns, stream_file):
    text = f"""`timescale 1ns/1ps
module scan_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  logic clk = 1'b0;
  logic [CHAINS-1:0] stream [CYCLES];
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  integer t;

  {top} dut (.*);

  always #({period_ns / 2.0}) clk = ~clk;

  initial begin
    $readmemb("{stream_file}", stream);
    scan_in = '0;
    for (t = 0; t < CYCLES; t++) begin
      scan_in = stream[t];
      @(posedge clk);
      #({period_ns / 4.0});
      $display("OUT %b", scan_out);
    end
    $finish;
  end
endmodule
"""
    path = os.path.join(folder, "scan_tb.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def tie_inputs(netlist, top):
    text = open(netlist).read()
    match = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        fail(f"module {top} not found in the netlist")
    ports = []
    for decl in re.finditer(r"^\s*(input|output)\s+(\[[^\]]+\]\s*)?([\w\\\[\]\.]+)\s*;", match.group(2), re.M):
        ports.append((decl.group(1), decl.group(2) or "", decl.group(3)))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--period-ns", type=float, default=10.0)
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    if not os.path.exists(args.netlist):
        fail(f"missing netlist {args.netlist}")
    cells = cell_library(args.folder)
    netlist = clean_netlist(args.netlist, args.folder)
    flops = scan_flops(netlist)
    if flops == 0:
        fail("no scan flop in the netlist")

    cycles = 2 * flops // args.chains + 200
    generator = random.Random(7)
    stream = [[generator.randint(0, 1) for _ in range(args.chains)] for _ in range(cycles)]
    stream_file = os.path.join(args.folder, "stream.txt")
    with open(stream_file, "w") as handle:
        for bits in stream:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    # Every input but the scan ones is held: scan_en and test_mode high, the rest low.
    ports = tie_inputs(netlist, args.top)
    wires = []
    for direction, width, name in ports:
        if name in ("clk", "scan_in", "scan_out"):
            continue
        value = "'1" if name in ("scan_en", "test_mode", "rst_n") else "'0"
        if direction == "input":
            wires.append(f"  wire {width}{name} = {value};")
        else:
            wires.append(f"  wire {width}{name};")
    tb = bench(args.folder, args.top, args.chains, cycles, args.period_ns, stream_file)
    tb_text = open(tb).read().replace("  integer t;\n", "  integer t;\n" + "\n".join(wires) + "\n")
    open(tb, "w").write(tb_text)

    binary = os.path.join(args.folder, "scan.vvp")
    compile_cmd = ["iverilog", "-g2012", "-s", "scan_tb", "-o", binary, cells, netlist, tb] + args.models
    result = subprocess.run(compile_cmd, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("the netlist did not compile")
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=3600)
    outputs = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("OUT ")]
    if len(outputs) != cycles:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"expected {cycles} output samples, got {len(outputs)}")

    total = 0
    for chain in range(args.chains):
        seen = [outputs[t][args.chains - 1 - chain] for t in range(cycles)]
        sent = [str(stream[t][chain]) for t in range(cycles)]
        found = None
        for delay in range(0, cycles - 100):
            window = range(delay, cycles)
            if all(seen[t] == sent[t - delay] for t in window):
                found = (delay, "straight")
                break
            if all(seen[t] != sent[t - delay] and seen[t] in "01" for t in window):
                found = (delay, "inverted")
                break
        if found is None:
            fail(f"chain {chain}: scan_out[{chain}] never repeats scan_in[{chain}]")
        # The output is sampled just after the edge that loads the last flop,
        # so a chain of n flops shows its input n - 1 samples later.
        length = found[0] + 1
        print(f"chain {chain}: {length} flops, {found[1]}")
        total += length

    print(f"FIGURE scan_flops {flops}")
    print(f"FIGURE scan_chain_flops {total}")
    if total != flops:
        fail(f"the chains hold {total} flops, the netlist has {flops}")
    print(f"SCAN PASS {args.chains} chains through all {flops} scan flops")


if __name__ == "__main__":
    main()
