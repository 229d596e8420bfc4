#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_route.py
# Router violations and slack of a level against the open items
# ----------------------------------------------------------------------

import argparse
import sys

FIGURES = ("violations", "setup_slack_ps", "hold_slack_ps")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2 or words[0] not in FIGURES:
                raise ValueError(f"{path}:{number}: unread line '{line.rstrip()}'")
            figures[words[0]] = float(words[1])
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return figures


def open_items(path):
    items = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                items[words[0]] = words[1].strip() if len(words) > 1 else ""
    return items


def main():
    parser = argparse.ArgumentParser(description="Router violations and slack against the open items.")
    parser.add_argument("--pending", required=True, help="open items file")
    parser.add_argument("--level", action="append", nargs=2, required=True, metavar=("LEVEL", "FIGURES"))
    args = parser.parse_args()

    try:
        items = open_items(args.pending)
        failed = 0
        for level, path in args.level:
            figures = read_figures(path)
            misses = []
            if figures["violations"] > 0:
                misses.append(f"{figures['violations']:.0f} router violations")
            if figures["setup_slack_ps"] < 0:
                misses.append(f"setup slack {figures['setup_slack_ps']:.1f} ps")
            if figures["hold_slack_ps"] < 0:
                misses.append(f"hold slack {figures['hold_slack_ps']:.1f} ps")
            key = f"route_{level}"
            summary = ", ".join(misses) if misses else "clean and met"
            if misses and key in items:
                print(f"OPEN {level}: {summary} (listed as {key})")
            elif misses:
                print(f"FAIL {level}: {summary}, not listed as {key}")
                failed += 1
            elif key in items:
                print(f"PASS {level}: {summary}; {key} is listed and can be removed")
            else:
                print(f"PASS {level}: {summary}")
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
