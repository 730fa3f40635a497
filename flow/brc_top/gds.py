"""GDS of the routed top: its DEF with the kit's cells, the hardened blocks' own GDS and empty memories."""

import argparse
import sys
from pathlib import Path

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, type=Path, help="the kit's platform folder")
    parser.add_argument("--vts", required=True, nargs="+", help="threshold voltages of the cells, such as R L")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the design")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="a hardened block and its GDS")
    parser.add_argument("--block-lef", action="append", default=[], type=Path, help="LEF of a hardened block")
    parser.add_argument("--empty", nargs="*", default=[], help="macros that have no layout and stay empty cells")
    parser.add_argument("--output", required=True, type=Path, help="GDS to write")
    return parser.parse_args()


def main():
    args = arguments()
    platform = args.platform.resolve()

    blocks = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        if not path:
            sys.exit(f"gds: --block {entry} names no GDS")
        blocks[name] = Path(path).resolve()

    # LEF and cell layouts. The LEF paths are given in full, since the
    # technology's own count from the DEF's folder, and a missing LEF loses
    # the vias with a warning only.
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in args.vts]
    lefs += [platform / "lef" / f"{name}.lef" for name in args.empty]
    lefs += [path.resolve() for path in args.block_lef]
    layouts = [platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in args.vts]
    layouts += list(blocks.values())
    for path in lefs + layouts + [args.def_file]:
        if not path.is_file():
            sys.exit(f"gds: no file {path}")
    config.lef_files = [str(path) for path in lefs]
    config.read_lef_with_def = False

    # Every cell takes its layout from a GDS, so a cell with none stays
    # empty and is judged below.
    config.macro_layout_files = [str(path) for path in layouts]
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF holds no cell {args.top}")

    # Only the named memories may be empty, and each block must be its own
    # layout's top cell, not an empty stand-in.
    used = {instance.cell_index for instance in top.each_inst()}
    names = {layout.cell(index).name for index in used}
    faults = []
    for index in used:
        cell = layout.cell(index)
        empty = cell.is_empty() or cell.bbox().empty()
        if empty and cell.name not in args.empty:
            faults.append(f"{cell.name} has no layout")
        if not empty and cell.name in args.empty:
            faults.append(f"{cell.name} is meant to be empty")
    for name in list(blocks) + args.empty:
        if name not in names:
            faults.append(f"{name} is not placed in {args.top}")
    if faults:
        sys.exit(f"gds: {len(faults)} faults, such as {'; '.join(sorted(faults)[:5])}")

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            sys.exit(f"gds: a second top cell {cell.name}")

    # Without time stamps the same layout gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    args.output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.output), save_options)
    print(f"gds: {args.output}, {len(used)} cell layouts, {top.child_instances()} instances, "
          f"{len(blocks)} blocks and {len(args.empty)} empty memories")


if __name__ == "__main__":
    main()
