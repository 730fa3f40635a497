"""Tables of a speed grade's path classes, offset budgets and port windows.

Reads the class and port tables that checks/grade_paths.tcl wrote for each
run (LEVEL.MODE.CORNER) and the offset table of checks/offset_slack.tcl, and
writes one text file of tables. A missing table or an unreadable row stops
it with exit 2.
"""

import argparse
import csv
import sys
from pathlib import Path

# A cut of a port path's delay at the slow corner takes this share of it at
# the fast corner: 0.55 for cells and 1.0 for wire. The window of a port is
# the setup slack plus the hold slack over the share, the most that a cut
# can take back before hold fails.
CELL_SHARE = 0.55
WIRE_SHARE = 1.0

RELEASED_SETUP = ("lane.func.slow", "top.func.slow", "flat.func.slow")


class Unreadable(Exception):
    pass


def number(text):
    if text in ("", "-"):
        return None
    try:
        return float(text)
    except ValueError as error:
        raise Unreadable(f"not a number: {text!r}") from error


def read_table(path):
    if not path.is_file():
        raise Unreadable(f"cannot read {path}")
    with path.open() as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise Unreadable(f"{path} holds no row")
    return rows


def shown(value, digits=1):
    return "-" if value is None else f"{value:+.{digits}f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def class_tables(work, runs):
    classes = {}
    order = []
    for run in runs:
        level = run.split(".")[0]
        for row in read_table(work / level / f"{run}.classes.tsv"):
            name = row["class"]
            if name not in classes:
                classes[name] = {}
                order.append(name)
            classes[name][run] = row
    return order, classes


def worst_of(classes, name, runs):
    """The worst slack of a class over runs, with the row that holds it."""
    found = None
    for run in runs:
        row = classes[name].get(run)
        if row is None:
            continue
        slack = number(row["slack_ps"])
        if slack is not None and (found is None or slack < found[0]):
            found = (slack, row)
    return found


def setup_section(order, classes, runs):
    columns = [("lane", "lane.func.slow"), ("top", "top.func.slow"), ("flat", "flat.func.slow"),
               ("placed lane", "placed_lane.func.slow"), ("placed top", "placed_top.func.slow"),
               ("placed flat", "placed_flat.func.slow")]
    columns = [(label, run) for label, run in columns if run in runs]
    released = [run for run in ("lane.func.slow", "top.func.slow", "flat.func.slow") if run in runs]
    rows = []
    for name in order:
        values = []
        for _, run in columns:
            row = classes[name].get(run)
            values.append(shown(number(row["slack_ps"])) if row else "-")
        worst = worst_of(classes, name, released)
        if worst is None:
            rows.append([name] + values + ["-", "-", "-", "clear"])
            continue
        slack, row = worst
        trial = number(row["slvt_slack_ps"])
        rows.append([name] + values + [row["failing"], shown(trial), row["slvt_cells"],
                                       f"{row['start']} to {row['end']} ({row['run']})"])
    header = ["class"] + [label for label, _ in columns] + ["failing", "with SLVT", "cells", "worst path"]
    lines = ["Setup at the slow corner, functional mode, ps (clear: none below +200 ps)", ""]
    lines += table(header, rows)
    shift = [run for run in ("lane.shift.slow", "top.shift.slow", "flat.shift.slow") if run in runs]
    shift_worst = [worst_of(classes, name, shift) for name in order]
    shift_worst = [found for found in shift_worst if found]
    lines.append("")
    if shift_worst:
        slack, row = min(shift_worst, key=lambda found: found[0])
        lines.append(f"Shift mode at the slow corner: worst setup {shown(slack)} ps, {row['class']} ({row['run']})")
    else:
        lines.append("Shift mode at the slow corner: every class clear, none below +200 ps")
    return lines


def hold_section(order, classes, runs):
    columns = [(f"{mode} {level}", f"{level}.{mode}.fast") for mode in ("func", "shift")
               for level in ("lane", "top", "flat")]
    columns = [(label, run) for label, run in columns if run in runs]
    rows = []
    for name in order:
        values = []
        for _, run in columns:
            row = classes[name].get(run)
            values.append(shown(number(row["slack_ps"])) if row else "-")
        if any(value != "-" for value in values):
            rows.append([name] + values)
    lines = ["Hold at the fast corner, ps (-: none below +100 ps)", ""]
    lines += table(["class"] + [label for label, _ in columns], rows)
    return lines


def selection_tables(work, runs):
    selections = {}
    for run in runs:
        level = run.split(".")[0]
        path = work / level / f"{run}.selections.tsv"
        for row in read_table(path):
            selections.setdefault(row["selection"], {})[run] = row
    return selections


def worst_selection(selections, name, runs):
    if name not in selections:
        raise Unreadable(f"no selection {name}")
    found = None
    for run in runs:
        row = selections[name].get(run)
        slack = number(row["slack_ps"]) if row else None
        if slack is not None and (found is None or slack < found[0]):
            found = (slack, row)
    return found


def loop_section(selections, runs):
    released = [run for run in RELEASED_SETUP if run in runs]
    rows = []
    for name in selections:
        if not name.endswith("own loop"):
            continue
        worst = worst_selection(selections, name, released)
        if worst is None:
            continue
        slack, row = worst
        rows.append([name, shown(slack), shown(number(row["slvt_slack_ps"])), row["slvt_cells"],
                     f"{row['start']} to {row['end']} ({row['run']})"])
    lines = ["One-cycle loops, setup at the slow corner, ps", ""]
    return lines + table(["loop", "slack", "with SLVT", "cells", "worst path"], rows)


def offset_section(path, entries, selections, runs):
    if not path.is_file():
        raise Unreadable(f"cannot read {path}")
    with path.open() as stream:
        rows = list(csv.DictReader(stream))
    found = {row["sinks"]: row for row in rows}
    lines = ["Scheduled offsets: setup at the slow corner into and out of the sinks, ps, as built and balanced,",
             "and with SLVT on the worst path in and the worst path out", ""]
    body = []
    released = [run for run in RELEASED_SETUP if run in runs]
    for sinks, selection in entries:
        row = found.get(sinks)
        if row is None:
            raise Unreadable(f"{path} has no row for {sinks}")
        values = {key: number(row[key]) for key in ("setup_in_built_ps", "setup_in_balanced_ps",
                                                      "setup_out_built_ps", "setup_out_balanced_ps")}
        if None in values.values():
            raise Unreadable(f"{path}: {sinks} lacks a setup figure")
        trials = []
        for side in ("paths in", "paths out"):
            worst = worst_selection(selections, f"{selection}, {side}", released)
            trials.append(number(worst[1]["slvt_slack_ps"]) if worst else None)
        both = None if None in trials else trials[0] + trials[1]
        body.append([selection, row["scheduled_ps"], f"{row['built_min_ps']} to {row['built_max_ps']}",
                     shown(values["setup_in_built_ps"]), shown(values["setup_out_built_ps"]),
                     shown(values["setup_in_built_ps"] + values["setup_out_built_ps"]),
                     shown(values["setup_in_balanced_ps"]), shown(values["setup_out_balanced_ps"]),
                     shown(values["setup_in_balanced_ps"] + values["setup_out_balanced_ps"]),
                     shown(trials[0]), shown(trials[1]), shown(both)])
    lines += table(["offset's sinks", "scheduled", "built", "in", "out", "sum", "in, balanced", "out, balanced",
                    "sum, balanced", "in, SLVT", "out, SLVT", "sum, SLVT"], body)
    return lines


def port_rows(work, run):
    level = run.split(".")[0]
    return {row["port"]: row for row in read_table(work / level / f"{run}.ports.tsv")}


def window_section(work, port_classes, runs):
    lines = [f"Port windows: setup (func, slow) against hold (func and shift, fast), ps. A window is the setup",
             f"slack plus the hold slack over the share that a cut takes at the fast corner, {CELL_SHARE} for cells",
             f"and {WIRE_SHARE} for wire; below 0, no cut of the path's delay closes both. With SLVT: the same port",
             f"with SLVT on its path at each corner.", ""]
    body = []
    for level in ("top", "flat"):
        names = [f"{level}.func.slow", f"{level}.func.fast", f"{level}.shift.fast"]
        if not all(name in runs for name in names):
            continue
        setup, hold_func, hold_shift = (port_rows(work, name) for name in names)
        for port_class in port_classes:
            ports = [port for port, row in setup.items() if row["class"] == port_class]
            entries = []
            for port in ports:
                slack = number(setup[port]["slack_ps"])
                holds = [number(table[port]["slack_ps"]) for table in (hold_func, hold_shift) if port in table]
                holds = [value for value in holds if value is not None]
                if slack is None or not holds:
                    continue
                hold = min(holds)
                trial_setup = number(setup[port]["slvt_slack_ps"])
                trial_holds = [number(table[port]["slvt_slack_ps"]) for table in (hold_func, hold_shift)
                               if port in table and number(table[port]["slvt_slack_ps"]) is not None]
                trial = (trial_setup + min(trial_holds) / CELL_SHARE
                         if trial_setup is not None and trial_holds else None)
                entries.append({
                    "port": port, "setup": slack,
                    "func": number(hold_func[port]["slack_ps"]) if port in hold_func else None,
                    "shift": number(hold_shift[port]["slack_ps"]) if port in hold_shift else None,
                    "cells": slack + hold / CELL_SHARE, "wire": slack + hold / WIRE_SHARE, "slvt": trial,
                    "hold buffers": number(setup[port]["hold_buffer_ps"]),
                })
            if not entries:
                continue

            def lowest(key):
                values = [entry for entry in entries if entry[key] is not None]
                return min(values, key=lambda entry: entry[key]) if values else None

            narrowest = lowest("cells")
            worst = {key: lowest(key) for key in ("setup", "func", "shift", "wire", "slvt")}
            body.append([
                level, port_class, len(entries),
                f"{shown(worst['setup']['setup'])} {worst['setup']['port']}",
                f"{shown(worst['func']['func'])} {worst['func']['port']}" if worst["func"] else "-",
                f"{shown(worst['shift']['shift'])} {worst['shift']['port']}" if worst["shift"] else "-",
                f"{shown(narrowest['cells'])} {narrowest['port']}",
                shown(worst["wire"]["wire"]),
                shown(worst["slvt"]["slvt"]) if worst["slvt"] else "-",
                shown(narrowest["hold buffers"]),
            ])
    lines += table(["level", "class", "ports", "setup", "hold, func", "hold, shift", "window, cells",
                    "window, wire", "window with SLVT", "hold buffers on its setup path"], body)
    return lines


def main():
    parser = argparse.ArgumentParser(prog="grade_summary.py")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--offsets", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--offset", action="append", default=[], metavar="SINKS=SELECTION",
                        help="an entry of the offset table and the name of its selections, ahead of ', paths in'")
    parser.add_argument("--port-class", action="append", default=[], help="a class of port paths")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()
    entries = []
    for item in arguments.offset:
        if "=" not in item:
            print(f"grade summary: FAIL, --offset {item!r} is not SINKS=SELECTION")
            return 2
        entries.append(tuple(item.split("=", 1)))
    try:
        order, classes = class_tables(arguments.work, arguments.runs)
        selections = selection_tables(arguments.work, arguments.runs)
        lines = setup_section(order, classes, arguments.runs)
        lines += [""] + hold_section(order, classes, arguments.runs)
        lines += [""] + loop_section(selections, arguments.runs)
        lines += [""] + offset_section(arguments.offsets, entries, selections, arguments.runs)
        lines += [""] + window_section(arguments.work, arguments.port_class, arguments.runs)
    except (Unreadable, KeyError) as error:
        print(f"grade summary: FAIL, {error}")
        return 2
    text = "\n".join(lines) + "\n"
    arguments.output.write_text(text)
    print(text, end="")
    print(f"grade summary: written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
