#!/usr/bin/env python3
"""Self-test of the reference model: compiles and runs tb/brc_model_test.sv
with the model package and judges its output. The run passes only when the
simulator exits 0, no line reports MODEL FAIL, and the last line that the
test prints is MODEL PASS.

Exit 0 pass, 1 fail, 2 could not run."""

import argparse
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the files appended to it")
    parser.add_argument("--log", required=True, help="file for the simulator's output")
    parser.add_argument("files", nargs="+", help="model package and model test, in compile order")
    args = parser.parse_args()

    command = shlex.split(args.simulator)
    if not command:
        print("model test: ERROR no simulator command was given")
        return 2
    try:
        result = subprocess.run(command + args.files, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"model test: ERROR the simulator did not run: {error}")
        return 2
    with open(args.log, "w") as log:
        log.write(result.stdout)

    lines = [line.strip() for line in result.stdout.splitlines()]
    verdicts = [line for line in lines if line.startswith("MODEL ")]
    failures = [line for line in verdicts if line.startswith("MODEL FAIL")]
    for line in failures[:20]:
        print(f"model test: {line}")
    if result.returncode != 0:
        print(f"model test: ERROR the simulator exited {result.returncode}; see {args.log}")
        return 2
    if not verdicts:
        print(f"model test: ERROR the run printed no verdict; see {args.log}")
        return 2
    if failures or verdicts[-1] != "MODEL PASS":
        print(f"model test: FAIL ({len(failures)} failed lines); see {args.log}")
        return 1
    checks = sum(1 for line in lines if line.startswith("model ok"))
    print(f"model test: PASS, {checks} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
