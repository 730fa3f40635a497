"""Change list that puts one delay cell in front of the buffer of each named output port.

The cell is placed at the port's buffer, or with --near-driver at the cell that drives the
buffer's input, where the legalizer finds room away from the crowded rows at the pins.

With --input-buffer, each named input port whose net reaches logic beside its buffer gets that
logic moved behind the buffer, so that every load of the port sees the buffer.

The list is written from the routed netlist that the ECO stage starts from, and each change
begins with an expect statement, so that it stops on any other database.
"""

import argparse
import fnmatch
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def drivers(netlist):
    """Each net driven by a buffer's Y pin, with the buffer, its master and its A net."""
    found = {}
    for master, instance, pins in CELL.findall(netlist):
        if not master.startswith("BUF"):
            continue
        connections = dict(PIN.findall(pins))
        if "A" in connections and "Y" in connections:
            found[connections["Y"]] = (instance, master, connections["A"])
    return found


def net_drivers(netlist):
    """Each net driven by an output pin of a cell, with that cell."""
    found = {}
    for master, instance, pins in CELL.findall(netlist):
        for pin, net in PIN.findall(pins):
            if pin in ("Y", "Q", "QN", "CON", "SN"):
                found[net] = instance
    return found


def input_loads(netlist, port):
    """Each input pin on a port's net, as (instance, master, pin)."""
    loads = []
    for master, instance, pins in CELL.findall(netlist):
        for pin, net in PIN.findall(pins):
            if net == port and pin not in ("Y", "Q", "QN", "CON", "SN"):
                loads.append((instance, master, pin))
    return loads


def bit_names(netlist, direction):
    """The bit names of the ports of one direction."""
    names_found = set()
    for width, names in re.findall(rf"^\s*{direction}\s+(\[\d+:\d+\]\s*)?([^;]+);", netlist, re.M):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                names_found.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                names_found.add(name)
    return names_found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", action="append", required=True,
                        help="pattern of the output ports' bit names, such as cfg_out_data[*]")
    parser.add_argument("--near-driver", action="append", default=[],
                        help="pattern of ports whose cell is placed at the driver of the buffer's input")
    parser.add_argument("--cell", required=True, help="master of the delay cell")
    parser.add_argument("--prefix", default="eco_hold")
    parser.add_argument("--comment", action="append", default=[], help="comment line at the head of the list")
    parser.add_argument("--input-buffer", action="append", default=[],
                        help="pattern of input ports whose other loads are moved behind the port's buffer")
    parser.add_argument("--resize", action="append", default=[], metavar="INSTANCE=MASTER",
                        help="give a cell another master, ahead of the repair")
    parser.add_argument("--repair", metavar="CHECK:MODE:PS",
                        help="end the list with a setup or hold repair in MODE to PS of margin, after the delay cells")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as stream:
        netlist = stream.read()
    outputs = bit_names(netlist, "output")
    patterns = [pattern.replace("[", "[[]") for pattern in args.port]
    chosen = sorted((port for port in outputs if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)),
                    key=lambda port: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", port)])
    if not chosen:
        sys.exit(f"port hold: no output port matches {' '.join(args.port)}")

    by_net = drivers(netlist)
    driver_of = net_drivers(netlist)
    near_driver = [pattern.replace("[", "[[]") for pattern in args.near_driver]
    lines = ["# " + line if line else "#" for line in args.comment]
    lines += ["", "kind functional", ""]
    for port in chosen:
        if port not in by_net:
            sys.exit(f"port hold: no buffer drives {port}")
        buffer, master, net = by_net[port]
        near = buffer
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in near_driver):
            if net not in driver_of:
                sys.exit(f"port hold: no cell drives {net}, the input of {buffer}")
            near = driver_of[net]
            if near.startswith("\\"):
                sys.exit(f"port hold: {buffer}'s input is driven by {near}, whose escaped name a change list cannot hold")
        # The cell and its output net take different names, since a SPEF's name map holds both
        name = args.prefix + "_" + re.sub(r"\W+", "_", port).strip("_")
        net_name = name + "_net"
        lines += [
            f"# {port}",
            f"expect {buffer} A {net}",
            f"add {name} {args.cell} near {near}",
            f"net {net_name}",
            f"disconnect {buffer} A",
            f"connect {name} A {net}",
            f"connect {name} Y {net_name}",
            f"connect {buffer} A {net_name}",
            "",
        ]
    inputs = bit_names(netlist, "input")
    input_patterns = [pattern.replace("[", "[[]") for pattern in args.input_buffer]
    if input_patterns and not any(fnmatch.fnmatchcase(port, pattern) for port in inputs for pattern in input_patterns):
        sys.exit(f"port hold: no input port matches {' '.join(args.input_buffer)}")
    moved = 0
    for port in sorted(port for port in inputs if any(fnmatch.fnmatchcase(port, pattern) for pattern in input_patterns)):
        # A bus bit's net is written escaped in the netlist
        net = port if "[" not in port else "\\" + port
        loads = input_loads(netlist, net)
        buffers = [load for load in loads if load[1].startswith("BUF") and load[2] == "A"]
        others = [load for load in loads if load not in buffers]
        if not others:
            continue
        if len(buffers) != 1:
            sys.exit(f"port hold: {port} reaches logic and {len(buffers)} buffers, not one")
        buffer = buffers[0][0]
        buffered = next((connections["Y"] for master, instance, pins in CELL.findall(netlist)
                         if instance == buffer for connections in [dict(PIN.findall(pins))]), None)
        if buffered is None:
            sys.exit(f"port hold: the buffer {buffer} of {port} drives no net")
        lines.append(f"# {port}: loads behind its buffer {buffer}")
        for instance, master, pin in others:
            if instance.startswith("\\"):
                sys.exit(f"port hold: {port} reaches {instance}, whose escaped name a change list cannot hold")
            lines += [f"expect {instance} {pin} {net}", f"disconnect {instance} {pin}", f"connect {instance} {pin} {buffered}"]
            moved += 1
        lines.append("")
    if args.input_buffer:
        print(f"port hold: {moved} input loads moved behind their port's buffer")
    for change in args.resize:
        instance, _, master = change.partition("=")
        found = next((cell_master for cell_master, cell, pins in CELL.findall(netlist) if cell == instance), None)
        if not master or found is None:
            sys.exit(f"port hold: --resize takes INSTANCE=MASTER of a cell in the netlist, not {change}")
        lines += [f"# {instance}: {found} to {master}", f"resize {instance} {master}", ""]
    if args.repair:
        check, mode, margin = (args.repair.split(":") + ["", ""])[:3]
        if check not in ("setup", "hold") or mode not in ("func", "shift") or not margin.replace(".", "", 1).isdigit():
            sys.exit(f"port hold: --repair takes CHECK:MODE:PS, such as setup:func:2, not {args.repair}")
        lines += [f"repair {check} {mode} margin {margin}", ""]
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"port hold: {len(chosen)} ports, {args.output}")


if __name__ == "__main__":
    main()
