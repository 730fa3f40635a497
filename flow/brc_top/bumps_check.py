"""Compares the sign-off's supply feed points with those of the floorplan's bumps."""

import argparse
import sys
import tomllib
from pathlib import Path


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bumps", required=True, type=Path, help="feed points written with the floorplan")
    parser.add_argument("--config", required=True, type=Path, help="sign-off configuration")
    return parser.parse_args()


def main():
    args = arguments()
    with args.bumps.open("rb") as stream:
        generated = tomllib.load(stream).get("sources")
    with args.config.open("rb") as stream:
        committed = tomllib.load(stream).get("power", {}).get("sources")
    if not generated:
        sys.exit(f"bumps: {args.bumps} holds no sources")
    if not committed:
        sys.exit(f"bumps: {args.config} holds no [power] sources")

    faults = []
    for net in sorted(set(generated) | set(committed)):
        points = [tuple(point) for point in generated.get(net, [])]
        written = [tuple(point) for point in committed.get(net, [])]
        if points != written:
            missing = sorted(set(points) - set(written))
            extra = sorted(set(written) - set(points))
            faults.append(f"{net}: {len(points)} points from the floorplan, {len(written)} committed, "
                          f"{len(missing)} missing such as {missing[:2]}, {len(extra)} not from the floorplan such as {extra[:2]}")
    if faults:
        sys.exit("bumps: the committed feed points differ from the floorplan's\n" + "\n".join(faults))
    count = sum(len(points) for points in generated.values())
    print(f"bumps: {count} feed points on {len(generated)} nets, as the floorplan gives them")


if __name__ == "__main__":
    main()
