#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Placed layouts held to the floorplan targets
# ----------------------------------------------------------------------

import argparse
import re
import sys

# ======================================================================
# Targets
# ======================================================================

# Partitions are sized at 63% at the floorplan. Placement adds taps and
# repair buffers, and the outline is rounded up to whole rows and sites,
# so a placed partition may lie 3 points below or 7 above the plan.
UTILIZATION_MIN = 60.0
UTILIZATION_MAX = 70.0
CHANNEL_MAX = 12.0
KEEPOUT_MIN = 0.5
ASPECT_MIN = 1.8
ASPECT_MAX = 2.2
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_LAYER = {"rxdl": "M7", "rxdl_slice": "M5", "rxdl_queue": "M5"}
SUPPLY_LAYER = "M9"
PARTITIONS = ("rxdl_slice", "rxdl_queue")

# Pin sides by port prefix for each level
SIDES = {
    "rxdl": [
        (r"pcs[0-3]_", "south"), (r"tx[0-3]_", "south"), (r"clk$", "south"),
        (r"fab[0-3]_", "north"),
        (r"ring_", "east"), (r"rst_n$", "east"), (r"scan_", "east"), (r"test_mode$", "east"),
    ],
    "rxdl_slice": [
        (r"pcs_", "south"), (r"tx_", "south"),
        (r"sq_", "north"), (r"qs_", "north"), (r"clk$", "north"),
        (r"scan_", "east"), (r"rst$", "east"), (r"evt_", "east"),
    ],
    "rxdl_queue": [
        (r"sq[0-3]_", "south"), (r"qs[0-3]_", "south"), (r"clk$", "south"),
        (r"fab[0-3]_", "north"),
        (r"scan_", "east"), (r"rst$", "east"), (r"evt_", "east"),
    ],
}


class ParseError(Exception):
    pass


# ======================================================================
# LEF
# ======================================================================

def read_lef(path, masters, sites):
    macro = site = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            word = fields[0]
            if word == "MACRO":
                macro = {"width": None, "height": None, "class": "CORE", "layers": set()}
                masters[fields[1]] = macro
                name = fields[1]
            elif word == "SITE" and macro is None and len(fields) == 2:
                site = fields[1]
            elif word == "SIZE" and len(fields) >= 4:
                if macro is not None:
                    macro["width"], macro["height"] = float(fields[1]), float(fields[3])
                elif site is not None:
                    sites[site] = (float(fields[1]), float(fields[3]))
            elif word == "CLASS" and macro is not None and macro["class"] == "CORE":
                macro["class"] = fields[1].rstrip(";")
            elif word == "LAYER" and macro is not None:
                macro["layers"].add(fields[1])
            elif word == "END" and len(fields) == 2:
                if macro is not None and fields[1] == name:
                    if macro["width"] is None:
                        raise ParseError(f"{path}: macro {name} has no SIZE")
                    macro = None
                elif fields[1] == site:
                    site = None


# ======================================================================
# DEF
# ======================================================================

def statements(tokens, start, end_word):
    """Split a DEF section into statements ended by ';'."""
    result, current, index = [], [], start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == end_word and not current:
            return result, index + 2
        if token == ";":
            result.append(current)
            current = []
        else:
            current.append(token)
        index += 1
    raise ParseError(f"section {end_word} has no END")


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ParseError(f"expected a point at {' '.join(tokens[index:index + 4])}")
    return int(tokens[index + 1]), int(tokens[index + 2])


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    cut = re.search(r"^\s*(SPECIALNETS|NETS)\s+\d+\s*;", text, re.M)
    if cut:
        text = text[:cut.start()]
    tokens = text.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
    layout = {"components": [], "pins": [], "rows": [], "blockages": [], "design": None}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "DESIGN" and layout["design"] is None:
            layout["design"] = tokens[index + 1]
            index += 2
        elif word == "UNITS":
            layout["dbu"] = int(tokens[index + 3])
            index += 4
        elif word == "DIEAREA":
            corners = []
            index += 1
            while tokens[index] != ";":
                corners.append(point(tokens, index))
                index += 4
            xs = [c[0] for c in corners]
            ys = [c[1] for c in corners]
            layout["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif word == "ROW":
            end = tokens.index(";", index)
            fields = tokens[index:end]
            if len(fields) < 11 or fields[6] != "DO":
                raise ParseError(f"unparsed row: {' '.join(fields)}")
            layout["rows"].append({"site": fields[2], "x": int(fields[3]), "y": int(fields[4]),
                                   "count": int(fields[7]), "step": int(fields[11]) if len(fields) > 11 else 0})
            index = end + 1
        elif word in ("COMPONENTS", "PINS", "BLOCKAGES"):
            body, index = statements(tokens, tokens.index(";", index) + 1, word)
            for statement in body:
                layout[word.lower()].append(parse_item(word, statement))
        else:
            index += 1
    for key in ("die", "dbu", "design"):
        if layout.get(key) is None:
            raise ParseError(f"{path}: no {key}")
    return layout


def parse_item(section, fields):
    if section == "BLOCKAGES":
        if "RECT" not in fields:
            raise ParseError(f"unparsed blockage: {' '.join(fields)}")
        at = fields.index("RECT")
        (x1, y1), (x2, y2) = point(fields, at + 1), point(fields, at + 5)
        return {"placement": "PLACEMENT" in fields, "box": (x1, y1, x2, y2)}
    if fields[0] != "-":
        raise ParseError(f"unparsed {section} item: {' '.join(fields[:6])}")
    item = {"name": fields[1], "ports": [], "halo": None, "placed": None}
    if section == "COMPONENTS":
        item["master"] = fields[2]
    index = 2
    port = None
    while index < len(fields):
        word = fields[index]
        if word in ("PLACED", "FIXED", "COVER") and fields[index - 1] == "+":
            location = point(fields, index + 1)
            orient = fields[index + 5]
            if section == "PINS":
                if port is None:
                    raise ParseError(f"pin {item['name']} placed with no layer")
                port["at"], port["orient"] = location, orient
            else:
                item["placed"], item["orient"] = location, orient
            index += 6
        elif word == "LAYER" and section == "PINS":
            port = {"layer": fields[index + 1], "box": point(fields, index + 2) + point(fields, index + 6)}
            item["ports"].append(port)
            index += 10
        elif word == "HALO":
            item["halo"] = [int(value) for value in fields[index + 1:index + 5]]
            index += 5
        elif word == "DIRECTION":
            item["direction"] = fields[index + 1]
            index += 2
        elif word == "USE":
            item["use"] = fields[index + 1]
            index += 2
        else:
            index += 1
    return item


# ======================================================================
# Checks
# ======================================================================

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, problems):
        if problems:
            self.failed += 1
            print(f"FAIL {name}")
            for problem in problems[:10]:
                print(f"     {problem}")
            if len(problems) > 10:
                print(f"     ... {len(problems) - 10} more")
        else:
            self.passed += 1
            print(f"PASS {name}")


def macro_boxes(layout, masters, names=None):
    boxes = []
    dbu = layout["dbu"]
    for component in layout["components"]:
        master = masters.get(component["master"])
        if master is None:
            raise ParseError(f"no LEF for master {component['master']}")
        if master["class"] != "BLOCK" or (names and component["master"] not in names):
            continue
        if component["placed"] is None:
            raise ParseError(f"macro {component['name']} is not placed")
        x, y = component["placed"]
        width, height = master["width"] * dbu, master["height"] * dbu
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((component, (x, y, x + round(width), y + round(height))))
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def row_box(row, sites, dbu):
    if row["site"] not in sites:
        raise ParseError(f"no LEF for site {row['site']}")
    width, height = sites[row["site"]]
    step = row["step"] or round(width * dbu)
    return (row["x"], row["y"], row["x"] + step * row["count"], row["y"] + round(height * dbu))


def pin_side(port, die):
    x1, y1, x2, y2 = die
    px, py = port["at"]
    distances = {"west": px - x1, "east": x2 - px, "south": py - y1, "north": y2 - py}
    return min(distances, key=distances.get)


def check_level(report, layout, masters, sites, level, settings):
    dbu = layout["dbu"]
    die = layout["die"]
    tag = f"{level}:"

    # Utilization of the partitions
    if level in PARTITIONS:
        if not layout["rows"]:
            raise ParseError(f"{level} has no rows")
        cell_area = 0.0
        for component in layout["components"]:
            master = masters.get(component["master"])
            if master is None:
                raise ParseError(f"no LEF for master {component['master']}")
            cell_area += master["width"] * master["height"]
        row_boxes = [row_box(row, sites, dbu) for row in layout["rows"]]
        core = ((max(b[2] for b in row_boxes) - min(b[0] for b in row_boxes))
                * (max(b[3] for b in row_boxes) - min(b[1] for b in row_boxes)) / dbu / dbu)
        utilization = 100.0 * cell_area / core
        problems = []
        if not UTILIZATION_MIN <= utilization <= UTILIZATION_MAX:
            problems.append(f"{utilization:.1f}% outside {UTILIZATION_MIN}..{UTILIZATION_MAX}%")
        report.check(f"{tag}utilization {utilization:.1f}%", problems)

    # Keep-outs: no row and no unblocked site within the halo of a macro
    problems = []
    row_boxes = [row_box(row, sites, dbu) for row in layout["rows"]]
    keepout = round(KEEPOUT_MIN * dbu)
    for component, box in macro_boxes(layout, masters):
        ring = (box[0] - keepout, box[1] - keepout, box[2] + keepout, box[3] + keepout)
        blocked = component["halo"] is not None and min(component["halo"]) >= keepout
        blocked = blocked or any(b["placement"] and b["box"][0] <= ring[0] and b["box"][1] <= ring[1]
                                 and b["box"][2] >= ring[2] and b["box"][3] >= ring[3]
                                 for b in layout["blockages"])
        if not blocked and any(overlaps(ring, row) for row in row_boxes):
            problems.append(f"{component['name']} has rows within {KEEPOUT_MIN} um and no keep-out")
    report.check(f"{tag}keep-outs", problems)

    # Macro orientation in the partitions
    if level in PARTITIONS:
        problems = []
        boxes = macro_boxes(layout, masters)
        mirrored = [item for item in boxes if item[0]["orient"] == "FN"]
        upright = [item for item in boxes if item[0]["orient"] == "N"]
        for component, _ in boxes:
            if component["orient"] not in ("N", "FN"):
                problems.append(f"{component['name']} is {component['orient']}, not R0 or MY")
        # An MY macro has its pins on its east edge, so its pair is the
        # nearest R0 macro east of it in the same band
        free = list(upright)
        for component, box in sorted(mirrored, key=lambda item: item[1][0]):
            partners = [item for item in free if item[1][0] >= box[2]
                        and item[1][1] < box[3] and box[1] < item[1][3]]
            if partners:
                free.remove(min(partners, key=lambda item: item[1][0] - box[2]))
            else:
                free.append((component, box))
        if len(free) > len(boxes) % 2:
            problems.append(f"{len(free)} macros without a pin-facing partner: "
                            + " ".join(item[0]["name"] for item in free[:6]))
        report.check(f"{tag}macro orientation", problems)

    # Plain channels between slices
    if level == "rxdl":
        problems = []
        slices = sorted((box for _, box in macro_boxes(layout, masters, ["rxdl_slice"])), key=lambda b: b[0])
        queues = macro_boxes(layout, masters, ["rxdl_queue"])
        if len(slices) != 4 or len(queues) != 1:
            problems.append(f"found {len(slices)} slices and {len(queues)} queue partitions")
        for left, right in zip(slices, slices[1:]):
            gap = (right[0] - left[2]) / dbu
            if gap <= 0 or gap > CHANNEL_MAX:
                problems.append(f"channel at x {left[2] / dbu:.2f} is {gap:.2f} um")
        report.check(f"{tag}channels", problems)

        width = (die[2] - die[0]) / dbu
        height = (die[3] - die[1]) / dbu
        aspect = width / height
        problems = [] if ASPECT_MIN <= aspect <= ASPECT_MAX else [f"{width:.1f} x {height:.1f} um"]
        report.check(f"{tag}aspect {aspect:.2f}", problems)

    # Pin sides
    problems = []
    signal_pins = [pin for pin in layout["pins"] if pin.get("use") not in ("POWER", "GROUND")]
    if not signal_pins:
        raise ParseError(f"{level} has no signal pins")
    slice_boxes = []
    if level == "rxdl":
        slice_boxes = sorted((box for _, box in macro_boxes(layout, masters, ["rxdl_slice"])), key=lambda b: b[0])
    lanes = []
    for pin in signal_pins:
        if not pin["ports"] or "at" not in pin["ports"][0]:
            problems.append(f"{pin['name']} is not placed")
            continue
        side = pin_side(pin["ports"][0], die)
        rule = next((s for pattern, s in SIDES[level] if re.match(pattern, pin["name"])), None)
        if rule is None:
            problems.append(f"{pin['name']} has no planned side")
        elif rule != side:
            problems.append(f"{pin['name']} on the {side} edge, planned {rule}")
        x = pin["ports"][0]["at"][0]
        link = re.match(r"pcs([0-3])_", pin["name"])
        if link and len(slice_boxes) == 4:
            box = slice_boxes[int(link.group(1))]
            if not box[0] <= x <= box[2]:
                problems.append(f"{pin['name']} at x {x / dbu:.2f} is not under slice {link.group(1)}")
        lane = re.match(r"fab[0-3]_(data|parity)\[(\d+)\]", pin["name"])
        if lane and level == "rxdl":
            lanes.append((x, 8 if lane.group(1) == "parity" else int(lane.group(2)) // 64, pin["name"]))
    for (x, lane, name), (_, next_lane, next_name) in zip(sorted(lanes), sorted(lanes)[1:]):
        if next_lane < lane:
            problems.append(f"{next_name} of lane {next_lane} lies east of {name} of lane {lane}")
            break
    report.check(f"{tag}pin sides", problems)

    # Routing layers of the layout and of the flow's settings
    problems = []
    limit = LAYERS.index(TOP_LAYER[level])
    for pin in layout["pins"]:
        supply = pin.get("use") in ("POWER", "GROUND")
        for port in pin["ports"]:
            if port["layer"] not in LAYERS:
                raise ParseError(f"unknown layer {port['layer']}")
            allowed = LAYERS.index(SUPPLY_LAYER) if supply else limit
            if LAYERS.index(port["layer"]) > allowed:
                problems.append(f"pin {pin['name']} on {port['layer']}")
                break
    if level in PARTITIONS:
        layers = masters[level]["layers"] if level in masters else None
        if layers is None:
            raise ParseError(f"no abstract of {level} among the LEFs")
        high = [layer for layer in layers if layer in LAYERS and LAYERS.index(layer) > limit]
        if high:
            problems.append(f"abstract of {level} uses {' '.join(sorted(high))}")
    with open(settings) as handle:
        text = handle.read()
    found = re.findall(r"set_routing_layers[^\n]*-signal\s+(M\d)-(M\d)", text)
    found += [(None, value) for value in re.findall(r"MAX_ROUTING_LAYER\s*\??=\s*(M\d)", text)]
    if not found:
        raise ParseError(f"{settings}: no routing layer setting")
    for _, high in found:
        if LAYERS.index(high) > limit:
            problems.append(f"{settings} routes signals up to {high}")
    report.check(f"{tag}routing layers up to {TOP_LAYER[level]}", problems)


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Hold placed layouts to the floorplan targets.")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, repeated")
    parser.add_argument("--level", action="append", nargs=3, metavar=("LEVEL", "DEF", "SETTINGS"),
                        required=True, help="level name, placed DEF and flow settings file")
    args = parser.parse_args()

    report = Report()
    try:
        masters, sites = {}, {}
        for path in args.lef:
            read_lef(path, masters, sites)
        for level, def_path, settings in args.level:
            if level not in SIDES:
                raise ParseError(f"unknown level {level}")
            layout = read_def(def_path)
            if layout["design"] != level:
                raise ParseError(f"{def_path} holds {layout['design']}, not {level}")
            check_level(report, layout, masters, sites, level, settings)
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR {type(error).__name__}: {error}")
        print(f"{report.passed} passed, {report.failed + 1} failed")
        return 2
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
