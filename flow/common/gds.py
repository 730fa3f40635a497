"""GDS of a routed ASAP7 block, its DEF merged with the kit's cell layouts as instances."""

import argparse
import sys
from pathlib import Path

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, type=Path, help="the kit's platform folder")
    parser.add_argument("--vts", required=True, nargs="+", help="threshold voltages of the cells, such as R L")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the block")
    parser.add_argument("--output", required=True, type=Path, help="GDS to write")
    return parser.parse_args()


def main():
    args = arguments()
    platform = args.platform.resolve()

    # Reader settings and layer map of the kit's technology. The LEF paths
    # are given in full, since the technology's own count from the DEF's
    # folder, and a missing LEF loses the vias with a warning only.
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in args.vts]
    cell_layouts = [platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in args.vts]
    for path in lefs + cell_layouts:
        if not path.is_file():
            sys.exit(f"gds: no file {path}")
    config.lef_files = [str(path) for path in lefs]
    config.read_lef_with_def = False

    # Every cell takes its layout from the kit's GDS, so a cell with none
    # stays empty and is found below.
    config.macro_layout_files = [str(path) for path in cell_layouts]
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF holds no cell {args.top}")

    # Cells without a layout
    empty = []
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell_index)
    for index in used:
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            sys.exit(f"gds: a second top cell {cell.name}")

    # Without time stamps the same layout gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    args.output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.output), save_options)
    print(f"gds: {args.output}, {len(used)} cell layouts, {top.child_instances()} instances")


if __name__ == "__main__":
    main()
