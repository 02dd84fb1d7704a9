#!/usr/bin/env python3
import argparse
import json
import sys


def drop(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        print(f"IR FAIL cannot read {path}: {error}")
        sys.exit(1)
    value = report.get("figures", {}).get("ir_drop_pct")
    if value is None:
        print(f"IR FAIL {path} has no ir_drop_pct figure")
        sys.exit(1)
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--limit", type=float, default=3.0)
    args = parser.parse_args()

    # The drops of the levels add, since a slice's rails hang from the top's grid.
    total = 0.0
    for path in args.reports:
        value = drop(path)
        print(f"{path}: {value:.3f}%")
        total += value
    print(f"FIGURE ir_drop_sum_pct {total:.3f}")
    if total > args.limit:
        print(f"IR FAIL {total:.3f}% over {args.limit}%")
        return 1
    print(f"IR PASS {total:.3f}% within {args.limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
