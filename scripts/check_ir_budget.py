#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_ir_budget.py
# Static drop of the partitions and the top added up
# ----------------------------------------------------------------------

import argparse
import json
import sys

DROP_MAX = 3.0


class ReportError(Exception):
    pass


# Each level's drop limit is judged by sign-off itself. This reads only
# its figure and holds the sum of the top and the worst partition, since
# a partition's drop adds to the top's at its straps.
def worst_drop(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise ReportError(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict) or "ir_drop_pct" not in figures:
        raise ReportError(f"{path}: no ir_drop_pct figure")
    value = figures["ir_drop_pct"]
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise ReportError(f"{path}: ir_drop_pct is not a number")
    status = report.get("checks", {}).get("ir", {}).get("status", "not run")
    return report.get("name", path), float(value), status


def main():
    parser = argparse.ArgumentParser(description="Sum of the levels' static drop against the budget.")
    parser.add_argument("--partition", action="append", required=True, metavar="REPORT",
                        help="sign-off report.json of a partition")
    parser.add_argument("top", metavar="REPORT", help="sign-off report.json of the top")
    args = parser.parse_args()

    try:
        partitions = [worst_drop(path) for path in args.partition]
        top = worst_drop(args.top)
    except ReportError as error:
        print(f"ERROR {error}")
        return 2

    for name, value, status in partitions + [top]:
        print(f"     {name:<12} {value:6.3f}%  (sign-off ir check: {status})")
    worst = max(partitions, key=lambda entry: entry[1])
    total = top[1] + worst[1]
    verdict = "PASS" if total <= DROP_MAX else "FAIL"
    print(f"{verdict} static drop {total:.3f}% ({top[0]} {top[1]:.3f}% + {worst[0]} {worst[1]:.3f}%), "
          f"at most {DROP_MAX:.1f}% per rail")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
