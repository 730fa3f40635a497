#!/usr/bin/env python3
"""Power of a signed-off level by group, with the SRAM ports' access shares at the top.

The groups must add up to the sign-off's power figure within 0.05 mW, and with --limit-mw the figure
must be within the limit. Exit 0 pass, 1 the groups do not add up or the figure is over the limit,
2 could not read."""

import argparse
import json
import os
import re
import sys
import tomllib

TOLERANCE_MW = 0.05
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Group rules, tried in this order
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clock_)|_clk_insertion_\d+$|(^|\.)u_\w*clock_mux\d*\.")
HOLD_BUFFER = re.compile(r"^hold\d+$")
REPEATER = re.compile(r"^(rebuffer|split|load_slew|max_length|wire|input|output)\d+$")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
LANE_CELL = "brc_lane"

# Enable and clock of each SRAM port
PORTS = {
    "fakeregfile_64x64": [("write", "wen_in", "wclk"), ("read", "ren_in", "rclk")],
    "fakeram7_64x256": [("access", "ce_in", "clk")],
    "fakeram7_256x32": [("access", "ce_in", "clk")],
}
WRITE_ENABLE = {"fakeram7_64x256": "we_in", "fakeram7_256x32": "we_in"}

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
# The loop at the end of activity.tcl that applies the table, taken as it is
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


class CheckError(Exception):
    """An input can't be read, which fails the check."""


def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        report = json.load(open(path))
        return report["top"], float(report["figures"]["power_mw"]), report["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"no power figure in {path}: {error}")


def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise CheckError(f"{path} line {number}: {len(fields)} fields, not {len(HEADER)}")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
        except ValueError:
            raise CheckError(f"{path} line {number}: cannot read the power of {name}")
        if not name or not cell:
            raise CheckError(f"{path} line {number}: no instance or cell name")
        if name in instances:
            raise CheckError(f"{path} line {number}: {name} is listed twice")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise CheckError(f"{path} line {number}: the power of {name} does not add up to its total")
        instances[name] = (cell, internal, total)
    if not instances:
        raise CheckError(f"{path} lists no instance")
    return instances


def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    activity = {}
    trailer = []
    for number, line in enumerate(lines, start=1):
        match = ACTIVITY_LINE.fullmatch(line.strip())
        if match and not trailer:
            try:
                activity[tcl_unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise CheckError(f"{path} line {number}: cannot read the activity")
        elif line.strip():
            trailer.append((number, line.strip()))
    if [text for _, text in trailer] != ACTIVITY_TRAILER:
        number = next((number for (number, text), expected in zip(trailer, ACTIVITY_TRAILER) if text != expected),
                      trailer[-1][0] if trailer else len(lines))
        raise CheckError(f"{path} line {number}: cannot read this line")
    if not activity:
        raise CheckError(f"{path} holds no activity")
    return activity


def clock_pin_energy(run, cells):
    """Rise and fall energy in pJ of each clock pin of the SRAM cells, from the sign-off's own views."""
    folder = os.path.join(run, "power")
    energy = {}
    for name in sorted(os.listdir(folder)) if os.path.isdir(folder) else []:
        if not name.endswith(".lib"):
            continue
        try:
            text = open(os.path.join(folder, name)).read()
        except OSError as error:
            raise CheckError(f"cannot read {name}: {error}")
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if cell.group(1) not in cells:
                continue
            cell_body = braced(text, cell.end(), name)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", cell_body):
                body = braced(cell_body, pin.end(), name)
                if not re.search(r"\bclock\s*:\s*true\s*;", body):
                    continue
                edges = []
                for edge in ("rise_power", "fall_power"):
                    found = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"", body)
                    try:
                        values = {float(value) for value in found.group(1).split(",")} if found else set()
                    except ValueError:
                        values = set()
                    if len(values) != 1:
                        raise CheckError(f"{name}: {cell.group(1)}/{pin.group(1)} has no single {edge} energy")
                    edges.append(values.pop())
                energy[(cell.group(1), pin.group(1))] = tuple(edges)
    return energy


def braced(text, start, source):
    """The text from start up to the brace that closes the group open at start."""
    depth = 1
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    raise CheckError(f"{source}: a group is not closed")


def group_of(name, cell, macros):
    if cell in macros:
        return cell
    if cell == LANE_CELL:
        return "lanes"
    if not KIT_CELL.search(cell):
        raise CheckError(f"{name} is a {cell}, which is neither a kit cell, an SRAM nor the lane")
    if CLOCK_GATE.match(cell):
        return "clock network"
    if REGISTER.match(cell):
        return "registers"
    if CLOCK_NAME.search(name):
        return "clock network"
    if HOLD_BUFFER.match(name):
        return "hold buffers"
    if REPEATER.match(name):
        return "bus repeaters"
    return "other logic"


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("    " + "  ".join(cells).rstrip())
    return "\n".join(lines)


def report_sram_ports(run, instances, groups, locked, figures, figure):
    activity = read_activity(run)
    energy = clock_pin_energy(run, set(locked))
    try:
        core_hz = 1e9 / float(figures["period_core_clk_ns"])
    except (KeyError, TypeError, ValueError):
        raise CheckError("no period_core_clk_ns in the top's report.json")

    def pin_activity(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            raise CheckError(f"no activity of {name}/{pin} in activity.tcl")
        return activity[key]

    # The workload's own core clock, against which a port used in every cycle would toggle
    if "core_clk" not in activity:
        raise CheckError("no activity of the port core_clk in activity.tcl")
    core_toggles = activity["core_clk"][0]

    print()
    print(f"SRAM ports on the workload, against the core clock of {core_hz / 1e9:.4f} GHz")
    rows = []
    kinds = {}
    for cell in sorted(locked):
        for name, _, total in sorted(groups.get(cell, [])):
            if cell not in PORTS:
                raise CheckError(f"no ports are known of {cell}")
            clock_mw = 0.0
            projected_mw = 0.0
            for port, enable, clock in PORTS[cell]:
                if (cell, clock) not in energy:
                    raise CheckError(f"no clock pin energy of {cell}/{clock} in the sign-off's views")
                # The enables change only on clock edges, so their share of time high is their share
                # of cycles. The projection clocks each port in exactly those cycles, which a gated
                # port's clock already does.
                share = pin_activity(name, enable)[1]
                toggles = pin_activity(name, clock)[0]
                rise, fall = energy[(cell, clock)]
                pin_mw = (rise + fall) / 2 * toggles * 1e-9
                gated_mw = (rise + fall) / 2 * core_toggles * share * 1e-9
                clock_mw += pin_mw
                projected_mw += gated_mw
                written = ""
                if cell in WRITE_ENABLE:
                    written = f"{100 * pin_activity(name, WRITE_ENABLE[cell])[1]:.2f}%"
                rows.append([name, cell, port, enable, f"{100 * share:.2f}%", written, clock,
                             f"{toggles / (2 * core_hz):.4f}", f"{pin_mw:.3f}", f"{gated_mw:.3f}"])
            internal = instances[name][1]
            if clock_mw > internal + 1e-6:
                raise CheckError(f"{name}: its clock pins draw {clock_mw:.3f} mW, over its internal {internal:.3f} mW")
            kind = kinds.setdefault(cell, [0, 0.0, 0.0, 0.0])
            kind[0] += 1
            kind[1] += total
            kind[2] += clock_mw
            kind[3] += total - clock_mw + projected_mw
    if not rows:
        raise CheckError("the top holds no SRAM")
    print(table(rows, ["instance", "cell", "port", "enable", "enabled", "we_in high", "clock",
                       "toggles / 2f", "clock pin mW", "if gated mW"]))

    print()
    print("SRAM model power and its clock pins, with the clocks gated by the enables (a projection)")
    rows = []
    saving = 0.0
    for cell, (count, total, clock_mw, projected) in kinds.items():
        rows.append([cell, count, f"{total:.3f}", f"{clock_mw:.3f}", f"{100 * clock_mw / total:.1f}%",
                     f"{projected:.3f}", f"{locked[cell] * count:.3f}"])
        saving += total - projected
    print(table(rows, ["cell", "instances", "model mW", "clock pins mW", "share", "projected model mW",
                       "locked mW"]))
    print(f"    projected top: {figure - saving:.3f} mW, {saving:.3f} mW under the sign-off's {figure:.3f} mW")



def main():
    parser = argparse.ArgumentParser(prog="power_groups.py")
    parser.add_argument("--run", required=True, help="sign-off folder of the level")
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--lane-run", help="the lane's sign-off folder, for the top")
    parser.add_argument("--limits", help="the top's limits, for the locked SRAM figures")
    parser.add_argument("--limit-mw", type=float, help="the level's power limit on the workload")
    args = parser.parse_args()
    if args.level == "top" and not (args.lane_run and args.limits):
        parser.error("the top needs --lane-run and --limits")
    if args.level == "lane" and (args.lane_run or args.limits):
        parser.error("--lane-run and --limits are for the top")

    try:
        design, figure, figures = read_report(args.run)
        expected = "brc_top" if args.level == "top" else "brc_lane"
        if design != expected:
            raise CheckError(f"{args.run} is a sign-off of {design}, not {expected}")
        instances = read_instances(args.run)

        locked = {}
        lane_mw = 0.0
        if args.level == "top":
            try:
                locked = {cell: float(value) for cell, value in
                          tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"].items()}
            except (OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
                raise CheckError(f"no [power] macro_mw in {args.limits}: {error}")
            lane_design, lane_mw, _ = read_report(args.lane_run)
            if lane_design != "brc_lane":
                raise CheckError(f"{args.lane_run} is a sign-off of {lane_design}, not brc_lane")

        groups = {}
        for name, (cell, _, total) in instances.items():
            group = group_of(name, cell, locked)
            if group == "lanes":
                if args.level == "lane":
                    raise CheckError(f"the lane holds a lane, {name}")
                if total != 0.0:
                    raise CheckError(f"{name} carries {total:.3f} mW in the table, where lanes carry none")
                total = lane_mw
            groups.setdefault(group, []).append((name, cell, total))
            if group in locked:
                groups.setdefault(f"{group} locked", []).append((name, cell, locked[group]))
    except CheckError as error:
        print(f"power groups: ERROR {error}")
        return 2

    order = ["clock network", "registers", "hold buffers", "bus repeaters", "other logic"]
    for cell in sorted(locked):
        order += [cell, f"{cell} locked"]
    order.append("lanes")
    order = [group for group in order if group in groups]
    sums = {group: sum(total for _, _, total in groups[group]) for group in order}
    grand = sum(sums.values())

    print(f"power groups {design}: {len(instances)} instances of {args.run}, sign-off figure {figure:.3f} mW")
    print()
    rows = [[group, len(groups[group]), f"{sums[group]:.3f}", f"{100 * sums[group] / grand:.1f}%"] for group in order]
    rows.append(["total", len(instances), f"{grand:.3f}", "100.0%"])
    print(table(rows, ["group", "instances", "mW", "share"]))
    print()
    print("Largest instances of each group")
    rows = []
    for group in order:
        if group == "lanes" or group.endswith(" locked"):
            continue
        for name, cell, total in sorted(groups[group], key=lambda item: -item[2])[:5]:
            rows.append([group, name, cell, f"{total:.4f}"])
    print(table(rows, ["group", "instance", "cell", "mW"]))

    if args.level == "top":
        try:
            report_sram_ports(args.run, instances, groups, locked, figures, figure)
        except CheckError as error:
            print(f"power groups: ERROR {error}")
            return 2

    print()
    if abs(grand - figure) > TOLERANCE_MW:
        print(f"power groups: FAIL, the groups add up to {grand:.3f} mW, not the sign-off's {figure:.3f} mW")
        return 1
    if args.limit_mw is not None:
        verdict = "within" if figure <= args.limit_mw else "OVER"
        print(f"power groups: {design} draws {figure:.3f} mW on the workload, {verdict} its limit of "
              f"{args.limit_mw:g} mW")
        if figure > args.limit_mw:
            print(f"power groups: FAIL, the groups add up to {grand:.3f} mW, the sign-off's {figure:.3f} mW, "
                  f"over the limit of {args.limit_mw:g} mW")
            return 1
    print(f"power groups: PASS, the groups add up to {grand:.3f} mW, the sign-off's {figure:.3f} mW")
    return 0


sys.exit(main())
