#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_hold_share.py
# Hold-fix buffer area over the whole design
# ----------------------------------------------------------------------

import argparse
import sys

from layout_files import LayoutError, area, is_logic_cell, read_def, read_lef, state

HOLD_MAX = 7.0
PARTITIONS = ("rxdl_slice", "rxdl_queue")


# Hold buffers are the cells that repair_timing -hold names hold*, and
# the cell area leaves out macros, fill, decap and taps, as the flow's
# own hold report does
def areas(layout, masters):
    cells = hold = 0.0
    count = 0
    for component in layout["components"]:
        if not is_logic_cell(component["master"]):
            continue
        size = area(masters, component["master"])
        cells += size
        if component["name"].startswith("hold"):
            hold += size
            count += 1
    return cells, hold, count


def main():
    parser = argparse.ArgumentParser(description="Hold buffer area against its limit.")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells")
    parser.add_argument("--partition", action="append", nargs=2, required=True, metavar=("NAME", "DEF"),
                        help="partition name and its routed DEF")
    parser.add_argument("top", metavar="DEF", help="routed top DEF")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        top = read_def(args.top)
        rows = [(top["design"], 1, state(top), *areas(top, masters))]
        for name, path in args.partition:
            layout = read_def(path)
            if layout["design"] != name:
                raise LayoutError(f"{path} holds {layout['design']}, not {name}")
            copies = sum(1 for component in top["components"] if component["master"] == name)
            if copies == 0:
                raise LayoutError(f"{args.top} has no instance of {name}")
            rows.append((name, copies, state(layout), *areas(layout, masters)))
        if {row[0] for row in rows} < set(PARTITIONS) | {top["design"]}:
            raise LayoutError("a partition DEF is missing")

        print(f"{'Level':<12} {'Copies':>6} {'Cell um2':>10} {'Hold um2':>10} {'Buffers':>8} {'Share':>7}  Layout")
        cells = hold = 0.0
        for name, copies, layout_state, level_cells, level_hold, count in rows:
            print(f"{name:<12} {copies:>6} {level_cells:>10.1f} {level_hold:>10.1f} {count:>8} "
                  f"{100 * level_hold / level_cells:>6.2f}%  {layout_state}")
            cells += copies * level_cells
            hold += copies * level_hold
        share = 100.0 * hold / cells
        verdict = "PASS" if share < HOLD_MAX else "FAIL"
        print(f"{verdict} hold buffers {share:.2f}% of {cells:.0f} um2 of cells, under {HOLD_MAX:.0f}%")
    except (OSError, LayoutError, ValueError, KeyError) as error:
        print(f"ERROR {error}")
        return 2
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
