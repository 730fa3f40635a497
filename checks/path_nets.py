"""Nets of the worst paths of a timing report, for a picture of where they run.

Reads reports written by report_checks with the net field, takes the paths
whose slack is below a bound, worst first, and writes the data nets of the
top's own level (no clock net, none inside a block) one a line.
"""

import argparse
import re
import sys


class CheckError(Exception):
    """The report can't be read, which fails the check."""


def paths(text):
    """Each path of a report as (slack, [nets])."""
    found = []
    for block in re.split(r"^Startpoint: ", text, flags=re.M)[1:]:
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not slack:
            raise CheckError("a path of the report has no slack line")
        arrival = block.split("data arrival time")[0]
        launch = re.search(r"input external delay|/(?:CLK|clk|rclk|wclk) \(", arrival)
        if not launch:
            raise CheckError("a path of the report has no launch")
        nets = re.findall(r"^\s+(\S+) \(net\)", arrival[launch.end():], re.M)
        found.append((float(slack.group(1)), nets))
    if not found:
        raise CheckError("the report holds no path")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--below", type=float, required=True, help="slack bound in ps")
    parser.add_argument("--count", type=int, default=10, help="most paths a report gives")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        chosen = []
        for report in args.reports:
            with open(report) as stream:
                found = sorted(paths(stream.read()), key=lambda path: path[0])
            chosen += [path for path in found if path[0] < args.below][:args.count]
        nets = []
        for _, path_nets in chosen:
            for net in path_nets:
                if "/" in net or net.startswith(("clknet", "clock_")) or net in nets:
                    continue
                nets.append(net)
        if not nets:
            raise CheckError(f"no path below {args.below} ps in {' '.join(args.reports)}")
    except (OSError, CheckError) as error:
        print(f"path nets: {error}", file=sys.stderr)
        sys.exit(2)
    with open(args.output, "w") as stream:
        stream.write(f"# Nets of the {len(chosen)} paths below {args.below} ps in {' '.join(args.reports)}\n")
        stream.write("\n".join(nets) + "\n")
    print(f"path nets: {len(chosen)} paths, {len(nets)} nets, {args.output}")


if __name__ == "__main__":
    main()
