"""Utilization of a placed lane or top, as the plan defines it."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import placed_design


def main():
    parser = argparse.ArgumentParser(prog="utilization.py")
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF read after the kit's")
    parser.add_argument("--no-kit-lef", action="store_true", help="read only the LEFs given")
    parser.add_argument("--halo", type=float, default=None, help="macro halo in um where the DEF gives none")
    parser.add_argument("--tolerance", type=float, default=0.5, help="percentage points over the limit")
    args = parser.parse_args(sys.argv[1:])

    try:
        if args.level == "top" and args.halo is None:
            raise placed_design.CheckError("the top needs --halo")
        _, block = placed_design.load(args.def_path, placed_design.lef_files(args.lef, kit=not args.no_kit_lef))
        failures, text = placed_design.utilization_verdict(block, args.level, args.halo, args.tolerance)
    except placed_design.CheckError as error:
        print(f"utilization: FAIL, {error}")
        sys.exit(2)
    print(f"utilization {block.getName()}: {text}")
    for failure in failures:
        print(f"    {failure}")
    print("utilization: FAIL" if failures else "utilization: PASS")
    sys.exit(1 if failures else 0)


main()
