#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_route.py
# Router violations and slack of a level against the open items
# ----------------------------------------------------------------------

import argparse
import re
import sys

FIGURES = ("violations", "setup_slack_ps", "hold_slack_ps")

# Figures that an open item names in its reason
LISTED_PATTERNS = {
    "violations": re.compile(r"\b(\d+) router violations?\b"),
    "setup_slack_ps": re.compile(r"\bsetup slack (-\d+(?:\.\d+)?) ps\b"),
    "hold_slack_ps": re.compile(r"\bhold slack (-\d+(?:\.\d+)?) ps\b"),
}

LABELS = {
    "violations": "router violations",
    "setup_slack_ps": "setup slack",
    "hold_slack_ps": "hold slack",
}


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


def listed_figures(reason):
    listed = {}
    for name, pattern in LISTED_PATTERNS.items():
        found = pattern.findall(reason)
        if len(found) > 1:
            raise ValueError(f"open item names {LABELS[name]} {len(found)} times: '{reason}'")
        if found:
            listed[name] = float(found[0])
    return listed


def describe(name, value):
    if name == "violations":
        return f"{value:.0f} router violations"
    return f"{LABELS[name]} {value:.1f} ps"


def misses_of(figures):
    misses = {}
    if figures["violations"] > 0:
        misses["violations"] = figures["violations"]
    for name in ("setup_slack_ps", "hold_slack_ps"):
        if figures[name] < 0:
            misses[name] = figures[name]
    return misses


# A miss is covered only by an item that names the same figure at a value
# no better than the one measured now.
def covered(name, value, listed):
    if name not in listed:
        return False
    if name == "violations":
        return value <= listed[name]
    return value >= listed[name]


def judge(level, figures, items):
    key = f"route_{level}"
    misses = misses_of(figures)
    summary = ", ".join(describe(name, value) for name, value in misses.items()) or "clean and met"

    if key not in items:
        if misses:
            return "FAIL", f"{summary}, not listed as {key}"
        return "PASS", summary

    listed = listed_figures(items[key])
    if not listed:
        return "FAIL", f"{summary}; {key} names no figure (setup slack, hold slack or router violations)"
    if not misses:
        return "FAIL", f"{summary}; {key} is listed with nothing failing under it and must be removed"

    uncovered = [describe(name, value) for name, value in misses.items() if not covered(name, value, listed)]
    if uncovered:
        named = ", ".join(describe(name, value) for name, value in listed.items())
        return "FAIL", f"{', '.join(uncovered)} beyond {key} ({named})"
    return "OPEN", f"{summary} (listed as {key})"


def main():
    parser = argparse.ArgumentParser(description="Router violations and slack against the open items.")
    parser.add_argument("--pending", required=True, help="open items file")
    parser.add_argument("--level", action="append", nargs=2, required=True, metavar=("LEVEL", "FIGURES"))
    args = parser.parse_args()

    try:
        items = open_items(args.pending)
        failed = 0
        for level, path in args.level:
            verdict, text = judge(level, read_figures(path), items)
            print(f"{verdict} {level}: {text}")
            if verdict == "FAIL":
                failed += 1
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
