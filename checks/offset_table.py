#!/usr/bin/env python3
"""Join the offset slack tables of one level's runs, one a mode and corner, into one table.

With --hold-cost it also tells what each early SRAM offset costs in hold at the fast corner, on the
paths into the macro (the write paths in func) and out of it, in func and in shift. The cost is the
balanced slack less the built one, so a negative cost is hold that the offset buys."""

import argparse
import csv
import pathlib
import sys

CHECKS = ("setup_in", "setup_out", "hold_in", "hold_out")
SESSION_HEADER = ["module", "sinks", "reason", "sink_count", "scheduled_ps", "built_min_ps", "built_max_ps"] + [
    f"{check}_{kind}_ps" for check in CHECKS for kind in ("built", "balanced")
]

# Columns of the comment table: heading and the run and check behind it
COMMENT_COLUMNS = (
    ("setup in", "func.slow", "setup_in"),
    ("setup out", "func.slow", "setup_out"),
    ("hold in", "func.fast", "hold_in"),
    ("hold out", "func.fast", "hold_out"),
    ("shift hold in", "shift.fast", "hold_in"),
    ("shift hold out", "shift.fast", "hold_out"),
)


class Unreadable(Exception):
    pass


def read_session(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != SESSION_HEADER:
        raise Unreadable(f"{path} does not start with the header of an offset slack table")
    entries = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(SESSION_HEADER):
            raise Unreadable(f"{path} line {number} has {len(row)} fields, not {len(SESSION_HEADER)}")
        entry = dict(zip(SESSION_HEADER, row))
        for key in SESSION_HEADER[4:]:
            if entry[key] != "":
                try:
                    float(entry[key])
                except ValueError:
                    raise Unreadable(f"{path} line {number}: {key} is '{entry[key]}', not a number")
        entries[(entry["module"], entry["sinks"])] = entry
    return entries


def pair(entry, check):
    built, balanced = entry[f"{check}_built_ps"], entry[f"{check}_balanced_ps"]
    if built == "":
        return "-"
    return f"{float(built):.0f}/{float(balanced):.0f}"


# Columns of the hold cost table: heading and the run and check behind it
HOLD_COST_COLUMNS = (
    ("func in", "func.fast", "hold_in"),
    ("func out", "func.fast", "hold_out"),
    ("shift in", "shift.fast", "hold_in"),
    ("shift out", "shift.fast", "hold_out"),
)


def hold_cost(sessions, keys):
    """Lines of the hold cost table of the early SRAM offsets. A sink with a pin is a macro's clock pin."""
    for needed in ("func.fast", "shift.fast"):
        if needed not in sessions:
            raise Unreadable(f"no {needed} table among the inputs, which the hold cost needs")
    early = [key for key in keys if "/" in key[1] and float(sessions["func.fast"][key]["scheduled_ps"]) < 0]
    if not early:
        return ["no early SRAM offset"]
    width = max(len(key[1]) for key in early)
    heading = f"{'sinks':<{width}}  {'scheduled':>9}  {'built':>10}"
    heading += "".join(f"  {title:>20}" for title, _, _ in HOLD_COST_COLUMNS)
    lines = [heading, "-" * len(heading)]
    for key in early:
        fast = sessions["func.fast"][key]
        built = f"{float(fast['built_min_ps']):.0f} to {float(fast['built_max_ps']):.0f}"
        line = f"{key[1]:<{width}}  {float(fast['scheduled_ps']):>9.0f}  {built:>10}"
        for _, name, check in HOLD_COST_COLUMNS:
            entry = sessions[name][key]
            if entry[f"{check}_built_ps"] == "":
                cell = "-"
            else:
                as_built = float(entry[f"{check}_built_ps"])
                balanced = float(entry[f"{check}_balanced_ps"])
                cell = f"{as_built:.0f}/{balanced:.0f}, cost {balanced - as_built:+.0f}"
            line += f"  {cell:>20}"
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", help="MODE.CORNER.csv of each run")
    parser.add_argument("--module", required=True)
    parser.add_argument("--output", required=True, help="joined table, CSV")
    parser.add_argument("--comment", help="the same as Tcl comments for the schedule file")
    parser.add_argument("--source", default="", help="what the comment table names as its run")
    parser.add_argument("--hold-cost", help="table of what each early SRAM offset costs in hold, text")
    arguments = parser.parse_args()

    try:
        sessions = {}
        for table in arguments.tables:
            name = pathlib.Path(table).name.removesuffix(".csv")
            if name.count(".") != 1:
                raise Unreadable(f"{table} is not named MODE.CORNER.csv")
            sessions[name] = read_session(table)
        for needed in ("func.slow", "func.fast"):
            if needed not in sessions:
                raise Unreadable(f"no {needed} table among the inputs")
        keys = [key for key in sessions["func.slow"] if key[0] == arguments.module]
        if not keys:
            raise Unreadable(f"func.slow has no offset of {arguments.module}")
        for name, entries in sessions.items():
            own = [key for key in entries if key[0] == arguments.module]
            if sorted(own) != sorted(keys):
                raise Unreadable(f"{name} has other offsets of {arguments.module} than func.slow")
        cost_lines = hold_cost(sessions, keys) if arguments.hold_cost else []
    except Unreadable as error:
        print(f"offset table: FAIL, {error}")
        return 2

    header = ["sink", "reason", "sink_count", "scheduled_slow_ps", "scheduled_fast_ps", "built_slow_min_ps",
              "built_slow_max_ps", "built_fast_min_ps", "built_fast_max_ps"]
    for name in sessions:
        for check in CHECKS:
            header += [f"{name.replace('.', '_')}_{check}_{kind}_ps" for kind in ("built", "balanced")]
    with open(arguments.output, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        for key in keys:
            slow, fast = sessions["func.slow"][key], sessions["func.fast"][key]
            row = [key[1], slow["reason"], slow["sink_count"], slow["scheduled_ps"], fast["scheduled_ps"],
                   slow["built_min_ps"], slow["built_max_ps"], fast["built_min_ps"], fast["built_max_ps"]]
            for entries in sessions.values():
                for check in CHECKS:
                    row += [entries[key][f"{check}_built_ps"], entries[key][f"{check}_balanced_ps"]]
            writer.writerow(row)

    if arguments.comment:
        columns = [column for column in COMMENT_COLUMNS if column[1] in sessions]
        width = max(len(key[1]) for key in keys)
        lines = [f"# Generated by checks/offset_table.py from make check-offsets{arguments.source}.",
                 "# Built offsets are in ps against the balanced arrival, slow and fast corner.",
                 "# Slack is the worst in ps as built and with the sinks balanced (built/balanced),",
                 "# setup at the slow corner and hold at the fast one.",
                 "#"]
        heading = f"# {'sinks':<{width}}  {'built slow':>14}  {'built fast':>14}"
        heading += "".join(f"  {title:>14}" for title, _, _ in columns)
        lines += [heading, "# " + "-" * (len(heading) - 2)]
        for key in keys:
            slow, fast = sessions["func.slow"][key], sessions["func.fast"][key]
            built = [f"{float(entry['built_min_ps']):.0f} to {float(entry['built_max_ps']):.0f}" for entry in (slow, fast)]
            line = f"# {key[1]:<{width}}  {built[0]:>14}  {built[1]:>14}"
            line += "".join(f"  {pair(sessions[name][key], check):>14}" for _, name, check in columns)
            lines.append(line)
        pathlib.Path(arguments.comment).write_text("\n".join(lines) + "\n")

    if arguments.hold_cost:
        title = [f"Hold of {arguments.module}'s early SRAM offsets at the fast corner in ps, as built/balanced,",
                 "and the cost, which is the balanced slack less the built one"]
        pathlib.Path(arguments.hold_cost).write_text("\n".join(title + [""] + cost_lines) + "\n")
        print(f"offset table: hold cost of {arguments.module}'s early SRAM offsets, written to {arguments.hold_cost}")
        for line in cost_lines:
            print(f"    {line}")

    print(f"offset table: {arguments.module}, {len(keys)} offsets from {len(sessions)} runs, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
