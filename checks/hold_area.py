"""Area of the buffers that hold repair inserted, over the level's cell area.

Hold repair names each buffer it inserts hold<N>, and no other step or RTL name takes that form, so
the buffers are found by their names. The repair runs once with the slow and the fast corner loaded,
so one database holds the buffers of both corners.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import placed_design

HOLD_BUFFER = re.compile(r"^hold\d+$")
LIMITS = {"lane": 8.0, "top": 10.0}


def main():
    parser = argparse.ArgumentParser(prog="hold_area.py")
    parser.add_argument("--level", choices=sorted(LIMITS), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF read after the kit's")
    args = parser.parse_args(sys.argv[1:])

    try:
        _, block = placed_design.load(args.def_path, placed_design.lef_files(args.lef))
    except placed_design.CheckError as error:
        print(f"hold area: FAIL, {error}")
        sys.exit(2)

    cells = placed_design.logic_cells(block)
    buffers = [inst for inst in cells if HOLD_BUFFER.match(inst.getName())]
    cell_area = placed_design.square_microns(block, sum(inst.getMaster().getArea() for inst in cells))
    buffer_area = placed_design.square_microns(block, sum(inst.getMaster().getArea() for inst in buffers))
    share = 100.0 * buffer_area / cell_area
    limit = LIMITS[args.level]
    masters = {}
    for inst in buffers:
        masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1

    print(f"hold area {block.getName()}: {len(buffers)} hold buffers of {buffer_area:.1f} um2 over "
          f"{cell_area:.1f} um2 of {len(cells)} logic cells = {share:.2f}% against {limit:g}%")
    if masters:
        print("    " + ", ".join(f"{name} x{count}" for name, count in sorted(masters.items())))
    passed = share < limit
    print("hold area: PASS" if passed else "hold area: FAIL")
    sys.exit(0 if passed else 1)


main()
