import argparse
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
SOURCE_DEPTH = 8

LEVELS = {
    "dbc_part": {"signal_layer": 6, "supply_layer": 6, "chains": 4},
    "dbc_top": {"signal_layer": 7, "supply_layer": 9, "chains": 36},
}

TOP_WEST = re.compile(r"^(s_axi_.*|tck|tms|tdi|tdo|trst_n|scan_.*|test_mode|rst_n|axi_clk_out)$")
FRONT_END = re.compile(r"^fe([0-7])_")
LATCH = re.compile(r"^DHL|^DLL")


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
    results.report(level, "signal pin layers", not high,
                   f"{len(high)} above M{limit}" + (f" ({listed(high)})" if high else ""))
    # The partition's grid must reach the top through its own pins, while the top is fed from the bumps.
    needed = {"POWER", "GROUND"} if level == "dbc_part" else set()
    results.report(level, "supply pins", not supply_high and needed <= supplies,
                   f"{', '.join(sorted(supplies)).lower() or 'none'} on M{supply_limit} or below, "
                   f"{len(supply_high)} without shapes or above" + (f" ({listed(supply_high)})" if supply_high else ""))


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


def chain_source(net, depth=0, latches=0):
    """Walk back from a scan input to what feeds it: a scan flop, a scan_in port, a partition's scan_out, a tie
    cell or nothing. Buffers, inverters, lockup latches and the test_mode gate are passed through."""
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
        return chain_source(inst.findITerm("D").getNet(), depth + 1, latches + 1)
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
    """Each chain from its scan_out back to its scan_in, with its flop count, or the reason it stops."""
    chains = {}
    visited = set()
    outputs = sorted((term for term in block.getBTerms() if term.getName().startswith("scan_out")),
                     key=lambda term: bit(term.getName()) or 0)
    for term in outputs:
        index = bit(term.getName())
        flops = 0
        crossings = 0
        end_latches = None
        problem = None
        source = chain_source(term.getNet())
        while problem is None:
            kind, item, latches = source
            if end_latches is None:
                end_latches = latches
            if kind == "flop":
                if item.getName() in visited:
                    problem = f"loops or merges at {item.getName()}"
                    break
                visited.add(item.getName())
                flops += 1
                source = chain_source(item.findITerm("SI").getNet())
            elif kind == "block":
                inst, pin = item
                part_index = bit(pin)
                length = part_lengths.get(part_index) if part_lengths else None
                if not pin.startswith("scan_out") or length is None:
                    problem = f"enters {inst.getName()}/{pin} with no partition chain length"
                    break
                flops += length
                crossings += 1
                source = chain_source(inst.findITerm(f"scan_in[{part_index}]").getNet())
            elif kind == "port":
                if item != f"scan_in[{index}]":
                    problem = f"starts at {item}"
                break
            else:
                problem = f"stops at {kind} {item}"
        chains[index] = {"flops": flops, "crossings": crossings, "latches": end_latches, "problem": problem}
    return chains, visited


def check_chains(results, level, geometry, demand, part_lengths=None):
    block = geometry.block
    registers = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and is_register(inst.getMaster())]
    scan = [inst for inst in registers if is_scan_flop(inst.getMaster())]
    plain = [inst.getName() for inst in registers if not is_scan_flop(inst.getMaster())]
    if level == "dbc_top":
        plain = [name for name in plain if not name.startswith("u_tap/") and not name.startswith("u_tap\\/")]
    results.report(level, "registers outside scan", not plain,
                   f"{len(plain)} of {len(registers)}" + (f" ({listed(plain)})" if plain else "") + " (target 0)")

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
                   f"{len(chains) - len(broken)} complete of {len(chains)} (target {expected})"
                   + (f", {listed(broken, 3)}" if broken else ""))
    if broken:
        return None

    outside = len(scan) - len(visited)
    results.report(level, "scan flops in chains", outside == 0,
                   f"{len(visited)} of {len(scan)} (target all)")

    groups = {}
    for index, chain in chains.items():
        groups.setdefault("partition" if chain["crossings"] else level, []).append(index)
    for group, members in sorted(groups.items()):
        lengths = [chains[index]["flops"] for index in members]
        longest = max(lengths)
        shortest = min(lengths)
        spread = (longest - shortest) / longest if longest else 1.0
        results.report(level, "chain balance", spread <= CHAIN_SPREAD,
                       f"{len(members)} {group} chains of {shortest} to {longest} flops, "
                       f"{100 * spread:.1f} % below the longest (target at most {100 * CHAIN_SPREAD:.0f})")
        results.report(level, "chain length", longest <= CHAIN_FLOPS,
                       f"{group} longest {longest} flops (target at most {CHAIN_FLOPS})")

    if level == "dbc_part":
        bare = [f"scan_out[{index}]" for index, chain in chains.items() if not chain["latches"]]
        results.report(level, "lockup at chain end", not bare,
                       f"{len(chains) - len(bare)} of {len(chains)} chains end in a latch"
                       + (f" ({listed(bare)})" if bare else ""))
    return {index: chain["flops"] for index, chain in chains.items()}


# LEVELS
def check_level(results, path, expected, demand_chains, part_lengths=None):
    block = load(path)
    name = block.getName() if block else None
    results.report(expected, "database", name == expected,
                   f"{path}: " + (f"block {name}" if block else "missing or empty") + f" (target {expected})")
    if name != expected:
        return None
    geometry = Geometry(block)
    check_outline(results, expected, geometry)
    if expected == "dbc_part":
        check_utilization(results, expected, geometry)
        check_part_macros(results, expected, geometry)
        parts = {}
    else:
        parts = check_top_partitions(results, expected, geometry)
    check_pins(results, expected, geometry, parts)
    check_routing(results, expected, geometry)
    return check_chains(results, expected, geometry, demand_chains, part_lengths)


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed levels.")
    parser.add_argument("part", help="placed partition database")
    parser.add_argument("--top", help="placed top database")
    parser.add_argument("--chains", action="store_true", help="fail when the chains are not yet stitched")
    args = parser.parse_args()

    results = Results()
    part_lengths = check_level(results, args.part, "dbc_part", args.chains)
    if args.top:
        check_level(results, args.top, "dbc_top", args.chains, part_lengths)

    total = results.passed + results.failed
    print(f"floorplan check: {results.passed} of {total} passed, {results.failed} failed")
    sys.exit(1 if results.failed or not total else 0)


main()
