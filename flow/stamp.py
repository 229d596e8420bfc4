#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stamp.py
# Content stamp that changes only with its inputs
# ----------------------------------------------------------------------
"""Usage: stamp.py STAMP INPUT...

The stamp holds a hash of the inputs' content and is rewritten only when
that hash changes. A missing input is an error.
"""

import hashlib
import os
import sys


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
        total.update(b"\0")
    return total.hexdigest()


def main(argv):
    if len(argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp, inputs = argv[1], argv[2:]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit("stamp.py: missing input " + " ".join(missing))
    value = digest(inputs) + "\n"
    try:
        with open(stamp) as handle:
            if handle.read() == value:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".tmp", "w") as handle:
        handle.write(value)
    os.replace(stamp + ".tmp", stamp)


if __name__ == "__main__":
    main(sys.argv)
