# ----------------------------------------------------------------------
# layout_files.py
# LEF sizes and DEF components for the layout checks
# ----------------------------------------------------------------------

import re

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ASAP7_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


class LayoutError(Exception):
    pass


# ======================================================================
# LEF
# ======================================================================

def read_lef(paths):
    """Size and class of each macro and site, from one or more LEF files."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] in ("MACRO", "SITE") and len(fields) == 2 and name is None:
                    name = fields[1]
                    masters[name] = {"width": None, "height": None,
                                     "class": "SITE" if fields[0] == "SITE" else None}
                elif name is None:
                    continue
                elif fields[0] == "SIZE":
                    if len(fields) < 4 or fields[2] != "BY":
                        raise LayoutError(f"{path}:{number}: unread SIZE of {name}")
                    masters[name]["width"] = float(fields[1])
                    masters[name]["height"] = float(fields[3])
                elif fields[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(fields[1:]).rstrip(" ;")
                elif fields == ["END", name]:
                    if masters[name]["width"] is None:
                        raise LayoutError(f"{path}: {name} has no SIZE")
                    name = None
    if not masters:
        raise LayoutError("no macro in " + " ".join(paths))
    return masters


def area(masters, master):
    if master not in masters:
        raise LayoutError(f"no LEF for {master}")
    return masters[master]["width"] * masters[master]["height"]


# ======================================================================
# DEF
# ======================================================================

def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        return None, []
    count = int(match.group(1))
    items = re.findall(r"-\s+(.*?);", match.group(2), re.S)
    if len(items) != count:
        raise LayoutError(f"{path}: {name} declares {count} items, {len(items)} read")
    return count, items


def read_def(path, want_rows=False):
    """Design name, units, die, rows, regions and components of a DEF."""
    with open(path) as handle:
        text = handle.read()

    # Wiring is most of a routed DEF and is only looked at for its state
    cut = re.search(r"^\s*(SPECIALNETS|NETS)\s+\d+\s*;", text, re.M)
    head = text[:cut.start()] if cut else text
    nets = re.search(r"^\s*NETS\s+(\d+)\s*;", text, re.M)
    routed = 0.0
    if nets and int(nets.group(1)):
        routed = len(re.findall(r"\+\s*ROUTED\s", text[nets.end():])) / int(nets.group(1))

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", head, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", head, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", head, re.M)
    if not (design and units and die):
        raise LayoutError(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
    dbu = int(units.group(1))
    layout = {
        "design": design.group(1),
        "dbu": dbu,
        "die": tuple(int(value) / dbu for value in die.groups()),
        "rows": [],
        "regions": {},
        "components": [],
        "routed": routed,
    }

    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"\s+STEP\s+(\d+)\s+(\d+)\s*;", head, re.M)
    if want_rows and len(rows) != len(re.findall(r"^\s*ROW\s", head, re.M)):
        raise LayoutError(f"{path}: a ROW line could not be read")
    for site, x, y, columns, lines, step_x, step_y in rows:
        layout["rows"].append({"site": site, "x": int(x) / dbu, "y": int(y) / dbu,
                               "columns": int(columns), "step": int(step_x) / dbu})

    _, regions = section(head, "REGIONS", path)
    for item in regions:
        fields = item.replace("(", " ").replace(")", " ").split()
        numbers = [int(value) / dbu for value in fields[1:] if re.fullmatch(r"-?\d+", value)]
        if len(numbers) < 4 or len(numbers) % 4:
            raise LayoutError(f"{path}: unread region {fields[0]}")
        layout["regions"][fields[0]] = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers), 4)]

    count, components = section(head, "COMPONENTS", path)
    if count is None:
        raise LayoutError(f"{path}: no COMPONENTS section")
    for item in components:
        fields = item.split()
        if len(fields) < 2:
            raise LayoutError(f"{path}: unread component '{item.strip()[:60]}'")
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
        component = {"name": fields[0].replace("\\", ""), "master": fields[1], "at": None, "orient": None}
        if placed:
            component["at"] = (int(placed.group(2)) / dbu, int(placed.group(3)) / dbu)
            component["orient"] = placed.group(4)
        elif re.search(r"\+\s*(PLACED|FIXED|COVER)", item):
            raise LayoutError(f"{path}: unread placement of {fields[0]}")
        layout["components"].append(component)
    return layout


def is_standard_cell(master):
    return bool(ASAP7_CELL.search(master))


def is_logic_cell(master):
    """A standard cell that is not fill, decap or a tap."""
    return is_standard_cell(master) and not PHYSICAL_ONLY.match(master)


def state(layout):
    """routed, placed or unplaced, for the printout of a figure."""
    # A scripted clock tree can be wired before the rest, and a few nets
    # (ties, unloaded outputs) carry no wire even when routed
    if layout["routed"] >= 0.9:
        return "routed"
    if layout["routed"] > 0:
        return "partly routed, an estimate"
    cells = [component for component in layout["components"] if is_standard_cell(component["master"])]
    if cells and all(component["at"] for component in cells):
        return "placed, an estimate"
    return "unplaced, an estimate"
