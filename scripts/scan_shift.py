#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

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
SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_\w+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'b[01xz]+|\d+|\S")
CONSTANT = re.compile(r"(\d+)'b([01xz]+)")
SAMPLES = 256


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


# CELL LIBRARY
# The kit ships RVT models only, with their UDPs repeated in several files, so
# the run-time copy keeps one of each UDP and adds the LVT and SLVT names.
def cell_library(folder):
    primitives = {}
    modules = []
    directions = {}
    for name in CELL_FILES:
        path = os.path.join(CELL_DIR, name)
        if not os.path.exists(path):
            fail(f"missing cell models {path}")
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.append(match.group(0))
            inputs = []
            outputs = []
            for decl in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(0), re.M):
                names = [name.strip() for name in decl.group(2).split(",")]
                (inputs if decl.group(1) == "input" else outputs).extend(names)
            for suffix in ("R", "L", "SL"):
                directions[re.sub(r"_ASAP7_75t_R$", "_ASAP7_75t_" + suffix, match.group(1))] = (inputs, outputs)
    body = "\n".join(modules)
    library = ["`timescale 1ns/1ps", "`celldefine"] + list(primitives.values())
    library.append(body)
    library.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", body))
    library.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", body))
    library.append("`endcelldefine")
    path = os.path.join(folder, "cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(library))
    return path, directions


def clean_netlist(source, path):
    if not os.path.exists(source):
        fail(f"missing netlist {source}")
    with open(source) as read, open(path, "w") as write:
        for line in read:
            if not PHYSICAL.match(line):
                write.write(line)
    return path


# NETLIST
# Only what the flow's Verilog writer produces is accepted: port and wire
# declarations, bitwise assigns and cell instances with named pins.
class ParseError(Exception):
    pass


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.directions = {}
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def constant_bits(token):
    width, bits = CONSTANT.fullmatch(token).groups()
    if len(bits) != int(width):
        raise ParseError(f"constant {token} is not written bit by bit")
    return [f"1'b{bit}" for bit in bits]


def expression(module, tokens, i):
    token = tokens[i]
    if token == "{":
        bits = []
        i += 1
        while True:
            part, i = expression(module, tokens, i)
            bits += part
            if tokens[i] == "}":
                return bits, i + 1
            if tokens[i] != ",":
                raise ParseError(f"unexpected {tokens[i]} in a concatenation")
            i += 1
    if CONSTANT.fullmatch(token):
        return constant_bits(token), i + 1
    if not (token.startswith("\\") or re.fullmatch(r"[A-Za-z_][\w$]*", token)):
        raise ParseError(f"unexpected {token}")
    if i + 1 < len(tokens) and tokens[i + 1] == "[":
        if tokens[i + 3] == "]":
            return [f"{token}[{int(tokens[i + 2])}]"], i + 4
        if tokens[i + 3] == ":" and tokens[i + 5] == "]":
            high, low = int(tokens[i + 2]), int(tokens[i + 4])
            step = -1 if high >= low else 1
            return [f"{token}[{k}]" for k in range(high, low + step, step)], i + 6
        raise ParseError(f"unexpected select on {token}")
    if token in module.ranges:
        high, low = module.ranges[token]
        step = -1 if high >= low else 1
        return [f"{token}[{k}]" for k in range(high, low + step, step)], i + 1
    return [token], i + 1


def statement(module, tokens, widths):
    head = tokens[0]
    if head in ("input", "output", "inout", "wire"):
        i = 1
        bus = None
        if tokens[1] == "[":
            if tokens[3] != ":" or tokens[5] != "]":
                raise ParseError("unexpected range")
            bus = (int(tokens[2]), int(tokens[4]))
            i = 6
        names = tokens[i::2]
        if any(separator != "," for separator in tokens[i + 1::2]):
            raise ParseError("unexpected declaration")
        for name in names:
            if bus:
                module.ranges[name] = bus
            if head != "wire":
                module.directions[name] = head
        return

    if head == "assign":
        left, i = expression(module, tokens, 1)
        if tokens[i] != "=":
            raise ParseError("assign without =")
        right, i = expression(module, tokens, i + 1)
        if i != len(tokens) or len(left) != len(right):
            raise ParseError("unexpected assign")
        for target, source in zip(left, right):
            if module.net(target) != module.net(source):
                module.alias[module.net(target)] = module.net(source)
        return

    # Cell instance
    cell, name = tokens[0], tokens[1]
    if tokens[2] != "(":
        raise ParseError(f"unexpected {tokens[2]} after instance {name}")
    pins = {}
    i = 3
    while tokens[i] != ")":
        if tokens[i] != "." or tokens[i + 2] != "(":
            raise ParseError(f"unexpected pin connection on {name}")
        pin = tokens[i + 1]
        i += 3
        bits = []
        if tokens[i] != ")":
            bits, i = expression(module, tokens, i)
        if tokens[i] != ")":
            raise ParseError(f"unexpected {tokens[i]} on pin {pin} of {name}")
        i += 1
        if tokens[i] == ",":
            i += 1
        if len(bits) == 1 and pin not in widths.get(cell, {}):
            pins[pin] = bits[0]
        elif bits:
            high, low = widths.get(cell, {}).get(pin, (len(bits) - 1, 0))
            step = -1 if high >= low else 1
            indices = list(range(high, low + step, step))
            if len(indices) != len(bits):
                raise ParseError(f"{len(bits)} bits on pin {pin} of {name}, {len(indices)} expected")
            for index, bit in zip(indices, bits):
                pins[f"{pin}[{index}]"] = bit
    if i + 1 != len(tokens):
        raise ParseError(f"unexpected text after instance {name}")
    if name in module.cells:
        raise ParseError(f"instance {name} appears twice")
    module.cells[name] = cell
    module.pins[name] = pins


def read_netlist(path, widths):
    text = open(path).read()
    modules = {}
    pattern = re.compile(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", re.S)
    if pattern.sub("", text).strip():
        fail(f"{path} has text outside its modules")
    for match in pattern.finditer(text):
        module = Module(match.group(1), re.findall(r"[^\s,]+", match.group(2)))
        offset = match.start(3)
        for part in match.group(3).split(";"):
            tokens = TOKEN.findall(part)
            if tokens:
                try:
                    statement(module, tokens, widths)
                except (ParseError, IndexError, ValueError) as error:
                    line = text.count("\n", 0, offset + len(part) - len(part.lstrip())) + 1
                    fail(f"{path} line {line} not parsed ({error})")
            offset += len(part) + 1
        modules[module.name] = module
    if not modules:
        fail(f"no module in {path}")
    return modules


# CHAIN TRACE
# A chain is walked from its scan input through buffers and inverters to the
# SI pin of the next scan flop, then on from that flop's QN, or through a
# hardened block from its scan_in pin to the same chain's scan_out pin.
class Level:
    def __init__(self, module, directions, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        for name, cell in module.cells.items():
            for pin, bit in module.pins[name].items():
                if cell in blocks:
                    block = blocks[cell].module
                    is_input = block.directions.get(pin.split("[")[0]) == "input"
                else:
                    is_input = pin in directions.get(cell, ([], []))[0]
                if is_input:
                    self.loads.setdefault(module.net(bit), []).append((name, pin))
        self.chains = None


def chain_steps(level, net, directions, ends):
    steps = []
    seen = {net}
    stack = [(net, False)]
    while stack:
        current, inverted = stack.pop()
        if current in ends:
            steps.append(("end", ends[current], inverted))
        for name, pin in level.loads.get(current, []):
            cell = level.module.cells[name]
            if SCAN_FLOP.match(cell):
                if pin == "SI":
                    steps.append(("flop", name, inverted))
            elif cell in level.blocks:
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match:
                    steps.append(("block", (name, int(match.group(1))), inverted))
            elif cell in directions:
                inputs, outputs = directions[cell]
                if len(inputs) == 1 and len(outputs) == 1:
                    output = level.module.pins[name].get(outputs[0])
                    if output is not None and level.module.net(output) not in seen:
                        seen.add(level.module.net(output))
                        stack.append((level.module.net(output), inverted != bool(INVERTER.match(cell))))
    return steps


def trace_level(level, directions, chains):
    module = level.module
    for port in ("scan_in", "scan_out"):
        if module.directions.get(port) is None:
            fail(f"{module.name} has no {port} port")
        high, low = module.ranges.get(port, (0, 0))
        if abs(high - low) + 1 != chains:
            fail(f"{module.name} has {abs(high - low) + 1} {port} bits, {chains} chains expected")
    ends = {module.net(f"scan_out[{k}]"): k for k in range(chains)}

    result = []
    flops_on_chains = {}
    block_chains_used = {}
    for k in range(chains):
        net = module.net(f"scan_in[{k}]")
        inverted = False
        length = 0
        order = []
        segments = []
        last = "its input"
        while True:
            steps = chain_steps(level, net, directions, ends)
            if len(steps) != 1:
                kinds = ", ".join(f"{kind} {target}" for kind, target, _ in steps) or "nothing"
                fail(f"{module.name} chain {k} after {last} leads to {kinds}")
            kind, target, turned = steps[0]
            inverted ^= turned
            if kind == "end":
                if target != k:
                    fail(f"{module.name} chain {k} ends at scan_out[{target}]")
                break
            if kind == "flop":
                if target in flops_on_chains:
                    fail(f"{module.name} scan flop {target} is on chain {flops_on_chains[target]} and chain {k}")
                flops_on_chains[target] = k
                output = module.pins[target].get("QN")
                if output is None:
                    fail(f"{module.name} scan flop {target} on chain {k} has no QN net")
                net = module.net(output)
                inverted = not inverted
                length += 1
                order.append(target)
                last = target
                continue
            name, inner = target
            block = level.blocks[module.cells[name]]
            if inner >= len(block.chains):
                fail(f"{module.name} chain {k} enters {name} scan_in[{inner}], which has no chain")
            if target in block_chains_used:
                fail(f"{name} chain {inner} is on {module.name} chains {block_chains_used[target]} and {k}")
            block_chains_used[target] = k
            output = module.pins[name].get(f"scan_out[{inner}]")
            if output is None:
                fail(f"{name} scan_out[{inner}] is not connected")
            net = module.net(output)
            inverted ^= block.chains[inner]["inverted"]
            length += block.chains[inner]["length"]
            segments.append(f"{name} chain {inner} of {block.chains[inner]['length']}")
            last = f"{name} scan_out[{inner}]"
        result.append({"length": length, "inverted": inverted, "order": order, "segments": segments})

    # Coverage of every scan flop and block chain
    flops = [name for name, cell in module.cells.items() if SCAN_FLOP.match(cell)]
    missing = [name for name in flops if name not in flops_on_chains]
    if missing:
        fail(f"{module.name}: {len(missing)} scan flops on no chain, first {missing[0]}")
    for name, cell in module.cells.items():
        if cell in level.blocks:
            for inner in range(len(level.blocks[cell].chains)):
                if (name, inner) not in block_chains_used:
                    fail(f"{module.name}: {name} chain {inner} is on no chain")
    level.chains = result
    level.flops = len(flops) + sum(
        level.blocks[cell].flops for cell in module.cells.values() if cell in level.blocks)
    return result


# BENCH
# Shift mode holds scan_en, test_mode and rst_n high and every other input
# low. A random stream goes into each chain, and after exactly the traced
# length of shifts the chain's output must repeat it, straight or inverted as
# traced.
def bench(folder, module, chains, cycles, period_ns, stream_file):
    wires = []
    for name in module.ports:
        if name in ("clk", "scan_in", "scan_out"):
            continue
        high, low = module.ranges.get(name, (0, 0))
        width = f"[{high}:{low}] " if name in module.ranges else ""
        if module.directions.get(name) == "input":
            value = "'1" if name in ("scan_en", "test_mode", "rst_n") else "'0"
            wires.append(f"  wire {width}{name} = {value};")
        else:
            wires.append(f"  wire {width}{name};")
    wires = "\n".join(wires)
    text = f"""`timescale 1ns/1ps
module scan_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  logic clk = 1'b0;
  logic [CHAINS-1:0] stream [CYCLES];
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  integer t;
{wires}

  {module.name} dut (.*);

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


def load_levels(args, folder):
    cells, directions = cell_library(folder)
    for path in args.models:
        if not os.path.exists(path):
            fail(f"missing model {path}")
    modelled = set()
    for path in args.models:
        modelled.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))

    # Hardened blocks first, so that the top's instances know their pins
    blocks = {}
    widths = {}
    netlists = []
    for source in args.macro_netlist:
        path = clean_netlist(source, os.path.join(folder, f"macro_{len(netlists)}.v"))
        netlists.append(path)
        for name, module in read_netlist(path, widths).items():
            level = Level(module, directions, {})
            if module.directions.get("scan_in") is None:
                fail(f"hardened block {name} has no scan_in port")
            high, low = module.ranges.get("scan_in", (0, 0))
            trace_level(level, directions, abs(high - low) + 1)
            blocks[name] = level
            widths[name] = {port: module.ranges[port] for port in module.ports if port in module.ranges}
    netlist = clean_netlist(args.netlist, os.path.join(folder, "netlist.v"))
    netlists.insert(0, netlist)
    modules = read_netlist(netlist, widths)
    if args.top not in modules:
        fail(f"module {args.top} not found in {args.netlist}")
    top = Level(modules[args.top], directions, blocks)
    for name in blocks:
        if name not in top.module.cells.values():
            fail(f"no instance of {name} in {args.top}")

    # Every cell needs a model
    for level in [top] + list(blocks.values()):
        for name, cell in level.module.cells.items():
            if cell not in directions and cell not in blocks and cell not in modelled:
                fail(f"no model for cell {cell} of instance {name} in {level.module.name}")
    return cells, netlists, top, blocks, directions


def simulate(args, folder, cells, netlists, top, cycles):
    generator = random.Random(7)
    stream = [[generator.randint(0, 1) for _ in range(args.chains)] for _ in range(cycles)]
    stream_file = os.path.join(folder, "stream.txt")
    with open(stream_file, "w") as handle:
        for bits in stream:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    tb = bench(folder, top.module, args.chains, cycles, args.period_ns, stream_file)

    binary = os.path.join(folder, "scan.vvp")
    compile_cmd = ["iverilog", "-g2012", "-s", "scan_tb", "-o", binary, cells] + netlists + [tb] + args.models
    try:
        result = subprocess.run(compile_cmd, capture_output=True, text=True)
    except FileNotFoundError:
        fail("iverilog not found")
    # A port width mismatch is only a warning in Icarus, but here it means a wrong netlist.
    mismatches = [line for line in result.stderr.splitlines() if re.search(r"[Pp]ort .* expects", line)]
    if result.returncode != 0 or mismatches:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        fail("the netlist did not compile cleanly")

    try:
        result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s")
    except FileNotFoundError:
        fail("vvp not found")
    outputs = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("OUT ")]
    if result.returncode != 0 or len(outputs) != cycles:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"expected {cycles} output samples, got {len(outputs)}")
    return stream, outputs


def shifted_length(seen, sent, cycles):
    for delay in range(0, cycles - SAMPLES // 2):
        window = range(delay, cycles)
        if all(seen[t] == sent[t - delay] for t in window):
            return f"{delay + 1}, straight"
        if all(seen[t] in "01" and seen[t] != sent[t - delay] for t in window):
            return f"{delay + 1}, inverted"
    return None


# SELF-TEST
# Two bad copies of the netlist must each fail: one with a chain link cut
# (caught by the trace) and one with the clock of a chain flop tied low
# (caught only by the simulation, as unknown data at the chain's output).
def replace_pin(text, instance, pin, net):
    head = re.search(r"^\s*\w+\s+" + re.escape(instance) + r"\s*\(", text, re.M)
    if not head:
        fail(f"self-test: instance {instance} not found")
    end = text.index(";", head.end())
    body = text[head.end():end]
    changed, count = re.subn(r"\." + pin + r"\(([^()]*)\)", f".{pin}({net} )", body)
    if count != 1:
        fail(f"self-test: pin {pin} of {instance} not found")
    return text[:head.end()] + changed + text[end:]


def self_test(args, folder, top):
    order = top.chains[0]["order"]
    if len(order) < 2:
        fail("self-test: chain 0 has fewer than two scan flops at this level")
    cut = order[len(order) // 2]
    clocked = order[len(order) // 2 - 1]

    text = open(os.path.join(folder, "netlist.v")).read()
    cases = [
        ("cut", replace_pin(text, cut, "SI", "1'b0"), "leads to nothing",
         f"chain 0 cut at the SI pin of {cut}"),
        ("clock", replace_pin(text, clocked, "CLK", "1'b0"), "chain 0",
         f"clock of {clocked} on chain 0 tied low"),
    ]
    status = 0
    for name, bad, expected, what in cases:
        case_folder = os.path.join(folder, f"bad_{name}")
        os.makedirs(case_folder, exist_ok=True)
        path = os.path.join(case_folder, "bad.v")
        with open(path, "w") as handle:
            handle.write(bad)
        command = [sys.executable, os.path.abspath(__file__), path, "--top", args.top,
                   "--chains", str(args.chains), "--folder", case_folder,
                   "--period-ns", str(args.period_ns), "--timeout", str(args.timeout)]
        if args.macro_netlist:
            command += ["--macro-netlist"] + args.macro_netlist
        if args.models:
            command += ["--models"] + args.models
        result = subprocess.run(command, capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith("SCAN FAIL")]
        line = lines[-1] if lines else "(no SCAN FAIL line)"
        print(f"bad input, {what}: {line}")
        if result.returncode == 0 or expected not in line:
            print(result.stdout[-2000:] + result.stderr[-2000:])
            print(f"SELF-TEST FAIL the {name} case did not fail as expected")
            status = 1
    if status == 0:
        print("SELF-TEST PASS both bad inputs failed")
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--macro-netlist", nargs="*", default=[])
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--timeout", type=int, default=10800)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.folder, exist_ok=True)
    cells, netlists, top, blocks, directions = load_levels(args, args.folder)

    # TRACE
    for name, block in blocks.items():
        lengths = ", ".join(str(chain["length"]) for chain in block.chains)
        print(f"{name}: {len(block.chains)} chains of {lengths} flops, all {block.flops} scan flops", flush=True)
    chains = trace_level(top, directions, args.chains)
    for k, chain in enumerate(chains):
        parts = ", ".join([f"{len(chain['order'])} at this level"] + chain["segments"])
        polarity = "inverted" if chain["inverted"] else "straight"
        print(f"chain {k}: {chain['length']} flops ({parts}), {polarity}", flush=True)
    if args.self_test:
        self_test(args, args.folder, top)

    # SIMULATION
    longest = max(chain["length"] for chain in chains)
    cycles = longest + SAMPLES
    stream, outputs = simulate(args, args.folder, cells, netlists, top, cycles)

    # CHECK
    # The output is sampled just after the edge that loads the last flop,
    # so a chain of n flops shows its input n - 1 samples later.
    failures = []
    total = 0
    for k, chain in enumerate(chains):
        seen = [outputs[t][args.chains - 1 - k] for t in range(cycles)]
        sent = [str(stream[t][k]) for t in range(cycles)]
        if chain["inverted"]:
            sent = ["1" if bit == "0" else "0" for bit in sent]
        delay = chain["length"] - 1
        window = range(delay, cycles)
        total += chain["length"]
        unknown = sum(1 for t in window if seen[t] not in "01")
        if unknown:
            failures.append(f"chain {k}: {unknown} unknown bits at scan_out[{k}] after {chain['length']} shifts")
        elif any(seen[t] != sent[t - delay] for t in window):
            measured = shifted_length(seen, [str(stream[t][k]) for t in range(cycles)], cycles)
            shown = f"shifts through {measured}" if measured else "never repeats its input"
            polarity = "inverted" if chain["inverted"] else "straight"
            failures.append(f"chain {k}: the netlist gives {chain['length']}, {polarity}, the simulation {shown}")

    print(f"FIGURE scan_flops {top.flops}")
    print(f"FIGURE scan_chain_flops {total}")
    print(f"FIGURE scan_longest_chain {longest}")
    print(f"simulated {cycles} shift cycles, {time.time() - start:.0f} s in all")
    for failure in failures:
        print(f"SCAN FAIL {failure}")
    if failures:
        sys.exit(1)
    if total != top.flops:
        fail(f"the chains hold {total} flops, the netlist has {top.flops}")
    print(f"SCAN PASS {args.chains} chains through all {top.flops} scan flops")


if __name__ == "__main__":
    main()
