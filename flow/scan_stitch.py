import glob
import json
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(__file__))
from session import Session

CHAINS = 4
MAX_FLOPS = 2500
SPREAD = 0.05                  # shortest chain at most this far below the longest
BIN = 5.0                      # um, for the density of the scan flops
LOCKUP_MASTER = "DLLx1_ASAP7_75t_R"  # open while its clock is low, so it passes the launch half a cycle late
GATE_MASTER = "AND2x2_ASAP7_75t_R"
SYNC_FIRST = re.compile(r"^(.*)/meta_reg$")

# Registers left out of scan, by name prefix, with the reason written to the chain file.
SPARE_REASON = "spare cells for metal-only changes, inputs tied and outputs open"
LEVELS = {
    "dbc_part": {"end_lockup": True, "excluded": {"spare_": SPARE_REASON}, "generators": []},
    "dbc_top": {
        "end_lockup": False,
        "excluded": {"u_tap/": "TAP controller and its data registers, which control the test",
                     "spare_": SPARE_REASON},
        "generators": ["u_clock_reset/axi_div_q_reg", "u_clock_reset/axi_out_q_reg"],
    },
}

# LEAF ORDER SETTINGS
HOP_PS_PER_UM = 0.2            # weight of a hop's length against its hold shortfall
IMPROVE_PASSES = 8

# The scan stage stitches by placement before the clock tree. The stitch stage takes the chains apart on the
# database with the tree and stitches them again by clock leaf, with the same lengths and scan ports.
STAGES = {
    "placement": {"input": "gpl.odb", "output": "scan.odb", "chains": "scan_chains_place"},
    "leaf": {"input": "tree.odb", "output": "stitch.odb", "chains": "scan_chains"},
}
build = os.environ["LEVEL_DIR"]
stage = STAGES[os.environ.get("SCAN_ORDER", "placement")]
by_leaf = stage is STAGES["leaf"]
session = Session()
session.run(f"read_db {build}/{stage['input']}")
block = session.block
db = session.db
units = block.getDbUnitsPerMicron()
level = LEVELS[block.getName()]


def plain(name):
    return name.replace("\\", "")


def microns(value):
    return value / units


def centre(inst):
    box = inst.getBBox()
    return microns(box.xMin() + box.xMax()) / 2, microns(box.yMin() + box.yMax()) / 2


def port_net(name):
    term = block.findBTerm(name)
    if term is None:
        raise RuntimeError(f"no port {name}")
    return term.getNet()


def driver(net):
    drivers = [term for term in net.getITerms() if term.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def origin(net):
    while net is not None and driver(net) is not None and driver(net).getInst().getMaster().getName().startswith("BUF"):
        net = driver(net).getInst().findITerm("A").getNet()
    return net


# CLOCK DOMAINS
# A register's domain is the net where its clock stops passing through clock gates, buffers and inverters: a clock
# port, or the output of a clock mux or divider.
roots = {}


def clock_root(net):
    start = net
    inverted = False
    while net.getName() not in roots:
        if any(term.getIoType() == "INPUT" for term in net.getBTerms()):
            break
        term = driver(net)
        if term is None:
            break
        inst = term.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "HB")):
            net = inst.findITerm("A").getNet()
        elif master.startswith("INV"):
            net = inst.findITerm("A").getNet()
            inverted = not inverted
        else:
            break
    if net.getName() in roots:
        name, more = roots[net.getName()]
        inverted ^= more
    else:
        name = plain(net.getName())
    roots[start.getName()] = (name, inverted)
    return name, inverted


# UNSTITCHING
# The stitch stage frees every scan input of the scan stage's chains, removes their lockup latches and the
# buffers that repair put on the scan connections alone, and keeps the port buffers of the scan inputs. The net
# behind each chain's port buffer is where the new chain starts.
instances = {plain(inst.getName()): inst for inst in block.getInsts()}
heads = {}
latch_outputs = []
placed_lengths = {}
generator_chain = None
if by_leaf:
    with open(f"{build}/{STAGES['placement']['chains']}.json") as file:
        placed = json.load(file)
    for chain in placed["chains"]:
        index = chain["chain"]
        placed_lengths[index] = chain["length"]
        if any(name in chain["order"] for name in level["generators"]):
            generator_chain = index
        net = instances[chain["order"][0]].findITerm("SI").getNet()
        while not net.getBTerms():
            term = driver(net)
            if term is None or not term.getInst().getMaster().getName().startswith(("BUF", "HB")):
                raise RuntimeError(f"chain {index} starts behind {net.getName()}, which no buffer drives")
            source = term.getInst().findITerm("A").getNet()
            if source.getBTerms():
                break
            net = source
        heads[index] = net
        for name in chain["order"]:
            instances[name].findITerm("SI").disconnect()
        instances[f"scan_out_gate{index}"].findITerm("A").disconnect()
        for lockup in chain["lockups"]:
            latch = instances[lockup["name"]]
            latch_outputs.append(latch.findITerm("Q").getNet())
            odb.dbInst.destroy(latch)
    if len(heads) != CHAINS or sorted(heads) != sorted(placed_lengths):
        raise RuntimeError(f"the scan stage's chain file lists chains {sorted(placed_lengths)}")

    kept = set(heads.values())
    removed_buffers = 0
    changed = True
    while changed:
        changed = False
        for inst in list(block.getInsts()):
            if not inst.getMaster().getName().startswith(("BUF", "HB")) or inst.isDoNotTouch():
                continue
            output = inst.findITerm("Y").getNet()
            if output is None or output in kept or output.getBTerms():
                continue
            if any(term.isInputSignal() for term in output.getITerms()):
                continue
            odb.dbInst.destroy(inst)
            odb.dbNet.destroy(output)
            removed_buffers += 1
            changed = True
    for net in latch_outputs:
        if net is not None and not net.getITerms() and not net.getBTerms():
            odb.dbNet.destroy(net)
    instances = {plain(inst.getName()): inst for inst in block.getInsts()}
    print(f"unstitched {sum(placed_lengths.values())} flops of {len(heads)} chains, {removed_buffers} scan buffers removed")


# CLOCK ARRIVALS
# Leaf order needs the arrivals at the fast corner, where hold is tight: early and late at every register clock
# pin and at the output of every cell of the tree above them, with the tree's parasitics estimated from placement.
def load_timing():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    session.run("source flow/checks.tcl")
    session.run(f"source {platform}/liberty_suppressions.tcl")
    libraries = sorted(glob.glob("build/kit/FF/*.lib"))
    if not libraries:
        raise RuntimeError("no fast-corner Liberty in build/kit/FF")
    libraries += [f"{platform}/lib/NLDM/{macro}.lib" for macro in ("fakeregfile_128x64", "fakeregfile_64x64")]
    libraries += [f"{name}_FF.lib" for name in os.environ.get("BLOCKS", "").split()]
    for library in libraries:
        session.run(f"read_liberty {library}")
    session.run("set ::clock_tree_built 1")
    session.run(f"read_constraints {os.environ['SDC']}")
    session.run("set_propagated_clock [all_clocks]")
    session.run(f"source {platform}/setRC.tcl")
    session.run("set_wire_rc -clock -layer M5")
    session.run("estimate_parasitics -placement")


def pin_arrivals(names):
    """Early and late arrival of the rising clock edge, in ps, at each named pin."""
    request, answer = f"{build}/stitch_pins.txt", f"{build}/stitch_arrivals.txt"
    with open(request, "w") as file:
        file.write("\n".join(names) + "\n")
    session.run(f"""
      set request [open {request}]
      set answer [open {answer} w]
      foreach name [split [string trim [read $request]] "\\n"] {{
        set pin [get_pins $name]
        puts $answer "[get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
      }}
      close $request
      close $answer""")
    with open(answer) as file:
        values = [line.split() for line in file]
    if len(values) != len(names):
        raise RuntimeError(f"{len(values)} arrivals for {len(names)} pins")
    arrivals = {}
    for name, (early, late) in zip(names, values):
        try:
            arrivals[name] = (float(early), float(late))
        except ValueError:
            raise RuntimeError(f"{name} has no clock arrival ({early} {late})")
    return arrivals


# SCAN FLOPS AND EXCLUSIONS
registers = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.findMTerm("CLK") is None:
        continue
    if master.findMTerm("QN") is None and master.findMTerm("Q") is None:
        continue
    if master.getName().startswith(("DLL", "DHL", "ICG")):
        continue
    registers.append(inst)

flops = []
excluded = {prefix: [] for prefix in level["excluded"]}
for inst in registers:
    prefix = next((prefix for prefix in excluded if plain(inst.getName()).startswith(prefix)), None)
    if prefix is not None:
        excluded[prefix].append(inst)
    elif inst.getMaster().findMTerm("SI") is None:
        raise RuntimeError(f"register {plain(inst.getName())} is not a scan flop and is not excluded")
    else:
        flops.append(inst)

domain = {}
for inst in flops:
    name, inverted = clock_root(inst.findITerm("CLK").getNet())
    if inverted:
        raise RuntimeError(f"{plain(inst.getName())} is clocked on the falling edge of {name}")
    domain[inst.getName()] = name

# SYNCHRONIZERS
# Each synchronizer's first stage is followed in its chain by its own second stage, so the first stage never ends a
# chain and feeds no other register.
by_name = {plain(inst.getName()): inst for inst in flops}
second = {}
for name, inst in by_name.items():
    match = SYNC_FIRST.match(name)
    if match and f"{match.group(1)}/q_reg" in by_name:
        second[name] = by_name[f"{match.group(1)}/q_reg"]
paired = {plain(inst.getName()) for inst in second.values()}

groups = []
for name, inst in sorted(by_name.items()):
    if name in paired:
        continue
    members = [inst, second[name]] if name in second else [inst]
    if len({domain[member.getName()] for member in members}) != 1:
        raise RuntimeError(f"synchronizer {name} has stages in two clock domains")
    groups.append(members)

# ORDER BY PLACEMENT
# Every domain is ordered on its own as a serpentine of narrow columns, west to east, the first column from north to
# south. Domains follow each other from west to east, and the whole sequence is then cut into equal chains, so each
# chain covers one compact region and crosses a domain at most where two domains meet.
def column_width(members):
    occupied = {(int(x // BIN), int(y // BIN)) for x, y in (centre(group[0]) for group in members)}
    return min(max(2 * math.sqrt(len(occupied) * BIN * BIN / len(members)), 1.0), 10.0)


def serpentine(members, width=None, place=lambda group: centre(group[0])):
    width = width or column_width(members)
    west = min(place(group)[0] for group in members)

    def key(group):
        x, y = place(group)
        column = int((x - west) // width)
        return column, y if column % 2 else -y
    return sorted(members, key=key)


def pin_centre(name):
    box = block.findBTerm(name).getBPins()[0].getBBox()
    return microns(box.xMin() + box.xMax()) / 2, microns(box.yMin() + box.yMax()) / 2


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def check_lengths(lengths):
    if len(lengths) != CHAINS or max(lengths) > MAX_FLOPS or min(lengths) < (1 - SPREAD) * max(lengths):
        raise RuntimeError(f"chain lengths {lengths} miss the limits")


domains = {}
for group in groups:
    domains.setdefault(domain[group[0].getName()], []).append(group)
domain_order = sorted(domains,
                      key=lambda name: sum(centre(group[0])[0] for group in domains[name]) / len(domains[name]))


def placement_chains():
    sequence = [group for name in domain_order for group in serpentine(domains[name])]
    total = sum(len(group) for group in sequence)
    pieces = [[]]
    count = 0
    for group in sequence:
        if len(pieces) < CHAINS and count >= round(total * len(pieces) / CHAINS):
            pieces.append([])
        pieces[-1].append(group)
        count += len(group)
    check_lengths([sum(len(group) for group in piece) for piece in pieces])

    # CHAIN PORTS
    # The level's own chains start at the scan inputs that nothing reads yet. The other scan inputs feed partitions.
    own = sorted(int(re.search(r"\[([0-9]+)\]$", term.getName()).group(1)) for term in block.getBTerms()
                 if term.getName().startswith("scan_in[") and not term.getNet().getITerms())
    if len(own) != CHAINS:
        raise RuntimeError(f"expected {CHAINS} unread scan inputs, found {own}")

    # Each chain runs in the direction that brings its ends nearer its own scan pins.
    chains = []
    for index, piece in zip(own, pieces):
        start, end = pin_centre(f"scan_in[{index}]"), pin_centre(f"scan_out[{index}]")
        forward = distance(start, centre(piece[0][0])) + distance(centre(piece[-1][-1]), end)
        backward = distance(start, centre(piece[-1][0])) + distance(centre(piece[0][-1]), end)
        if backward < forward:
            piece = piece[::-1]
        chains.append([inst for group in piece for inst in group])
    return own, chains


# ORDER BY CLOCK LEAF
# The flops on one leaf net stand together, so that a chain crosses to another leaf only at the end of a leaf's
# run. A crossing from leaf A to leaf B needs hold delay for what B's late clock gains on A's early clock below the
# point where their paths part (the common path's own spread is credited back), so the runs are ordered to keep
# that small, with the hop's length as a lesser cost. The regions of the chains are cut, at the scan stage's
# lengths, from a serpentine over the leaves' centres, and each chain's leaves are then ordered on their own.
class Leaf:
    def __init__(self, net, units):
        self.net = net
        self.units = units
        points = [centre(unit[0]) for unit in units]
        self.centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def __len__(self):
        return sum(len(unit) for unit in self.units)


def tree_path(net):
    """The output pins of the tree cells from the root down to the cell that drives the net."""
    path = []
    while net is not None and not net.getBTerms():
        term = driver(net)
        if term is None:
            break
        inst = term.getInst()
        path.append(f"{inst.getName()}/{term.getMTerm().getName()}")
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "HB", "INV", "CKINV")):
            net = inst.findITerm("A").getNet()
        else:
            break
    return path[::-1]


def leaf_chains():
    generators = [instances.get(name) for name in level["generators"]]
    if None in generators:
        raise RuntimeError(f"clock generator registers {level['generators']} not all found")
    held = {inst.getName() for inst in generators}

    leaves = []
    for name in domain_order:
        by_net = {}
        for unit in domains[name]:
            if unit[0].getName() in held:
                continue
            by_net.setdefault(unit[0].findITerm("CLK").getNet().getName(), []).append(unit)
        for net_name, units in by_net.items():
            leaves.append((name, Leaf(block.findNet(net_name), units)))

    # Arrivals at the flops and along each leaf's path
    load_timing()
    paths = {id(leaf): tree_path(leaf.net) for _, leaf in leaves}
    clock_pins = [f"{inst.getName()}/CLK" for _, leaf in leaves for unit in leaf.units for inst in unit]
    node_pins = sorted({pin for path in paths.values() for pin in path})
    generator_pins = [f"{inst.getName()}/CLK" for inst in generators]
    arrivals = pin_arrivals(clock_pins + node_pins + generator_pins)
    # The latest generator comes first, so that neither launches into a later clock.
    generators.sort(key=lambda inst: -arrivals[f"{inst.getName()}/CLK"][1])
    for _, leaf in leaves:
        values = [arrivals[f"{inst.getName()}/CLK"] for unit in leaf.units for inst in unit]
        leaf.early = sum(early for early, _ in values) / len(values)
        leaf.late = sum(late for _, late in values) / len(values)
        leaf.path = paths[id(leaf)]

    def shortfall(first, second):
        common = 0
        while common < min(len(first.path), len(second.path)) and first.path[common] == second.path[common]:
            common += 1
        credit = 0.0
        if common:
            early, late = arrivals[first.path[common - 1]]
            credit = late - early
        return max(0.0, second.late - first.early - credit)

    def cost(first, second):
        return shortfall(first, second) + HOP_PS_PER_UM * distance(first.centre, second.centre)

    # Regions, cut at the scan stage's lengths; a leaf at a cut is split by placement
    width = min(max(2 * math.sqrt(core_area() / max(len(leaves), 1)), 2.0), 30.0)
    sequence = []
    for name in domain_order:
        members = [leaf for leaf_domain, leaf in leaves if leaf_domain == name]
        sequence += [(name, leaf) for leaf in serpentine(members, width, lambda leaf: leaf.centre)]
    own = sorted(heads)
    wanted = [placed_lengths[index] - (len(generators) if index == generator_chain else 0) for index in own]
    regions = [[] for _ in own]
    region = 0
    filled = 0
    for name, leaf in sequence:
        units = serpentine(leaf.units)
        while units:
            room = wanted[region] - filled
            if room <= 0:
                region += 1
                filled = 0
                continue
            taken = []
            while units and sum(len(unit) for unit in taken) + len(units[0]) <= room:
                taken.append(units.pop(0))
            if not taken:
                taken.append(units.pop(0))
            part = Leaf(leaf.net, taken)
            part.early, part.late, part.path = leaf.early, leaf.late, leaf.path
            regions[region].append((name, part))
            filled += len(part)
    lengths = [sum(len(leaf) for _, leaf in piece) for piece in regions]
    if lengths != wanted:
        raise RuntimeError(f"leaf regions of {lengths} flops, wanted {wanted}")

    # Leaves of each domain in a chain: greedy from the end of the chain so far, which is the scan input at first,
    # then single leaves moved to their best place. The scan pins stand as fixed ends that cost only their hop.
    def anchor(point, start):
        leaf = Leaf.__new__(Leaf)
        leaf.centre, leaf.path, leaf.units = point, [], []
        leaf.early, leaf.late = (1e9, 0.0) if start else (0.0, -1e9)
        return leaf

    chains = []
    report = []
    for index, piece in zip(own, regions):
        order = []
        sections = [name for name in domain_order if any(leaf_domain == name for leaf_domain, _ in piece)]
        for section, name in enumerate(sections):
            members = [leaf for leaf_domain, leaf in piece if leaf_domain == name]
            head = anchor(order[-1].centre if order else pin_centre(f"scan_in[{index}]"), True)
            tail = anchor(pin_centre(f"scan_out[{index}]"), False) if section == len(sections) - 1 else None
            path = [head]
            remaining = list(members)
            while remaining:
                current = min(remaining, key=lambda leaf: cost(path[-1], leaf))
                remaining.remove(current)
                path.append(current)
            if tail is not None:
                path.append(tail)
            for _ in range(IMPROVE_PASSES):
                moved = 0
                for leaf in members:
                    position = path.index(leaf)
                    before, after = path[position - 1], path[position + 1] if position + 1 < len(path) else None
                    saved = cost(before, leaf) + (cost(leaf, after) - cost(before, after) if after is not None else 0.0)
                    rest = path[:position] + path[position + 1:]
                    best, best_gain = None, 1e-6
                    for slot in range(1, len(rest) + (0 if tail is not None else 1)):
                        left = rest[slot - 1]
                        right = rest[slot] if slot < len(rest) else None
                        added = cost(left, leaf) + (cost(leaf, right) - cost(left, right) if right is not None else 0.0)
                        if saved - added > best_gain:
                            best, best_gain = slot, saved - added
                    if best is not None:
                        rest.insert(best, leaf)
                        path = rest
                        moved += 1
                if not moved:
                    break
            order += [leaf for leaf in path if leaf is not head and leaf is not tail]
        crossings = [shortfall(first, second) for first, second in zip(order, order[1:])]
        report.append(f"chain {index} leaves {len(order)} crossings {len(crossings)} "
                      f"short {sum(1 for value in crossings if value > 0)} "
                      f"shortfall_ps {sum(crossings):.0f} worst_ps {max(crossings, default=0.0):.1f}")

        # Flops of each leaf from the point nearest the previous leaf's last flop
        flat = []
        point = pin_centre(f"scan_in[{index}]")
        for leaf in order:
            units = list(leaf.units)
            while units:
                unit = min(units, key=lambda unit: distance(point, centre(unit[0])))
                units.remove(unit)
                flat += unit
                point = centre(unit[-1])
        if index == generator_chain:
            flat += generators
        chains.append(flat)
    print("\n".join(report))
    return own, chains


def core_area():
    core = block.getCoreArea()
    return microns(core.dx()) * microns(core.dy())


own, chains = leaf_chains() if by_leaf else placement_chains()
check_lengths([len(chain) for chain in chains])

test_mode = port_net("test_mode")
lockup_master = db.findMaster(LOCKUP_MASTER)
gate_master = db.findMaster(GATE_MASTER)


def place_near(inst, x, y):
    core = block.getCoreArea()
    x = min(max(int(x * units), core.xMin()), core.xMax() - inst.getMaster().getWidth())
    y = min(max(int(y * units), core.yMin()), core.yMax() - inst.getMaster().getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def add_lockup(name, data, last):
    latch = odb.dbInst.create(block, lockup_master, name)
    output = odb.dbNet.create(block, f"{name}_q")
    latch.findITerm("D").connect(data)
    # The top's tree nets are held from repair, and the generators' latch joins one of them.
    clock = last.findITerm("CLK").getNet()
    held = clock.isDoNotTouch()
    clock.setDoNotTouch(False)
    latch.findITerm("CLK").connect(clock)
    clock.setDoNotTouch(held)
    latch.findITerm("Q").connect(output)
    place_near(latch, *centre(last))
    return output


def output_net(inst):
    term = inst.findITerm("QN")
    if term.getNet() is None:
        term.connect(odb.dbNet.create(block, f"{inst.getName()}_scan_qn"))
    return term.getNet()


def stitch_port(index, data):
    # The RTL's test_mode gate on a constant is folded by synthesis, so the port is driven by a new gate on the
    # chain end and test_mode, and the old constant driver is removed.
    out = port_net(f"scan_out[{index}]")
    old = driver(out)
    if old is not None:
        constant = [term.getNet() for term in old.getInst().getITerms() if term.isInputSignal() and term.getNet()]
        if any(net != test_mode and not driver(net).getInst().getMaster().getName().startswith("TIE")
               for net in constant):
            raise RuntimeError(f"scan_out[{index}] is driven by {plain(old.getInst().getName())}, not by a constant")
        odb.dbInst.destroy(old.getInst())
        tie_nets.update(net for net in constant if net != test_mode)
    gate = odb.dbInst.create(block, gate_master, f"scan_out_gate{index}")
    gate.findITerm("A").connect(data)
    gate.findITerm("B").connect(test_mode)
    gate.findITerm("Y").connect(out)
    pin = block.findBTerm(f"scan_out[{index}]").getBPins()[0].getBBox()
    place_near(gate, microns(pin.xMin() + pin.xMax()) / 2, microns(pin.yMin() + pin.yMax()) / 2)


# STITCHING
tie_nets = set()
definitions = []
instance_names = {}
for index, chain in zip(own, chains):
    data = heads[index] if by_leaf else port_net(f"scan_in[{index}]")
    lockups = []
    previous = None
    for position, inst in enumerate(chain):
        if previous is not None and domain[inst.getName()] != domain[previous.getName()]:
            name = f"scan_chain{index}_lockup{len(lockups)}"
            data = add_lockup(name, data, previous)
            lockups.append({"name": name, "after": position, "from": domain[previous.getName()],
                            "to": domain[inst.getName()], "clock": plain(previous.findITerm("CLK").getNet().getName())})
        scan_input = inst.findITerm("SI")
        if scan_input.getNet() is not None:
            tie_nets.add(scan_input.getNet())
            scan_input.disconnect()
        scan_input.connect(data)
        data = output_net(inst)
        previous = inst

    # The clock generator registers are clocked about 250 ps before the others, from a branch of their own, and end
    # a chain. The latch behind them is clocked from that branch, so it holds their launch until the branch's clock
    # falls and the scan output keeps its hold.
    generator_end = by_leaf and index == generator_chain
    if level["end_lockup"] or generator_end:
        name = f"scan_chain{index}_lockup_end"
        data = add_lockup(name, data, previous)
        lockups.append({"name": name, "after": len(chain), "from": domain[previous.getName()], "to": "scan_out",
                        "clock": plain(previous.findITerm("CLK").getNet().getName())})
        if generator_end:
            lockups[-1]["reason"] = "clock generator"

    if by_leaf:
        instances[f"scan_out_gate{index}"].findITerm("A").connect(data)
    else:
        stitch_port(index, data)

    points = [pin_centre(f"scan_in[{index}]")] + [centre(inst) for inst in chain] + [pin_centre(f"scan_out[{index}]")]
    definitions.append({
        "chain": index,
        "scan_in": f"scan_in[{index}]",
        "scan_out": f"scan_out[{index}]",
        "length": len(chain),
        "inverted": len(chain) % 2 == 1,
        "domains": sorted({domain[inst.getName()] for inst in chain}),
        "lockups": lockups,
        "wire_um": round(sum(distance(first, second) for first, second in zip(points, points[1:]))),
        "order": [plain(inst.getName()) for inst in chain],
    })
    instance_names[index] = [inst.getName() for inst in chain]


# UNUSED TIES
removed_ties = 0
for net in tie_nets:
    if any(term.isInputSignal() for term in net.getITerms()) or net.getBTerms():
        continue
    for term in list(net.getITerms()):
        odb.dbInst.destroy(term.getInst())
        removed_ties += 1
    odb.dbNet.destroy(net)

# PARTITION CHAINS
# Chains 4p to 4p+3 run from the top's scan inputs through u_partp to the top's test_mode gates.
def partition_chains():
    blocks = os.environ.get("BLOCKS", "").split()
    known = {}
    if blocks:
        with open(os.path.join(os.path.dirname(blocks[0]), "scan_chains.json")) as file:
            known = {chain["chain"]: chain for chain in json.load(file)["chains"]}
    through = []
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if not inst.getMaster().isBlock() or inst.getMaster().findMTerm("scan_in[0]") is None:
            continue
        part = int(re.search(r"([0-9]+)$", inst.getName()).group(1))
        for bit in range(CHAINS):
            index = CHAINS * part + bit
            if origin(inst.findITerm(f"scan_in[{bit}]").getNet()) != port_net(f"scan_in[{index}]"):
                raise RuntimeError(f"scan_in[{index}] does not reach {inst.getName()}/scan_in[{bit}]")
            gate = driver(port_net(f"scan_out[{index}]")).getInst()
            while gate.getMaster().getName().startswith("BUF"):
                gate = driver(gate.findITerm("A").getNet()).getInst()
            inputs = {origin(term.getNet()) for term in gate.getITerms() if term.isInputSignal()}
            if inputs != {test_mode, inst.findITerm(f"scan_out[{bit}]").getNet()}:
                raise RuntimeError(f"scan_out[{index}] is not {inst.getName()}/scan_out[{bit}] gated by test_mode")
            inner = known.get(bit, {})
            through.append({"chain": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
                            "through": f"{inst.getName()} chain {bit}", "length": inner.get("length"),
                            "inverted": inner.get("inverted")})
    return through


through = partition_chains()

# CHAIN DEFINITIONS
summary = {
    "design": block.getName(),
    "database": stage["output"],
    "note": "scan_out shows the bit shifted in length cycles earlier, complemented where inverted; a lockup "
            "latch stands after that many flops of the order; wire_um is the placed Manhattan length",
    "lockup_cell": LOCKUP_MASTER,
    "excluded": [{"prefix": prefix, "registers": len(found), "reason": level["excluded"][prefix]}
                 for prefix, found in excluded.items()],
    "synchronizers": sorted(second),
    "chains": definitions,
    "partition_chains": through,
}
with open(f"{build}/{stage['chains']}.json", "w") as file:
    json.dump(summary, file, indent=1)

with open(f"{build}/{stage['chains']}.def", "w") as file:
    file.write(f'VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN {block.getName()} ;\n'
               f"UNITS DISTANCE MICRONS {units} ;\n")
    file.write(f"SCANCHAINS {len(definitions)} ;\n")
    for chain in definitions:
        latches = {lockup["after"]: lockup["name"] for lockup in chain["lockups"]}
        file.write(f"  - chain{chain['chain']}\n    + PARTITION {'_'.join(chain['domains'])}\n"
                   f"    + COMMONSCANPINS ( IN SI ) ( OUT QN )\n    + START PIN {chain['scan_in']}\n    + ORDERED")
        for position, name in enumerate(instance_names[chain["chain"]] + [None]):
            if position in latches:
                file.write(f"\n      {latches[position]} ( IN D ) ( OUT Q ) ( BITS 0 )")
            if name is not None:
                file.write(f"\n      {name}")
        file.write(f"\n    + STOP PIN {chain['scan_out']} ;\n")
    file.write("END SCANCHAINS\nEND DESIGN\n")

# The stitch stage's SCANCHAINS section is read back, which checks every name in it and keeps the final chains in
# the database. The scan stage's chains stay out of it, because a latch that a stored chain names can't be removed
# afterwards (ODB-0505).
if by_leaf:
    session.run(f"read_def -incremental {build}/{stage['chains']}.def")
session.run("global_connect")
session.design.writeDb(f"{build}/{stage['output']}")

lines = []
for chain in definitions:
    lines.append(f"chain {chain['chain']} flops {chain['length']} lockups {len(chain['lockups'])} "
                 f"{'inverted' if chain['inverted'] else 'in_phase'} wire_um {chain['wire_um']} "
                 f"domains {','.join(chain['domains'])}")
for chain in through:
    lines.append(f"chain {chain['chain']} through {chain['through'].replace(' chain ', ':')} flops {chain['length']}")
for item in summary["excluded"]:
    lines.append(f"excluded {item['prefix']} registers {item['registers']}")
lines.append(f"synchronizers {len(second)}")
lines.append(f"ties_removed {removed_ties}")
with open(f"{build}/{stage['output'].replace('.odb', '.txt')}", "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
