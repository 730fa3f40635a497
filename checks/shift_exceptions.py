#!/usr/bin/env python3
"""Proof that the lane's crossing exceptions are false in shift mode.

The FIFO's hold false paths (and any multicycle path) join two clocks in the
functional mode, but in shift mode both ends run on scan_clk. There scan_en
is held at 1, so a path that ends on the D pin of a scan flop whose SE
follows scan_en is never captured. For every such exception in the given
constraints, this check finds each endpoint in the routed netlist and
requires a scan flop whose SE is driven from the scan_en port through
buffers and an even number of inverters. The scan shift check shows the same
flops shifting with random data on their D pins.

Exit 0 pass, 1 fail, 2 could not read."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gate_netlist
from gate_netlist import NetlistError

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUFx|HB\dxp)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINVDCx)")
EXCEPTION = re.compile(r"^\s*(set_false_path\s+-hold|set_multicycle_path)\b(?P<rest>.*)$")
TO_PINS = re.compile(r"-to\s+\[get_pins\s+(\{[^}]*\}|\S+?)\]")


class CheckError(Exception):
    """The constraints or the netlist can't be judged, which fails the check."""


def exceptions(path):
    """(line number, pin patterns) of each exception that names its endpoints."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    found = []
    for number, line in enumerate(lines, 1):
        match = EXCEPTION.match(line)
        if not match:
            continue
        target = TO_PINS.search(match.group("rest"))
        if target is None:
            if "-to" in match.group("rest"):
                raise CheckError(f"{path}:{number}: cannot read the endpoints of: {line.strip()}")
            continue
        found.append((number, target.group(1).strip("{}").split()))
    return found


def canonical(module):
    """Each bit's representative under the module's assignments."""
    parent = {}

    def find(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    for left, right in module.aliases:
        parent[find(left)] = find(right)
    return find


def drivers(module, find):
    """The instance and input pin behind each net that a repeater drives."""
    driven = {}
    for instance in module.instances:
        if BUFFER.match(instance.master) or INVERTER.match(instance.master):
            output = instance.pins.get("Y", [])
            source = instance.pins.get("A", [])
            if len(output) == 1 and len(source) == 1:
                driven[find(output[0])] = (instance, find(source[0]))
    return driven


def follows(bit, enable, ports, driven, find):
    """Whether a net carries the enable port, and how it gets there."""
    inversions = 0
    seen = set()
    bit = find(bit)
    while bit not in seen:
        seen.add(bit)
        if bit == find(enable):
            return inversions % 2 == 0, f"{inversions} inversions from {enable}"
        if bit in ports:
            return False, f"driven from port {bit}"
        if bit not in driven:
            return False, f"net {bit} is driven by no buffer or inverter"
        instance, bit = driven[bit]
        if INVERTER.match(instance.master):
            inversions += 1
    return False, "a loop of repeaters"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True, help="constraints that hold the exceptions")
    parser.add_argument("--netlist", required=True, nargs="+", help="routed gate netlist")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--enable", default="scan_en", help="scan enable port")
    args = parser.parse_args()

    try:
        found = exceptions(args.sdc)
        modules = gate_netlist.read(args.netlist)
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in {', '.join(args.netlist)}")
        module = modules[args.top]
        if args.enable not in module.ports:
            raise CheckError(f"{args.top} has no port {args.enable}")
    except (CheckError, NetlistError) as error:
        print(f"shift exceptions: ERROR {error}")
        return 2
    if not found:
        print(f"shift exceptions: ERROR no hold false path or multicycle path names its endpoints in {args.sdc}")
        return 2

    find = canonical(module)
    driven = drivers(module, find)
    ports = {find(bit) for bit in module.port_bits()}
    by_name = {instance.name: instance for instance in module.instances}
    failures = []
    endpoints = 0
    for number, patterns in found:
        for pattern in patterns:
            if "/" not in pattern:
                failures.append(f"line {number}: {pattern} names no pin")
                continue
            cells, pin = pattern.rsplit("/", 1)
            matched = [name for name in by_name if fnmatch.fnmatchcase(name, cells)]
            if not matched:
                failures.append(f"line {number}: {pattern} matches no instance")
                continue
            for name in matched:
                instance = by_name[name]
                endpoints += 1
                if not SCAN_FLOP.match(instance.master):
                    failures.append(f"line {number}: {name} is a {instance.master}, not a scan flop")
                    continue
                if pin != "D":
                    failures.append(f"line {number}: {name}/{pin} is not the data pin")
                    continue
                enable = instance.pins.get("SE", [])
                if len(enable) != 1:
                    failures.append(f"line {number}: {name} has no SE connection")
                    continue
                good, how = follows(enable[0], args.enable, ports, driven, find)
                if not good:
                    failures.append(f"line {number}: SE of {name} does not follow {args.enable}: {how}")

    for failure in failures[:20]:
        print(f"shift exceptions: {failure}")
    if failures:
        print(f"shift exceptions: FAIL, {len(failures)} of {endpoints} endpoints")
        return 1
    print(f"shift exceptions: PASS, {endpoints} endpoints of {len(found)} exceptions are scan flops "
          f"whose SE follows {args.enable}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
