"""Control outputs of brc_top in a four-state run from reset, by reset_outputs_tb.sv, on its RTL or on
its gate netlists."""

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gate_netlist
import scan_shift

KIT_CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_outputs_tb.sv")
TOP = "brc_top"
SHOWN = 5
TIME_LIMIT_S = 1800


class CheckError(Exception):
    """The run can't be judged, which fails the check."""


def rtl_sources(design, replacements, models):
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
    found = files + models + cells
    for path in found:
        if not os.path.isfile(path):
            raise CheckError(f"cannot read {path}")
    return found


def netlist_sources(netlists, models, work):
    """The netlists with one file of models for every cell and macro that they use."""
    for path in netlists + models:
        if not os.path.isfile(path):
            raise CheckError(f"cannot read {path}")
    try:
        modules = gate_netlist.read(netlists)
    except gate_netlist.NetlistError as error:
        raise CheckError(str(error))
    if TOP not in modules:
        raise CheckError(f"no module {TOP} in the netlists")
    os.makedirs(work, exist_ok=True)
    try:
        cell_models, _ = scan_shift.cell_models(scan_shift.used_masters(modules, TOP), models, work)
    except scan_shift.CheckError as error:
        raise CheckError(str(error))
    return [cell_models] + netlists


def main():
    parser = argparse.ArgumentParser(prog="reset_outputs.py")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the files appended to it")
    parser.add_argument("--revision", type=int, required=True, help="the release's revision, bits 7:0 of ID")
    parser.add_argument("--design", default="design.json", help="the design file that lists the RTL")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate netlist, the top's first, simulated in place of the RTL")
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--replace", action="append", default=[], help="RTL=FILE: simulate FILE in place of RTL")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    try:
        if args.netlist and args.replace:
            raise CheckError("--replace is for the RTL, not for netlists")
        replacements = {}
        for item in args.replace:
            original, _, replacement = item.partition("=")
            if not replacement:
                raise CheckError(f"cannot read --replace {item}")
            replacements[original] = replacement
        if not shlex.split(args.simulator):
            raise CheckError("no simulator command was given")
        log_path = os.path.abspath(args.log)
        os.makedirs(os.path.dirname(log_path), exist_ok=True)
        plusargs = [f"+revision={args.revision}"]
        if args.netlist:
            # Each chain ends on a data register, which no reset clears, so scan_out is not judged.
            files = netlist_sources(args.netlist, args.model, os.path.join(os.path.dirname(log_path), "models"))
            plusargs.append("+no_scan_out")
        else:
            files = rtl_sources(args.design, replacements, args.model)
        command = shlex.split(args.simulator) + files + [BENCH] + plusargs
        with open(log_path, "w") as log:
            try:
                finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
            except OSError as error:
                raise CheckError(f"cannot run {command[0]}: {error.strerror}")
            except subprocess.TimeoutExpired:
                raise CheckError(f"the run did not end within {TIME_LIMIT_S} s; see {args.log}")
        with open(log_path) as log:
            lines = log.read().splitlines()
        verdicts = [line for line in lines if line.startswith("reset outputs: ")]
        if len(verdicts) != 1:
            raise CheckError(f"the run ended with exit {finished.returncode} and {len(verdicts)} verdict lines; "
                             f"see {args.log}")
    except CheckError as error:
        print(f"reset outputs: FAIL, {error}")
        sys.exit(2)

    print(f"reset outputs of {'the netlists ' + ', '.join(args.netlist) if args.netlist else args.design}, "
          f"revision {args.revision}")
    for line in [line for line in lines if "ERROR" in line][:SHOWN]:
        print(f"    {line.strip()}")
    passed = verdicts[0].startswith("reset outputs: PASS") and finished.returncode == 0
    if verdicts[0].startswith("reset outputs: PASS") and not passed:
        print(f"reset outputs: FAIL, the run passed its own checks but ended with exit {finished.returncode}")
    else:
        print(verdicts[0])
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
