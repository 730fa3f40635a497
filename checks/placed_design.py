"""Reading a placed design and measuring it, for the floorplan checks."""

import os
import re
import sys
import tempfile

import openroad

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

DEFAULT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_64x64.lef",
    "fakeram7_256x32.lef",
]

# Cell families by master name
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
REPEATER = re.compile(r"^(BUFx|HB\dxp|INVx|INVxp|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")

PARTITION = "brc_lane"


class CheckError(Exception):
    """The input can't be read or judged, which fails the check."""


def lef_files(extra, kit=True):
    return [os.path.join(KIT_LEF, name) for name in DEFAULT_LEFS if kit] + list(extra or [])


def load(def_path, lefs):
    for path in [def_path] + lefs:
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            raise CheckError(f"cannot read {path}")

    # The readers only warn about much of what they skip, so their log is captured and read.
    capture = tempfile.TemporaryFile(mode="w+")
    sys.stdout.flush()
    saved = os.dup(1)
    os.dup2(capture.fileno(), 1)
    try:
        tech = openroad.Tech()
        for path in lefs:
            tech.readLef(path)
        design = openroad.Design(tech)
        design.readDef(def_path)
        block = design.getBlock()
    except RuntimeError as error:
        block = None
        capture.write(f"[ERROR] {error}\n")
    finally:
        sys.stdout.flush()
        os.dup2(saved, 1)
        os.close(saved)
    capture.seek(0)
    problems = [line.strip() for line in capture if line.startswith(("[WARNING", "[ERROR"))]
    if problems:
        raise CheckError(f"the LEF and DEF readers reported {len(problems)} problems, first: {problems[0]}")
    if block is None:
        raise CheckError(f"no design was read from {def_path}")
    if not list(block.getInsts()):
        raise CheckError(f"{def_path} holds no instances")
    return tech, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def square_microns(block, value):
    units = block.getDbUnitsPerMicron()
    return value / (units * units)


# Rectangles are (x0, y0, x1, y1) tuples in database units

def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def area(rect):
    return max(0, rect[2] - rect[0]) * max(0, rect[3] - rect[1])


def grow(rect, left, bottom, right, top):
    return (rect[0] - left, rect[1] - bottom, rect[2] + right, rect[3] + top)


def clip(rect, frame):
    return (max(rect[0], frame[0]), max(rect[1], frame[1]), min(rect[2], frame[2]), min(rect[3], frame[3]))


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def union_area(rects):
    rects = [r for r in rects if area(r) > 0]
    edges = sorted({x for r in rects for x in (r[0], r[2])})
    total = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0
        reach = None
        for low, high in spans:
            if reach is None or low > reach:
                covered += high - low
                reach = high
            elif high > reach:
                covered += high - reach
                reach = high
        total += (right - left) * covered
    return total


def covered_area(frame, rects):
    """Area of frame that the union of rects covers."""
    return union_area([clip(r, frame) for r in rects])


# Instances

def is_physical_only(master):
    kind = master.getType()
    return kind in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or kind.startswith("ENDCAP") \
        or bool(PHYSICAL_ONLY.match(master.getName()))


def is_logic_cell(master):
    return master.isCore() and not is_physical_only(master)


def logic_cells(block):
    return [inst for inst in block.getInsts() if is_logic_cell(inst.getMaster())]


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def partitions(block):
    return [inst for inst in macros(block) if inst.getMaster().getName() == PARTITION]


def hard_placement_blockages(block):
    return [box(blockage.getBBox()) for blockage in block.getBlockages()
            if not blockage.isSoft() and blockage.getMaxDensity() == 0]


def halo_of(block, inst, default_um):
    """Halo of a macro as (left, bottom, right, top): the DEF's own if it has one, else the default."""
    halo = inst.getHalo()
    if halo is not None:
        return box(halo), True
    width = int(round(default_um * block.getDbUnitsPerMicron()))
    return (width, width, width, width), False


def notch(block):
    """The hard placement blockage that holds the southeast corner of the die, if any."""
    die = box(block.getDieArea())
    corner = [r for r in hard_placement_blockages(block) if r[2] >= die[2] and r[1] <= die[1]]
    if not corner:
        return None
    return max(corner, key=area)


# Utilization

def lane_utilization(block):
    cells = logic_cells(block)
    flops = [inst for inst in cells if FLOP.match(inst.getMaster().getName())]
    scan = [inst for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())]
    cell_area = sum(inst.getMaster().getArea() for inst in cells)
    core_area = area(box(block.getCoreArea()))
    if core_area == 0:
        raise CheckError("the design has no core area (no rows)")
    return {
        "cells": len(cells),
        "flops": len(flops),
        "scan_flops": len(scan),
        "cell_area_um2": square_microns(block, cell_area),
        "scan_flop_area_um2": square_microns(block, sum(inst.getMaster().getArea() for inst in scan)),
        "core_area_um2": square_microns(block, core_area),
        "utilization_pct": 100.0 * cell_area / core_area,
    }


def top_utilization(block, halo_um):
    """The top's own cells over the part of the L's core that the top keeps for itself.

    The L's core is taken as the rows, which also follow a rectilinear core. The top keeps
    them less the hard placement blockages, each macro with its halo, and the lane array
    (lanes, halos and the channels between them) as the bounding box of the lanes grown
    by their halo.
    """
    core = box(block.getCoreArea())
    rows = [box(row.getBBox()) for row in block.getRows()]
    if not rows:
        raise CheckError("the design has no rows")
    lanes = partitions(block)
    if not lanes:
        raise CheckError(f"no instance of {PARTITION} in the top's DEF")

    kept_out = list(hard_placement_blockages(block))
    for inst in macros(block):
        if inst.getMaster().getName() == PARTITION:
            continue
        halo, _ = halo_of(block, inst, halo_um)
        kept_out.append(grow(box(inst.getBBox()), *halo))
    array = (min(box(i.getBBox())[0] for i in lanes), min(box(i.getBBox())[1] for i in lanes),
             max(box(i.getBBox())[2] for i in lanes), max(box(i.getBBox())[3] for i in lanes))
    lane_halo, _ = halo_of(block, lanes[0], halo_um)
    kept_out.append(grow(array, *lane_halo))

    placeable = 0
    for row in rows:
        placeable += area(row) - covered_area(row, [rect for rect in kept_out if overlaps(rect, row)])
    if placeable <= 0:
        raise CheckError("the top keeps no placeable area for itself")
    cells = logic_cells(block)
    cell_area = sum(inst.getMaster().getArea() for inst in cells)
    flops = [inst for inst in cells if FLOP.match(inst.getMaster().getName())]
    scan = [inst for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())]
    return {
        "cells": len(cells),
        "flops": len(flops),
        "scan_flops": len(scan),
        "cell_area_um2": square_microns(block, cell_area),
        "core_area_um2": square_microns(block, area(core)),
        "placeable_area_um2": square_microns(block, placeable),
        "utilization_pct": 100.0 * cell_area / placeable,
    }


LIMITS = {"lane": 58.0, "top": 52.0}


def utilization_verdict(block, level, halo_um, tolerance):
    """Returns the failures and one line of figures."""
    if level == "lane":
        figures = lane_utilization(block)
        text = (f"cell area {figures['cell_area_um2']:.1f} um2 "
                f"(scan flops {figures['scan_flop_area_um2']:.1f} um2) "
                f"over core area {figures['core_area_um2']:.1f} um2")
    else:
        figures = top_utilization(block, halo_um)
        text = (f"own cell area {figures['cell_area_um2']:.1f} um2 "
                f"over placeable area {figures['placeable_area_um2']:.1f} um2 "
                f"(core {figures['core_area_um2']:.1f} um2)")
    limit = LIMITS[level]
    value = figures["utilization_pct"]
    text += f" = {value:.2f}% against {limit:.0f}% (+{tolerance:g})"
    text += f"; {figures['flops']} flops, {figures['scan_flops']} of them scan"
    failures = []
    if value > limit + tolerance:
        failures.append(f"{value:.2f}% is over {limit:.0f}% by more than {tolerance:g} points")
    if figures["scan_flops"] < figures["flops"]:
        # The plan counts the area of the scan netlist, so a design placed before the swap is not judged.
        failures.append(f"not every flop is a scan flop ({figures['flops'] - figures['scan_flops']} are not)")
    return failures, text
