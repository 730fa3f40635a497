#!/usr/bin/env python3
"""Judges the routed top's own IR run against the static IR limit: every
supply net's worst drop must be within the limit, in percent of the supply.

Exit 0 pass, 1 fail, 2 could not read."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("summary", help="summary of the IR run")
    parser.add_argument("--limit", type=float, required=True, help="limit in percent of the supply")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    try:
        text = open(args.summary).read()
    except OSError as error:
        print(f"ir limit: ERROR cannot read {args.summary}: {error}")
        return 2
    drops = {}
    for line in text.splitlines():
        match = re.fullmatch(r"(\S+) feed_points (\d+) worst_drop_mv (\S+) worst_drop_pct (\S+)", line.strip())
        if match:
            drops[match.group(1)] = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
    missing = [net for net in args.nets if net not in drops]
    if missing:
        print(f"ir limit: ERROR no drop of {', '.join(missing)} in {args.summary}")
        return 2
    failed = False
    for net in args.nets:
        points, millivolts, percent = drops[net]
        if points == 0:
            print(f"ir limit: ERROR {net} was fed at no point")
            return 2
        verdict = "within" if percent <= args.limit else "OVER"
        failed |= percent > args.limit
        print(f"ir limit: {net} {percent:.3f}% ({millivolts:.2f} mV) {verdict} {args.limit}%, {points} feed points")
    print("ir limit: FAIL" if failed else "ir limit: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
