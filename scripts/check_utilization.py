#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_utilization.py
# Partition utilization against the 63% target
# ----------------------------------------------------------------------

import argparse
import sys

from layout_files import LayoutError, area, is_standard_cell, read_def, read_lef, state

TARGET = 63.0

# The target sizes the outline: synthesized cells with their scan growth
# and the macros over the core, at the floorplan, rounded up to whole rows
# and sites. The placed or routed figure, which the clock tree, the
# repairs and the hold buffers raise, is printed beside it.
TOLERANCE = 1.0


def utilization(layout, masters):
    cells = macros = 0.0
    for component in layout["components"]:
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        if is_standard_cell(component["master"]):
            cells += area(masters, component["master"])
        else:
            macros += area(masters, component["master"])
    if not layout["rows"]:
        raise LayoutError(f"{layout['design']} has no rows")
    sites = {row["site"] for row in layout["rows"]}
    for site in sites:
        if site not in masters:
            raise LayoutError(f"no LEF for site {site}")
    x1 = min(row["x"] for row in layout["rows"])
    y1 = min(row["y"] for row in layout["rows"])
    x2 = max(row["x"] + row["columns"] * row["step"] for row in layout["rows"])
    y2 = max(row["y"] + masters[row["site"]]["height"] for row in layout["rows"])
    core = (x2 - x1) * (y2 - y1)
    return cells, macros, core


def main():
    parser = argparse.ArgumentParser(description="Partition utilization against the target.")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cells, sites and macros")
    parser.add_argument("--partition", action="append", nargs=2, required=True,
                        metavar=("FLOORPLAN_DEF", "DEF"), help="floorplan DEF and the placed or routed DEF")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        failed = 0
        print(f"target {TARGET:.1f}% at the floorplan, passing {TARGET - TOLERANCE:.1f}% to {TARGET + TOLERANCE:.1f}%")
        for floorplan_path, path in args.partition:
            figures = []
            for def_path in (floorplan_path, path):
                layout = read_def(def_path, want_rows=True)
                cells, macros, core = utilization(layout, masters)
                figures.append((layout, 100.0 * (cells + macros) / core, cells, macros, core))
            (plan, planned, *_), (layout, figure, cells, macros, core) = figures
            if plan["design"] != layout["design"]:
                raise LayoutError(f"{floorplan_path} holds {plan['design']}, {path} holds {layout['design']}")
            verdict = "PASS" if abs(planned - TARGET) <= TOLERANCE else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict} {layout['design']} utilization {planned:.1f}% at the floorplan, target "
                  f"{TARGET:.1f}%, {figure:.1f}% {state(layout)}")
            print(f"     cells {cells:.1f} um2, macros {macros:.1f} um2, core {core:.1f} um2 in {path}")
    except (OSError, LayoutError, ValueError, KeyError) as error:
        print(f"ERROR {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
