"""Cells of a database before and after an ECO.

Counts the cells added, removed, resized and moved, and fails a metal-only
change that has any of them. Fill and decap cells make way for new cells
and come back after them, so they are counted apart, and a metal-only
change may not touch them either.
"""

import argparse
import re
import shlex
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def read_cells(path):
    cells = {}
    with open(path) as stream:
        for line in stream:
            name, master, x, y, orient = shlex.split(line)
            cells[name] = (master, int(x), int(y), orient)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--kind", required=True, choices=["functional", "metal"])
    args = parser.parse_args()

    before = read_cells(args.before)
    after = read_cells(args.after)
    if not before or not after:
        sys.exit("eco cells: a cell list is empty")

    def is_fill(cells, name):
        return bool(FILL.match(cells[name][0]))

    fill_before = {name for name in before if is_fill(before, name)}
    fill_after = {name for name in after if is_fill(after, name)}
    fill_changed = len(fill_before ^ fill_after) + sum(before[name] != after[name] for name in fill_before & fill_after)

    logic_before = {name: cell for name, cell in before.items() if name not in fill_before}
    logic_after = {name: cell for name, cell in after.items() if name not in fill_after}
    common = [name for name in logic_before if name in logic_after]
    figures = {
        "cells_added": sorted(name for name in logic_after if name not in logic_before),
        "cells_removed": sorted(name for name in logic_before if name not in logic_after),
        "cells_resized": sorted(name for name in common if before[name][0] != after[name][0]),
        "cells_moved": sorted(name for name in common if before[name][0] == after[name][0] and before[name] != after[name]),
    }
    for key, names in figures.items():
        print(f"{key} {len(names)}")
    print(f"fill_cells_changed {fill_changed}")

    faults = []
    if args.kind == "metal":
        for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved"):
            if figures[key]:
                faults.append(f"a metal-only change has {key} {len(figures[key])}, such as {' '.join(figures[key][:5])}")
        if fill_changed:
            faults.append(f"a metal-only change moved, added or removed {fill_changed} fill cells")
    if faults:
        for fault in faults:
            print(f"eco cells: {fault}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
