"""Control outputs of brc_top in a four-state run of its RTL from reset, by reset_outputs_tb.sv."""

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys

KIT_CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_outputs_tb.sv")
SHOWN = 5


class CheckError(Exception):
    """The run can't be judged, which fails the check."""


def sources(design, replacements, models):
    try:
        with open(design) as handle:
            files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the RTL files from {design}: {error}")
    files = [replacements.pop(path, path) for path in files]
    if replacements:
        raise CheckError(f"no RTL file {', '.join(replacements)} in {design}")
    # The RTL instantiates kit cells in its clock gates and clock multiplexers.
    cells = sorted(glob.glob(os.path.join(KIT_CELLS, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not cells:
        raise CheckError(f"no cell models in {KIT_CELLS}")
    found = files + models + cells + [BENCH]
    for path in found:
        if not os.path.isfile(path):
            raise CheckError(f"cannot read {path}")
    return found


def main():
    parser = argparse.ArgumentParser(prog="reset_outputs.py")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the files appended to it")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--replace", action="append", default=[], help="RTL=FILE: simulate FILE in place of RTL")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    try:
        replacements = {}
        for item in args.replace:
            original, _, replacement = item.partition("=")
            if not replacement:
                raise CheckError(f"cannot read --replace {item}")
            replacements[original] = replacement
        if not shlex.split(args.simulator):
            raise CheckError("no simulator command was given")
        command = shlex.split(args.simulator) + sources(args.design, replacements, args.model)
        os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
        with open(args.log, "w") as log:
            try:
                finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
            except OSError as error:
                raise CheckError(f"cannot run {command[0]}: {error.strerror}")
        with open(args.log) as log:
            lines = log.read().splitlines()
        verdicts = [line for line in lines if line.startswith("reset outputs: ")]
        if len(verdicts) != 1:
            raise CheckError(f"the run ended with exit {finished.returncode} and {len(verdicts)} verdict lines; "
                             f"see {args.log}")
    except CheckError as error:
        print(f"reset outputs: FAIL, {error}")
        sys.exit(2)

    for line in [line for line in lines if "ERROR" in line][:SHOWN]:
        print(f"    {line.strip()}")
    passed = verdicts[0].startswith("reset outputs: PASS") and finished.returncode == 0
    if verdicts[0].startswith("reset outputs: PASS") and not passed:
        print(f"reset outputs: FAIL, the run passed its own checks but ended with exit {finished.returncode}")
    else:
        print(verdicts[0])
    sys.exit(0 if passed else 1)


main()
