#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOR = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(SL|SRAM|L|R)\s+\S+\s*\(")


def count(path):
    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    with open(path) as netlist:
        for line in netlist:
            match = FLAVOR.match(line)
            if match:
                counts[match.group(2)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=28.0)
    args = parser.parse_args()

    counts = count(args.netlist)
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL {args.netlist}: no ASAP7 cell found")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"cells {total} SLVT {counts['SL']} LVT {counts['L']} RVT {counts['R']}")
    print(f"FIGURE slvt_pct {share:.2f}")
    if share > args.limit:
        print(f"FAIL SLVT share {share:.2f}% over {args.limit}%")
        return 1
    print(f"PASS SLVT share {share:.2f}% within {args.limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
