#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spef_compare.py
# Net by net R and C of two SPEF files
# ----------------------------------------------------------------------

import argparse
import fnmatch
import gzip
import statistics
import sys


class SpefError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ======================================================================
# SPEF reader
# ======================================================================

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}


def elmore(driver, sinks, caps, resistors):
    """Largest Elmore delay in ps from the driver to a sink, None without a driver."""
    if driver is None or not sinks:
        return None
    edges = {}
    for one, two, ohms in resistors:
        edges.setdefault(one, []).append((two, ohms))
        edges.setdefault(two, []).append((one, ohms))
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, ohms in edges.get(node, ()):
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    downstream = dict.fromkeys(order, 0.0)
    for node in reversed(order):
        downstream[node] += caps.get(node, 0.0)
        above = parent[node][0]
        if above is not None:
            downstream[above] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        above, ohms = parent[node]
        delay[node] = delay[above] + ohms * downstream[node] * 1e-3
    reached = [delay[sink] for sink in sinks if sink in delay]
    return max(reached) if reached else None


def read_spef(path):
    """Per net: total, ground and coupling C in fF, R in ohm, worst Elmore delay in ps."""
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    net = None
    divider = "/"
    with open_text(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            where = f"{path}:{number}"
            if head == "*DIVIDER":
                divider = words[1]
            elif head == "*C_UNIT":
                cap_scale = float(words[1]) * UNITS[words[2].upper()]
            elif head == "*R_UNIT":
                res_scale = float(words[1]) * UNITS[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
            elif head == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise SpefError(f"{where}: net before the units")
                name = names.get(words[1], words[1])
                net = nets[name] = {"total": float(words[2]) * cap_scale,
                                    "ground": 0.0, "coupling": 0.0, "res": 0.0}
                driver, sinks, nodes, caps, couplings, resistors = None, [], set(), {}, [], []
                section = "net"
            elif head in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise SpefError(f"{where}: {head} outside a net")
                section = head
            elif head == "*END":
                if net is None:
                    raise SpefError(f"{where}: *END outside a net")
                for one, two, value in couplings:
                    node = one if one in nodes else two
                    caps[node] = caps.get(node, 0.0) + value
                net["elmore"] = elmore(driver, sinks, caps, resistors)
                section = None
                net = None
            elif section == "ports":
                if len(words) < 2 or words[1] not in ("I", "O", "B"):
                    raise SpefError(f"{where}: unparsed port")
            elif section is None:
                if not head.startswith("*"):
                    raise SpefError(f"{where}: unparsed line")
            elif section == "map":
                if len(words) != 2 or not head.startswith("*"):
                    raise SpefError(f"{where}: unparsed name")
                names[head] = words[1].replace("\\", "")
            elif section == "*CONN":
                if head not in ("*I", "*P") or len(words) < 3:
                    raise SpefError(f"{where}: unparsed connection")
                # An output cell pin or an input port drives the net
                if (head == "*I") == (words[2] == "O"):
                    driver = words[1]
                else:
                    sinks.append(words[1])
                nodes.add(words[1])
            elif section == "*CAP" and len(words) == 3:
                value = float(words[2]) * cap_scale
                net["ground"] += value
                caps[words[1]] = caps.get(words[1], 0.0) + value
            elif section == "*CAP" and len(words) == 4:
                value = float(words[3]) * cap_scale
                net["coupling"] += value
                couplings.append((words[1], words[2], value))
            elif section == "*RES" and len(words) == 4:
                value = float(words[3]) * res_scale
                net["res"] += value
                nodes.update(words[1:3])
                resistors.append((words[1], words[2], value))
            else:
                raise SpefError(f"{where}: unparsed line")
    if net is not None:
        raise SpefError(f"{path}: the last net has no *END")
    if not nets:
        raise SpefError(f"{path}: no nets")
    return {name.replace(divider, "/"): figures for name, figures in nets.items()}


# ======================================================================
# Layers of the routed nets
# ======================================================================

def read_def_layers(path):
    """Per net: wire length in um by layer, and whether it is a clock."""
    layers = {}
    clocks = set()
    dbu = None
    in_nets = False
    net = None
    layer = None
    last = None
    with open_text(path) as layout:
        for line in layout:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
                continue
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            if words[0] == "-":
                net = layers.setdefault(words[1].replace("\\", ""), {})
                name = words[1].replace("\\", "")
                layer = None
                last = None
            if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                clocks.add(name)
            at = 0
            while at < len(words):
                word = words[at]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = words[at + 1]
                    last = None
                    at += 2
                elif word == "RECT":
                    at = words.index(")", at) + 1
                elif word == "(" and layer is None:
                    at = words.index(")", at) + 1
                elif word == "(":
                    x, y = words[at + 1], words[at + 2]
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    if last is not None and layer is not None:
                        net[layer] = net.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / dbu
                    last = (x, y)
                    at = words.index(")", at) + 1
                else:
                    at += 1
    return layers, clocks


def classify(name, wires, clocks):
    length = sum(wires.values())
    if name in clocks:
        return "clock", length
    if length == 0:
        return "unrouted", length
    upper = wires.get("M6", 0.0) + wires.get("M7", 0.0)
    lower = wires.get("M2", 0.0) + wires.get("M3", 0.0)
    if upper > 0.5 * length and length > 50:
        return "long M6/M7", length
    if lower > 0.8 * length and length < 10:
        return "short M2/M3", length
    return "other", length


# ======================================================================
# Comparison
# ======================================================================

def ratio(value, reference):
    if reference == 0:
        return None
    return value / reference


def summary(rows, key):
    values = sorted(row[key] for row in rows if row[key] is not None)
    if not values:
        return "-"
    return "median %.3f, 5%% %.3f, 95%% %.3f" % (
        statistics.median(values), values[len(values) // 20], values[-1 - len(values) // 20])


def main():
    parser = argparse.ArgumentParser(description="Compare two extractions net by net")
    parser.add_argument("first", help="SPEF under test, such as the flow's")
    parser.add_argument("second", help="reference SPEF, such as sign-off's")
    parser.add_argument("--def", dest="layout", help="routed DEF, to group nets by layer")
    parser.add_argument("--net", action="append", default=[], help="net name or pattern to list")
    parser.add_argument("--per-group", type=int, default=3, help="nets listed from each group")
    parser.add_argument("--min-cap", type=float, default=0.05, help="fF below which a net is left out")
    parser.add_argument("--min-elmore", type=float, default=1.0, help="ps below which a delay is not compared")
    arguments = parser.parse_args()

    try:
        first = read_spef(arguments.first)
        second = read_spef(arguments.second)
        layers, clocks = read_def_layers(arguments.layout) if arguments.layout else ({}, set())
    except (OSError, SpefError, KeyError, ValueError, IndexError) as error:
        print(f"spef_compare: {error}", file=sys.stderr)
        return 2

    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    print(f"nets: first {len(first)}, second {len(second)}, "
          f"first only {len(only_first)}, second only {len(only_second)}")
    for name in only_first[:5]:
        print(f"  first only: {name}")
    for name in only_second[:5]:
        print(f"  second only: {name}")

    rows = []
    for name in sorted(set(first) & set(second)):
        one, two = first[name], second[name]
        if two["total"] < arguments.min_cap:
            continue
        group, length = classify(name, layers.get(name, {}), clocks) if layers else ("all", 0.0)
        rows.append({"name": name, "group": group, "length": length, "first": one, "second": two,
                     "c": ratio(one["total"], two["total"]),
                     "cg": ratio(one["ground"], two["ground"]),
                     "cc": ratio(one["coupling"], two["coupling"]),
                     "r": ratio(one["res"], two["res"]),
                     "d": None if one["elmore"] is None or (two["elmore"] or 0) < arguments.min_elmore
                     else one["elmore"] / two["elmore"]})
    if not rows:
        print("spef_compare: no net in common", file=sys.stderr)
        return 2

    # Ratios by group
    groups = sorted({row["group"] for row in rows})
    print()
    print("%-12s %7s  %-8s %s" % ("group", "nets", "ratio", "first over second"))
    for group in groups + (["all"] if len(groups) > 1 else []):
        members = [row for row in rows if group in ("all", row["group"])]
        for label, key in (("C", "c"), ("ground", "cg"), ("coupling", "cc"), ("R", "r"), ("Elmore", "d")):
            print("%-12s %7s  %-8s %s" % (group if key == "c" else "", len(members) if key == "c" else "",
                                          label, summary(members, key)))

    # Listed nets
    chosen = []
    for pattern in arguments.net:
        chosen += [row for row in rows if fnmatch.fnmatchcase(row["name"], pattern)]
    for group in groups:
        members = sorted((row for row in rows if row["group"] == group), key=lambda row: -row["second"]["total"])
        chosen += members[:arguments.per_group]
    print()
    print("%-40s %-11s %8s %8s %8s %6s %8s %8s %6s %7s %7s" % (
        "net", "group", "um", "C 1 fF", "C 2 fF", "ratio", "R 1", "R 2", "ratio", "D 1 ps", "D 2 ps"))
    seen = set()
    for row in chosen:
        if row["name"] in seen:
            continue
        seen.add(row["name"])
        delays = ["-" if row[side]["elmore"] is None else "%.2f" % row[side]["elmore"] for side in ("first", "second")]
        print("%-40s %-11s %8.1f %8.2f %8.2f %6.3f %8.1f %8.1f %6s %7s %7s" % (
            row["name"][-40:], row["group"], row["length"], row["first"]["total"], row["second"]["total"],
            row["c"], row["first"]["res"], row["second"]["res"],
            "-" if row["r"] is None else "%.3f" % row["r"], *delays))
    return 0


if __name__ == "__main__":
    sys.exit(main())
