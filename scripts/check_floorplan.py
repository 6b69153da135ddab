import argparse
import json
import os
import re
import sys

import odb

ROW = 0.27                     # a gap narrower than one row holds no cell, so it counts as flush
KEEP_OUT = 1.08                # four rows clear of every macro side that faces the core
PART_UTILIZATION = 54.0
# Rounding the core to row pairs and tracks moves the figure by under a point. The rest of the band is room for the
# buffers and upsizing of timing repair, beyond which the outline must be derived again.
UTILIZATION_TOLERANCE = 3.0    # percentage points
PART_ASPECT = (1.0, 1.2)
TOP_ASPECT = 2.0
TOP_ASPECT_TOLERANCE = 0.01
CHANNEL = 12.0
CHAIN_SPREAD = 0.05
CHAIN_FLOPS = 2500
OWN_CHAINS = 4
SOURCE_DEPTH = 32               # cells passed on one scan connection: hold repair put 12 on a top chain head
CLOCK_DEPTH = 40               # buffers, inverters and gates between a clock root and a register

LEVELS = {
    "dbc_part": {"signal_layer": 6, "supply_layer": 6, "chains": 4, "end_lockup": True},
    "dbc_top": {"signal_layer": 7, "supply_layer": 9, "chains": 36, "end_lockup": False},
}

# Data from these ports, or from registers on these clocks, reaches a level only through a synchronizer.
ASYNCHRONOUS = {"dbc_part": set(), "dbc_top": {"rst_n", "s_axi_aresetn", "trst_n", "tck"}}
OWN_KEYS = ("chain", "scan_in", "scan_out", "length", "order", "lockups")
THROUGH_KEYS = ("chain", "scan_in", "scan_out", "length", "through")

TOP_WEST = re.compile(r"^(s_axi_.*|tck|tms|tdi|tdo|trst_n|scan_.*|test_mode|rst_n|axi_clk_out)$")
FRONT_END = re.compile(r"^fe([0-7])_")
LATCH = re.compile(r"^DHL|^DLL")
SPARE = "spare_"               # spare cells, outside the chains unless an ECO made them scan registers
# The clock generator registers end a top chain behind a latch on their own branch.
GENERATORS = {"u_clock_reset/axi_div_q_reg", "u_clock_reset/axi_out_q_reg"}
LOW_LATCH = "DLL"              # open while its clock is low


class Results:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def report(self, level, name, passed, figure):
        if passed:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'}  {level:<9} {name:<22} {figure}", flush=True)

    def note(self, level, name, figure):
        print(f"----  {level:<9} {name:<22} {figure}", flush=True)


def load(path):
    if not os.path.isfile(path):
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    return chip.getBlock() if chip else None


def listed(names, limit=4):
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


# GEOMETRY
class Geometry:
    def __init__(self, block):
        self.block = block
        self.units = block.getDbUnitsPerMicron()
        self.die = block.getDieArea()
        self.core = block.getCoreArea()

    def um(self, value):
        return value / self.units

    def box(self, rect):
        return tuple(self.um(value) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def pin_side(self, inst):
        """The side of the instance nearest to the centre of its signal pins."""
        boxes = [term.getBBox() for term in inst.getITerms()
                 if term.getSigType() not in ("POWER", "GROUND") and term.getMTerm().getMPins()]
        if not boxes:
            return None
        x = sum(self.um(b.xMin() + b.xMax()) / 2 for b in boxes) / len(boxes)
        y = sum(self.um(b.yMin() + b.yMax()) / 2 for b in boxes) / len(boxes)
        west, south, east, north = self.box(inst.getBBox())
        distances = {"west": x - west, "east": east - x, "south": y - south, "north": north - y}
        return min(distances, key=distances.get)

    def edge_gaps(self, rect):
        """Distance from each side of a box to the same side of the core."""
        west, south, east, north = self.box(rect)
        core_west, core_south, core_east, core_north = self.box(self.core)
        return {"west": west - core_west, "south": south - core_south,
                "east": core_east - east, "north": core_north - north}

    def row_clearance(self, inst):
        """Smallest distance from the instance to any row, measured as the larger of the x and y gaps."""
        west, south, east, north = self.box(inst.getBBox())
        clearance = None
        for row in self.block.getRows():
            row_west, row_south, row_east, row_north = self.box(row.getBBox())
            gap = max(row_west - east, west - row_east, row_south - north, south - row_north)
            clearance = gap if clearance is None else min(clearance, gap)
        return clearance

    def port_side(self, term):
        """The die edge that every shape of the port touches, or None."""
        sides = set()
        west, south, east, north = self.box(self.die)
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                x0, y0, x1, y1 = self.box(shape)
                touching = [side for side, hit in (("west", x0 <= west), ("east", x1 >= east),
                                                   ("south", y0 <= south), ("north", y1 >= north)) if hit]
                sides.add(touching[0] if len(touching) == 1 else None)
        return sides.pop() if len(sides) == 1 else None

    def port_centre(self, term):
        shapes = [self.box(shape) for pin in term.getBPins() for shape in pin.getBoxes()]
        return (sum((s[0] + s[2]) / 2 for s in shapes) / len(shapes),
                sum((s[1] + s[3]) / 2 for s in shapes) / len(shapes))


def facing_core(geometry, inst, side):
    """True when a macro's pins on that side look into the core rather than onto its nearest edge."""
    west, south, east, north = geometry.box(inst.getBBox())
    core_west, core_south, core_east, core_north = geometry.box(geometry.core)
    towards = {"west": (west + east) / 2 - (core_west + core_east) / 2,
               "east": (core_west + core_east) / 2 - (west + east) / 2,
               "south": (south + north) / 2 - (core_south + core_north) / 2,
               "north": (core_south + core_north) / 2 - (south + north) / 2}
    return towards[side] > 0


# OUTLINE AND UTILIZATION
def check_outline(results, level, geometry):
    width = geometry.um(geometry.die.dx())
    height = geometry.um(geometry.die.dy())
    aspect = width / height if height else 0.0
    if level == "dbc_part":
        low, high = PART_ASPECT
        results.report(level, "outline aspect", low <= aspect <= high,
                       f"{width:.3f} x {height:.3f} um, {aspect:.3f} (target {low} to {high})")
        return
    results.report(level, "outline aspect", abs(aspect / TOP_ASPECT - 1) <= TOP_ASPECT_TOLERANCE,
                   f"{width:.3f} x {height:.3f} um, {aspect:.3f} (target {TOP_ASPECT} within 1%)")


def check_utilization(results, level, geometry):
    core_area = geometry.um(geometry.core.dx()) * geometry.um(geometry.core.dy())
    used = sum(geometry.um(inst.getMaster().getWidth()) * geometry.um(inst.getMaster().getHeight())
               for inst in geometry.block.getInsts())
    utilization = 100 * used / core_area if core_area else 0.0
    results.report(level, "utilization", abs(utilization - PART_UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"{utilization:.1f} % of {core_area:.0f} um2 "
                   f"(target {PART_UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f})")


# PARTITION MACROS
def orientation_figure(inst, side):
    return f"{inst.getOrient()}, pins {side}"


def check_part_macros(results, level, geometry):
    macros = [inst for inst in geometry.block.getInsts() if inst.getMaster().isBlock()]
    fifo = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64"),
                  key=lambda inst: -inst.getBBox().yMax())
    log = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_64x64"]
    others = [inst.getMaster().getName() for inst in macros if inst not in fifo and inst not in log]
    results.report(level, "macro count", len(fifo) == 2 and len(log) == 1 and not others,
                   f"{len(fifo)} x 128x64, {len(log)} x 64x64, {len(others)} other (target 2, 1, 0)")

    unplaced = [inst.getName() for inst in macros if not inst.isPlaced()]
    results.report(level, "macros placed", not unplaced and bool(macros),
                   f"{len(macros) - len(unplaced)} of {len(macros)} placed")

    # Record FIFO column
    for number, inst in enumerate(fifo[:2]):
        side = geometry.pin_side(inst)
        upright = inst.getOrient() in ("R0", "MX", "MY", "R180")
        results.report(level, "fifo orientation", upright and side == "west",
                       f"{inst.getName()} {orientation_figure(inst, side)} (target pins west)")
        gaps = geometry.edge_gaps(inst.getBBox())
        if number == 0:
            north_gap = gaps["north"]
            label = "north core edge"
        else:
            north_gap = geometry.um(fifo[0].getBBox().yMin() - inst.getBBox().yMax())
            label = "macro above"
        results.report(level, "fifo position", 0 <= gaps["east"] < ROW and 0 <= north_gap < ROW,
                       f"{inst.getName()} {gaps['east']:.3f} um from east core edge, "
                       f"{north_gap:.3f} um below {label} (target under {ROW})")

    # Violation log
    for inst in log[:1]:
        side = geometry.pin_side(inst)
        gaps = geometry.edge_gaps(inst.getBBox())
        flush = [edge for edge, gap in gaps.items() if 0 <= gap < ROW]
        upright = inst.getOrient() in ("R0", "MX", "MY", "R180")
        inward = side is not None and side not in flush and facing_core(geometry, inst, side)
        results.report(level, "log orientation", upright and inward,
                       f"{inst.getName()} {orientation_figure(inst, side)} (target pins facing the logic)")
        results.report(level, "log position", bool(flush),
                       f"{inst.getName()} flush with {' and '.join(flush) or 'no'} core edge, "
                       f"nearest {min(gaps.values()):.3f} um (target under {ROW})")
        if fifo:
            column_west = min(geometry.um(f.getBBox().xMin()) for f in fifo)
            column_east = max(geometry.um(f.getBBox().xMax()) for f in fifo)
            west, south, east, north = geometry.box(inst.getBBox())
            distance = max(column_west - east, west - column_east)
            results.report(level, "log apart from fifo", distance > 0,
                           f"{distance:.3f} um from the FIFO column (target not in its column)")

    check_keep_outs(results, level, geometry, macros)


def check_keep_outs(results, level, geometry, macros):
    for inst in macros:
        clearance = geometry.row_clearance(inst)
        results.report(level, "keep-out", clearance is not None and clearance >= KEEP_OUT - 1e-6,
                       f"{inst.getName()} nearest row {clearance if clearance is None else f'{clearance:.3f}'} um "
                       f"(target at least {KEEP_OUT})")

    # Cells inside a keep-out
    # Global placement leaves cells off the site grid, and some buffers from its timing repair sit in the band
    # that the cut rows keep free. Until the cells are legal only an overlap with a macro itself is counted.
    legal = off_grid_cells(geometry) == 0
    margin = int(round(KEEP_OUT * geometry.units)) - 1 if legal else 0
    areas = []
    for inst in macros:
        box = inst.getBBox()
        areas.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    inside = []
    for inst in geometry.block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in areas:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                inside.append(inst.getName())
                break
    name = "cells in keep-outs" if legal else "cells on macros"
    stage = "legal placement" if legal else "cells not yet legal"
    results.report(level, name, not inside,
                   f"{len(inside)}" + (f" ({listed(inside)})" if inside else "") + f", {stage} (target 0)")


def off_grid_cells(geometry):
    """Placed cells whose origin is not on a site of a row."""
    rows = {}
    for row in geometry.block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getSite().getWidth()))
    count = 0
    for inst in geometry.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        if not any(start <= x and x + master.getWidth() <= stop and (x - start) % site == 0
                   for start, stop, site in rows.get(y, ())):
            count += 1
    return count


# TOP PARTITIONS
def check_top_partitions(results, level, geometry):
    macros = [inst for inst in geometry.block.getInsts() if inst.getMaster().isBlock()]
    parts = {inst.getName(): inst for inst in macros if inst.getMaster().getName() == "dbc_part"}
    expected = [f"u_part{index}" for index in range(8)]
    others = [inst.getName() for inst in macros if inst.getMaster().getName() != "dbc_part"]
    results.report(level, "partition count", sorted(parts) == expected and not others,
                   f"{len(parts)} dbc_part, {len(others)} other blocks (target u_part0 to u_part7, no other)")
    if sorted(parts) != expected:
        return parts

    unplaced = [name for name, inst in parts.items() if not inst.isPlaced()]
    results.report(level, "partitions placed", not unplaced, f"{8 - len(unplaced)} of 8 placed")

    # Rows, columns and mirroring
    centre_y = geometry.um(geometry.die.yMin() + geometry.die.yMax()) / 2
    for index in range(8):
        inst = parts[f"u_part{index}"]
        north = index >= 4
        west, south, east, north_edge = geometry.box(inst.getBBox())
        in_row = south > centre_y if north else north_edge < centre_y
        orient = inst.getOrient()
        results.report(level, "partition orientation", orient == ("MX" if north else "R0") and in_row,
                       f"u_part{index} {orient} in the {'north' if south > centre_y else 'south'} row "
                       f"(target {'MX, north' if north else 'R0, south'})")
    for column in range(4):
        south_x = parts[f"u_part{column}"].getBBox().xMin()
        north_x = parts[f"u_part{column + 4}"].getBBox().xMin()
        if column:
            west = parts[f"u_part{column - 1}"].getBBox().xMax()
            channel = geometry.um(south_x - west)
            results.report(level, "column channel", 0 < channel <= CHANNEL and south_x == north_x,
                           f"column {column - 1} to {column}: {channel:.3f} um, north offset "
                           f"{geometry.um(north_x - south_x):.3f} um (target at most {CHANNEL}, aligned)")

    check_keep_outs(results, level, geometry, list(parts.values()))
    return parts


# PINS
def expected_side(level, name):
    """The die edge a port belongs on, and the partition it must stand over, if any."""
    if level == "dbc_part":
        return ("south" if name.startswith("fe_") else "north"), None
    front_end = FRONT_END.match(name)
    if front_end:
        return ("north" if int(front_end.group(1)) >= 4 else "south"), f"u_part{front_end.group(1)}"
    if name.startswith("trace_"):
        return "east", None
    if TOP_WEST.match(name):
        return "west", None
    if name == "clk":
        return "south", None
    return None, None


def check_pins(results, level, geometry, parts):
    limit = LEVELS[level]["signal_layer"]
    supply_limit = LEVELS[level]["supply_layer"]
    wrong = {}
    counts = {}
    no_rule = []
    no_pin = []
    off_partition = []
    high = []
    supply_high = []
    supplies = set()
    for term in geometry.block.getBTerms():
        name = term.getName()
        layers = [shape.getTechLayer() for pin in term.getBPins() for shape in pin.getBoxes()]
        if term.getSigType() in ("POWER", "GROUND"):
            if not layers or any(layer.getRoutingLevel() > supply_limit for layer in layers):
                supply_high.append(name)
            else:
                supplies.add(term.getSigType())
            continue
        if not layers:
            no_pin.append(name)
            continue
        if any(layer.getRoutingLevel() == 0 or layer.getRoutingLevel() > limit for layer in layers):
            high.append(name)
        side, partition = expected_side(level, name)
        if side is None:
            no_rule.append(name)
            continue
        actual = geometry.port_side(term)
        counts[side] = counts.get(side, 0) + 1
        if actual != side:
            wrong.setdefault(side, []).append(f"{name} on {actual or 'no edge'}")
        elif partition and partition in parts:
            x, y = geometry.port_centre(term)
            west, south, east, north = geometry.box(parts[partition].getBBox())
            if not west <= x <= east:
                off_partition.append(name)

    for side in ("north", "south", "east", "west"):
        if side not in counts:
            continue
        misplaced = wrong.get(side, [])
        results.report(level, f"pins {side}", not misplaced,
                       f"{counts[side] - len(misplaced)} of {counts[side]} on the {side} edge"
                       + (f", wrong: {listed(misplaced)}" if misplaced else ""))
    results.report(level, "pins without shapes", not no_pin, f"{len(no_pin)}" + (f" ({listed(no_pin)})" if no_pin else ""))
    results.report(level, "pins without a side", not no_rule,
                   f"{len(no_rule)}" + (f" ({listed(no_rule)})" if no_rule else "") + " (target 0)")
    if level == "dbc_top":
        results.report(level, "fe pins over partition", not off_partition,
                       f"{len(off_partition)} outside their partition's span"
                       + (f" ({listed(off_partition)})" if off_partition else "") + " (target 0)")
        check_clock_pin(results, level, geometry, parts)
    results.report(level, "signal pin layers", not high,
                   f"{len(high)} above M{limit}" + (f" ({listed(high)})" if high else ""))
    # The partition's grid must reach the top through its own pins, while the top is fed from the bumps.
    needed = {"POWER", "GROUND"} if level == "dbc_part" else set()
    results.report(level, "supply pins", not supply_high and needed <= supplies,
                   f"{', '.join(sorted(supplies)).lower() or 'none'} on M{supply_limit} or below, "
                   f"{len(supply_high)} without shapes or above" + (f" ({listed(supply_high)})" if supply_high else ""))


def check_clock_pin(results, level, geometry, parts):
    term = geometry.block.findBTerm("clk")
    if term is None or not term.getBPins() or "u_part1" not in parts or "u_part2" not in parts:
        results.report(level, "clk pin in centre", False, "no clk pin shape or no middle partitions")
        return
    x, _ = geometry.port_centre(term)
    west = geometry.box(parts["u_part1"].getBBox())[2]
    east = geometry.box(parts["u_part2"].getBBox())[0]
    centre = geometry.um(geometry.die.xMin() + geometry.die.xMax()) / 2
    results.report(level, "clk pin in centre", west <= x <= east,
                   f"x {x:.3f} um, die centre {centre:.3f} um (target in the centre channel, {west:.3f} to "
                   f"{east:.3f} um)")


# ROUTING LAYERS
def check_routing(results, level, geometry):
    limit = LEVELS[level]["signal_layer"]
    block = geometry.block
    signal = block.getMaxRoutingLayer()
    clock = block.getMaxLayerForClock()
    settled = 0 < signal <= limit and 0 < clock <= limit
    results.report(level, "routing layer setting", settled,
                   f"signal M{signal}, clock M{clock} (target set, at most M{limit})" if signal > 0
                   else f"none recorded in the database (target set, at most M{limit})")

    above = set()
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                above.add(net.getName())
                break
    results.report(level, "signal wiring layers", not above,
                   f"{len(above)} of {wired} wired nets above M{limit}" + (f" ({listed(sorted(above))})" if above else ""))


# SCAN CHAINS
def is_scan_flop(master):
    return master.findMTerm("SI") is not None


def is_register(master):
    names = {term.getName() for term in master.getMTerms()}
    return "CLK" in names and ("Q" in names or "QN" in names) and not LATCH.match(master.getName())


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for term in net.getBTerms():
        if term.getIoType() in ("INPUT", "INOUT"):
            return term
    return None


def plain(name):
    return name.replace("\\", "")


def chain_source(net, depth=0, latches=()):
    """Walk back from a scan input to what feeds it: a scan flop, a scan_in port, a partition's scan_out, a tie
    cell or nothing. Buffers, inverters, lockup latches and the test_mode gate are passed through, and the latches
    passed are returned too."""
    if net is None:
        return ("none", None, latches)
    term = driver(net)
    if term is None:
        return ("none", net.getName(), latches)
    if isinstance(term, odb.dbBTerm):
        kind = "port" if term.getName().startswith("scan_in") else "other"
        return (kind, term.getName(), latches)
    inst = term.getInst()
    master = inst.getMaster()
    if master.isBlock():
        return ("block", (inst, term.getMTerm().getName()), latches)
    if is_scan_flop(master):
        return ("flop", inst, latches)
    if master.getType() in ("CORE_TIELOW", "CORE_TIEHIGH") or master.getName().startswith("TIE"):
        return ("tie", inst.getName(), latches)
    if depth >= SOURCE_DEPTH or is_register(master):
        return ("other", inst.getName(), latches)
    if LATCH.match(master.getName()):
        return chain_source(inst.findITerm("D").getNet(), depth + 1, latches + (inst,))
    found = []
    for pin in inst.getITerms():
        if pin.isInputSignal() and pin.getSigType() not in ("CLOCK", "POWER", "GROUND"):
            source = chain_source(pin.getNet(), depth + 1, latches)
            if source[0] in ("flop", "port", "block", "tie"):
                found.append(source)
    chained = [source for source in found if source[0] != "tie"]
    if len(chained) == 1:
        return chained[0]
    if len(chained) > 1:
        return ("ambiguous", inst.getName(), latches)
    if found:
        return found[0]
    return ("other", inst.getName(), latches)


def bit(name):
    found = re.search(r"\[([0-9]+)\]$", name)
    return int(found.group(1)) if found else None


def trace_chains(block, part_lengths):
    """Each chain from its scan_out back to its scan_in: its flops in shift order with the latches after each, the
    partition chain it passes through, its flop count, or the reason it stops."""
    chains = {}
    visited = set()
    outputs = sorted((term for term in block.getBTerms() if term.getName().startswith("scan_out")),
                     key=lambda term: bit(term.getName()) or 0)
    for term in outputs:
        index = bit(term.getName())
        order = []
        latches = []
        through = None
        flops = 0
        problem = None
        kind, item, passed = chain_source(term.getNet())
        while problem is None:
            if kind == "flop":
                if item.getName() in visited:
                    problem = f"loops or merges at {item.getName()}"
                    break
                visited.add(item.getName())
                order.append(item)
                latches.append(passed)
                flops += 1
                kind, item, passed = chain_source(item.findITerm("SI").getNet())
            elif kind == "block":
                inst, pin = item
                part_index = bit(pin)
                length = part_lengths.get(part_index) if part_lengths else None
                if not pin.startswith("scan_out") or length is None:
                    problem = f"enters {inst.getName()}/{pin} with no partition chain length"
                    break
                flops += length
                through = f"{inst.getName()} chain {part_index}"
                kind, item, passed = chain_source(inst.findITerm(f"scan_in[{part_index}]").getNet())
            elif kind == "port":
                if item != f"scan_in[{index}]":
                    problem = f"starts at {item}"
                break
            else:
                problem = f"stops at {kind} {item}"
        chains[index] = {"flops": flops, "order": order[::-1], "latches": latches[::-1], "through": through,
                         "problem": problem}
    return chains, visited


def check_chains(results, level, geometry, demand, part_lengths=None, eco=()):
    block = geometry.block
    registers = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and is_register(inst.getMaster())
                 and (not plain(inst.getName()).startswith(SPARE) or plain(inst.getName()) in eco)]
    scan = [inst for inst in registers if is_scan_flop(inst.getMaster())]
    plain_registers = [inst.getName() for inst in registers if not is_scan_flop(inst.getMaster())]
    if level == "dbc_top":
        plain_registers = [name for name in plain_registers if not plain(name).startswith("u_tap/")]
    results.report(level, "registers outside scan", not plain_registers,
                   f"{len(plain_registers)} of {len(registers)}"
                   + (f" ({listed(plain_registers)})" if plain_registers else "") + " (target 0)")

    tied = [inst.getName() for inst in scan if chain_source(inst.findITerm("SI").getNet())[0] == "tie"]
    if scan and len(tied) == len(scan):
        message = f"not yet stitched: the scan input of all {len(scan)} scan flops is tied"
        if demand:
            results.report(level, "scan chains", False, message)
        else:
            results.note(level, "scan chains", message + " (judged with --chains)")
        return None

    chains, visited = trace_chains(block, part_lengths)
    expected = LEVELS[level]["chains"]
    broken = [f"scan_out[{index}] {chain['problem']}" for index, chain in sorted(chains.items()) if chain["problem"]]
    results.report(level, "chain count", len(chains) == expected and not broken,
                   f"{len(chains) - len(broken)} complete of {len(chains)} in the netlist (target {expected})"
                   + (f", {listed(broken, 3)}" if broken else ""))
    if broken:
        return None

    # A spare flop stands in a chain only as a register that an ECO connected and the chain file names.
    stray = sorted(plain(name) for name in visited if plain(name).startswith(SPARE) and plain(name) not in eco)
    stitched = len(visited) - len(stray)
    results.report(level, "scan flops in chains", stitched == len(scan) and not stray,
                   f"{stitched} of {len(scan)} (target all)"
                   + (f", {len(eco)} of them ECO registers" if eco else "")
                   + (f", spare flops in a chain and not ECO registers: {len(stray)} ({listed(stray)})" if stray else ""))
    return chains


# CLOCK DOMAINS AND SYNCHRONIZERS
# Roots are kept by net, because a clock net has thousands of pins to search for its driver.
clock_roots = {}


def clock_domain(inst):
    """The net where the register's clock stops passing through buffers, inverters and clock gates: a clock port,
    or the output of a divider or clock mux. An inverted clock is a domain of its own."""
    start = inst.findITerm("CLK").getNet()
    if start is None:
        return None
    key = (start.getBlock().getName(), start.getName())
    if key in clock_roots:
        return clock_roots[key]
    net = start
    inverted = False
    for _ in range(CLOCK_DEPTH):
        term = driver(net)
        if term is None or isinstance(term, odb.dbBTerm):
            break
        source = term.getInst()
        master = source.getMaster().getName()
        if master.startswith("ICG"):
            net = source.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "HB")):
            net = source.findITerm("A").getNet()
        elif master.startswith("INV"):
            net = source.findITerm("A").getNet()
            inverted = not inverted
        else:
            break
        if net is None:
            return None
    clock_roots[key] = plain(net.getName()) + (" inverted" if inverted else "")
    return clock_roots[key]


def data_source(net):
    """The port or register output that drives a net through buffers and inverters, or None."""
    for _ in range(SOURCE_DEPTH):
        term = driver(net) if net is not None else None
        if term is None or isinstance(term, odb.dbBTerm):
            return term
        master = term.getInst().getMaster()
        if not master.getName().startswith(("BUF", "HB", "INV")):
            return term
        net = term.getInst().findITerm("A").getNet()
    return None


def synchronizers(level, block, domains):
    """First stages of synchronizers, found as scan flops whose data comes from an asynchronous port or a register
    on an asynchronous clock, each with the registers that take its output."""
    sources = ASYNCHRONOUS[level]
    first = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not is_scan_flop(master):
            continue
        term = data_source(inst.findITerm("D").getNet())
        if isinstance(term, odb.dbBTerm):
            if term.getName() in sources:
                first[inst.getName()] = inst
        elif term is not None and is_register(term.getInst().getMaster()):
            clock = domains.get(term.getInst().getName()) or clock_domain(term.getInst())
            if clock is not None and clock.split()[0] in sources:
                first[inst.getName()] = inst
    second = {name: set() for name in first}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not is_register(master):
            continue
        term = data_source(inst.findITerm("D").getNet()) if master.findMTerm("D") else None
        if term is not None and not isinstance(term, odb.dbBTerm) and term.getInst().getName() in first:
            second[term.getInst().getName()].add(inst.getName())
    return first, second


# CHAIN DEFINITIONS
def read_chain_file(path):
    """The chain definitions, or None and the reason they can't be used."""
    try:
        with open(path) as file:
            definitions = json.load(file)
        groups = [(definitions["chains"], OWN_KEYS), (definitions["partition_chains"], THROUGH_KEYS)]
        for chains, keys in groups:
            for chain in chains:
                absent = [key for key in keys if key not in chain]
                absent += [f"lockup {key}" for lockup in chain.get("lockups", []) for key in ("after", "to")
                           if key not in lockup]
                if absent:
                    return None, f"chain {chain.get('chain')} has no {', '.join(absent)}"
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        return None, f"unreadable ({type(error).__name__}: {error})"
    return definitions, None


def check_chain_file(results, level, geometry, traced, path, partition=None):
    """The chain definitions that the flow writes, held to the targets and to the netlist."""
    definitions, error = read_chain_file(path)
    design = definitions.get("design") if definitions else None
    results.report(level, "chain file", design == level,
                   f"{path}: " + (error or f"design {design}") + f" (target {level})")
    if design != level:
        return None
    own = {chain["chain"]: chain for chain in definitions["chains"]}
    through = {chain["chain"]: chain for chain in definitions["partition_chains"]}
    listed_count = len(definitions["chains"]) + len(definitions["partition_chains"])

    # Count and scan ports
    expected = LEVELS[level]["chains"]
    indices = sorted(own) + sorted(through)
    ports_right = all(chain["scan_in"] == f"scan_in[{index}]" and chain["scan_out"] == f"scan_out[{index}]"
                      for index, chain in list(own.items()) + list(through.items()))
    results.report(level, "chains in all",
                   len(own) == OWN_CHAINS and listed_count == expected and sorted(indices) == list(range(expected))
                   and ports_right,
                   f"{len(own)} own and {len(through)} through partitions, {len(set(indices))} scan port pairs "
                   f"(target {OWN_CHAINS} own, {expected} in all, ports 0 to {expected - 1} once each)")

    # Agreement with the netlist
    disagree = []
    for index in sorted(set(traced) | set(indices)):
        netlist = traced.get(index)
        if netlist is None or index not in own and index not in through:
            disagree.append(f"chain {index} only in the {'file' if netlist is None else 'netlist'}")
        elif index in own:
            chain = own[index]
            names = [plain(inst.getName()) for inst in netlist["order"]]
            if chain["length"] != len(chain["order"]) or chain["order"] != names or netlist["through"]:
                first = next((position for position, (one, other) in enumerate(zip(chain["order"], names))
                              if one != other), min(len(names), len(chain["order"])))
                disagree.append(f"chain {index} length {chain['length']} against {len(names)}, first difference "
                                f"at flop {first}")
        else:
            chain = through[index]
            inner = None
            if partition and netlist["through"]:
                inner = partition.get(int(netlist["through"].split()[-1]), {}).get("length")
            if chain["through"] != netlist["through"] or chain["length"] != netlist["flops"] \
                    or chain["length"] != inner:
                disagree.append(f"chain {index} through {chain['through']} of {chain['length']} against "
                                f"{netlist['through']} of {netlist['flops']}, partition file {inner}")
    results.report(level, "chain file vs netlist", not disagree,
                   f"{len(indices) - len(disagree)} of {len(indices)} chains as stitched"
                   + (f" ({listed(disagree, 2)})" if disagree else ""))

    # Lengths
    own_lengths = [chain["length"] for chain in own.values()]
    all_lengths = [chain["length"] for chain in list(own.values()) + list(through.values())]
    if own_lengths and all(isinstance(length, int) for length in all_lengths):
        longest = max(own_lengths)
        spread = (longest - min(own_lengths)) / longest if longest else 1.0
        results.report(level, "chain balance", spread <= CHAIN_SPREAD,
                       f"{len(own_lengths)} chains of {min(own_lengths)} to {longest} flops, {100 * spread:.1f} % "
                       f"below the longest (target at most {100 * CHAIN_SPREAD:.0f})")
        results.report(level, "chain length", max(all_lengths) <= CHAIN_FLOPS,
                       f"longest {max(all_lengths)} flops of {len(all_lengths)} chains (target at most {CHAIN_FLOPS})")
    else:
        results.report(level, "chain length", False, f"lengths {all_lengths} are not all counts of flops")

    # Lockup latches
    domains = {}
    for chain in traced.values():
        for inst in chain["order"]:
            domains[inst.getName()] = clock_domain(inst)
    if LEVELS[level]["end_lockup"]:
        bare = []
        for index, chain in sorted(own.items()):
            netlist = traced.get(index)
            in_netlist = bool(netlist and netlist["latches"] and netlist["latches"][-1])
            in_file = any(lockup["to"] == "scan_out" and lockup["after"] == chain["length"]
                          for lockup in chain["lockups"])
            if not (in_netlist and in_file):
                bare.append(f"scan_out[{index}]")
        results.report(level, "lockup at chain end", not bare,
                       f"{len(own) - len(bare)} of {len(own)} chains end in a latch, in the netlist and the file"
                       + (f", not {listed(bare)}" if bare else ""))

    changes = 0
    missing = []
    extra = []
    for index, chain in sorted(own.items()):
        netlist = traced.get(index)
        if netlist is None or netlist["through"]:
            continue
        order = netlist["order"]
        listed_after = {lockup["after"] for lockup in chain["lockups"]}
        for position in range(1, len(order)):
            change = domains[order[position].getName()] != domains[order[position - 1].getName()]
            changes += change
            in_netlist = bool(netlist["latches"][position - 1])
            if change and not (in_netlist and position in listed_after):
                missing.append(f"chain {index} at flop {position}")
            elif not change and (in_netlist or position in listed_after):
                extra.append(f"chain {index} at flop {position}")
        ends = {len(order)} if LEVELS[level]["end_lockup"] else set()
        generator_end = any(lockup["after"] == len(order) and lockup.get("reason") == "clock generator"
                            for lockup in chain["lockups"])
        if generator_end and order and plain(order[-1].getName()) in GENERATORS and netlist["latches"][-1]:
            ends.add(len(order))
        extra += [f"chain {index} after {after}" for after in sorted(listed_after - set(range(1, len(order))) - ends)]
    results.report(level, "lockups at crossings", not missing and not extra,
                   f"{changes} clock-domain changes, {len(missing)} without a lockup in the netlist and the file, "
                   f"{len(extra)} lockups where the clock does not change"
                   + (f" ({listed(missing + extra, 3)})" if missing or extra else ""))

    wrong = []
    count = 0
    for chain in traced.values():
        for inst, latches in zip(chain["order"], chain["latches"]):
            for latch in latches:
                count += 1
                if not latch.getMaster().getName().startswith(LOW_LATCH) or clock_domain(latch) != domains[inst.getName()]:
                    wrong.append(f"{plain(latch.getName())} ({latch.getMaster().getName()} on {clock_domain(latch)})")
    results.report(level, "lockup latches", not wrong,
                   f"{count} latches, {len(wrong)} not open in the low phase of the clock of the flop before them"
                   + (f" ({listed(wrong, 2)})" if wrong else ""))

    # Synchronizers
    first, second = synchronizers(level, geometry.block, domains)
    named = set(definitions.get("synchronizers") or [])
    found = {plain(name) for name in first}
    unlisted = sorted(found - named)
    ending = []
    apart = []
    for chain in traced.values():
        order = chain["order"]
        for position, inst in enumerate(order):
            if inst.getName() not in first and plain(inst.getName()) not in named:
                continue
            if position == len(order) - 1:
                ending.append(plain(inst.getName()))
            elif order[position + 1].getName() not in second.get(inst.getName(), ()):
                apart.append(plain(inst.getName()))
    results.report(level, "synchronizer stages", not unlisted and not ending and not apart,
                   f"{len(found | named)} first stages, {len(ending)} end a chain, {len(apart)} not followed by "
                   f"their second stage, {len(unlisted)} missing from the file"
                   + (f" ({listed(ending + apart + unlisted, 3)})" if ending or apart or unlisted else ""))
    return own


# ECO REGISTERS
def leaf_name(inst):
    net = inst.findITerm("CLK").getNet()
    return net.getName() if net is not None else None


def eco_registers(path):
    """Spare flops that a metal-only ECO made scan registers, by instance name, as the chain file lists them."""
    try:
        with open(path) as file:
            entries = json.load(file).get("eco_registers") or []
        return {entry["name"]: entry for entry in entries}
    except (OSError, ValueError, KeyError, TypeError, AttributeError):
        return {}


def check_eco_registers(results, level, geometry, traced, path):
    """Each ECO register is a spare scan flop that stands in the chain the file names, right after the named flop and
    on its clock leaf, and the spare flops left out of scan are counted without it."""
    definitions, _ = read_chain_file(path)
    if not definitions or "eco_registers" not in definitions:
        return
    entries = definitions["eco_registers"]
    wrong = []
    for entry in entries:
        name = entry.get("name", "")
        chain = traced.get(entry.get("chain"))
        order = [plain(inst.getName()) for inst in chain["order"]] if chain else []
        position = order.index(name) if name in order else None
        inst = geometry.block.findInst(name)
        if not name.startswith(SPARE) or inst is None or not is_scan_flop(inst.getMaster()):
            wrong.append(f"{name or 'no name'} is not a spare scan flop")
        elif position is None:
            wrong.append(f"{name} not in chain {entry.get('chain')}")
        elif not position or order[position - 1] != entry.get("after"):
            wrong.append(f"{name} after {order[position - 1] if position else 'scan_in'}, not {entry.get('after')}")
        elif leaf_name(inst) != leaf_name(chain["order"][position - 1]):
            wrong.append(f"{name} not on the clock leaf of {entry.get('after')}")
        elif not entry.get("register"):
            wrong.append(f"{name} names no register")
    spares = sum(1 for inst in geometry.block.getInsts() if plain(inst.getName()).startswith(SPARE)
                 and not inst.getMaster().isBlock() and is_register(inst.getMaster()))
    excluded = next((item.get("registers") for item in definitions.get("excluded") or []
                     if item.get("prefix") == SPARE), 0)
    left = spares - len(entries)
    if excluded != left:
        wrong.append(f"{excluded} spare flops excluded in the file, {left} left out in the database")
    held = ", ".join(f"{entry.get('register')} in {entry.get('name')}, chain {entry.get('chain')}" for entry in entries)
    results.report(level, "ECO registers", bool(entries) and not wrong,
                   f"{len(entries)} ({held or 'none'}), {left} spare flops left out of scan"
                   + (f", {listed(wrong, 2)}" if wrong else ""))


# LEAF ORDER
def check_leaf_order(results, level, traced, path):
    """Each chain's flops on one clock leaf net stand together: a chain leaves a leaf only once. A synchronizer's
    second stage follows its first on whatever leaf it is."""
    definitions, _ = read_chain_file(path)
    synchronizers = set(definitions.get("synchronizers") or [])
    runs = 0
    leaves = 0
    returns = []
    for index, chain in sorted(traced.items()):
        if chain["through"]:
            continue
        seen = set()
        current = None
        for position, inst in enumerate(chain["order"]):
            net = inst.findITerm("CLK").getNet()
            leaf = net.getName() if net is not None else None
            if position and plain(chain["order"][position - 1].getName()) in synchronizers:
                continue
            if leaf == current:
                continue
            runs += 1
            if leaf in seen:
                returns.append(f"chain {index} at flop {position} back on {leaf}")
            seen.add(leaf)
            current = leaf
        leaves += len(seen)
    results.report(level, "leaf order", runs > 0 and not returns,
                   f"{runs} runs on {leaves} leaf nets, {len(returns)} returns to a leaf already left (target 0)"
                   + (f" ({listed(returns, 2)})" if returns else ""))


# LEVELS
def check_level(results, path, expected, options, partition=None):
    block = load(path)
    name = block.getName() if block else None
    results.report(expected, "database", name == expected,
                   f"{path}: " + (f"block {name}" if block else "missing or empty") + f" (target {expected})")
    if name != expected:
        return None
    geometry = Geometry(block)
    if not options.chains_only and not (expected == "dbc_part" and options.partition_chains_only):
        check_outline(results, expected, geometry)
        if expected == "dbc_part":
            check_utilization(results, expected, geometry)
            check_part_macros(results, expected, geometry)
            parts = {}
        else:
            parts = check_top_partitions(results, expected, geometry)
        check_pins(results, expected, geometry, parts)
        check_routing(results, expected, geometry)

    chain_file = os.path.join(os.path.dirname(os.path.abspath(path)), options.chain_file)
    eco = eco_registers(chain_file)
    traced = check_chains(results, expected, geometry, options.chains or options.chains_only,
                          partition and partition["lengths"], eco)
    if traced is None:
        return None
    definitions = check_chain_file(results, expected, geometry, traced, chain_file,
                                   partition and partition["definitions"])
    if definitions is not None:
        check_eco_registers(results, expected, geometry, traced, chain_file)
    if options.leaf_order and definitions is not None:
        check_leaf_order(results, expected, traced, chain_file)
    return {"lengths": {index: chain["flops"] for index, chain in traced.items()}, "definitions": definitions}


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed levels.")
    parser.add_argument("part", help="placed partition database, with its chain file beside it")
    parser.add_argument("--top", help="placed top database, with its chain file beside it")
    parser.add_argument("--chains", action="store_true", help="fail when the chains are not yet stitched")
    parser.add_argument("--chain-file", default="scan_chains.json", help="chain file beside each database")
    parser.add_argument("--chains-only", action="store_true", help="the chains alone, on a database with the tree")
    parser.add_argument("--leaf-order", action="store_true", help="also hold each chain to its clock leaves")
    parser.add_argument("--partition-chains-only", action="store_true",
                        help="the partition's chains alone, so that a top can be checked whole beside a partition "
                             "that is already filled")
    args = parser.parse_args()

    results = Results()
    partition = check_level(results, args.part, "dbc_part", args)
    if args.top:
        check_level(results, args.top, "dbc_top", args, partition)

    total = results.passed + results.failed
    print(f"floorplan check: {results.passed} of {total} passed, {results.failed} failed")
    sys.exit(1 if results.failed or not total else 0)


main()
