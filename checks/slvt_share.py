"""Share of SLVT cells among the logic cells of one level, from a gate netlist or a DEF.

With the kit's Liberty it also gives their share of the cell area and, from a DEF, the units that
they went to. A combinational cell belongs to the unit of the nearest registers that its output
reaches, since the SLVT stage swaps the cells on the paths into the endpoints that miss setup. A
register belongs to its own unit. A unit is the first part of an instance name, such as u_fir."""

import argparse
import collections
import gzip
import os
import re
import sys

LIMIT_PCT = 35.0
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
DECLARATION = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
               "parameter", "localparam", "defparam"}


SHOWN_UNITS = 12
MAX_LEVELS = 200


class CheckError(Exception):
    """The input can't be read, which fails the check."""


# Liberty

LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
LIBERTY_PIN = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
LIBERTY_OTHER_PIN = re.compile(r'^\s*(pg_pin|bus|bundle)\s*\(')
LIBERTY_DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
LIBERTY_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;?\s*$")
LIBERTY_STATE = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell')


class Cell:
    def __init__(self):
        self.area = None
        self.outputs = set()
        self.sequential = False


def read_liberty(paths):
    """Area, output pins and whether it holds state, of each cell of the Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                cell = None
                pin = None
                for line in handle:
                    match = LIBERTY_CELL.match(line)
                    if match:
                        cell = cells.setdefault(match.group(1), Cell())
                        pin = None
                        continue
                    if cell is None:
                        continue
                    match = LIBERTY_PIN.match(line)
                    if match:
                        pin = match.group(1)
                        continue
                    if LIBERTY_OTHER_PIN.match(line):
                        pin = None
                        continue
                    match = LIBERTY_DIRECTION.match(line)
                    if match and pin is not None:
                        if match.group(1) == "output":
                            cell.outputs.add(pin)
                        continue
                    match = LIBERTY_AREA.match(line)
                    if match and cell.area is None:
                        cell.area = float(match.group(1))
                        continue
                    if LIBERTY_STATE.search(line):
                        cell.sequential = True
        except (OSError, EOFError, ValueError) as error:
            raise CheckError(f"cannot read {path}: {error}")
    if not cells:
        raise CheckError("the Liberty files describe no cell")
    return cells


def tokens(text):
    """Verilog tokens with their line numbers; comments and attributes dropped."""
    pattern = re.compile(r"""
        (?P<space>\s+)
      | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
      | (?P<escaped>\\\S+)
      | (?P<word>[A-Za-z_][\w$]*)
      | (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<string>"[^"\n]*")
      | (?P<symbol>[()\[\]{};,.#:=+\-*/~&|^!?<>@])
    """, re.VERBOSE | re.DOTALL)
    line = 1
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if match is None:
            raise CheckError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            yield line, kind, value
        line += value.count("\n")
        position = match.end()


def statements(text):
    """Module names with their statements, each a list of (line, kind, value) tokens."""
    modules = {}
    current = None
    statement = []
    for token in tokens(text):
        line, kind, value = token
        if current is None:
            if value == "module":
                statement = [token]
                current = ""
                continue
            raise CheckError(f"line {line}: {value} outside a module")
        if value == "endmodule" and not statement:
            current = None
            continue
        statement.append(token)
        if value == ";":
            if statement[0][2] == "module":
                if len(statement) < 2 or statement[1][1] not in ("word", "escaped"):
                    raise CheckError(f"line {line}: a module without a name")
                current = statement[1][2]
                if current in modules:
                    raise CheckError(f"line {line}: module {current} is defined twice")
                modules[current] = []
            else:
                modules[current].append(statement)
            statement = []
    if current is not None or statement:
        raise CheckError("the netlist ends inside a module")
    return modules


def instances(modules):
    """Each module's instances as (master, name)."""
    found = {}
    for module, body in modules.items():
        found[module] = []
        for statement in body:
            line, kind, value = statement[0]
            if value in DECLARATION:
                continue
            if kind not in ("word", "escaped"):
                raise CheckError(f"line {line}: cannot read a statement that starts with {value}")
            rest = statement[1:]
            if rest and rest[0][2] == "#":
                depth = 0
                for index, token in enumerate(rest[1:], 1):
                    depth += (token[2] == "(") - (token[2] == ")")
                    if depth == 0:
                        rest = rest[index + 1:]
                        break
            if len(rest) < 3 or rest[0][1] not in ("word", "escaped") or "(" not in [token[2] for token in rest[1:3]]:
                raise CheckError(f"line {line}: cannot read the instance of {value}")
            found[module].append((value, rest[0][2]))
    return found


def netlist_masters(path, top, blocks):
    with open(path) as handle:
        modules = statements(handle.read())
    if not modules:
        raise CheckError(f"{path} defines no module")
    children = instances(modules)
    if top is None:
        used = {master for body in children.values() for master, _ in body}
        roots = [module for module in modules if module not in used]
        if len(roots) != 1:
            raise CheckError(f"{path} has {len(roots)} top modules, so --top must name one")
        top = roots[0]
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")

    masters = []
    skipped = []
    stack = [top]
    while stack:
        module = stack.pop()
        for master, name in children[module]:
            if master in blocks or MACRO.match(master):
                skipped.append(master)
            elif master in modules:
                stack.append(master)
            elif KIT_CELL.search(master):
                masters.append(master)
            else:
                raise CheckError(f"instance {name} of {module} is of {master}, "
                                 "which is neither a kit cell nor a module")
    return top, masters, skipped


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if design is None or section is None:
        raise CheckError(f"{path} has no DESIGN or COMPONENTS section")
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} components and lists {len(entries)}")
    components = []
    for entry in entries:
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            raise CheckError(f"cannot read the component {entry[:40]!r}")
        components.append((fields[1], fields[2]))
    return design.group(1), components, text


def def_masters(components, blocks):
    masters = []
    skipped = []
    for name, master in components:
        if master in blocks or MACRO.match(master):
            skipped.append(master)
        elif KIT_CELL.search(master):
            masters.append(master)
        else:
            raise CheckError(f"component {name} is of {master}, which is not a kit cell")
    return masters, skipped


def def_nets(text, path):
    """The pins of each net, as (instance, pin), with PIN for a port."""
    section = re.search(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS", text, re.MULTILINE | re.DOTALL)
    if section is None:
        raise CheckError(f"{path} has no NETS section")
    nets = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("-"):
            raise CheckError(f"cannot read the net {entry[:40]!r}")
        # The connections stand before the first property or wire
        connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))
    if len(nets) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} nets and lists {len(nets)}")
    return nets


def unit_of(name):
    name = name.replace("\\", "")
    return name.split(".", 1)[0] if "." in name else None


def slvt_units(components, nets, cells, design, slvt_names):
    """Count and area of the SLVT cells in each unit."""
    masters = dict(components)
    outputs = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for pins in nets:
        driven = [instance for instance, pin in pins
                  if instance != "PIN" and pin in cells.get(masters.get(instance), Cell()).outputs]
        for instance in driven:
            outputs[instance].append(pins)
        for instance, pin in pins:
            if instance not in driven:
                loads[id(pins)].append(instance)
    own = f"{design}'s own"

    def endpoint(instance):
        """The unit of an instance where a path ends, or None where it goes on."""
        if instance == "PIN":
            return "ports"
        cell = cells.get(masters.get(instance))
        if cell is None:
            return unit_of(instance) or instance
        if cell.sequential:
            return unit_of(instance) or own
        return None

    counts = collections.Counter()
    areas = collections.Counter()
    for name in slvt_names:
        cell = cells[masters[name]]
        unit = unit_of(name) or own if cell.sequential else None
        seen = {name}
        frontier = [name]
        for _ in range(MAX_LEVELS):
            if unit is not None or not frontier:
                break
            reached = collections.Counter()
            following = []
            for instance in frontier:
                for pins in outputs[instance]:
                    for load in loads[id(pins)]:
                        found = endpoint(load)
                        if found is not None:
                            reached[found] += 1
                        elif load not in seen:
                            seen.add(load)
                            following.append(load)
            if reached:
                unit = sorted(reached.items(), key=lambda item: (-item[1], item[0]))[0][0]
            frontier = following
        unit = unit or "no register reached"
        counts[unit] += 1
        areas[unit] += cell.area
    return counts, areas


def main():
    parser = argparse.ArgumentParser(prog="slvt_share.py")
    parser.add_argument("path", help="gate netlist (.v) or DEF (.def)")
    parser.add_argument("--top", help="the level's module, where the netlist holds several tops")
    parser.add_argument("--block", action="append", default=["brc_lane"],
                        help="a hardened block, counted at its own level")
    parser.add_argument("--liberty", nargs="+", default=[],
                        help="the kit's Liberty files, for the area share and, from a DEF, the units")
    args = parser.parse_args()

    units = None
    try:
        if not os.path.isfile(args.path) or not os.access(args.path, os.R_OK):
            raise CheckError(f"cannot read {args.path}")
        if args.path.endswith(".def"):
            name, components, text = read_def(args.path)
            masters, skipped = def_masters(components, set(args.block))
        elif args.path.endswith((".v", ".sv")):
            name, masters, skipped = netlist_masters(args.path, args.top, set(args.block))
        else:
            raise CheckError(f"{args.path} is neither a .v netlist nor a .def")
        logic = [master for master in masters if not PHYSICAL_ONLY.match(master)]
        if not logic:
            raise CheckError(f"{args.path} holds no logic cells")
        if args.liberty:
            cells = read_liberty(args.liberty)
            missing = sorted({master for master in logic if cells.get(master, Cell()).area is None})
            if missing:
                raise CheckError(f"no area of {len(missing)} cells in the Liberty files, such as {missing[0]}")
            area = sum(cells[master].area for master in logic)
            slvt_area = sum(cells[master].area for master in logic if master.endswith("_SL"))
            if args.path.endswith(".def"):
                slvt_names = [instance for instance, master in components
                              if master.endswith("_SL") and KIT_CELL.search(master) and not PHYSICAL_ONLY.match(master)]
                units = slvt_units(components, def_nets(text, args.path), cells, name, slvt_names)
    except CheckError as error:
        print(f"slvt share: FAIL, {error}")
        sys.exit(2)

    slvt = [master for master in logic if master.endswith("_SL")]
    share = 100.0 * len(slvt) / len(logic)
    print(f"slvt share {name}: {len(slvt)} of {len(logic)} logic cells = {share:.1f}% against {LIMIT_PCT:.0f}% "
          f"({len(masters) - len(logic)} physical cells and {len(skipped)} macros or blocks not counted)")
    if args.liberty:
        print(f"    area: {slvt_area:.1f} of {area:.1f} um2 of logic cells = {100.0 * slvt_area / area:.1f}%")
    if units is not None:
        counts, areas = units
        ranked = sorted(counts, key=lambda unit: (-counts[unit], unit))
        shown = ", ".join(f"{unit} {counts[unit]} ({areas[unit]:.2f} um2)" for unit in ranked[:SHOWN_UNITS])
        rest = f", and {len(ranked) - SHOWN_UNITS} more units" if len(ranked) > SHOWN_UNITS else ""
        print(f"    units: {shown or 'none'}{rest}")
    passed = share <= LIMIT_PCT
    print("slvt share: PASS" if passed else "slvt share: FAIL")
    sys.exit(0 if passed else 1)


main()
