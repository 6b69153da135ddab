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
LEVELS = {
    "dbc_part": {"end_lockup": True, "excluded": {}},
    "dbc_top": {
        "end_lockup": False,
        "excluded": {"u_tap/": "TAP controller and its data registers, which control the test"},
    },
}

build = os.environ["LEVEL_DIR"]
session = Session()
session.run(f"read_db {build}/gpl.odb")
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


def serpentine(members):
    width = column_width(members)
    west = min(centre(group[0])[0] for group in members)

    def key(group):
        x, y = centre(group[0])
        column = int((x - west) // width)
        return column, y if column % 2 else -y
    return sorted(members, key=key)


domains = {}
for group in groups:
    domains.setdefault(domain[group[0].getName()], []).append(group)
domain_order = sorted(domains,
                      key=lambda name: sum(centre(group[0])[0] for group in domains[name]) / len(domains[name]))
sequence = [group for name in domain_order for group in serpentine(domains[name])]

total = sum(len(group) for group in sequence)
pieces = [[]]
count = 0
for group in sequence:
    if len(pieces) < CHAINS and count >= round(total * len(pieces) / CHAINS):
        pieces.append([])
    pieces[-1].append(group)
    count += len(group)

lengths = [sum(len(group) for group in piece) for piece in pieces]
if len(pieces) != CHAINS or max(lengths) > MAX_FLOPS or min(lengths) < (1 - SPREAD) * max(lengths):
    raise RuntimeError(f"chain lengths {lengths} miss the limits")

# CHAIN PORTS
# The level's own chains start at the scan inputs that nothing reads yet. The other scan inputs feed partitions.
own = sorted(int(re.search(r"\[([0-9]+)\]$", term.getName()).group(1)) for term in block.getBTerms()
             if term.getName().startswith("scan_in[") and not term.getNet().getITerms())
if len(own) != CHAINS:
    raise RuntimeError(f"expected {CHAINS} unread scan inputs, found {own}")


def pin_centre(name):
    box = block.findBTerm(name).getBPins()[0].getBBox()
    return microns(box.xMin() + box.xMax()) / 2, microns(box.yMin() + box.yMax()) / 2


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Each chain runs in the direction that brings its ends nearer its own scan pins.
chains = []
for index, piece in zip(own, pieces):
    start, end = pin_centre(f"scan_in[{index}]"), pin_centre(f"scan_out[{index}]")
    forward = distance(start, centre(piece[0][0])) + distance(centre(piece[-1][-1]), end)
    backward = distance(start, centre(piece[-1][0])) + distance(centre(piece[0][-1]), end)
    if backward < forward:
        piece = piece[::-1]
    chains.append([inst for group in piece for inst in group])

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
    latch.findITerm("CLK").connect(last.findITerm("CLK").getNet())
    latch.findITerm("Q").connect(output)
    place_near(latch, *centre(last))
    return output


def output_net(inst):
    term = inst.findITerm("QN")
    if term.getNet() is None:
        term.connect(odb.dbNet.create(block, f"{inst.getName()}_scan_qn"))
    return term.getNet()


# STITCHING
tie_nets = set()
definitions = []
instance_names = {}
for index, chain in zip(own, chains):
    data = port_net(f"scan_in[{index}]")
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

    if level["end_lockup"]:
        name = f"scan_chain{index}_lockup_end"
        data = add_lockup(name, data, previous)
        lockups.append({"name": name, "after": len(chain), "from": domain[previous.getName()], "to": "scan_out",
                        "clock": plain(previous.findITerm("CLK").getNet().getName())})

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
    if blocks and os.path.isfile(os.path.join(os.path.dirname(blocks[0]), "scan_chains.json")):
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
    "database": "scan.odb",
    "note": "scan_out shows the bit shifted in length cycles earlier, complemented where inverted; a lockup "
            "latch stands after that many flops of the order; wire_um is the placed Manhattan length",
    "lockup_cell": LOCKUP_MASTER,
    "excluded": [{"prefix": prefix, "registers": len(found), "reason": level["excluded"][prefix]}
                 for prefix, found in excluded.items()],
    "synchronizers": sorted(second),
    "chains": definitions,
    "partition_chains": through,
}
with open(f"{build}/scan_chains.json", "w") as file:
    json.dump(summary, file, indent=1)

with open(f"{build}/scan_chains.def", "w") as file:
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

# The SCANCHAINS section is read back, which checks every name in it and keeps the chains in the database too.
session.run(f"read_def -incremental {build}/scan_chains.def")
session.run("global_connect")
session.design.writeDb(f"{build}/scan.odb")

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
with open(f"{build}/scan.txt", "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
