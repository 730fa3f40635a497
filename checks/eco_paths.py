"""Lists the worst timing paths that pass through a net that an ECO touched."""

import argparse
import re
import sys
from pathlib import Path

STARTPOINT = re.compile(r"^Startpoint: (\S+)")
ENDPOINT = re.compile(r"^Endpoint: (\S+)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack")
NET = re.compile(r"^\s*(\S+)\s+\(net\)")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, type=Path, help="nets that the change touched, one a line")
    parser.add_argument("paths", nargs="+", type=Path, help="path reports with their nets")
    return parser.parse_args()


def read_paths(path):
    paths = []
    current = None
    for line in path.read_text().splitlines():
        if match := STARTPOINT.match(line):
            current = {"start": match.group(1), "end": "", "nets": set(), "slack": None}
            paths.append(current)
        elif current is None:
            continue
        elif match := ENDPOINT.match(line):
            current["end"] = match.group(1)
        elif match := NET.match(line):
            current["nets"].add(match.group(1))
        elif match := SLACK.match(line):
            current["slack"] = float(match.group(1))
    return paths


def main():
    args = arguments()
    touched = set(args.nets.read_text().split())
    if not touched:
        sys.exit(f"eco paths: {args.nets} names no net")
    errors = 0
    for path in args.paths:
        paths = read_paths(path)
        if not paths or any(entry["slack"] is None or not entry["nets"] for entry in paths):
            print(f"eco paths: {path} holds no path with its nets and slack")
            errors += 1
            continue
        worst = min(paths, key=lambda entry: entry["slack"])
        crossing = [entry for entry in paths if entry["nets"] & touched]
        print(f"eco paths: {path.name}: worst {worst['slack']:.1f} ps from {worst['start']} to {worst['end']}, "
              f"{len(crossing)} of {len(paths)} reported paths through a touched net")
        for entry in crossing:
            print(f"    {entry['slack']:.1f} ps, {entry['start']} to {entry['end']}, "
                  f"through {', '.join(sorted(entry['nets'] & touched))}")
    sys.exit(2 if errors else 0)


if __name__ == "__main__":
    main()
