import argparse
import json
import os
import re
import sys

OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}  # output pins of the kit's cells
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
REGISTERS = ("DFF", "SDF")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\[\d+(?::\d+)?\])|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\S)")


class ChainError(Exception):
    pass


# NETLIST
# A flat structural netlist as write_verilog gives it: one module, cell instances with named connections, buses
# joined as concatenations, escaped names and no expressions.
class Netlist:

    def __init__(self, path, blocks=None):
        if not os.path.isfile(path):
            raise ChainError(f"no netlist {path}")
        self.path = path
        self.blocks = blocks or {}
        self.inputs = set()
        self.outputs = set()
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        with open(path) as file:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
        modules = re.findall(r"\bmodule\s+\\?(\S+?)\s*\(", text)
        if len(modules) != 1:
            raise ChainError(f"{path} holds {len(modules)} modules, not one")
        self.name = modules[0]
        for statement in text.split(";"):
            self.statement(self.tokens(statement))

    @staticmethod
    def tokens(statement):
        found = []
        end = -1
        for match in TOKEN.finditer(statement):
            escaped, name, index, constant, other = match.groups()
            joined = match.start() == end or found and found[-1][0] == "escaped"
            end = match.end()
            if index is not None and ":" not in index and found and found[-1][0] in ("name", "escaped") and joined:
                found[-1] = ("name", found[-1][1] + index)
            elif index is not None:
                found.append(("range", index))
            elif escaped is not None:
                found.append(("escaped", escaped))
            elif name is not None:
                found.append(("name", name))
            elif constant is not None:
                found.append(("constant", constant))
            else:
                found.append(("mark", other))
        return [("name", value) if kind == "escaped" else (kind, value) for kind, value in found]

    def statement(self, tokens):
        if not tokens:
            return
        kind, word = tokens[0]
        if kind == "name" and word in ("module", "endmodule", "wire", "supply0", "supply1"):
            return
        if kind == "name" and word in ("input", "output", "inout"):
            self.declare(word, tokens[1:])
        elif kind == "name" and word == "assign":
            if len(tokens) != 4 or tokens[2] != ("mark", "=") or tokens[3][0] not in ("name", "constant"):
                raise ChainError(f"{self.path}: assign that is not one net on another")
            self.drive(tokens[1][1], ("assign", tokens[3][1]))
        elif kind == "name" and len(tokens) > 3 and tokens[1][0] == "name" and tokens[2] == ("mark", "("):
            self.instance(word, tokens[1][1], tokens[3:-1])
        else:
            near = " ".join(token[1] for token in tokens[:6])
            raise ChainError(f"{self.path}: statement not understood near {near}")

    def declare(self, direction, tokens):
        bits = None
        if tokens and tokens[0][0] == "range":
            high, low = (int(value) for value in tokens[0][1][1:-1].split(":"))
            bits = range(min(high, low), max(high, low) + 1)
            tokens = tokens[1:]
        for kind, name in tokens:
            if kind != "name":
                continue
            self.ranges[name] = bits
            nets = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            if direction == "input":
                self.inputs.update(nets)
            else:
                self.outputs.update(nets)

    def instance(self, cell, name, tokens):
        if name in self.cells:
            raise ChainError(f"{self.path}: instance {name} appears twice")
        block = self.blocks.get(cell)
        pins = {}
        position = 0
        while position < len(tokens):
            if tokens[position] == ("mark", ","):
                position += 1
                continue
            if tokens[position] != ("mark", ".") or tokens[position + 2] != ("mark", "("):
                raise ChainError(f"{self.path}: connection of {name} not understood")
            pin = tokens[position + 1][1]
            depth = 1
            inner = []
            position += 3
            while depth:
                token = tokens[position]
                depth += {("mark", "("): 1, ("mark", ")"): -1}.get(token, 0)
                if depth:
                    inner.append(token)
                position += 1
            nets = [value for kind, value in inner if kind in ("name", "constant")]
            if len(nets) == 1 and inner[0] != ("mark", "{"):
                pins[pin] = nets[0]
            elif nets and block is not None:
                bits = block.ranges.get(pin)
                if bits is None or len(bits) != len(nets):
                    raise ChainError(f"{self.path}: bus {pin} of {name} does not match {cell}")
                for bit, net in zip(reversed(bits), nets):
                    pins[f"{pin}[{bit}]"] = net
        self.cells[name] = cell
        self.pins[name] = pins
        outputs = OUTPUTS if block is None else block.outputs
        for pin, net in pins.items():
            if pin in outputs:
                self.drive(net, (name, pin))

    def drive(self, net, source):
        if net in self.drivers:
            raise ChainError(f"{self.path}: net {net} has two drivers")
        self.drivers[net] = source

    def cell(self, name):
        if name not in self.cells:
            raise ChainError(f"{self.path}: no instance {name}")
        return self.cells[name]

    def net(self, name, pin):
        net = self.pins[name].get(pin)
        if net is None:
            raise ChainError(f"{self.path}: pin {name}/{pin} is open")
        return net

    def source(self, net):
        """The port or cell pin behind buffers and inverters, and the number of inversions on the way."""
        inversions = 0
        while True:
            if net in self.inputs:
                return ("port", net), inversions
            driver = self.drivers.get(net)
            if driver is None:
                raise ChainError(f"{self.path}: net {net} has no driver")
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            cell = self.cells[name]
            if pin != "Y" or not cell.startswith(BUFFERS + INVERTERS):
                return driver, inversions
            inversions += cell.startswith(INVERTERS)
            net = self.net(name, "A")


# CHAIN FILE
def load(path):
    if not os.path.isfile(path):
        raise ChainError(f"no chain file {path}")
    with open(path) as file:
        data = json.load(file)
    for key in ("design", "excluded", "chains", "partition_chains"):
        if key not in data:
            raise ChainError(f"{path} has no {key}")
    for chain in data["chains"]:
        for key in ("chain", "scan_in", "scan_out", "length", "inverted", "domains", "lockups", "order"):
            if key not in chain:
                raise ChainError(f"{path}: chain {chain.get('chain', '?')} has no {key}")
        if chain["length"] != len(chain["order"]):
            raise ChainError(f"{path}: chain {chain['chain']} has length {chain['length']} and "
                             f"{len(chain['order'])} flops in its order")

    # ECO registers
    # A spare flop that a metal-only ECO connected stands in its chain right after the flop that the file names.
    orders = {chain["chain"]: chain["order"] for chain in data["chains"]}
    for entry in data.get("eco_registers", []):
        for key in ("name", "register", "chain", "after"):
            if key not in entry:
                raise ChainError(f"{path}: an ECO register has no {key}")
        order = orders.get(entry["chain"], [])
        position = order.index(entry["name"]) if entry["name"] in order else None
        if position is None or not position or order[position - 1] != entry["after"]:
            raise ChainError(f"{path}: ECO register {entry['name']} does not stand in chain {entry['chain']} "
                             f"after {entry['after']}")
    return data


def name_of(pin):
    return pin[1] if pin[0] == "port" else "/".join(pin)


def gated_output(netlist, index, port, last):
    """The inversions from last to the port, through the test_mode gate in front of it."""
    (gate, pin), after = netlist.source(port)
    if gate == "port" or pin != "Y" or not netlist.cells[gate].startswith("AND2"):
        raise ChainError(f"chain {index}: {port} is not driven by a test_mode gate")
    inputs = [netlist.source(netlist.net(gate, name)) for name in ("A", "B")]
    enable = (("port", "test_mode"), 0)
    data = [item for item in inputs if item != enable]
    if enable not in inputs or len(data) != 1:
        raise ChainError(f"chain {index}: gate {gate} on {port} is not opened by test_mode")
    if data[0][0] != last:
        raise ChainError(f"chain {index}: {port} comes from {name_of(data[0][0])}, not from {name_of(last)}")
    return data[0][1] + after


# Each cell's scan input is traced back to the cell before it, so a flop that the netlist has in the chain and the
# chain file lacks, or the reverse, stops the run. A cell's phase is that of the data it holds against scan_in.
def trace(netlist, chain, excluded, eco):
    index = chain["chain"]
    if chain["scan_in"] not in netlist.inputs:
        raise ChainError(f"chain {index}: no input port {chain['scan_in']}")
    lockups = {}
    for lockup in chain["lockups"]:
        lockups.setdefault(lockup["after"], []).append(lockup)
    domain = chain["lockups"][0]["from"] if chain["lockups"] else chain["domains"][0]
    previous = ("port", chain["scan_in"])
    phase = 0
    cells = []

    def reach(name, pin):
        source, inversions = netlist.source(netlist.net(name, pin))
        if source != previous:
            raise ChainError(f"chain {index}: {name}/{pin} comes from {name_of(source)}, not from {name_of(previous)}")
        return (phase + inversions) % 2

    for position in range(len(chain["order"]) + 1):
        for lockup in lockups.pop(position, []):
            name = lockup["name"]
            if not netlist.cell(name).startswith("DLL"):
                raise ChainError(f"chain {index}: {name} is a {netlist.cells[name]}, not a lockup latch")
            held = reach(name, "D")
            cells.append((position, "lockup", name, netlist.cells[name], lockup["from"], held))
            previous, phase, domain = (name, "Q"), held, lockup["to"]
        if position == len(chain["order"]):
            break
        name = chain["order"][position]
        if not netlist.cell(name).startswith("SDF"):
            raise ChainError(f"chain {index}: {name} is a {netlist.cells[name]}, not a scan flop")
        if any(name.startswith(prefix) for prefix in excluded) and name not in eco:
            raise ChainError(f"chain {index}: {name} is left out of scan but stands in the chain")
        held = reach(name, "SI")
        cells.append((position + 1, "flop", name, netlist.cells[name], domain, held))
        previous, phase = (name, "QN"), 1 - held
    if lockups:
        raise ChainError(f"chain {index}: lockup after flop {min(lockups)} lies outside the chain")

    inverted = (phase + gated_output(netlist, index, chain["scan_out"], previous)) % 2 == 1
    if inverted != chain["inverted"]:
        raise ChainError(f"chain {index}: scan_out is {'inverted' if inverted else 'in phase'} in the netlist")
    return {"chain": index, "scan_in": chain["scan_in"], "scan_out": chain["scan_out"], "inverted": inverted,
            "cells": cells}


# A top chain that passes through a partition is listed flat: the partition chain's cells under the instance name.
def through_chain(netlist, through, partitions):
    index = through["chain"]
    match = re.fullmatch(r"(\S+) chain (\d+)", through.get("through", ""))
    if match is None:
        raise ChainError(f"top chain {index} names no partition chain")
    instance, bit = match.group(1), int(match.group(2))
    cell = netlist.cell(instance)
    if cell not in partitions:
        raise ChainError(f"top chain {index} passes through {instance}, a {cell}, and no chains of {cell} were given")
    inner = partitions[cell].get(bit)
    if inner is None:
        raise ChainError(f"{cell} has no chain {bit}")

    source, inversions = netlist.source(netlist.net(instance, f"scan_in[{bit}]"))
    if source != ("port", through["scan_in"]):
        raise ChainError(f"top chain {index}: {instance}/scan_in[{bit}] comes from {name_of(source)}")
    after = gated_output(netlist, index, through["scan_out"], (instance, f"scan_out[{bit}]"))
    inverted = (inner["inverted"] + inversions + after) % 2 == 1
    flops = sum(1 for cell in inner["cells"] if cell[1] == "flop")
    if inverted != through["inverted"] or flops != through["length"]:
        raise ChainError(f"top chain {index}: length or phase differs from {instance} chain {bit}")
    cells = [(position, kind, f"{instance}/{name}", master, domain, (held + inversions) % 2)
             for position, kind, name, master, domain, held in inner["cells"]]
    return {"chain": index, "scan_in": through["scan_in"], "scan_out": through["scan_out"], "inverted": inverted,
            "cells": cells, "through": f"{instance} chain {bit}"}


# LEVEL
def level_chains(data, netlist, partitions):
    excluded = {item["prefix"]: item["registers"] for item in data["excluded"]}
    eco = {entry["name"] for entry in data.get("eco_registers", [])}
    flops = {name for name, cell in netlist.cells.items() if cell.startswith(REGISTERS)}
    for prefix, count in excluded.items():
        found = {name for name in flops if name.startswith(prefix)} - eco
        if len(found) != count:
            raise ChainError(f"{len(found)} registers under {prefix} in the netlist, {count} in the chain file")
        flops -= found

    chains = [trace(netlist, chain, excluded, eco) for chain in data["chains"]]
    stitched = [cell[2] for chain in chains for cell in chain["cells"] if cell[1] == "flop"]
    if len(stitched) != len(set(stitched)):
        raise ChainError("a flop stands in two chains")
    missing = sorted(flops - set(stitched))
    if missing:
        raise ChainError(f"{len(missing)} registers of {netlist.name} in no chain, first {missing[0]}")
    chains += [through_chain(netlist, through, partitions) for through in data["partition_chains"]]

    ports = {port for port in netlist.inputs if port.startswith("scan_in[")}
    starts = [chain["scan_in"] for chain in chains]
    if len(starts) != len(set(starts)) or ports != set(starts):
        raise ChainError(f"scan inputs {sorted(ports.symmetric_difference(starts))} start no chain, or one twice")
    return sorted(chains, key=lambda chain: chain["chain"])


def main():
    parser = argparse.ArgumentParser(description="chain definitions of a level from its chain file and netlist")
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("--partition", nargs=2, metavar=("CHAINS", "NETLIST"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    partitions = {}
    blocks = {}
    if arguments.partition:
        part_data = load(arguments.partition[0])
        part = Netlist(arguments.partition[1])
        if part.name != part_data["design"]:
            raise ChainError(f"{arguments.partition[1]} holds {part.name}, not {part_data['design']}")
        partitions[part.name] = {chain["chain"]: chain for chain in level_chains(part_data, part, {})}
        blocks[part.name] = part

    data = load(arguments.chains)
    netlist = Netlist(arguments.netlist, blocks)
    if netlist.name != data["design"]:
        raise ChainError(f"{arguments.netlist} holds {netlist.name}, not {data['design']}")
    chains = level_chains(data, netlist, partitions)

    # OUTPUT
    lines = [f"# {netlist.name}: {len(chains)} scan chains, traced through {os.path.basename(arguments.netlist)}",
             "# a chain line, then its cells in shift order from scan_in: index kind instance cell clock phase",
             "# index counts flops from scan_in, and a lockup latch takes the index of the flop before it",
             "# phase in_phase holds the bit applied at scan_in, inverted its complement"]
    for entry in data.get("eco_registers", []):
        lines.append(f"# ECO register: {entry['name']} holds {entry['register']}, in chain {entry['chain']} after "
                     f"{entry['after']}")
    flops = 0
    for chain in chains:
        cells = chain["cells"]
        length = sum(1 for cell in cells if cell[1] == "flop")
        lockups = [str(cell[0]) for cell in cells if cell[1] == "lockup"]
        clocks = ",".join(sorted({cell[4] for cell in cells}))
        line = (f"chain {chain['chain']} scan_in {chain['scan_in']} scan_out {chain['scan_out']} length {length} "
                f"clocks {clocks} lockups_after {','.join(lockups) or 'none'} "
                f"scan_out_phase {'inverted' if chain['inverted'] else 'in_phase'}")
        if "through" in chain:
            instance, bit = chain["through"].split(" chain ")
            line += f" partition {instance} partition_chain {bit}"
        lines.append(line)
        for position, kind, name, master, clock, held in cells:
            lines.append(f"{position} {kind} {name} {master} {clock} {'inverted' if held else 'in_phase'}")
        flops += length
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"{netlist.name}: {len(chains)} chains, {flops} flops")


if __name__ == "__main__":
    try:
        main()
    except ChainError as error:
        print(f"chain_defs: {error}", file=sys.stderr)
        sys.exit(1)
