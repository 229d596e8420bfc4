#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_channels.py
# Width of the plain channels of the top
# ----------------------------------------------------------------------

import argparse
import sys

from layout_files import LayoutError, read_def, read_lef, state

CHANNEL_MAX = 12.0
PARTITIONS = ("rxdl_slice", "rxdl_queue")


def partition_outlines(layout, masters):
    found = []
    for component in layout["components"]:
        if component["master"] not in PARTITIONS:
            continue
        if component["master"] not in masters:
            raise LayoutError(f"no LEF for {component['master']}")
        if component["at"] is None:
            raise LayoutError(f"{component['name']} is not placed")
        width, height = masters[component["master"]]["width"], masters[component["master"]]["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["at"]
        found.append((component["name"], (x, y, x + width, y + height)))
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def channels(layout, partitions):
    """Free strips between facing partitions, and between a partition and the die edge."""
    x1, y1, x2, y2 = layout["die"]
    edges = [("west edge", (x1 - 1, y1, x1, y2)), ("east edge", (x2, y1, x2 + 1, y2)),
             ("south edge", (x1, y1 - 1, x2, y1)), ("north edge", (x1, y2, x2, y2 + 1))]
    outlines = partitions + edges
    found = []
    for name, a in outlines:
        for other, b in outlines:
            if name.endswith("edge") and other.endswith("edge"):
                continue
            if b[0] >= a[2] and a[1] < b[3] and b[1] < a[3]:
                strip = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
                width = b[0] - a[2]
            elif b[1] >= a[3] and a[0] < b[2] and b[0] < a[2]:
                strip = (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
                width = b[1] - a[3]
            else:
                continue
            if width > 0 and not any(overlaps(strip, box) for third, box in outlines if third not in (name, other)):
                found.append((name, other, strip, width))
    return found


def shared_area(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def station_logic(layout, strip):
    """Fences that cover most of a strip, and station cells placed in it."""
    size = (strip[2] - strip[0]) * (strip[3] - strip[1])
    held = [name for name, region in layout["regions"].items()
            if sum(shared_area(strip, box) for box in region) > size / 2]
    cells = sum(1 for component in layout["components"]
                if "station" in component["name"] and component["at"]
                and strip[0] <= component["at"][0] < strip[2] and strip[1] <= component["at"][1] < strip[3])
    if cells:
        held.append(f"{cells} station cells")
    return held


def main():
    parser = argparse.ArgumentParser(description="Plain channels of the top against their limit.")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the partitions")
    parser.add_argument("def_path", metavar="DEF", help="top DEF")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        layout = read_def(args.def_path)
        partitions = partition_outlines(layout, masters)
        if len(partitions) < 2:
            raise LayoutError(f"{len(partitions)} partitions placed in {args.def_path}")
        found = channels(layout, partitions)
        if not found:
            raise LayoutError("no channel found")
        print(f"{layout['design']} ({state(layout)}), plain channels at most {CHANNEL_MAX:.1f} um")
        failed = 0
        for name, other, strip, width in sorted(found, key=lambda item: (item[2][0], item[2][1])):
            held = station_logic(layout, strip)
            where = f"{name} to {other}, x {strip[0]:.3f} to {strip[2]:.3f}, y {strip[1]:.3f} to {strip[3]:.3f}"
            if held:
                print(f"---- {width:7.3f} um {where}, holds {', '.join(held)}")
                continue
            verdict = "PASS" if width <= CHANNEL_MAX else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict} {width:7.3f} um {where}")
    except (OSError, LayoutError, ValueError, KeyError) as error:
        print(f"ERROR {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
