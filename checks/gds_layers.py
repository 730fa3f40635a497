#!/usr/bin/env python3
"""Compares two GDS files of one design layer by layer, and passes only if nothing but metal and via
layers differ, as a metal-only change must leave them.

The top is not flattened, since it holds each lane's cells eight times. The top cell's own shapes and
instances are compared, then those of each cell that both files place under it along the same
instances, matched by cell name. A difference in a cell counts once for each place that the cell has
in the top, and an added or removed instance counts with every shape below it, so the counts are
those of the flat layout. Shapes are compared by geometry and text, without properties such as net
and instance names. A cell that keeps its layout under a new name counts as removed and added in
full, and a shape that moves between a cell and its parent at the same place counts twice.

The metal and via layers are M1 to M9 and V0 to V8, with every datatype that the kit's layer map
gives them. Exit 0 pass, 1 fail, 2 could not read."""

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

METAL_OR_VIA = re.compile(r"^(M[1-9]|V[0-8])(\.|$)")
MAP_ENTRY = re.compile(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$")


class CheckError(Exception):
    """An input can't be read, which fails the check."""


def kit_layers(platform):
    """Metal and via layers of the kit's layer map, and a name for each layer that it names."""
    technology_file = platform / "KLayout" / "asap7.lyt"
    if not technology_file.is_file():
        raise CheckError(f"no technology file {technology_file}")
    technology = db.Technology()
    technology.load(str(technology_file))
    # Each step is held in a name of its own, since KLayout frees a temporary object too early
    options = technology.load_layout_options
    config = options.lefdef_config
    layer_map = config.layer_map.to_string()

    metal = set()
    names = {}
    for line in layer_map.splitlines():
        if not line.strip():
            continue
        match = MAP_ENTRY.match(line)
        if match is None:
            raise CheckError(f"cannot read the layer map's line {line!r} in {technology_file}")
        name, key = match.group(1), (int(match.group(2)), int(match.group(3)))
        names[key] = name
        if METAL_OR_VIA.match(name):
            metal.add(key)
    if len([key for key in metal if names[key] in [f"M{n}" for n in range(1, 10)]]) != 9:
        raise CheckError(f"the layer map in {technology_file} does not give M1 to M9")

    # The layer properties name the kit's other layers, for the table only
    properties_file = platform / "KLayout" / "asap7.lyp"
    if properties_file.is_file():
        try:
            entries = list(ElementTree.parse(properties_file).getroot().iter("properties"))
        except ElementTree.ParseError as error:
            raise CheckError(f"cannot read {properties_file}: {error}")
        for entry in entries:
            source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
            if source and label:
                names.setdefault((int(source.group(1)), int(source.group(2))), label)
    return metal, names


class Side:
    """One file's layout, with counts that are worked out once."""

    def __init__(self, path, top_name):
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(str(path))
        except RuntimeError as error:
            raise CheckError(f"cannot read {path}: {str(error).splitlines()[0]}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise CheckError(f"{path} holds no cell {top_name}")
        self.layers = {index: self.key(index) for index in self.layout.layer_indexes()}
        self.reached = {self.top.cell_index()} | set(self.top.called_cells())
        self.placements = {}
        self.flat = {}

    def key(self, index):
        info = self.layout.get_info(index)
        return info.layer, info.datatype

    def name(self, index):
        return self.layout.cell(index).name

    def own_shapes(self, cell, index):
        counts = Counter()
        for shape in cell.shapes(index).each():
            counts[shape_key(shape)] += 1
        return counts

    def instances(self, cell):
        """Instances of a cell by child name and placement, and the places that each child gets."""
        counts = Counter()
        placements = Counter()
        names = {}
        for instance in cell.each_inst():
            child = instance.cell_index
            if child not in names:
                names[child] = self.name(child)
            transformation = str(instance.cplx_trans) if instance.is_complex() else str(instance.trans)
            if instance.is_regular_array():
                key = (names[child], transformation, str(instance.a), str(instance.b), instance.na, instance.nb)
            else:
                key = (names[child], transformation)
            counts[key] += 1
            placements[child] += instance.size()
        self.placements[cell.cell_index()] = placements
        return counts

    def flat_counts(self, index):
        """Shapes of each layer below a cell, counted flat."""
        if index in self.flat:
            return self.flat[index]
        cell = self.layout.cell(index)
        counts = Counter()
        for layer, key in self.layers.items():
            size = cell.shapes(layer).size()
            if size:
                counts[key] += size
        if index not in self.placements:
            self.instances(cell)
        for child, places in self.placements[index].items():
            for key, size in self.flat_counts(child).items():
                counts[key] += places * size
        self.flat[index] = counts
        return counts


def shape_key(shape):
    if shape.is_box():
        box = shape.box
        return ("box", box.left, box.bottom, box.right, box.top)
    if shape.is_polygon() or shape.is_simple_polygon():
        return ("polygon", str(shape.polygon))
    if shape.is_path():
        return ("path", str(shape.path))
    if shape.is_text():
        return ("text", shape.text_string, str(shape.text_trans), shape.text_size)
    return ("other", str(shape).split(" prop_id=")[0])


def compare(before, after):
    """Shapes removed and added on each layer, counted flat, and the cells whose content differs."""
    removed = Counter()
    added = Counter()
    changed = []
    before_layers = layers_by_key(before)
    after_layers = layers_by_key(after)
    after_cells = {after.name(index): index for index in after.reached}

    # Parents come before their children, so a cell's places by common instances are all known when
    # it is reached
    common_places = Counter({before.top.name: 1})
    compared = 0
    for index in before.layout.each_cell_top_down():
        cell_before = before.layout.cell(index)
        name = cell_before.name
        places = common_places[name]
        if index not in before.reached or places == 0 or name not in after_cells:
            continue
        compared += 1
        cell_after = after.layout.cell(after_cells[name])
        differs = False

        # Own shapes
        for key in set(before_layers) | set(after_layers):
            layers_before = [layer for layer in before_layers.get(key, []) if not cell_before.shapes(layer).is_empty()]
            layers_after = [layer for layer in after_layers.get(key, []) if not cell_after.shapes(layer).is_empty()]
            if not layers_before and not layers_after:
                continue
            shapes_before = Counter()
            for layer in layers_before:
                shapes_before.update(before.own_shapes(cell_before, layer))
            shapes_after = Counter()
            for layer in layers_after:
                shapes_after.update(after.own_shapes(cell_after, layer))
            if shapes_before == shapes_after:
                continue
            differs = True
            removed[key] += places * sum((shapes_before - shapes_after).values())
            added[key] += places * sum((shapes_after - shapes_before).values())

        # Instances, each added or removed one with all its cell's shapes
        instances_before = before.instances(cell_before)
        instances_after = after.instances(cell_after)
        if instances_before != instances_after:
            differs = True
        for key, count in (instances_before & instances_after).items():
            common_places[key[0]] += places * count * array_size(key)
        for side, cell, instances, total in (
                (before, cell_before, instances_before - instances_after, removed),
                (after, cell_after, instances_after - instances_before, added)):
            children = {side.name(index): index for index in side.placements[cell.cell_index()]}
            for key, count in instances.items():
                for layer, shapes in side.flat_counts(children[key[0]]).items():
                    total[layer] += places * count * array_size(key) * shapes
        if differs:
            changed.append(name)
    return removed, added, changed, compared


def layers_by_key(side):
    layers = {}
    for index, key in side.layers.items():
        layers.setdefault(key, []).append(index)
    return layers


def array_size(key):
    return key[4] * key[5] if len(key) > 2 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", type=Path, help="GDS before the change")
    parser.add_argument("after", type=Path, help="GDS after the change")
    parser.add_argument("--top", required=True, help="top cell of both files")
    parser.add_argument("--platform", required=True, type=Path, help="the kit's platform folder, for its layer map")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        metal, names = kit_layers(args.platform)
        before = Side(args.before, args.top)
        after = Side(args.after, args.top)
        if before.layout.dbu != after.layout.dbu:
            raise CheckError(f"database units differ: {before.layout.dbu} and {after.layout.dbu} um")
        removed, added, changed, compared = compare(before, after)
        flat_before = before.flat_counts(before.top.cell_index())
        flat_after = after.flat_counts(after.top.cell_index())
    except (CheckError, RuntimeError, OSError) as error:
        print(f"gds layers: ERROR {error}")
        return 2

    print(f"gds layers: {args.before} against {args.after}, top cell {args.top}")
    print(f"gds layers: {compared} cells compared by name, {len(before.reached)} and {len(after.reached)} "
          f"under the top, own shapes and instances differ in {len(changed)}"
          + (f": {', '.join(changed[:5])}" if changed else ""))
    print(f"{'layer':<9} {'name':<18} {'kind':<6} {'before':>10} {'after':>10} {'removed':>9} {'added':>9}")
    keys = sorted(set(flat_before) | set(flat_after) | set(removed) | set(added))
    for key in keys:
        kind = "other"
        if key in metal:
            kind = "via" if names[key].startswith("V") else "metal"
        print(f"{key[0]}/{key[1]:<{8 - len(str(key[0]))}} {names.get(key, '-'):<18} {kind:<6} "
              f"{flat_before[key]:>10} {flat_after[key]:>10} {removed[key]:>9} {added[key]:>9}")

    differing = [key for key in keys if removed[key] or added[key]]
    other = [key for key in differing if key not in metal]
    elapsed = time.monotonic() - start

    def listed(layers):
        return ", ".join(f"{key[0]}/{key[1]} ({names.get(key, 'unnamed')}) {removed[key] + added[key]}"
                         for key in layers)

    if other:
        print(f"gds layers: FAIL, shapes differ on layers other than metal and via: {listed(other)}; "
              f"{elapsed:.0f} s")
        return 1
    if differing:
        print(f"gds layers: PASS, only metal and via layers differ: {listed(differing)}; {elapsed:.0f} s")
    else:
        print(f"gds layers: PASS, no layer differs; {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
