"""Runs of the bench with the internal assertions of tb/brc_assertions.sv bound into the RTL, and those of
tb/brc_memory_clocks.sv bound into the SRAM models."""

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys

KIT_CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb")
ASSERTIONS = [os.path.join(BENCH, "brc_assertions.sv"), os.path.join(BENCH, "brc_memory_clocks.sv")]
SHOWN = 5

# Summary lines that the bound checkers print at the end of every run, and how many of each
CHECKERS = {"u_fifo_assertions": 8, "u_lane_assertions": 8, "u_cfg_assertions": 1, "u_align_assertions": 4,
            "u_write_clock_assertions": 8, "u_read_clock_assertions": 8, "u_clock_assertions": 6}


class CheckError(Exception):
    """A run that can't be judged, which fails the check."""


def read_design(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
        return design["files"], design["bench"]["files"], design["bench"]["plusargs"], design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise CheckError(f"cannot read the design's files, runs and clock from {path}: {error}")


def sources(rtl, bench, replacements, models):
    files = [replacements.pop(path, path) for path in rtl + bench]
    if replacements:
        raise CheckError(f"no RTL or bench file {', '.join(replacements)} in the design")
    # The RTL instantiates kit cells in its clock gates and clock multiplexers.
    cells = sorted(glob.glob(os.path.join(KIT_CELLS, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not cells:
        raise CheckError(f"no cell models in {KIT_CELLS}")
    found = models + cells + files + [os.path.normpath(path) for path in ASSERTIONS]
    for path in found:
        if not os.path.isfile(path):
            raise CheckError(f"cannot read {path}")
    return found


def judge(name, lines, returncode, log):
    """Verdict of one run: PASS or FAIL with its reason; CheckError where it can't be judged."""
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        raise CheckError(f"{name} printed no bench verdict and ended with exit {returncode}; see {log}")
    for checker, count in CHECKERS.items():
        found = sum(1 for line in lines if line.startswith("ASSERTIONS ") and f".{checker}:" in line)
        if found != count:
            raise CheckError(f"{name} has {found} summaries of {checker}, {count} expected: the assertions were "
                             f"not bound; see {log}")
    errors = [line.strip() for line in lines if line.startswith("ERROR")]
    bench_failures = [line for line in verdicts if line.startswith("BENCH FAIL")]
    if errors:
        return f"FAIL, {len(errors)} assertion errors"
    if bench_failures or verdicts[-1] != "BENCH PASS":
        return f"FAIL, {bench_failures[-1] if bench_failures else verdicts[-1]}"
    if returncode != 0:
        return f"FAIL, the run passed its own checks but ended with exit {returncode}"
    return "PASS"


def main():
    parser = argparse.ArgumentParser(prog="bench_assertions.py")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the files appended to it")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--replace", action="append", default=[], help="FILE=COPY: simulate COPY in place of FILE")
    parser.add_argument("--test", action="append", default=[], help="run only this test; all of the design's runs by default")
    parser.add_argument("--work", required=True, help="folder for the runs' logs")
    args = parser.parse_args()

    try:
        replacements = {}
        for item in args.replace:
            original, _, replacement = item.partition("=")
            if not replacement:
                raise CheckError(f"cannot read --replace {item}")
            replacements[original] = replacement
        simulator = shlex.split(args.simulator)
        if not simulator:
            raise CheckError("no simulator command was given")
        rtl, bench, plusargs, period_ns = read_design(args.design)
        files = sources(rtl, bench, replacements, args.model)
        runs = [run.split() for run in plusargs]
        names = [",".join(word.lstrip("+") for word in run) for run in runs]
        if args.test:
            unknown = [test for test in args.test if f"test={test}" not in names]
            if unknown:
                raise CheckError(f"the design has no run {', '.join(unknown)}")
            runs = [run for run, name in zip(runs, names) if name.split(",")[0][5:] in args.test]
        os.makedirs(args.work, exist_ok=True)
    except CheckError as error:
        print(f"bench assertions: FAIL, {error}")
        sys.exit(2)

    failed = 0
    unjudged = 0
    for run in runs:
        name = ",".join(word.lstrip("+") for word in run)
        log = os.path.join(args.work, name.replace(",", "_") + ".log")
        command = simulator + files + run + [f"+period_ns={period_ns}"]
        try:
            with open(log, "w") as handle:
                try:
                    finished = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
                except OSError as error:
                    raise CheckError(f"cannot run {command[0]}: {error.strerror}")
                except subprocess.TimeoutExpired:
                    raise CheckError(f"{name} did not end within 600 s")
            with open(log) as handle:
                lines = handle.read().splitlines()
            verdict = judge(name, lines, finished.returncode, log)
        except CheckError as error:
            unjudged += 1
            print(f"bench assertions: {name}: cannot judge, {error}")
            continue
        print(f"bench assertions: {name}: {verdict}")
        if verdict != "PASS":
            failed += 1
            shown = [line for line in lines if line.startswith("ERROR")]
            shown += [line for line in lines if line.startswith("BENCH FAIL")]
            for line in shown[:SHOWN]:
                print(f"    {line.strip()}")
        for line in lines:
            if line.startswith("ASSERTIONS ") and "u_cfg_assertions" in line and ": 0 host writes" not in line:
                print(f"    {line.strip()}")

    if unjudged:
        print(f"bench assertions: FAIL, {unjudged} of {len(runs)} runs could not be judged")
        sys.exit(2)
    if failed:
        print(f"bench assertions: FAIL, {failed} of {len(runs)} runs failed")
        sys.exit(1)
    print(f"bench assertions: PASS, {len(runs)} runs")


if __name__ == "__main__":
    main()
