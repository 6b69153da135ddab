import functools
import glob
import itertools
import json
import math
import os
import random
import re
import sys

import odb

sys.path.insert(0, "flow")
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import Session
from netfn import SEQUENTIAL, Netlist, Patterns, TextNetlist, escaped, liberty_functions, plain

start = os.environ["START_DIR"]
build = os.environ["LEVEL_DIR"]
os.makedirs(f"{build}/reports", exist_ok=True)

session = Session()
session.run(f"read_db {start}/final.odb")
session.run("source flow/corners.tcl")
session.run("source flow/checks.tcl")
session.run("set ::clock_tree_built 0")
session.run(f"read_constraints {os.environ['SDC']}")
session.run("set_propagated_clock [all_clocks]")
session.run("source $platform/setRC.tcl")
session.run(f"set_routing_layers -signal M2-{os.environ['TOP_LAYER']} -clock M4-{os.environ['TOP_LAYER']}")
block = session.block
units = block.getDbUnitsPerMicron()
netlist = Netlist(block, liberty_functions(sorted(glob.glob("build/kit/SS/*.lib"))))
log = open(f"{build}/reports/eco_edit.txt", "w")


def say(text):
    print(text)
    log.write(text + "\n")


# NAMED OBJECTS
def instance(name):
    inst = block.findInst(escaped(name))
    if inst is None:
        raise RuntimeError(f"no instance {name}")
    return inst


registers_by_name = {}
for inst in block.getInsts():
    if SEQUENTIAL.match(inst.getMaster().getName()):
        registers_by_name.setdefault(re.sub(r"_\d+$", "", plain(inst.getName())), []).append(inst)


def copies(name):
    """A register and the copies that placement made of it (name_N)."""
    if name not in registers_by_name:
        raise RuntimeError(f"no register {name}")
    return registers_by_name[name]


def net_at(inst, pin):
    net = inst.findITerm(pin).getNet()
    if net is None:
        raise RuntimeError(f"{plain(inst.getName())}/{pin} is open")
    return net


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def point(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return x, y


def d_nets(name):
    nets = {net_at(inst, "D").getName(): net_at(inst, "D") for inst in copies(name)}
    return list(nets.values())


# SIGNALS BY FUNCTION
# Synthesis leaves the decodes and resets of the 1.1 top without names, so each signal that the change needs is
# found by its logic function over named registers: every net in the fan-in of a few named register inputs is
# simulated on all combinations of the function's inputs (random values elsewhere), and the net nearest those inputs
# with exactly the function or its complement is taken.
rng = random.Random(12)


class Signal:
    def __init__(self, net, inverted):
        self.net = net
        self.inverted = inverted


def matches(anchors, function, enumerated, one_hot=None):
    """Nets in the fan-in of the anchors with the function or its complement, nearest the anchors first."""
    distance = netlist.cone(anchors)
    patterns = Patterns(enumerated, one_hot or {}, rng)
    want = function(patterns.get, patterns.mask) & patterns.mask
    memo = {}
    hits = []
    for name, steps in distance.items():
        value = netlist.value(block.findNet(name), patterns.leaf_value, memo) & patterns.mask
        if value in (want, patterns.invert(want)):
            hits.append((steps, value != want, name))
    return sorted(hits), len(distance)


def find(label, anchors, function, enumerated, one_hot=None):
    hits, searched = matches(anchors, function, enumerated, one_hot)
    if not hits:
        raise RuntimeError(f"{label}: no net in the fan-in of {len(anchors)} register inputs has the function")
    steps, inverted, name = hits[0]
    say(f"signal {label}: {'complement on' if inverted else 'net'} {plain(name)}, {steps} cells from the registers"
        f" ({len(hits)} nets match, {searched} searched)")
    return Signal(block.findNet(name), inverted)


def addr(bit):
    return f"u_axi_slave/addr_q_reg[{bit}]"


AXI_RESET = "u_clock_reset/axi_reset_q_reg"
CORE_RESET = "u_clock_reset/core_reset_q_reg"
WRITE = "u_axi_slave/write_q_reg"
ADDRESS_BITS = [addr(bit) for bit in range(2, 16)]


# The AXI slave's state register is one-hot after synthesis. Its flops are ordered by state code as the synthesis
# log gives them.
def one_hot_flops(module, register, bits):
    with open(f"{start}/synth.log") as file:
        text = file.read()
    match = re.search(r"Recoding FSM `\$fsm\$\\" + register + r"\$\d+' from module `\\" + re.escape(module)
                      + r"' using[^\n]*\n(?:\s+mapping[^\n]*\n)?((?:\s+[01]+ -> [-1]+\n)+)", text)
    if match is None:
        raise RuntimeError(f"the synthesis log gives no encoding of {module}.{register}")
    flops = {}
    for line in match.group(1).strip().splitlines():
        code, hot = line.split(" -> ")
        flops[int(code.strip(), 2)] = len(hot) - 1 - hot.index("1")
    prefix = module.split(".")[-1]
    return [f"{prefix}/{register}_reg[{flops[code]}]" for code in range(1 << bits)]


AXI_STATES = one_hot_flops("dbc_axi_slave$dbc_top.u_axi_slave", "state_q", 2)
STATE_ADDRESS = 1
TAP_STATES = one_hot_flops("dbc_tap$dbc_top.u_tap", "state_q", 4)
CAPTURE_DR = 0x6
IR = [f"u_tap/ir_q_reg[{bit}]" for bit in range(4)]


def index_is(value):
    def function(get, mask):
        result = mask
        for bit in range(3):
            state = get(addr(2 + bit))
            result &= state if (value >> bit) & 1 else mask ^ state
        return result
    return function


def axi_register(get, mask):
    result = mask
    for bit in range(5, 16):
        result &= mask ^ get(addr(bit))
    return result & (mask ^ index_is(3)(get, mask))


stop_d = [net for bit in range(10) for net in d_nets(f"u_axi_slave/xtrig_stop_q_reg[{bit}]")]
scratch_d = d_nets("u_axi_slave/scratch_q_reg[16]")
read_d = [net for bit in range(32) for net in d_nets(f"u_axi_slave/rdata_q_reg[{bit}]")]
idcode_d = [net for bit in (0, 1, 28, 29) for net in d_nets(f"u_tap/dr_q_reg[{bit}]")]

axi_running = find("AXI reset released", stop_d, lambda get, mask: mask ^ get(AXI_RESET), [AXI_RESET])
select_stop = find("XTRIG_STOP selected", stop_d, index_is(6), ADDRESS_BITS[:3])
strobe_2 = find("write strobe 2", scratch_d, lambda get, mask: get("u_axi_slave/wstrb_q_reg[2]"),
                ["u_axi_slave/wstrb_q_reg[2]"])
write_16 = find("write data 16", scratch_d, lambda get, mask: get("u_axi_slave/wdata_q_reg[16]"),
                ["u_axi_slave/wdata_q_reg[16]"])
select_id = find("TOP_ID selected", read_d, index_is(0), ADDRESS_BITS[:3])


def idcode_capture(get, mask):
    result = get(TAP_STATES[CAPTURE_DR]) & get(IR[0])
    for bit in (1, 2, 3):
        result &= mask ^ get(IR[bit])
    return result


capture_id = find("IDCODE capture", idcode_d, idcode_capture, IR + [f"tap_state#{bit}" for bit in range(4)],
                  {"tap_state": TAP_STATES})

# The register-file ICG opens for register writes and the AXI reset: the state decode is right if its enable has
# exactly that function.
enable = net_at(instance("u_axi_slave/u_register_gate/u_icg"), "ENA")
find("register clock enable", [enable],
     lambda get, mask: (get(AXI_STATES[STATE_ADDRESS]) & get(WRITE) & axi_register(get, mask)) | get(AXI_RESET),
     ADDRESS_BITS + [AXI_RESET, WRITE, "axi_state#0", "axi_state#1"], {"axi_state": AXI_STATES})


# THE PATCH
# Each new gate is written against the signals above; an inverter is added only where a signal was found in the
# other polarity. The spare flip-flop gives the complement of the enable (QN).
class Gate:
    def __init__(self, role, name, inputs):
        self.role = role
        self.name = f"eco1_{name}"
        self.inputs = inputs
        self.sinks = []
        self.points = []
        self.near = None
        self.cell = None
        self.net = None


gates = []


def gate(role, name, **inputs):
    new = Gate(role, name, inputs)
    gates.append(new)
    return new


def positive(signal, name):
    return gate("inv", name, A=signal.net) if signal.inverted else signal.net


def negative(signal, name):
    return signal.net if signal.inverted else gate("inv", name, A=signal.net)


def or_into(register, term, name):
    """The register's next state becomes its old one or the term."""
    for index, old in enumerate(d_nets(register)):
        combined = gate("nor", f"{name}_{index}_n", A=old, B=term)
        gate("inv", f"{name}_{index}", A=combined).sinks = d_pins(register, old)


def and_not_into(register, term_n, name):
    """The register's next state becomes its old one and the complement of a term, given as term_n."""
    for index, old in enumerate(d_nets(register)):
        combined = gate("nand", f"{name}_{index}_n", A=old, B=term_n)
        gate("inv", f"{name}_{index}", A=combined).sinks = d_pins(register, old)


def d_pins(register, net):
    return [inst.findITerm("D") for inst in copies(register) if inst.findITerm("D").getNet().getName() == net.getName()]


enable_n = gate("flop", "drop_enable_n", D=None, SE=None, SI=None, CLK=None)
enable = gate("inv", "drop_enable", A=enable_n)

# Enable register: XTRIG_STOP bit 16, written with strobe 2, cleared by the AXI reset
select_stop_n = negative(select_stop, "select_stop_n")
write = gate("nor", "drop_write", A=select_stop_n, B=negative(strobe_2, "strobe_2_n"))
keep = gate("inv", "drop_keep", A=write)
merged = gate("mux", "drop_merged", A1=write, A2=positive(write_16, "write_16"), B1=keep, B2=enable)
running = positive(axi_running, "axi_running")
next_n = gate("nand", "drop_next_n", A=merged, B=running)
enable_n.inputs["D"] = gate("inv", "drop_next", A=next_n)

# Partition errors: a drop counts while the enable is set
# The drop term is ORed into the partition's other error sources ahead of the core reset gating that is already
# there, so a core reset still clears it. The first trial gated the term with the core reset on spare gates
# instead, and the reset's net, long and heavily loaded, missed setup by 256 ps there, where the partition's error
# outputs have over 380 ps to spare.
# The part_error registers stand in groups along the spine, up to 250 um from the enable register and 190 um from
# a partition's pins, and a spare NOR2 that drove all eight groups' inputs gave a slew of 1.1 ns in that trial. So
# the two drops are ORed beside the partition's pins, and both that line and the enable reach each group through a
# spare buffer every REPEATER_STEP_UM.
REPEATER_STEP_UM = 90
GROUP_GAP_UM = 60


def line(source, start, end, name):
    """A net carried from start to end through spare buffers."""
    length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
    steps = max(0, math.ceil(length / REPEATER_STEP_UM) - 1)
    for step in range(steps):
        fraction = (step + 1) / (steps + 1)
        source = gate("buf", f"{name}_{step}", A=source)
        source.near = [(start[0] + fraction * (end[0] - start[0]), start[1] + fraction * (end[1] - start[1]))]
    return source, length, steps


def registers_reached(inst):
    """The registers, block pins and ports that a cell's output reaches through logic."""
    reached = set()
    stack = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    seen = set()
    while stack:
        net = stack.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        if net.getBTerms():
            reached.add("port " + plain(net.getName()))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            master = load.getMaster()
            if master.isBlock() or SEQUENTIAL.match(master.getName()):
                reached.add(plain(load.getName()))
            else:
                stack.extend(other.getNet() for other in load.getITerms()
                             if other.isOutputSignal() and other.getNet() is not None)
    return reached


stop_registers = [inst for bit in range(10) for inst in copies(f"u_axi_slave/xtrig_stop_q_reg[{bit}]")]
home = (sum(center(inst)[0] for inst in stop_registers) / len(stop_registers),
        sum(center(inst)[1] for inst in stop_registers) / len(stop_registers))
error_registers = {part: copies(f"u_xtrig/part_error_q_reg[{part}]") for part in range(8)}
parts = sorted(range(8), key=lambda part: center(error_registers[part][0])[0])
groups = [[parts[0]]]
for part in parts[1:]:
    if center(error_registers[part][0])[0] - center(error_registers[groups[-1][-1]][0])[0] > GROUP_GAP_UM * units:
        groups.append([])
    groups[-1].append(part)

for number, group in enumerate(groups):
    centre = (sum(center(error_registers[part][0])[0] for part in group) / len(group),
              sum(center(error_registers[part][0])[1] for part in group) / len(group))
    enable_group, length, steps = line(enable_n, home, centre, f"drop_enable_n_{number}")
    say(f"partition errors {', '.join(map(str, group))}: {length:.0f} um from the enable register, {steps} buffers")
    for part in group:
        partition = instance(f"u_part{part}")
        registers = error_registers[part]
        names = {plain(inst.getName()) for inst in registers}
        drops = [partition.findITerm(f"evt_drop[{bit}]") for bit in range(2)]
        pins = (sum(point(iterm)[0] for iterm in drops) / 2, sum(point(iterm)[1] for iterm in drops) / 2)
        no_drop = gate("nor", f"drop_{part}_n", A=drops[0].getNet(), B=drops[1].getNet())
        no_drop.near = [pins]
        no_drop_line, length, steps = line(no_drop, pins, center(registers[0]), f"drop_{part}_n")
        say(f"partition {part} drops: {length:.0f} um to its part_error register, {steps} buffers")
        counted = gate("nor", f"drop_{part}_counted", A=no_drop_line, B=enable_group)
        counted.near = [center(registers[0])]

        # The drop term joins the OR of the error outputs ahead of the reset gating, on a net of that OR, found by
        # its function, that reaches no other register: the AND of evt_viol[0] with the reset is shared with the
        # violation counters. The largest such OR is taken.
        sources = [f"block:u_part{part}:{pin}" for pin in ("evt_err", "evt_viol[0]", "evt_viol[1]")]
        errors = None
        for size in (3, 2, 1):
            for subset in itertools.combinations(sources, size):
                hits, searched = matches([net_at(inst, "D") for inst in registers],
                                         lambda get, mask, subset=subset: functools.reduce(
                                             lambda value, name: value | get(name), subset, 0), sources)
                for steps, inverted, name in hits:
                    driver = netlist.driver(block.findNet(name))
                    if driver is not None and not driver.getInst().getMaster().isBlock() \
                            and registers_reached(driver.getInst()) == names:
                        errors = Signal(block.findNet(name), inverted)
                        break
                if errors:
                    break
            if errors:
                break
        if errors is None:
            raise RuntimeError(f"no net of partition {part}'s error OR reaches its part_error register alone")
        say(f"partition {part} error sources: {'complement on' if errors.inverted else 'net'} "
            f"{plain(errors.net.getName())}, the OR of {', '.join(name.split(':')[-1] for name in subset)}")
        takers = [iterm for iterm in errors.net.getITerms() if iterm.isInputSignal()]
        if errors.inverted:
            errors_true = gate("inv", f"errors_{part}", A=errors.net)
            gate("nor", f"errors_{part}_n", A=errors_true, B=counted).sinks = takers
        else:
            merged = gate("nor", f"errors_{part}_n", A=errors.net, B=counted)
            gate("inv", f"errors_{part}", A=merged).sinks = takers

# Read data: the enable on bit 16 of XTRIG_STOP, and TOP_ID bit 0 now set
# A register read loads rdata_q in the address state, for an AXI-domain address and out of reset. Synthesis decodes
# the one-hot state with a priority of its own, the core state first, and equivalence compares register by register
# over every state of the flops, legal or not. In the second trial a term with the address state alone matched the
# patched RTL in every legal state and differed from its netlist where the address and core flops are both set, so
# the term also takes the core flop low. The term is checked against the patched RTL's netlist (SYNTH), with the
# state flops free, before and after the edit.
synth = TextNetlist(os.environ["SYNTH"], netlist.functions)
ENABLE = "u_axi_slave/xtrig_drop_q_reg"
STATE_CORE = 2
free_patterns = Patterns(ADDRESS_BITS + [AXI_RESET] + AXI_STATES + [ENABLE], {}, "read")
register_hit = find("AXI-domain register address", read_d, axi_register, ADDRESS_BITS)
address_state_n = net_at(copies(AXI_STATES[STATE_ADDRESS])[0], "QN")
core_state_n = net_at(copies(AXI_STATES[STATE_CORE])[0], "QN")


def register_read(get, mask):
    return (axi_register(get, mask) & get(AXI_STATES[STATE_ADDRESS]) & (mask ^ get(AXI_STATES[STATE_CORE]))
            & (mask ^ get(AXI_RESET)))


read_wanted = {}
get, mask = free_patterns.get, free_patterns.mask
memo = {}
for bit, term in ((0, register_read(get, mask) & index_is(0)(get, mask)),
                  (16, register_read(get, mask) & index_is(6)(get, mask) & get(ENABLE))):
    register = f"u_axi_slave/rdata_q_reg[{bit}]"
    read_wanted[bit] = synth.value(synth.input_d(register), free_patterns.leaf_value, {}) & mask
    old = netlist.value(net_at(instance(register), "D"), free_patterns.leaf_value, memo) & mask
    if old | term != read_wanted[bit]:
        raise RuntimeError(f"read data {bit}: release 1.1 and the term differ from the patched RTL's netlist in "
                           f"{bin((old | term) ^ read_wanted[bit]).count('1')} of {free_patterns.count} patterns")
    say(f"read data {bit}: release 1.1 and the term give the patched RTL's netlist over {free_patterns.count} "
        f"patterns, every state of the flops")

loading = gate("nor", "register_read", A=negative(register_hit, "register_miss"), B=address_state_n)
loading_n = gate("nand", "register_read_n", A=loading, B=running)
core_state = gate("inv", "core_state", A=core_state_n)
read = gate("nor", "register_read_only", A=loading_n, B=core_state)
read_n = gate("inv", "register_read_only_n", A=read)
or_into("u_axi_slave/rdata_q_reg[0]", gate("nor", "top_id_bit0", A=read_n, B=negative(select_id, "select_id_n")),
        "read_data_0")
stop_enabled = gate("nor", "drop_read", A=select_stop_n, B=enable_n)
stop_enabled_n = gate("inv", "drop_read_n", A=stop_enabled)
or_into("u_axi_slave/rdata_q_reg[16]", gate("nor", "drop_read_bit", A=read_n, B=stop_enabled_n), "read_data_16")

# IDCODE version 1 to 2: bit 28 cleared and bit 29 set on capture
capture_n = negative(capture_id, "idcode_capture_n")
and_not_into("u_tap/dr_q_reg[28]", capture_n, "idcode_28")
for index, old in enumerate(d_nets("u_tap/dr_q_reg[29]")):
    old_n = gate("inv", f"idcode_29_{index}_old_n", A=old)
    gate("nand", f"idcode_29_{index}", A=old_n, B=capture_n).sinks = d_pins("u_tap/dr_q_reg[29]", old)


# SPARE CELLS
# Each gate takes the nearest free spare of its function to the pins it joins. Gates joined only to other new gates
# stand at the mean of their neighbours.
def net_point(net):
    driver = netlist.driver(net)
    if driver is not None:
        return point(driver)
    terms = list(net.getBTerms())
    if not terms:
        raise RuntimeError(f"net {plain(net.getName())} has no driver")
    box = terms[0].getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


neighbours = [inst for bit in range(10) for inst in copies(f"u_axi_slave/xtrig_stop_q_reg[{bit}]")]
for new in gates:
    for source in new.inputs.values():
        if source is not None and not isinstance(source, Gate):
            new.points.append(net_point(source))
    new.points.extend(point(sink) for sink in new.sinks)
    if new.near is not None:
        new.points = list(new.near)
enable_n.points = [point(inst.findITerm("CLK")) for inst in neighbours]


links = {new: [] for new in gates}
for new in gates:
    for source in new.inputs.values():
        if isinstance(source, Gate):
            links[new].append(source)
            links[source].append(new)

free = {}
for inst in block.getInsts():
    match = re.match(r"spare_\d+_([a-z]+)\d*$", plain(inst.getName()))
    if match and match.group(1) != "tie":
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if all(iterm.getNet() is None for iterm in outputs):
            free.setdefault(match.group(1), []).append(inst)

# Gates with pins on placed cells go first, most pins first; then, one at a time, the gate with most neighbours
# already on a spare, at the mean of its pins and those neighbours. A gate given a place of its own (near) keeps it.
def placed_links(new):
    return [center(other.cell) for other in links[new] if other.cell is not None]


waiting = list(gates)
while waiting:
    new = max(waiting, key=lambda new: (len(new.points) > 0, len(new.points) + len(placed_links(new))))
    points = new.points if new.near is not None else new.points + placed_links(new)
    if not points:
        raise RuntimeError(f"{new.name} is joined to nothing placed")
    x = sum(x for x, _ in points) / len(points)
    y = sum(y for _, y in points) / len(points)
    candidates = free.get(new.role, [])
    if not candidates:
        raise RuntimeError(f"no free spare {new.role} left for {new.name}")
    new.cell = min(candidates, key=lambda inst: abs(center(inst)[0] - x) + abs(center(inst)[1] - y))
    candidates.remove(new.cell)
    waiting.remove(new)

# SCAN AND CLOCK OF THE ENABLE REGISTER
# The spare flip-flop takes the clock leaf and the scan enable of the nearest XTRIG_STOP register, and joins that
# register's chain right after it: its SI takes the net that fed the next scan element, and its QN feeds that
# element. Every SDFH inverts, so the chain's inversion flips.
flop = enable_n.cell
flop_name = plain(flop.getName())
with open(f"{start}/scan_chains.json") as file:
    chains = json.load(file)
position = {name: (chain, index) for chain in chains["chains"] for index, name in enumerate(chain["order"])}
stitched = [inst for inst in neighbours if plain(inst.getName()) in position]
if not stitched:
    raise RuntimeError("no XTRIG_STOP register stands in a top chain")
neighbour = min(stitched, key=lambda inst: abs(center(inst)[0] - center(flop)[0]) + abs(center(inst)[1] - center(flop)[1]))
chain, index = position[plain(neighbour.getName())]
lockup = [item for item in chain["lockups"] if item["after"] == index + 1]
if lockup:
    following = instance(lockup[0]["name"]).findITerm("D")
elif index + 1 < len(chain["order"]):
    following = instance(chain["order"][index + 1]).findITerm("SI")
else:
    raise RuntimeError(f"{plain(neighbour.getName())} ends its chain without a lockup latch")
enable_n.inputs["CLK"] = net_at(neighbour, "CLK")
enable_n.inputs["SE"] = net_at(neighbour, "SE")
enable_n.inputs["SI"] = following.getNet()
enable_n.sinks.append(following)

old_length = chain["length"]
chain["order"].insert(index + 1, flop_name)
chain["length"] += 1
chain["inverted"] = not chain["inverted"]
for item in chain["lockups"]:
    if item["after"] >= index + 1:
        item["after"] += 1
for group in chains["excluded"]:
    if group["prefix"] == "spare_":
        group["registers"] -= 1
chains["database"] = "final.odb"
chains["eco_registers"] = [{"name": flop_name, "register": "u_axi_slave/xtrig_drop_q", "chain": chain["chain"],
                            "after": plain(neighbour.getName())}]
say(f"scan: {flop_name} joins chain {chain['chain']} after {plain(neighbour.getName())}, "
    f"{old_length} to {chain['length']} flops, inverted {chain['inverted']}")
say(f"clock: {flop_name} on leaf {plain(enable_n.inputs['CLK'].getName())}")

# The part_error inputs keep their nets, so their release 1.1 functions are taken before the edit.
error_patterns = {}
for part in range(8):
    patterns = Patterns([flop_name, CORE_RESET] + [f"block:u_part{part}:evt_drop[{bit}]" for bit in range(2)], {}, rng)
    memo = {}
    error_patterns[part] = (patterns, [netlist.value(net_at(inst, "D"), patterns.leaf_value, memo) & patterns.mask
                                       for inst in copies(f"u_xtrig/part_error_q_reg[{part}]")])

free_patterns.alias[flop_name] = ENABLE

# CONNECTIONS
output_pin = {"flop": "QN"}
touched = set()


def connect(iterm, net):
    old = iterm.getNet()
    if old is not None:
        touched.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())


session.run("global_route -start_incremental")
held = []
for new in gates:
    for item in [new.cell, *[iterm.getNet() for iterm in new.cell.getITerms() if iterm.getNet() is not None]]:
        if item.isDoNotTouch():
            item.setDoNotTouch(False)
            held.append(item)
for new in gates:
    if block.findNet(new.name) is not None:
        raise RuntimeError(f"net {new.name} exists already")
    new.net = odb.dbNet_create(block, new.name)
    connect(new.cell.findITerm(output_pin.get(new.role, "Y")), new.net)
for new in gates:
    for pin, source in new.inputs.items():
        connect(new.cell.findITerm(pin), source.net if isinstance(source, Gate) else source)
    for sink in new.sinks:
        connect(sink, new.net)
for item in held:
    item.setDoNotTouch(True)

used = {}
for new in gates:
    used.setdefault(new.role, []).append(plain(new.cell.getName()))
    open_inputs = [iterm.getMTerm().getName() for iterm in new.cell.getITerms()
                   if iterm.isInputSignal() and iterm.getNet() is not None
                   and re.match(r"spare_\d+_low$", plain(iterm.getNet().getName()))]
    if open_inputs:
        raise RuntimeError(f"{new.name} on {plain(new.cell.getName())} leaves {open_inputs} tied")
    x, y = center(new.cell)
    say(f"gate {new.name}: {new.role} {plain(new.cell.getName())} at ({x / units:.1f}, {y / units:.1f}) um")
say("spare cells used: " + ", ".join(f"{role} {len(names)}" for role, names in sorted(used.items()))
    + f", {len(gates)} in all")

# CHECK OF THE PATCHED FUNCTIONS
# Each changed register input is simulated again on the edited netlist against the change it must make to the old
# input, whose net is still there. Equivalence with the patched RTL is proved at sign-off.
FLOP = flop_name


def before(register):
    """The net that fed the register's D pin in release 1.1."""
    for new in gates:
        for sink in new.sinks:
            if sink.getMTerm().getName() == "D" and copies(register)[0].getName() == sink.getInst().getName():
                source = new.inputs["A"]
                while isinstance(source, Gate):
                    source = source.inputs["A"]
                return source
    raise RuntimeError(f"{register} was not changed")


def old_next(register, patterns, memo):
    return netlist.value(before(register), patterns.leaf_value, memo)


def check_with_old(label, registers, term, combine, enumerated, one_hot=None):
    patterns = Patterns(enumerated, one_hot or {}, rng)
    memo = {}
    for register in registers:
        previous = old_next(register, patterns, memo) & patterns.mask
        want = combine(previous, term(patterns.get, patterns.mask, register), patterns.mask)
        for inst in copies(register):
            new = netlist.value(net_at(inst, "D"), patterns.leaf_value, memo) & patterns.mask
            if new != want:
                raise RuntimeError(f"check {label}: {plain(inst.getName())}/D differs in "
                                   f"{bin(new ^ want).count('1')} of {patterns.count} patterns")
    say(f"check {label}: {len(registers)} register inputs as intended over {patterns.count} patterns")


def either(previous, term, mask):
    return previous | term


def both(previous, term, mask):
    return previous & (mask ^ term)


def next_enable(get, mask):
    write = index_is(6)(get, mask) & get("u_axi_slave/wstrb_q_reg[2]")
    value = (write & get("u_axi_slave/wdata_q_reg[16]")) | ((mask ^ write) & get(FLOP))
    return value & (mask ^ get(AXI_RESET))


patterns = Patterns(ADDRESS_BITS[:3] + ["u_axi_slave/wstrb_q_reg[2]", "u_axi_slave/wdata_q_reg[16]", AXI_RESET, FLOP],
                    {}, rng)
value = netlist.value(net_at(flop, "D"), patterns.leaf_value, {}) & patterns.mask
if value != next_enable(patterns.get, patterns.mask) & patterns.mask:
    raise RuntimeError("check enable register: its D input is not the register write")
say(f"check enable register: D as intended over {patterns.count} patterns")

memo = {}
for bit in (0, 16):
    value = netlist.value(net_at(instance(f"u_axi_slave/rdata_q_reg[{bit}]"), "D"), free_patterns.leaf_value, memo)
    if value & free_patterns.mask != read_wanted[bit]:
        raise RuntimeError(f"check read data {bit}: D differs from the patched RTL's netlist in "
                           f"{bin((value & free_patterns.mask) ^ read_wanted[bit]).count('1')} patterns")
    say(f"check read data {bit}: D equals the patched RTL's netlist over {free_patterns.count} patterns, "
        f"every state of the flops")
for part in range(8):
    patterns, before_edit = error_patterns[part]
    get, mask = patterns.get, patterns.mask
    term = get(FLOP) & (mask ^ get(CORE_RESET)) & (get(f"block:u_part{part}:evt_drop[0]")
                                                  | get(f"block:u_part{part}:evt_drop[1]"))
    memo = {}
    for inst, previous in zip(copies(f"u_xtrig/part_error_q_reg[{part}]"), before_edit):
        new = netlist.value(net_at(inst, "D"), patterns.leaf_value, memo) & mask
        if new != previous | term:
            raise RuntimeError(f"check partition {part} error: {plain(inst.getName())}/D differs in "
                               f"{bin(new ^ (previous | term)).count('1')} of {patterns.count} patterns")
    say(f"check partition {part} error: D as intended over {patterns.count} patterns")
TAP_ENUM = IR + [f"tap_state#{bit}" for bit in range(4)]
check_with_old("IDCODE bit 28", ["u_tap/dr_q_reg[28]"], lambda get, mask, register: idcode_capture(get, mask), both,
               TAP_ENUM, {"tap_state": TAP_STATES})
check_with_old("IDCODE bit 29", ["u_tap/dr_q_reg[29]"], lambda get, mask, register: idcode_capture(get, mask), either,
               TAP_ENUM, {"tap_state": TAP_STATES})

# WIRES
# The wires of every net whose pins changed are taken up, so that the router lays them again.
for name in sorted(touched):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
session.run("global_route -end_incremental")
say(f"wires: {len(touched)} nets taken up and routed again")
with open(f"{build}/eco_nets.txt", "w") as file:
    file.write("".join(plain(name) + "\n" for name in sorted(touched)))

session.run("check_stage cells")
session.run(f"write_db {build}/eco_edit.odb")
with open(f"{build}/scan_chains.json", "w") as file:
    json.dump(chains, file, indent=1)
    file.write("\n")
log.close()
