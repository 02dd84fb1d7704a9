#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

# Sequential cells of the kit that count as flops (ICGs and latches do not)
FLOP = re.compile(r"^(ASYNC_DFF|DFF|SDF)\w*_ASAP7_75t_\w+$")

# PIN DIRECTIONS
# Only needed to follow the nets of a flat netlist. A pin that is in neither
# list stops the run, so that a new cell cannot be followed the wrong way.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
INPUT_PINS = re.compile(r"^([A-E]\d?|CI|CLK|D|ENA|SE|SI|RESETN|SETN|clk|rclk|wclk|ce_in|we_in|addr_in|wd_in|"
                        r"ren_in|wen_in|raddr_in|waddr_in|wdata_in|wmask_in|w_mask_in)$")

# NETLIST LINES
# Exactly what yosys write_verilog gives after the flow's synthesis. Any
# other line is an error.
ATTRIBUTE = re.compile(r"^\s*\(\*.*\*\)\s*$")
COMMENT = re.compile(r"^\s*/\*.*\*/\s*$")
MODULE = re.compile(r"^module\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
DECLARATION = re.compile(r"^\s+(input|output|inout|wire|reg)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s+)?"
                         r"(\\\S+|[A-Za-z_][\w$]*)\s*;\s*$")
ASSIGN = re.compile(r"^\s+assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$")
CELL = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?\s*$")
CELL_END = re.compile(r"^\s+\);\s*$")
END = re.compile(r"^endmodule\s*$")

TERM = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdo][0-9a-fA-FxXzZ_]+))"
                  r"(?:\s*\[(\d+)(?::(\d+))?\])?\s*(?:,|$)")

# Yosys names the cells it makes _N_, and keeps a flop's or instance's
# hierarchical name otherwise.
ANONYMOUS = re.compile(r"^(_\d+_|\$.*)$")
SHARED = "shared between units"


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.cells = []
        self.assigns = []


class Cell:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.pins = {}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"{path} is missing")
    modules = {}
    module = None
    cell = None
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            if not line.strip() or COMMENT.match(line) or ATTRIBUTE.match(line):
                continue

            # Module header, which can run over several lines
            if header is not None:
                header[1] += " " + line.strip()
                if header[1].endswith(");"):
                    module.ports = [plain(port.strip()) for port in header[1][:-2].split(",") if port.strip()]
                    header = None
                continue
            if module is None:
                match = MODULE.match(line)
                if not match:
                    raise NetlistError(f"{where}: cannot parse '{line.strip()}' outside a module")
                module = Module(plain(match.group(1)))
                if module.name in modules:
                    raise NetlistError(f"{where}: module {module.name} is defined twice")
                header = [module, match.group(2).strip()]
                if header[1].endswith(");"):
                    module.ports = [plain(port.strip()) for port in header[1][:-2].split(",") if port.strip()]
                    header = None
                continue

            # Cell body
            if cell is not None:
                match = PIN.match(line)
                if match:
                    cell.pins[match.group(1)] = (match.group(2), where)
                    continue
                if CELL_END.match(line):
                    module.cells.append(cell)
                    cell = None
                    continue
                raise NetlistError(f"{where}: cannot parse '{line.strip()}' in cell {cell.name}")

            # Module body
            match = DECLARATION.match(line)
            if match:
                name = plain(match.group(4))
                width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
                if module.widths.get(name, width) != width:
                    raise NetlistError(f"{where}: {name} is declared with two widths")
                module.widths[name] = width
                continue
            match = ASSIGN.match(line)
            if match:
                module.assigns.append((match.group(1), match.group(2), where))
                continue
            match = CELL.match(line)
            if match:
                cell = Cell(plain(match.group(1)), plain(match.group(2)), where)
                continue
            if END.match(line):
                modules[module.name] = module
                module = None
                continue
            raise NetlistError(f"{where}: cannot parse '{line.strip()}'")

    if module is not None or cell is not None:
        raise NetlistError(f"{path}: ends inside module {module.name}, so the file is cut short")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def top_module(modules, path):
    used = {cell.kind for module in modules.values() for cell in module.cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{path}: expected one top module, found {', '.join(tops) or 'none'}")
    return modules[tops[0]]


def bits(module, text, where):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"{where}: cannot parse '{text}'")
        text = text[1:-1]
    result = []
    position = 0
    while position < len(text):
        match = TERM.match(text, position)
        if not match or match.end() == position:
            raise NetlistError(f"{where}: cannot parse '{text[position:position + 60]}'")
        position = match.end()
        escaped, simple, constant, high, low = match.groups()
        if constant:
            result.extend([None] * int(constant.split("'")[0]))
            continue
        name = escaped[1:] if escaped else simple
        if name not in module.widths:
            raise NetlistError(f"{where}: net {name} is not declared")
        width = module.widths[name]
        if high is None:
            if width is None:
                result.append((name, None))
            else:
                step = -1 if width[0] >= width[1] else 1
                result.extend((name, index) for index in range(width[0], width[1] + step, step))
        elif low is None:
            result.append((name, int(high)))
        else:
            step = -1 if int(high) >= int(low) else 1
            result.extend((name, index) for index in range(int(high), int(low) + step, step))
    return result


def base_name(kind):
    return plain(kind).split("$")[0]


# HIERARCHICAL LEVEL
# Every leaf cell counts to the instance of the top that holds it, shown by
# its module name. The top's own cells form one more unit.
def hierarchical_units(modules, top, leave_out):
    inside = {}

    def leaves(name):
        if name not in inside:
            counts = collections.Counter()
            for cell in modules[name].cells:
                if cell.kind in modules:
                    counts.update(leaves(cell.kind))
                else:
                    counts["cells"] += 1
                    counts["flops"] += bool(FLOP.match(cell.kind))
            inside[name] = counts
        return inside[name]

    units = collections.defaultdict(collections.Counter)
    left = collections.Counter()
    for cell in top.cells:
        if cell.kind in modules:
            units[base_name(cell.kind)].update(leaves(cell.kind))
        elif cell.kind in leave_out:
            left[cell.kind] += 1
        else:
            units[f"{top.name} own"]["cells"] += 1
            units[f"{top.name} own"]["flops"] += bool(FLOP.match(cell.kind))
    return units, left, {}


# FLAT LEVEL
# A named cell (flop, clock gate or macro) belongs to the instance in its
# name: the path up to the first u_ instance, with generate indices as [*].
# Registers of the top module itself are its input registers when they are
# named after a port with _q, and its own logic otherwise.
def named_unit(module, name):
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name.split("$")[0])
    path = []
    for part in parts:
        path.append(re.sub(r"\[\d+\]", "[*]", part))
        if part.startswith("u_"):
            return ".".join(path)
    register = re.sub(r"\[\d+\]$", "", parts[0]) if parts else ""
    if register.endswith("_q") and register[:-2] in module.ports:
        return "input registers"
    return f"{module.name} own"


# Yosys names the cells that it makes _N_, without their hierarchy, so each
# is placed by the named cells that it reaches. Its fanout cone is the set of
# units whose named cells it drives through unnamed cells, and its fanin cone
# the set of units whose named cells drive it. The rules, in order:
#  1. An inverter or buffer on a named cell's output, or on a chain of them,
#     goes with that cell, since the kit's flops give QN only and yosys adds
#     the inverter for Q.
#  2. A fanout cone of one unit gives that unit.
#  3. A single unit in both cones gives that unit. This places the output
#     logic of a unit, which reads its registers and feeds its neighbours.
#  4. A cell that drives only ports takes its fanin cone, if that is one unit.
#  5. A cell with no named cell on either side is the module's own logic.
#  6. Anything else is shared between units and is counted on its own row.
#     These are mostly the handshakes between two units, whose registers sit
#     on both sides of the logic, and decoders that yosys merged across two
#     instances.
def cones(cells, neighbours, unit):
    cone = {index: set() for index in cells}
    changed = True
    while changed:
        changed = False
        for index in cells:
            reached = set()
            for other in neighbours[index]:
                if other in unit:
                    reached.add(unit[other])
                else:
                    reached |= cone[other]
            if reached != cone[index]:
                cone[index] = reached
                changed = True
    return cone


def flat_units(module):
    alias = {}

    def find(bit):
        while alias.get(bit, bit) != bit:
            bit = alias[bit]
        return bit

    for left, right, where in module.assigns:
        left_bits = bits(module, left, where)
        right_bits = bits(module, right, where)
        if len(left_bits) != len(right_bits):
            raise NetlistError(f"{where}: assign of {len(right_bits)} bits to {len(left_bits)}")
        for target, source in zip(left_bits, right_bits):
            if target is not None and source is not None and find(target) != find(source):
                alias[find(target)] = find(source)

    # Nets
    drivers = collections.defaultdict(set)
    inputs = {}
    for index, cell in enumerate(module.cells):
        outputs = 0
        inputs[index] = set()
        for pin, (text, where) in cell.pins.items():
            if pin in OUTPUT_PINS:
                outputs += 1
                for bit in bits(module, text, where):
                    if bit is not None:
                        drivers[find(bit)].add(index)
            elif INPUT_PINS.match(pin):
                inputs[index].update(find(bit) for bit in bits(module, text, where) if bit is not None)
            else:
                raise NetlistError(f"{where}: pin {pin} of {cell.kind} has no known direction")
        if not outputs:
            raise NetlistError(f"{cell.line}: {cell.kind} {cell.name} has no known output pin")

    fanin = {index: {driver for bit in inputs[index] for driver in drivers[bit]} for index in inputs}
    fanout = {index: set() for index in inputs}
    for index, cell_drivers in fanin.items():
        for driver in cell_drivers:
            fanout[driver].add(index)

    # Named cells
    named = {}
    for index, cell in enumerate(module.cells):
        if not ANONYMOUS.match(cell.name):
            named[index] = named_unit(module, cell.name)
    unnamed = [index for index in range(len(module.cells)) if index not in named]
    unit = dict(named)
    rule = {}

    # Rule 1
    changed = True
    while changed:
        changed = False
        for index in unnamed:
            if index in unit or len(inputs[index]) != 1 or len(fanin[index]) != 1:
                continue
            driver = next(iter(fanin[index]))
            if driver in named or rule.get(driver) == "flop output":
                unit[index] = unit[driver]
                rule[index] = "flop output"
                changed = True

    # Rules 2 to 6
    ahead = cones(unnamed, fanout, named)
    behind = cones(unnamed, fanin, named)
    for index in unnamed:
        if index in unit:
            continue
        both = ahead[index] & behind[index]
        if len(ahead[index]) == 1:
            unit[index], rule[index] = next(iter(ahead[index])), "loads"
        elif len(both) == 1:
            unit[index], rule[index] = next(iter(both)), "both cones"
        elif not ahead[index] and len(behind[index]) == 1:
            unit[index], rule[index] = next(iter(behind[index])), "drivers"
        elif not ahead[index] and not behind[index]:
            unit[index], rule[index] = f"{module.name} own", "own"
        else:
            unit[index], rule[index] = SHARED, "shared"

    units = collections.defaultdict(collections.Counter)
    for index, cell in enumerate(module.cells):
        units[unit[index]]["cells"] += 1
        units[unit[index]]["flops"] += bool(FLOP.match(cell.kind))
    return units, collections.Counter(), collections.Counter(rule.values())


# FLOW COUNT
# The total must equal the cell count in the flow's own synth_stat.txt next
# to the netlist, so that no cell is lost to the parser.
def flow_count(path, top):
    parts = os.path.abspath(path).split(os.sep)
    if "results" not in parts:
        raise NetlistError(f"{path}: not in a results folder, so the flow's synth_stat.txt cannot be found")
    at = len(parts) - 1 - parts[::-1].index("results")
    stat = os.sep.join(parts[:at] + ["reports"] + parts[at + 1:-1] + ["synth_stat.txt"])
    if not os.path.isfile(stat):
        raise NetlistError(f"{stat} is missing")
    text = open(stat).read()
    if "=== design hierarchy ===" in text:
        section = text.split("=== design hierarchy ===", 1)[1]
        match = re.search(rf"^\s*(\d+)\s+\S+\s+{re.escape(top)}\s*$", section, re.M)
    else:
        section = text.split(f"=== {top} ===", 1)[-1] if f"=== {top} ===" in text else ""
        match = re.search(r"^\s*(\d+)\s+\S+\s+cells\s*$", section, re.M)
    if not match:
        raise NetlistError(f"{stat}: no cell count for {top}")
    return int(match.group(1)), stat


def count_level(path, leave_out):
    modules = read_netlist(path)
    top = top_module(modules, path)
    for module in modules.values():
        for cell in module.cells:
            for text, where in cell.pins.values():
                bits(module, text, where)
        for left, right, where in module.assigns:
            bits(module, left, where)
            bits(module, right, where)
    if any(cell.kind in modules for cell in top.cells):
        units, left, placed = hierarchical_units(modules, top, leave_out)
        mode = "hierarchical"
    else:
        units, left, placed = flat_units(top)
        mode = "flat"
    total = sum(counts["cells"] for counts in units.values()) + sum(left.values())
    flow, stat = flow_count(path, top.name)
    if flow != total:
        raise NetlistError(f"{path}: {total} cells in the netlist, but {flow} in {stat}")
    return {"top": top.name, "mode": mode, "units": units, "left": left, "placed": placed, "flow": flow}


# TABLE
def signed(value):
    return f"{value:+d}" if value else "0"


def print_level(name, paths, results, labels):
    print(f"{name}")
    for label, path in zip(labels, paths):
        result = results[label]
        how = f"{result['mode']} synthesis" if result else "not counted"
        print(f"  {label}  {path}  ({how})")
    print()

    order = []
    for label in labels:
        if results[label]:
            for unit in sorted(results[label]["units"], key=lambda unit: (unit == SHARED, unit.endswith(" own"), unit)):
                if unit not in order:
                    order.append(unit)

    width = max([len(unit) for unit in order] + [len("total"), 22])
    old, new = labels
    print(f"  {'unit':<{width}}  {'cells ' + old:>10} {'cells ' + new:>10} {'change':>7}"
          f"  {'flops ' + old:>10} {'flops ' + new:>10} {'change':>7}")

    def row(title, counts):
        columns = []
        for key in ("cells", "flops"):
            values = [counts[label][key] if results[label] else None for label in labels]
            text = [f"{value:>10}" if value is not None else f"{'-':>10}" for value in values]
            change = signed(values[1] - values[0]) if None not in values else "-"
            columns.append(f"{text[0]} {text[1]} {change:>7}")
        print(f"  {title:<{width}}  {columns[0]}  {columns[1]}")

    for unit in order:
        row(unit, {label: results[label]["units"].get(unit, collections.Counter()) if results[label] else None
                   for label in labels})
    totals = {}
    for label in labels:
        if results[label]:
            totals[label] = sum(results[label]["units"].values(), collections.Counter())
    row("total", totals)
    print()

    for label in labels:
        result = results[label]
        if not result:
            continue
        notes = [f"{result['flow']} cells in the netlist, as in the flow's synth_stat.txt"]
        if result["left"]:
            left = " and ".join(f"{count} {kind}" for kind, count in sorted(result["left"].items()))
            notes = [f"{result['flow']} cells in the netlist with {left}, as in the flow's synth_stat.txt"]
        if result["placed"]:
            rules = ("flop output", "loads", "both cones", "drivers", "own", "shared")
            placed = ", ".join(f"{result['placed'][key]} {key}" for key in rules if result["placed"][key])
            notes.append(f"unnamed cells by rule: {placed}")
        print(f"  {label}: " + "; ".join(notes))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "OLD", "NEW"))
    parser.add_argument("--labels", nargs=2, default=["1.0", "1.1"])
    parser.add_argument("--leave-out", action="append", default=[], metavar="CELL")
    args = parser.parse_args()

    failed = []
    for name, old, new in args.level:
        results = {}
        for label, path in zip(args.labels, (old, new)):
            try:
                results[label] = count_level(path, set(args.leave_out))
            except NetlistError as error:
                results[label] = None
                failed.append(str(error))
        print_level(name, (old, new), results, args.labels)

    for message in failed:
        print(f"unit-cells: {message}", file=sys.stderr)
    if failed:
        print(f"unit-cells: FAIL, {len(failed)} netlist(s) could not be counted", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
