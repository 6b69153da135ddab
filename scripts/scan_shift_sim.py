#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms/asap7")
KIT_MODELS = os.path.join(PLATFORM, "verilog/stdcell")
KIT_LEFS = [f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"] \
    + [f"{PLATFORM}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")] \
    + [f"{PLATFORM}/lef/{macro}.lef" for macro in ("fakeregfile_128x64", "fakeregfile_64x64")]
PROJECT_MODELS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "models")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PERIOD = 10.0                  # ns, the shift clock
EXTRA_CYCLES = 64              # bits checked at each scan output
THREADS = 3

# Pins whose fan-in decides a shift. With scan_en high a scan flop ignores D and a clock gate ignores ENA.
SHIFT_PINS = {"SDF": ("SI", "SE", "CLK"), "DLL": ("D", "CLK"), "DHL": ("D", "CLK"), "ICG": ("CLK", "SE")}
BLOCK_PINS = ("scan_in", "scan_en", "test_mode", "clk")


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd).returncode
    if status != 0:
        with open(log) as output:
            tail = output.read().splitlines()[-15:]
        fail(f"{command[0]} stopped with status {status}, see {log}:\n" + "\n".join(tail))


def load_chains(source, path=None):
    path = path or os.path.join(os.path.dirname(source), "scan_chains.json")
    if not os.path.isfile(path):
        fail(f"no chain definitions in {path}")
    with open(path) as file:
        data = json.load(file)

    # A flop under a prefix that the file leaves out of scan stands in a chain only as an ECO register, which a
    # metal-only ECO made of a spare flop and listed with its chain.
    eco = {entry.get("name"): entry.get("chain") for entry in data.get("eco_registers", [])}
    prefixes = [item["prefix"] for item in data.get("excluded", [])]
    for chain in data.get("chains", []):
        for name in chain["order"]:
            if any(name.startswith(prefix) for prefix in prefixes) and eco.get(name) != chain["chain"]:
                fail(f"{path}: {name} stands in chain {chain['chain']} but is left out of scan and is not an ECO "
                     f"register of that chain")
    for name, index in eco.items():
        if not any(chain["chain"] == index and name in chain["order"] for chain in data.get("chains", [])):
            fail(f"{path}: ECO register {name} is not in chain {index}")
    return data


# NETLIST
# Runs inside openroad, on a database or a netlist such as the one that sign-off writes from the final layout.
# Everything outside the fan-in of the shift pins is removed before the netlist is written. A removed driver leaves
# its net floating, so anything that a shift wrongly depends on reads X and fails.
def write_netlist(source, netlist, full, cut, design_name, lefs):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    if source.endswith(".v"):
        for lef in KIT_LEFS + lefs:
            if not os.path.isfile(lef):
                raise RuntimeError(f"no LEF {lef}")
            tech.readLef(lef)
        design.readVerilog(source)
        design.link(design_name)
    else:
        design.readDb(source)
    block = design.getBlock()
    if block is None or block.getName() != design_name:
        raise RuntimeError(f"{source} holds no block {design_name}")

    if cut:
        flop = next((inst for inst in block.getInsts() if inst.getName().replace("\\", "") == cut), None)
        if flop is None:
            raise RuntimeError(f"no instance {cut}")
        flop.findITerm("SI").disconnect()

    if not full:
        keep = set()
        pending = [term.getNet() for term in block.getBTerms() if term.getName().startswith("scan_out")]
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                pins = [term for term in inst.getITerms() if term.getMTerm().getName().startswith(BLOCK_PINS)]
            else:
                names = next((pins for prefix, pins in SHIFT_PINS.items() if master.getName().startswith(prefix)), None)
                if names is None:
                    continue
                pins = [inst.findITerm(name) for name in names]
            keep.add(inst.getName())
            pending += [term.getNet() for term in pins if term.getNet() is not None]

        seen = set()
        while pending:
            net = pending.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for term in net.getITerms():
                inst = term.getInst()
                if term.isOutputSignal() and inst.getName() not in keep:
                    keep.add(inst.getName())
                    pending += [pin.getNet() for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet()]

        for inst in list(block.getInsts()):
            if inst.getName() not in keep:
                odb.dbInst.destroy(inst)
        for net in list(block.getNets()):
            if not net.getITerms() and not net.getBTerms():
                odb.dbNet.destroy(net)

    design.evalTclString(f"write_verilog {netlist}")


def netlist_step(source, netlist, full, cut, design_name, lefs, log):
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", str(THREADS), os.path.abspath(__file__),
               "--write-netlist", source, netlist, "--design", design_name]
    if full:
        command.append("--full")
    if cut:
        command += ["--cut-instance", cut]
    for lef in lefs:
        command += ["--lef", os.path.abspath(lef)]
    if os.path.exists(netlist):
        os.remove(netlist)
    run(command, log)
    if not os.path.isfile(netlist):
        fail(f"openroad wrote no {netlist}, see {log}")


# CELL MODELS
# The kit's models come in the RVT flavour only, so each LVT or SLVT cell takes the RVT model under its own name.
# Each model's timing section is dropped and its delayed inputs renamed to the pins, because the shift runs without
# delays and Icarus then runs about 1.4 times faster. The clock gate and the macros take the project's models.
def split_models(text):
    modules = {match.group(1): match.group(0)
               for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.S | re.M)}
    primitives = {match.group(1): match.group(0)
                  for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive\b", text, re.S | re.M)}
    return modules, primitives


def zero_delay(model):
    model = re.sub(r"\n\s*// Timing\n.*?endspecify\n", "\n", model, flags=re.S)
    declaration = re.search(r"\n\s*wire ([^;]*\bdelayed_[^;]*);", model)
    if declaration:
        model = model.replace(declaration.group(0), "")
        for pin in re.findall(r"\bdelayed_(\w+)", declaration.group(1)):
            model = re.sub(rf"\bdelayed_{pin}\b", pin, model)
    if "specify" in model or re.search(r"\bdelayed_(CLK|D|SE|SI|ENA)\b", model):
        name = re.search(r"module (\w+)", model).group(1)
        fail(f"cannot remove the timing section of {name}")
    return model


def write_models(netlists, path, defined):
    if not os.path.isdir(KIT_MODELS):
        fail(f"no cell models in {KIT_MODELS}")
    kit_modules = {}
    primitives = {}
    for name in sorted(os.listdir(KIT_MODELS)):
        if name.startswith("asap7sc7p5t_") or name == "empty.v":
            with open(os.path.join(KIT_MODELS, name)) as file:
                modules, found = split_models(file.read())
            kit_modules.update(modules)
            primitives.update(found)
    project_files = sorted(os.path.abspath(os.path.join(PROJECT_MODELS, name))
                           for name in os.listdir(PROJECT_MODELS) if name.endswith(".v"))
    project = set()
    for name in project_files:
        with open(name) as file:
            project.update(split_models(file.read())[0])

    used = set()
    for netlist in netlists:
        with open(netlist) as file:
            used.update(re.findall(r"^ (\w+) \S+\s+\(", file.read(), re.M))
    texts = []
    for cell in sorted(used - defined - project):
        base = FLAVOUR.sub("_ASAP7_75t_R", cell)
        if base not in kit_modules:
            fail(f"no model for {cell}")
        texts.append(zero_delay(re.sub(rf"\b{base}\b", cell, kit_modules[base], count=1)))
    with open(path, "w") as file:
        file.write("`timescale 1ns/10ps\n\n")
        file.write("\n\n".join(list(primitives.values()) + texts) + "\n")
    return project_files


# TESTBENCH
def module_ports(netlist, module):
    with open(netlist) as file:
        body = re.search(rf"^module {module} \(.*?^endmodule", file.read(), re.S | re.M)
    if body is None:
        fail(f"no module {module} in {netlist}")
    return [(direction, int(high) + 1 if high else 1, name) for direction, high, name
            in re.findall(r"^ (input|output|inout) (?:\[(\d+):0\] )?(\w+);", body.group(0), re.M)]


# PARTITION MODEL
# Each partition is replaced by its chains as defined: a shift register of the chain's length on clk while scan_en is
# high, the lockup latch at its end and the test_mode gate. The partition's own run covers its netlist.
def write_partition_model(path, netlist, module, chains):
    with open(netlist) as file:
        header = re.search(rf"^module {module} \(.*?\);", file.read(), re.S | re.M)
    if header is None:
        fail(f"no module {module} in {netlist}")
    lines = [header.group(0)]
    for direction, size, name in module_ports(netlist, module):
        lines.append(f"  {direction} " + (f"[{size - 1}:0] " if size > 1 else "") + f"{name};")
    for chain in chains:
        index, length = chain["chain"], chain["length"]
        last = f"{'~' if chain['inverted'] else ''}chain{index}[{length - 1}]"
        shifted = f"{{chain{index}[{length - 2}:0], scan_in[{index}]}}"
        lines += ["", f"  reg [{length - 1}:0] chain{index};", f"  reg tail{index};",
                  f"  always @(posedge clk) if (scan_en) chain{index} <= {shifted};"]
        if any(lockup["to"] == "scan_out" for lockup in chain["lockups"]):
            lines.append(f"  always @(clk or chain{index}[{length - 1}]) if (!clk) tail{index} = {last};")
        else:
            lines.append(f"  always @(*) tail{index} = {last};")
        lines.append(f"  assign scan_out[{index}] = test_mode & tail{index};")
    lines += ["", "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def write_testbench(path, module, ports, cycles):
    width = {name: size for _, size, name in ports}
    connections = []
    for direction, size, name in ports:
        if name in ("clk", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name in ("scan_en", "test_mode"):
            connections.append(f"    .{name}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{name}({size}'d0)")
        else:
            connections.append(f"    .{name}()")

    # Inputs change and outputs are sampled in the low phase, while the lockup latches at the chain ends are open.
    quarter = PERIOD / 4
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", "",
             "  reg clk;",
             f"  reg [{width['scan_in'] - 1}:0] scan_in;",
             f"  wire [{width['scan_out'] - 1}:0] scan_out;",
             f"  reg [{width['scan_in'] - 1}:0] pattern [0:{cycles - 1}];",
             "  integer cycle;",
             "  integer result;", "",
             f"  {module} dut (", ",\n".join(connections), "  );", "",
             "  initial begin",
             '    $readmemb("pattern.txt", pattern);',
             '    result = $fopen("result.txt", "w");',
             "    clk = 1'b0;",
             f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
             "      scan_in = pattern[cycle];",
             f"      #{quarter};",
             '      $fdisplay(result, "%b", scan_out);',
             f"      #{quarter} clk = 1'b1;",
             f"      #{2 * quarter} clk = 1'b0;",
             "    end",
             "    $fclose(result);",
             "    $finish;",
             "  end", "", "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


# CHECK
# A bit driven at scan_in before rising edge k is seen at scan_out before edge k + length, complemented when the
# chain holds an odd number of flops.
def check(chains, width, patterns, samples):
    complement = {"0": "1", "1": "0"}
    failures = 0
    for chain in chains:
        index, length, inverted = chain["chain"], chain["length"], chain["inverted"]
        if length is None or inverted is None:
            print(f"FAIL  chain {index}: no length or polarity in the chain definitions")
            failures += 1
            continue
        column = width - 1 - index
        sent = [bits[column] for bits in patterns]
        seen = [bits[column] for bits in samples]

        def expected(cycle, lag, invert):
            return complement[sent[cycle - lag]] if invert else sent[cycle - lag]

        wrong = [cycle for cycle in range(length, len(seen)) if seen[cycle] != expected(cycle, length, inverted)]
        checked = len(seen) - length
        if not wrong:
            print(f"PASS  chain {index}: {checked} bits out after {length} cycles, "
                  f"{'inverted' if inverted else 'in phase'}")
            continue

        failures += 1
        fits = [f"{lag} cycles {'inverted' if invert else 'in phase'}"
                for lag in range(len(seen) - EXTRA_CYCLES + 1) for invert in (False, True)
                if all(seen[cycle] == expected(cycle, lag, invert) for cycle in range(lag, len(seen)))]
        print(f"FAIL  chain {index}: {len(wrong)} of {checked} bits wrong, first at cycle {wrong[0]} "
              f"(seen {seen[wrong[0]]}), the output " + (f"fits {fits[0]}" if fits else "fits no shift of the input"))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a stitched level.")
    parser.add_argument("source", help="stitched database, or a netlist of one (.v)")
    parser.add_argument("--chains", help="chain definitions; default scan_chains.json beside the source")
    parser.add_argument("--partition", help="stitched partition database or netlist, for the top")
    parser.add_argument("--partition-chains", help="the partition's chain definitions")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block that a netlist instantiates")
    parser.add_argument("--work", required=True, help="folder for netlists, testbench and logs")
    parser.add_argument("--cut", metavar="CHAIN:POSITION", help="leave the scan input of one flop open")
    parser.add_argument("--full", action="store_true", help="simulate the whole netlist, not only the shift cone")
    parser.add_argument("--flat", action="store_true", help="simulate the partition netlists inside the top")
    args = parser.parse_args()
    start = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    for path in (args.source, args.partition):
        if path and not os.path.isfile(path):
            fail(f"missing {path}")
    level = load_chains(args.source, args.chains)
    chains = level["chains"] + level["partition_chains"]
    for entry in level.get("eco_registers", []):
        chain = next(chain for chain in level["chains"] if chain["chain"] == entry["chain"])
        print(f"ECO register {entry['name']} ({entry.get('register')}) is flop {chain['order'].index(entry['name'])} "
              f"of chain {entry['chain']}")
    if level["partition_chains"] and not args.partition:
        fail("the level holds partition chains, so the partition database or netlist is needed")

    cut = None
    if args.cut:
        index, position = (int(value) for value in args.cut.split(":"))
        cut = next(chain for chain in level["chains"] if chain["chain"] == index)["order"][position]
        print(f"cut: the scan input of {cut}, flop {position} of chain {index}, is left open")

    # NETLISTS AND MODELS
    netlists = [f"{work}/{level['design']}.v"]
    netlist_step(os.path.abspath(args.source), netlists[0], args.full, cut, level["design"], args.lef,
                 f"{work}/{level['design']}_netlist.log")
    defined = {level["design"]}
    sources = list(netlists)
    if args.partition:
        partition = load_chains(args.partition, args.partition_chains)
        partition_netlist = f"{work}/{partition['design']}.v"
        netlist_step(os.path.abspath(args.partition), partition_netlist, args.full, None, partition["design"], [],
                     f"{work}/{partition['design']}_netlist.log")
        defined.add(partition["design"])
        if args.flat:
            netlists.append(partition_netlist)
            sources.append(partition_netlist)
        else:
            sources.append(f"{work}/{partition['design']}_model.v")
            write_partition_model(sources[-1], partition_netlist, partition["design"], partition["chains"])
        inner = {chain["chain"]: chain for chain in partition["chains"]}
        for chain in level["partition_chains"]:
            definition = inner.get(int(chain["through"].split()[-1]), {})
            chain["length"], chain["inverted"] = definition.get("length"), definition.get("inverted")
    project = write_models(netlists, f"{work}/cells.v", defined)
    netlist_time = time.time() - start

    # PATTERN AND TESTBENCH
    ports = module_ports(netlists[0], level["design"])
    width = next(size for _, size, name in ports if name == "scan_in")
    if sorted(chain["chain"] for chain in chains) != list(range(width)):
        fail(f"chain definitions cover {sorted(chain['chain'] for chain in chains)}, not all {width} scan ports")
    cycles = max(chain["length"] or 0 for chain in chains) + EXTRA_CYCLES
    generator = random.Random(1149)
    patterns = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]
    with open(f"{work}/pattern.txt", "w") as file:
        file.write("\n".join(patterns) + "\n")
    write_testbench(f"{work}/scan_shift_tb.v", level["design"], ports, cycles)

    # SIMULATION
    if os.path.exists(f"{work}/result.txt"):
        os.remove(f"{work}/result.txt")
    sources = [f"{work}/scan_shift_tb.v", f"{work}/cells.v"] + project + sources
    run(["iverilog", "-g2012", "-o", "shift.vvp", "-s", "scan_shift_tb"] + sources, f"{work}/compile.log", work)
    run(["vvp", "-n", "shift.vvp"], f"{work}/simulate.log", work)
    if not os.path.isfile(f"{work}/result.txt"):
        fail("the simulation wrote no results")
    with open(f"{work}/result.txt") as file:
        samples = file.read().split()
    if len(samples) != cycles or any(len(bits) != width for bits in samples):
        fail(f"{len(samples)} samples of the scan outputs, expected {cycles} of {width} bits")

    failures = check(sorted(chains, key=lambda chain: chain["chain"]), width, patterns, samples)
    print(f"{'FAIL' if failures else 'PASS'}  {level['design']}: {len(chains) - failures} of {len(chains)} chains "
          f"shift, {cycles} cycles, netlists {netlist_time:.0f} s, total {time.time() - start:.0f} s"
          + (", whole netlist" if args.full else "")
          + (", partitions as chain models" if args.partition and not args.flat else ""))
    sys.exit(1 if failures else 0)


if "--write-netlist" in sys.argv:
    position = sys.argv.index("--write-netlist")
    cut_name = sys.argv[sys.argv.index("--cut-instance") + 1] if "--cut-instance" in sys.argv else None
    extra_lefs = [sys.argv[index + 1] for index, word in enumerate(sys.argv) if word == "--lef"]
    write_netlist(sys.argv[position + 1], sys.argv[position + 2], "--full" in sys.argv, cut_name,
                  sys.argv[sys.argv.index("--design") + 1], extra_lefs)
else:
    main()
