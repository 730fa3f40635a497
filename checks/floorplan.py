"""Floorplan and scan rules of a placed lane or top, and the routing layers of the flow's settings."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb

import placed_design
from placed_design import CheckError, box, microns, overlaps

LEVELS = {
    "lane": {
        "top_layer": "M5",
        "pin_sides": [("adc_", "west"), ("smp_", "east"), ("coef_", "east"), ("trim_", "east"),
                      ("ctl_", "east"), ("sts_", "east"), ("core_", "north"), ("scan_", "north")],
        "chains": 8,
        "chain_clocks": {7: "adc_clk"},
        "default_clock": "core_clk",
    },
    "top": {
        "top_layer": "M7",
        "pin_sides": [("adc_", "west"), ("out_", "east"), ("cfg_", "north"), ("core_", "north"),
                      ("scan_", "north")],
        "chains": 72,
        "lane_chains": 64,
    },
}

MAX_CHAIN_FLOPS = 1000
MAX_CHANNEL_UM = 12.0
NOTCH_SHARE = (0.15, 0.35)
EDGE_TOLERANCE_UM = 0.01
ASYNC_INPUT = re.compile(r"rst_n")
CLOCK_PIN = re.compile(r"clk$", re.IGNORECASE)
TIE_CELL = re.compile(r"^TIE(HI|LO)x")
SHOWN = 5


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


# Utilization

def check_utilization(block, args):
    if args.level == "top" and args.halo is None:
        raise CheckError("the top needs --halo")
    if args.start_def:
        # The plan's figure is the starting one, and repair adds cells after the floorplan.
        _, block = placed_design.load(args.start_def, placed_design.lef_files(args.lef, kit=not args.no_kit_lef))
    failures, text = placed_design.utilization_verdict(block, args.level, args.halo, args.tolerance)
    return failures, f"{text}, from {args.start_def or args.def_path}"


# Keep-outs

def halo_strips(inst_box, halo):
    left, bottom, right, top = halo
    x0, y0, x1, y1 = inst_box
    return {
        "west": (x0 - left, y0 - bottom, x0, y1 + top),
        "east": (x1, y0 - bottom, x1 + right, y1 + top),
        "south": (x0, y0 - bottom, x1, y0),
        "north": (x0, y1, x1, y1 + top),
    }


def check_keep_outs(block, tech, args):
    failures = []
    notes = []
    core = box(block.getCoreArea())
    hard = placed_design.hard_placement_blockages(block)
    rows = [box(row.getBBox()) for row in block.getRows()]
    cells = [(inst, box(inst.getBBox())) for inst in block.getInsts() if inst.getMaster().isCore()]
    blocks = placed_design.macros(block)

    if args.level == "top":
        notch_failures, notch_note = check_notch(block, tech)
        failures += notch_failures
        notes.append(notch_note)
        channel_failures, channel_note = check_channels(block)
        failures += channel_failures
        notes.append(channel_note)

    if blocks and args.halo is None:
        raise CheckError("macros are present, so --halo must give the required halo")
    for inst in blocks:
        inst_box = box(inst.getBBox())
        halo, own = placed_design.halo_of(block, inst, args.halo or 0.0)
        required = int(round(args.halo * block.getDbUnitsPerMicron()))
        if min(halo) < required:
            failures.append(f"{inst.getName()}: halo {microns(block, min(halo)):.2f} um, under {args.halo:g} um")
            continue
        others = [box(other.getBBox()) for other in blocks if other != inst]
        for side, strip in halo_strips(inst_box, halo).items():
            strip = placed_design.clip(strip, core)
            if placed_design.area(strip) == 0:
                continue
            if not own:
                row_parts = [placed_design.clip(row, strip) for row in rows if overlaps(row, strip)]
                open_area = placed_design.union_area(row_parts) - placed_design.union_area(
                    [placed_design.clip(r, p) for p in row_parts for r in hard + others if overlaps(r, p)])
                if open_area > 0:
                    failures.append(f"{inst.getName()}: rows reach into its {side} halo "
                                    f"({placed_design.square_microns(block, open_area):.2f} um2)")
            intruders = [cell.getName() for cell, cell_box in cells if overlaps(cell_box, strip)]
            if intruders:
                failures.append(f"{inst.getName()}: cells in its {side} halo: {len(intruders)}, "
                                f"such as {intruders[0]}")
    notes.insert(0, f"{len(blocks)} macros and lanes with halos" if blocks else "no macros in this level")

    return failures, ", ".join(notes)


def check_notch(block, tech):
    die = box(block.getDieArea())
    notch = placed_design.notch(block)
    if notch is None:
        return ["no hard placement blockage holds the southeast corner"], "no notch"
    failures = []
    share = placed_design.area(notch) / placed_design.area(die)
    if not NOTCH_SHARE[0] <= share <= NOTCH_SHARE[1]:
        failures.append(f"the notch is {100 * share:.0f}% of the die, not about a quarter")

    obstructions = {}
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        obstructions.setdefault(shape.getTechLayer().getName(), []).append(box(shape))
    layers = [layer.getName() for layer in tech.getTech().getLayers()
              if layer.getType() == "ROUTING" and re.fullmatch(r"M\d+", layer.getName())]
    for name in layers:
        covered = placed_design.covered_area(notch, obstructions.get(name, []))
        if covered < placed_design.area(notch):
            failures.append(f"no routing blockage covers the notch on {name}")

    inside = [inst.getName() for inst in block.getInsts() if overlaps(box(inst.getBBox()), notch)]
    if inside:
        failures.append(f"instances in the notch: {len(inside)}, such as {inside[0]}")
    width = microns(block, notch[2] - notch[0])
    height = microns(block, notch[3] - notch[1])
    text = f"notch {width:.1f} x {height:.1f} um ({100 * share:.0f}% of the die)"
    return failures, f"{text} blocked on {layers[0]} to {layers[-1]}"


def check_channels(block):
    lanes = [(inst.getName(), box(inst.getBBox())) for inst in placed_design.partitions(block)]
    if not lanes:
        return [f"no instance of {placed_design.PARTITION}"], "no lanes"
    widest = 0
    failures = []
    for name, lane in lanes:
        east = [(other[0] - lane[2], other_name) for other_name, other in lanes
                if other[0] >= lane[2] and min(other[3], lane[3]) > max(other[1], lane[1])]
        north = [(other[1] - lane[3], other_name) for other_name, other in lanes
                 if other[1] >= lane[3] and min(other[2], lane[2]) > max(other[0], lane[0])]
        for gap, neighbour in ([min(east)] if east else []) + ([min(north)] if north else []):
            widest = max(widest, gap)
            if microns(block, gap) > MAX_CHANNEL_UM:
                failures.append(f"the channel between {name} and {neighbour} is {microns(block, gap):.2f} um wide, "
                                f"over {MAX_CHANNEL_UM:g} um")
    return failures, f"lane channels at most {microns(block, widest):.2f} um"


# Pin sides

def sides_touched(shape, die, tolerance):
    sides = set()
    if shape[0] <= die[0] + tolerance:
        sides.add("west")
    if shape[2] >= die[2] - tolerance:
        sides.add("east")
    if shape[1] <= die[1] + tolerance:
        sides.add("south")
    if shape[3] >= die[3] - tolerance:
        sides.add("north")
    return sides


def check_pin_sides(block, args):
    rules = LEVELS[args.level]["pin_sides"]
    die = box(block.getDieArea())
    tolerance = int(round(EDGE_TOLERANCE_UM * block.getDbUnitsPerMicron()))
    notch = placed_design.notch(block) if args.level == "top" else None
    failures = []
    lane_shapes = {}
    pins = signal_bterms(block)
    for bterm in pins:
        name = bterm.getName()
        wanted = next((side for prefix, side in rules if name.startswith(prefix)), None)
        if wanted is None:
            failures.append(f"{name}: no edge is given for this port")
            continue
        shapes = [box(shape) for pin in bterm.getBPins() for shape in pin.getBoxes()]
        placed = [pin.getPlacementStatus() for pin in bterm.getBPins()]
        if not shapes or any(status in ("NONE", "UNPLACED") for status in placed):
            failures.append(f"{name}: not placed")
            continue
        for shape in shapes:
            touched = sides_touched(shape, die, tolerance)
            if touched != {wanted}:
                failures.append(f"{name}: on {' and '.join(sorted(touched)) or 'no edge'}, not {wanted}")
                break
            near = placed_design.grow(shape, tolerance, tolerance, tolerance, tolerance)
            if notch is not None and overlaps(near, notch):
                failures.append(f"{name}: on the notch's edge")
                break
        match = re.match(r"adc_(?:clk|rst_n|data)(\d+)", name)
        if args.level == "top" and match:
            lane_shapes.setdefault(int(match.group(1)), []).extend(shapes)

    if args.level == "top":
        order = sorted(lane_shapes)
        if order != list(range(8)):
            failures.append(f"ADC ports found for lanes {order}, not 0 to 7")
        for upper, lower in zip(order, order[1:]):
            if min(shape[1] for shape in lane_shapes[upper]) <= max(shape[3] for shape in lane_shapes[lower]):
                failures.append(f"ADC ports of lane {upper} are not all north of lane {lower}'s")
    return failures, f"{len(pins)} signal ports"


# Macro orientation

def pin_edge(pin_box, inst_box):
    """The outward normal of the macro edge nearest to a pin."""
    distances = {
        (-1, 0): pin_box[0] - inst_box[0],
        (1, 0): inst_box[2] - pin_box[2],
        (0, -1): pin_box[1] - inst_box[1],
        (0, 1): inst_box[3] - pin_box[3],
    }
    return min(distances, key=distances.get)


def centre(shape):
    return ((shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2)


def check_macro_orientation(block):
    """A net faces its logic when the centre of its other pins lies beyond the macro edge of its pin.

    A lane's buses are buffered in the channels beside it, so its nets do not show which way it
    faces. Its ADC pins must lie on its west edge instead, towards the ADC ports."""
    blocks = placed_design.macros(block)
    if not blocks:
        return [], "no macros in this level"
    failures = []
    lowest = None
    lanes = 0
    for inst in blocks:
        inst_box = box(inst.getBBox())
        label = f"{inst.getName()} ({inst.getMaster().getName()}, {inst.getOrient()})"
        if inst.getMaster().getName() == placed_design.PARTITION:
            lanes += 1
            edges = [pin_edge(box(iterm.getBBox()), inst_box) for iterm in inst.getITerms()
                     if iterm.getMTerm().getName().startswith("adc_")]
            if not edges:
                failures.append(f"{label}: no ADC pin to judge by")
            elif any(edge != (-1, 0) for edge in edges):
                failures.append(f"{label}: {sum(edge != (-1, 0) for edge in edges)} of {len(edges)} ADC pins "
                                "are not on its west edge")
            continue
        seen = set()
        facing = 0
        counted = 0
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND") or CLOCK_PIN.search(iterm.getMTerm().getName()):
                continue
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            points = [centre(box(other.getBBox())) for other in net.getITerms() if other.getInst() != inst]
            points += [centre(box(bterm.getBBox())) for bterm in net.getBTerms()]
            if not points:
                continue
            pin_box = box(iterm.getBBox())
            normal = pin_edge(pin_box, inst_box)
            pin_x, pin_y = centre(pin_box)
            far_x = sum(point[0] for point in points) / len(points)
            far_y = sum(point[1] for point in points) / len(points)
            counted += 1
            if (far_x - pin_x) * normal[0] + (far_y - pin_y) * normal[1] > 0:
                facing += 1
        if counted == 0:
            failures.append(f"{label}: no connected signal net to judge by")
            continue
        if 2 * facing <= counted:
            failures.append(f"{label}: only {facing} of {counted} nets lie beyond their pin edge")
        if lowest is None or facing / counted < lowest[0] / lowest[1]:
            lowest = (facing, counted, inst.getName())
    text = f"{len(blocks) - lanes} macros and {lanes} lanes"
    if lowest:
        text += f", fewest nets beyond their pin edge {lowest[0]} of {lowest[1]} at {lowest[2]}"
    return failures, text


# Scan chains

class Netlist:
    def __init__(self, block):
        self.block = block
        self.drivers = {}
        self.roots = {}

    def driver(self, net):
        if net.getId() not in self.drivers:
            found = [("port", bterm) for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            found += [("pin", iterm) for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(found) > 1:
                raise CheckError(f"net {net.getName()} has {len(found)} drivers")
            self.drivers[net.getId()] = found[0] if found else None
        return self.drivers[net.getId()]

    def input_of(self, inst, name=None):
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and (name is None or iterm.getMTerm().getName() == name):
                return iterm
        return None

    def source(self, net, through_clock_gates=False):
        """The driver of a net, past buffers, inverters and, on clock nets, clock gates."""
        return self.source_and_inversions(net, through_clock_gates)[0]

    def source_and_inversions(self, net, through_clock_gates=False):
        inversions = 0
        for _ in range(1000):
            if net is None:
                return None, inversions
            found = self.driver(net)
            if found is None or found[0] == "port":
                return found, inversions
            inst = found[1].getInst()
            master = inst.getMaster().getName()
            if placed_design.REPEATER.match(master):
                inversions += "INV" in master
                net = self.input_of(inst).getNet()
            elif through_clock_gates and placed_design.CLOCK_GATE.match(master):
                net = self.input_of(inst, "CLK").getNet()
            else:
                return found, inversions
        raise CheckError(f"a loop of buffers behind net {net.getName()}")

    def clock_root(self, flop):
        if flop.getId() not in self.roots:
            clock = flop.findITerm("CLK")
            found = self.source(clock.getNet() if clock else None, through_clock_gates=True)
            self.roots[flop.getId()] = label(found)
        return self.roots[flop.getId()]

    def first_stage(self, flop):
        """A synchronizer's first stage takes its data, through a few gates at most, from
        another clock's flop or from an asynchronous input."""
        data = flop.findITerm("D")
        frontier = [self.driver(data.getNet())] if data and data.getNet() else []
        visited = set()
        for _ in range(8):
            following = []
            for item in frontier:
                if item is None or (item[0], item[1].getId()) in visited:
                    continue
                visited.add((item[0], item[1].getId()))
                if item[0] == "port":
                    if ASYNC_INPUT.search(item[1].getName()):
                        return True
                    continue
                inst = item[1].getInst()
                if is_flop(inst):
                    if self.clock_root(inst) != self.clock_root(flop):
                        return True
                    continue
                if inst.getMaster().isBlock():
                    continue
                following += [self.driver(iterm.getNet()) for iterm in inst.getITerms()
                              if iterm.isInputSignal() and iterm.getNet() is not None]
            frontier = following
        return False


def label(found):
    if found is None:
        return "nothing"
    if found[0] == "port":
        return found[1].getName()
    return f"{found[1].getInst().getName()}/{found[1].getMTerm().getName()}"


def is_flop(inst):
    return bool(placed_design.FLOP.match(inst.getMaster().getName()))


def is_spare(inst):
    """A spare flop for metal-only changes has every input on a tie cell and its output on no load.
    It stays off the chains until an ECO wires it in."""
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if iterm.isInputSignal():
            drivers = [other for other in net.getITerms() if other.isOutputSignal()] if net else []
            if len(drivers) != 1 or not TIE_CELL.match(drivers[0].getInst().getMaster().getName()):
                return False
        elif iterm.isOutputSignal() and net is not None:
            if len(net.getITerms()) > 1 or list(net.getBTerms()):
                return False
    return True


def bus_bits(block, name):
    bits = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", bterm.getName())
        if match:
            bits[int(match.group(1))] = bterm
    return bits


def trace_chain(netlist, index, scan_in, scan_out, level):
    """Walks chain index from its scan_out port back to its scan_in port."""
    flops = []
    visited = set()
    found = netlist.source(scan_out.getNet())
    for _ in range(MAX_CHAIN_FLOPS * 4):
        if found is None:
            raise CheckError(f"chain {index}: an undriven net after {len(flops)} flops")
        if found[0] == "port":
            if found[1].getName() != scan_in.getName():
                raise CheckError(f"chain {index} starts at port {found[1].getName()}")
            flops.reverse()
            return {"flops": flops, "lane": None}
        iterm = found[1]
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if placed_design.SCAN_FLOP.match(master):
            if inst.getId() in visited:
                raise CheckError(f"chain {index} loops at {inst.getName()}")
            visited.add(inst.getId())
            flops.append(inst)
            scan = inst.findITerm("SI")
            found = netlist.source(scan.getNet() if scan else None)
        elif level == "top" and master == placed_design.PARTITION and not flops:
            pin = re.fullmatch(r"scan_out\[(\d+)\]", iterm.getMTerm().getName())
            if pin is None:
                raise CheckError(f"chain {index} leaves {inst.getName()} at {iterm.getMTerm().getName()}")
            entry = inst.findITerm(f"scan_in[{pin.group(1)}]")
            start = netlist.source(entry.getNet() if entry else None)
            if start is None or start[0] != "port" or start[1].getName() != scan_in.getName():
                raise CheckError(f"chain {index}: {inst.getName()}/scan_in[{pin.group(1)}] is fed from {label(start)}")
            lane = re.search(r"(\d+)$", inst.getName())
            return {"flops": [], "lane": (int(lane.group(1)) if lane else None, int(pin.group(1)))}
        else:
            raise CheckError(f"chain {index} passes through {inst.getName()} ({master})")
    raise CheckError(f"chain {index} is longer than it can be")


def chain_place(lane):
    return "the top's own flops" if lane is None else f"chain {lane[1]} of lane {lane[0]}"


def check_scan_chains(block, args):
    rules = LEVELS[args.level]
    netlist = Netlist(block)
    scan_in = bus_bits(block, "scan_in")
    scan_out = bus_bits(block, "scan_out")
    if sorted(scan_in) != sorted(scan_out) or sorted(scan_in) != list(range(rules["chains"])):
        raise CheckError(f"scan ports {len(scan_in)} in and {len(scan_out)} out, not {rules['chains']} of each")

    failures = []
    owner = {}
    lengths = []
    clocks = {}
    for index in sorted(scan_in):
        try:
            chain = trace_chain(netlist, index, scan_in[index], scan_out[index], args.level)
        except CheckError as error:
            failures.append(str(error))
            continue
        if args.level == "top":
            wanted = divmod(index, 8) if index < rules["lane_chains"] else None
            if chain["lane"] != wanted:
                failures.append(f"chain {index} runs through {chain_place(chain['lane'])}, not {chain_place(wanted)}")
            if chain["lane"] is not None:
                continue
        flops = chain["flops"]
        if not flops:
            failures.append(f"chain {index} holds no flops")
            continue
        lengths.append(len(flops))
        if len(flops) > MAX_CHAIN_FLOPS:
            failures.append(f"chain {index} holds {len(flops)} flops, over {MAX_CHAIN_FLOPS}")
        roots = sorted({netlist.clock_root(flop) for flop in flops})
        if len(roots) != 1:
            failures.append(f"chain {index} mixes clocks {', '.join(roots)}")
        wanted = rules.get("chain_clocks", {}).get(index, rules.get("default_clock"))
        if wanted and roots != [wanted]:
            failures.append(f"chain {index} is clocked from {', '.join(roots)}, not {wanted}")
        clocks[roots[0]] = clocks.get(roots[0], 0) + 1
        if netlist.first_stage(flops[-1]):
            failures.append(f"chain {index} ends on {flops[-1].getName()}, a synchronizer's first stage "
                            "or another flop that takes data from a different clock")
        for flop in flops:
            owner.setdefault(flop.getId(), []).append(index)

    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    spares = [flop for flop in flops if flop.getId() not in owner and is_spare(flop)]
    flops = [flop for flop in flops if flop not in spares]
    lost = [flop.getName() for flop in flops if flop.getId() not in owner]
    if lost:
        failures.append(f"flops on no chain: {len(lost)} of {len(flops)}, such as {lost[0]}")
    repeated = [flop.getName() for flop in flops if len(owner.get(flop.getId(), [])) > 1]
    if repeated:
        failures.append(f"flops on more than one chain: {len(repeated)}, such as {repeated[0]}")

    enable = None
    for bterm in block.getBTerms():
        if bterm.getName() == "scan_en":
            enable = bterm
    if enable is None:
        failures.append("no scan_en port")
    else:
        unreached = []
        for flop in flops:
            pin = flop.findITerm("SE")
            if pin is None:
                continue
            found, inversions = netlist.source_and_inversions(pin.getNet())
            if found is None or found[0] != "port" or found[1] != enable or inversions % 2:
                unreached.append(flop.getName())
        if unreached:
            failures.append(f"scan flops whose SE does not follow scan_en: {len(unreached)}, such as {unreached[0]}")

    text = f"{len(scan_in)} chains, {len(flops)} flops"
    if spares:
        text += f" and {len(spares)} spare flops off the chains"
    if lengths:
        text += f", longest {max(lengths)}"
    if clocks:
        text += ", clocks " + ", ".join(f"{root} x{count}" for root, count in sorted(clocks.items()))
    return failures, text


# Routing layers

def layer_level(tech, name):
    layer = tech.getTech().findLayer(name)
    if layer is None or layer.getType() != "ROUTING":
        raise CheckError(f"{name} is not a routing layer")
    return layer.getRoutingLevel()


DEFINITION = [
    re.compile(r"^\s*(?:export\s+)?(\w+)\s*[?:+]?=\s*(\S+)"),
    re.compile(r"^\s*set\s+(?:::)?env\((\w+)\)\s+(\S+)"),
    re.compile(r"^\s*set\s+(\w+)\s+(\S+)"),
]
REFERENCE = re.compile(r"\$(?:::env\((\w+)\)|\{(\w+)\}|\((\w+)\)|(\w+))")


def settings_lines(paths):
    """The settings files' lines with continuations joined, and the variables they define."""
    lines = []
    variables = {}
    for path in paths:
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            raise CheckError(f"cannot read {path}")
        with open(path) as handle:
            text = handle.read().splitlines()
        joined = []
        for number, line in enumerate(text, 1):
            if joined and joined[-1][1].endswith("\\"):
                joined[-1] = (joined[-1][0], joined[-1][1][:-1] + " " + line)
            else:
                joined.append((number, line))
        for number, line in joined:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            lines.append((f"{path}:{number}", line))
            for pattern in DEFINITION:
                match = pattern.match(line)
                if match:
                    variables[match.group(1)] = match.group(2).strip("\"{}")
                    break
    return lines, variables


def resolve(value, variables, where):
    for _ in range(10):
        match = REFERENCE.search(value)
        if match is None:
            return value
        name = next(group for group in match.groups() if group)
        if name not in variables:
            raise CheckError(f"{where}: {value} can't be resolved")
        value = value[:match.start()] + variables[name] + value[match.end():]
    raise CheckError(f"{where}: {value} can't be resolved")


def settings_layers(paths):
    """Every top routing layer that the settings set, as (place, what, layer).

    Pins are judged where the DEF puts them, since the settings may place them in a loop.
    """
    lines, variables = settings_lines(paths)
    found = []
    limits = 0
    for where, line in lines:
        if re.search(r"\bset_routing_layers\b", line):
            for option in ("-signal", "-clock"):
                match = re.search(option + r"\s+(\S+)", line)
                if match:
                    span = resolve(match.group(1).strip("{}\""), variables, where)
                    found.append((where, f"set_routing_layers {option}", span.split("-")[-1]))
                    limits += option == "-signal"
        for match in re.finditer(r"-(top_routing_layer|max_routing_layer)\s+(\S+)", line):
            found.append((where, match.group(1), resolve(match.group(2), variables, where)))
            limits += 1
        for pattern in DEFINITION[:2]:
            match = pattern.match(line)
            if match and match.group(1) == "MAX_ROUTING_LAYER":
                found.append((where, match.group(1), resolve(match.group(2).strip("\"{}"), variables, where)))
                limits += 1
    return found, limits


def check_routing_layers(block, tech, args):
    top_name = LEVELS[args.level]["top_layer"]
    top = layer_level(tech, top_name)
    failures = []

    for bterm in signal_bterms(block):
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top:
                    failures.append(f"port {bterm.getName()} is on {layer.getName()}")

    wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wires += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        highest = None
        while True:
            operation = decoder.next()
            if operation == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getTechVia() if operation == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                layer = via.getTopLayer()
            if layer is not None and layer.getType() == "ROUTING":
                if highest is None or layer.getRoutingLevel() > highest.getRoutingLevel():
                    highest = layer
        if highest is not None and highest.getRoutingLevel() > top:
            failures.append(f"net {net.getName()} is routed on {highest.getName()}")

    if not args.settings:
        raise CheckError("no flow settings were given (--settings)")
    found, limits = settings_layers(args.settings)
    for where, what, name in found:
        if layer_level(tech, name) > top:
            failures.append(f"{where}: {what} {name}")
    if limits == 0:
        failures.append("the flow's settings give no top routing layer for signals")
    return failures, f"limit {top_name}, {wires} routed nets, {len(found)} layer settings in {len(args.settings)} files"


def main():
    parser = argparse.ArgumentParser(prog="floorplan.py")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--start-def", help="the DEF that placement started from, for utilization")
    parser.add_argument("--lef", action="append", default=[], help="LEF read after the kit's")
    parser.add_argument("--no-kit-lef", action="store_true", help="read only the LEFs given")
    parser.add_argument("--settings", nargs="+", default=[], help="the flow's settings files")
    parser.add_argument("--halo", type=float, default=None, help="required macro halo in um")
    parser.add_argument("--tolerance", type=float, default=0.5, help="utilization points over the limit")
    args = parser.parse_args(sys.argv[1:])

    try:
        tech, block = placed_design.load(args.def_path, placed_design.lef_files(args.lef, kit=not args.no_kit_lef))
    except CheckError as error:
        print(f"floorplan: FAIL, {error}")
        sys.exit(2)
    print(f"floorplan {block.getName()} ({args.def_path})")

    rules = [
        ("utilization", lambda: check_utilization(block, args)),
        ("keep-outs", lambda: check_keep_outs(block, tech, args)),
        ("pin sides", lambda: check_pin_sides(block, args)),
        ("macro orientation", lambda: check_macro_orientation(block)),
        ("scan chains", lambda: check_scan_chains(block, args)),
        ("routing layers", lambda: check_routing_layers(block, tech, args)),
    ]
    failed = 0
    for name, rule in rules:
        try:
            failures, text = rule()
        except CheckError as error:
            failures, text = [str(error)], "could not be judged"
        except Exception as error:
            failures, text = [f"{type(error).__name__}: {error}"], "crashed"
        print(f"{name}: {'FAIL' if failures else 'PASS'}, {text}")
        for failure in failures[:SHOWN]:
            print(f"    {failure}")
        if len(failures) > SHOWN:
            print(f"    and {len(failures) - SHOWN} more")
        failed += bool(failures)
    print(f"floorplan: {'FAIL' if failed else 'PASS'}, {len(rules) - failed} of {len(rules)} rules met")
    sys.exit(1 if failed else 0)


main()
