#!/usr/bin/env python3
"""Judges the routed top's own IR run against the static IR limit: every
supply net's worst drop must be within the limit, in percent of the supply.
With --lane-limit, the top's drop at each lane's supply pins plus the lane's
own drop from its sign-off report must be within the whole rail's limit.
With --macro-mw, the run must state that it loaded each SRAM with the figure
given, as a faster grade's run does, or it is not judged.

Exit 0 pass, 1 fail, 2 could not read."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("summary", help="summary of the IR run")
    parser.add_argument("--limit", type=float, required=True, help="limit in percent of the supply")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--lane-limit", type=float, help="limit of the whole rail at a lane, in percent")
    parser.add_argument("--lane-report", help="the lane's sign-off report.json, for its own drop")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="an SRAM's figure that the run must have loaded")
    args = parser.parse_args()
    if (args.lane_limit is None) != (args.lane_report is None):
        parser.error("--lane-limit and --lane-report go together")

    try:
        text = open(args.summary).read()
    except OSError as error:
        print(f"ir limit: ERROR cannot read {args.summary}: {error}")
        return 2
    drops = {}
    lane_drops = {}
    loaded = {}
    for line in text.splitlines():
        match = re.fullmatch(r"macro_mw (\S+) (\S+)", line.strip())
        if match:
            loaded[match.group(1)] = float(match.group(2))
        match = re.fullmatch(r"(\S+) feed_points (\d+) worst_drop_mv (\S+) worst_drop_pct (\S+)", line.strip())
        if match:
            drops[match.group(1)] = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
        match = re.fullmatch(r"(\S+) lane (\S+) worst_drop_mv (\S+) worst_drop_pct (\S+)", line.strip())
        if match:
            lane_drops.setdefault(match.group(1), {})[match.group(2)] = float(match.group(4))
    for item in args.macro_mw:
        cell, _, figure = item.partition("=")
        try:
            wanted = float(figure)
        except ValueError:
            print(f"ir limit: ERROR cannot read --macro-mw {item}")
            return 2
        if cell not in loaded or abs(loaded[cell] - wanted) > 0.005:
            found = f"{loaded[cell]:g} mW" if cell in loaded else "no figure"
            print(f"ir limit: ERROR the run loaded {cell} with {found}, not {wanted:g} mW")
            return 2
        print(f"ir limit: {cell} loaded with {wanted:g} mW on top of its model's power")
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
    if args.lane_limit is not None:
        try:
            figures = json.load(open(args.lane_report))["figures"]
            lane_own = float(figures["ir_drop_pct"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"ir limit: ERROR no lane drop in {args.lane_report}: {error}")
            return 2
        for net in args.nets:
            lanes = lane_drops.get(net, {})
            if len(lanes) != args.lanes:
                print(f"ir limit: ERROR {len(lanes)} lanes' pin drops on {net}, not {args.lanes}")
                return 2
            name, percent = max(lanes.items(), key=lambda item: item[1])
            total = percent + lane_own
            verdict = "within" if total <= args.lane_limit else "OVER"
            failed |= total > args.lane_limit
            print(f"ir limit: {net} at the lanes' pins {percent:.3f}% (worst {name}) + the lane's own "
                  f"{lane_own:.3f}% = {total:.3f}% {verdict} {args.lane_limit}%")
    print("ir limit: FAIL" if failed else "ir limit: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
