#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flip_gate.py
# Netlist copy with one gate inverted
# ----------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one gate of a master "
                                     "replaced by its complement of the same pins.")
    parser.add_argument("--master", required=True, help="cell to flip, such as XOR2x2_ASAP7_75t_R")
    parser.add_argument("--into", required=True, help="its complement, such as XNOR2x2_ASAP7_75t_R")
    parser.add_argument("--index", type=int, default=0, help="which instance of the master, in file order")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()

    instances = list(re.finditer(rf"^(\s*){re.escape(options.master)}(\s+)(\S+)", text, re.M))
    if len(instances) <= options.index:
        sys.exit(f"flip_gate: {options.netlist} has {len(instances)} instances of {options.master}")
    chosen = instances[options.index]
    text = (text[:chosen.start()] + chosen.group(1) + options.into + chosen.group(2) + chosen.group(3)
            + text[chosen.end():])

    with open(options.copy, "w") as handle:
        handle.write(text)
    print(f"flip_gate: {chosen.group(3)} changed from {options.master} to {options.into}")


if __name__ == "__main__":
    main()
