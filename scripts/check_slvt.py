#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_slvt.py
# Share of SLVT cells per level and in all
# ----------------------------------------------------------------------

import argparse
import sys

from layout_files import LayoutError, is_logic_cell, read_def, state

SLVT_MAX = 35.0
PARTITIONS = ("rxdl_slice", "rxdl_queue")


def count(layout):
    cells = slvt = 0
    for component in layout["components"]:
        if is_logic_cell(component["master"]):
            cells += 1
            slvt += component["master"].endswith("_SL")
    if cells == 0:
        raise LayoutError(f"{layout['design']} has no standard cells")
    return cells, slvt


def judge(name, cells, slvt, where):
    share = 100.0 * slvt / cells
    verdict = "PASS" if share <= SLVT_MAX else "FAIL"
    print(f"{verdict} {name:<12} {share:5.1f}% SLVT, {slvt} of {cells} cells, {where}")
    return verdict == "FAIL"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells against its limit.")
    parser.add_argument("--partition", action="append", nargs=2, required=True, metavar=("NAME", "DEF"),
                        help="partition name and its DEF")
    parser.add_argument("top", metavar="DEF", help="top DEF, with the partitions as instances")
    args = parser.parse_args()

    try:
        top = read_def(args.top)
        levels = {}
        for name, path in args.partition:
            layout = read_def(path)
            if layout["design"] != name:
                raise LayoutError(f"{path} holds {layout['design']}, not {name}")
            levels[name] = (layout, count(layout))
        instances = {name: [c["name"] for c in top["components"] if c["master"] == name] for name in PARTITIONS}
        for name, found in instances.items():
            if not found:
                raise LayoutError(f"{args.top} has no instance of {name}")
            if name not in levels:
                raise LayoutError(f"no DEF given for {name}")

        print(f"SLVT cells at most {SLVT_MAX:.0f}% of cells, fill, decap and taps left out")
        top_cells, top_slvt = count(top)
        failed = judge(top["design"], top_cells, top_slvt, f"own cells ({state(top)})")
        cells, slvt = top_cells, top_slvt
        for name, (layout, (level_cells, level_slvt)) in levels.items():
            failed += judge(name, level_cells, level_slvt, state(layout))
            copies = len(instances[name])
            cells += copies * level_cells
            slvt += copies * level_slvt
        copies = ", ".join(f"{len(found)} x {name}" for name, found in instances.items())
        failed += judge("design", cells, slvt, f"top with {copies}")
    except (OSError, LayoutError, ValueError, KeyError) as error:
        print(f"ERROR {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
