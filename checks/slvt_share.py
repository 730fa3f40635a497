"""Share of SLVT cells among the logic cells of one level, from a gate netlist or a DEF."""

import argparse
import os
import re
import sys

LIMIT_PCT = 35.0
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
DECLARATION = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
               "parameter", "localparam", "defparam"}


class CheckError(Exception):
    """The input can't be read, which fails the check."""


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


def def_masters(path, blocks):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if design is None or section is None:
        raise CheckError(f"{path} has no DESIGN or COMPONENTS section")
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} components and lists {len(entries)}")
    masters = []
    skipped = []
    for entry in entries:
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            raise CheckError(f"cannot read the component {entry[:40]!r}")
        master = fields[2]
        if master in blocks or MACRO.match(master):
            skipped.append(master)
        elif KIT_CELL.search(master):
            masters.append(master)
        else:
            raise CheckError(f"component {fields[1]} is of {master}, which is not a kit cell")
    return design.group(1), masters, skipped


def main():
    parser = argparse.ArgumentParser(prog="slvt_share.py")
    parser.add_argument("path", help="gate netlist (.v) or DEF (.def)")
    parser.add_argument("--top", help="the level's module, where the netlist holds several tops")
    parser.add_argument("--block", action="append", default=["brc_lane"],
                        help="a hardened block, counted at its own level")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.path) or not os.access(args.path, os.R_OK):
            raise CheckError(f"cannot read {args.path}")
        if args.path.endswith(".def"):
            name, masters, skipped = def_masters(args.path, set(args.block))
        elif args.path.endswith((".v", ".sv")):
            name, masters, skipped = netlist_masters(args.path, args.top, set(args.block))
        else:
            raise CheckError(f"{args.path} is neither a .v netlist nor a .def")
        logic = [master for master in masters if not PHYSICAL_ONLY.match(master)]
        if not logic:
            raise CheckError(f"{args.path} holds no logic cells")
    except CheckError as error:
        print(f"slvt share: FAIL, {error}")
        sys.exit(2)

    slvt = [master for master in logic if master.endswith("_SL")]
    share = 100.0 * len(slvt) / len(logic)
    print(f"slvt share {name}: {len(slvt)} of {len(logic)} logic cells = {share:.1f}% against {LIMIT_PCT:.0f}% "
          f"({len(masters) - len(logic)} physical cells and {len(skipped)} macros or blocks not counted)")
    passed = share <= LIMIT_PCT
    print("slvt share: PASS" if passed else "slvt share: FAIL")
    sys.exit(0 if passed else 1)


main()
