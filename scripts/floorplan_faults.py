import argparse
import json
import os
import re
import shutil
import subprocess
import sys

import odb

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")
MOVED_FLOPS = 200              # from one partition chain to the next, so the shorter is 17% below the longer
EXTRA_FLOPS = 400              # added to a partition chain, which then holds more than 2,500
SYNCHRONIZER = "u_clock_reset/u_core_reset_sync"


def plain(name):
    return name.replace("\\", "")


def find(block, name):
    inst = next((inst for inst in block.getInsts() if plain(inst.getName()) == name), None)
    if inst is None:
        raise RuntimeError(f"no instance {name}")
    return inst


def successor(flop):
    """The flop or gate whose scan input, or chain input, is this flop's scan output."""
    net = flop.findITerm("QN").getNet()
    readers = [term for term in net.getITerms() if term.getMTerm().getName() == "SI"
               or term.getMTerm().getName() == "A" and plain(term.getInst().getName()).startswith("scan_out_gate")]
    if len(readers) != 1:
        raise RuntimeError(f"{plain(flop.getName())} feeds {len(readers)} chain inputs")
    return readers[0]


# CHAIN FILE FAULTS
def missing_chain(definitions):
    definitions["partition_chains"].pop()


def uneven_chains(definitions):
    first, second = definitions["chains"][:2]
    moved = first["order"][-MOVED_FLOPS:]
    first["order"] = first["order"][:-MOVED_FLOPS]
    second["order"] = moved + second["order"]
    first["length"] -= MOVED_FLOPS
    second["length"] += MOVED_FLOPS
    for lockup in first["lockups"]:
        if lockup["to"] == "scan_out":
            lockup["after"] = first["length"]
    for lockup in second["lockups"]:
        lockup["after"] += MOVED_FLOPS


def long_chain(definitions):
    chain = definitions["chains"][0]
    chain["order"] += [f"{name}_extra" for name in chain["order"][:EXTRA_FLOPS]]
    chain["length"] = len(chain["order"])
    for lockup in chain["lockups"]:
        if lockup["to"] == "scan_out":
            lockup["after"] = chain["length"]


def no_end_lockup(definitions):
    chain = definitions["chains"][2]
    chain["lockups"] = [lockup for lockup in chain["lockups"] if lockup["to"] != "scan_out"]


def no_domain_lockup(definitions):
    chain = next(chain for chain in definitions["chains"] if len(chain["domains"]) > 1)
    chain["lockups"] = [lockup for lockup in chain["lockups"] if lockup["to"] == "scan_out"]


def unlisted_synchronizer(definitions):
    definitions["synchronizers"] = [name for name in definitions["synchronizers"] if not name.startswith(SYNCHRONIZER)]


# DATABASE FAULTS
def synchronizer_apart(block):
    """Swap the second stage with the flop after it, so the first stage feeds another register in the chain."""
    first = find(block, f"{SYNCHRONIZER}/meta_reg")
    second = find(block, f"{SYNCHRONIZER}/q_reg")
    after = successor(second).getInst()
    following = successor(after)
    between, behind, beyond = (flop.findITerm("QN").getNet() for flop in (first, second, after))
    for term in (second.findITerm("SI"), after.findITerm("SI"), following):
        term.disconnect()
    after.findITerm("SI").connect(between)
    second.findITerm("SI").connect(beyond)
    following.connect(behind)


def synchronizer_end(block):
    """Take the first stage out of its chain and hang it at the end of the last top chain."""
    first = find(block, f"{SYNCHRONIZER}/meta_reg")
    second = find(block, f"{SYNCHRONIZER}/q_reg")
    before = first.findITerm("SI").getNet()
    first.findITerm("SI").disconnect()
    second.findITerm("SI").disconnect()
    second.findITerm("SI").connect(before)

    gate = find(block, "scan_out_gate35")
    end = gate.findITerm("A").getNet()
    gate.findITerm("A").disconnect()
    first.findITerm("SI").connect(end)
    gate.findITerm("A").connect(first.findITerm("QN").getNet())


def move_pin(block, name, side, x=None):
    """Put a port's pin on another die edge, keeping its layer and size."""
    term = block.findBTerm(name)
    die = block.getDieArea()
    pin = term.getBPins()[0]
    shape = pin.getBoxes()[0]
    layer = shape.getTechLayer()
    width = shape.xMax() - shape.xMin()
    height = shape.yMax() - shape.yMin()
    for old in list(term.getBPins()):
        odb.dbBPin.destroy(old)
    pin = odb.dbBPin.create(term)
    if side == "south":
        odb.dbBox.create(pin, layer, x, die.yMin(), x + width, die.yMin() + height)
    else:
        # A pin on a west or east edge runs across it, so its long side turns.
        length, across = max(width, height), min(width, height)
        y = (die.yMin() + die.yMax()) // 2
        odb.dbBox.create(pin, layer, die.xMin(), y, die.xMin() + length, y + across)
    pin.setPlacementStatus("FIRM")


def clk_off_centre(block):
    part = block.findInst("u_part0").getBBox()
    move_pin(block, "clk", "south", (part.xMin() + part.xMax()) // 2)


def trace_pin_west(block):
    move_pin(block, "trace_valid[0]", "west")


# LEAF ORDER FAULT
def leaf_return(block):
    """A flop in the middle of its leaf's run in chain 0 is moved onto the clock net of a leaf that the chain has
    already left, as a leaf move after stitching would."""
    with open(os.path.join(LEAF_FOLDER, "part", "scan_chains.json")) as file:
        order = json.load(file)["chains"][0]["order"]
    flops = {plain(inst.getName()): inst for inst in block.getInsts() if plain(inst.getName()) in set(order)}
    leaves = [flops[name].findITerm("CLK").getNet() for name in order]
    first_leaf = leaves[0]
    for position in range(1, len(order) - 1):
        if leaves[position] != first_leaf and leaves[position - 1] == leaves[position] == leaves[position + 1]:
            term = flops[order[position]].findITerm("CLK")
            term.disconnect()
            term.connect(first_leaf)
            return
    raise RuntimeError("no flop of chain 0 stands inside a leaf's run")


LEAF_FOLDER = None
LEAF_CASES = {
    "leaf_return": ("part", "database", leaf_return, "dbc_part", "leaf order"),
}

CASES = {
    "missing_chain": ("top", "file", missing_chain, "dbc_top", "chains in all"),
    "uneven_chains": ("part", "file", uneven_chains, "dbc_part", "chain balance"),
    "long_chain": ("part", "file", long_chain, "dbc_part", "chain length"),
    "no_end_lockup": ("part", "file", no_end_lockup, "dbc_part", "lockup at chain end"),
    "no_domain_lockup": ("top", "file", no_domain_lockup, "dbc_top", "lockups at crossings"),
    "unlisted_synchronizer": ("top", "file", unlisted_synchronizer, "dbc_top", "synchronizer stages"),
    "synchronizer_apart": ("top", "database", synchronizer_apart, "dbc_top", "synchronizer stages"),
    "synchronizer_end": ("top", "database", synchronizer_end, "dbc_top", "synchronizer stages"),
    "clk_off_centre": ("top", "database", clk_off_centre, "dbc_top", "clk pin in centre"),
    "trace_pin_west": ("top", "database", trace_pin_west, "dbc_top", "pins east"),
}


# PLANTING
def link(source, target):
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.abspath(source), target)


def plant(name, part, top, folder, cases, chain_file):
    """A copy of both levels in folder, links to the originals except for the one file that holds the fault."""
    global LEAF_FOLDER
    level, kind, change, _, _ = cases[name]
    originals = {"part": part, "top": top}
    for each, database in originals.items():
        os.makedirs(f"{folder}/{each}", exist_ok=True)
        link(database, f"{folder}/{each}/{os.path.basename(database)}")
        link(os.path.join(os.path.dirname(database), chain_file), f"{folder}/{each}/{chain_file}")
    LEAF_FOLDER = folder

    target_db = f"{folder}/{level}/{os.path.basename(originals[level])}"
    if kind == "file":
        target = f"{folder}/{level}/{chain_file}"
        with open(os.path.join(os.path.dirname(originals[level]), chain_file)) as file:
            definitions = json.load(file)
        change(definitions)
        os.remove(target)
        with open(target, "w") as file:
            json.dump(definitions, file, indent=1)
    else:
        db = odb.dbDatabase.create()
        odb.read_db(db, originals[level])
        change(db.getChip().getBlock())
        os.remove(target_db)
        odb.write_db(db, target_db)


# CHECKING
# Faults of placement and of the scan stage's chains are judged on the stitched levels; the leaf order on the final
# levels with the chain files of the stitch stage.
def check(part, top, output, leaf=False):
    options = ["--chains-only", "--leaf-order"] if leaf else ["--chains", "--chain-file", "scan_chains_place.json"]
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "1", CHECK, part, "--top", top, *options]
    run = subprocess.run(command, capture_output=True, text=True)
    with open(output, "w") as file:
        file.write(run.stdout + run.stderr)
    return run.returncode, run.stdout.splitlines()


def verdicts(lines, design, rule):
    """The figures of one rule by verdict, from the lines of a check."""
    pattern = re.compile(rf"(PASS|FAIL)  {design}\s+{re.escape(rule)} +")
    found = {}
    for line in lines:
        match = pattern.match(line)
        if match:
            found.setdefault(match.group(1), line[match.end():])
    return found


def main():
    parser = argparse.ArgumentParser(description="Plant one floorplan or chain fault at a time in copies of the "
                                                 "stitched levels and see the floorplan check fail on it.")
    parser.add_argument("part", help="stitched partition database, with its chain file beside it")
    parser.add_argument("top", help="stitched top database, with its chain file beside it")
    parser.add_argument("--work", required=True, help="folder for the copies")
    parser.add_argument("--leaf", action="store_true", help="final levels and the leaf order")
    parser.add_argument("--case", choices=sorted(CASES) + sorted(LEAF_CASES), action="append",
                        help="one case; default all of the mode")
    args = parser.parse_args()
    cases = LEAF_CASES if args.leaf else CASES
    chain_file = "scan_chains.json" if args.leaf else "scan_chains_place.json"

    for database in (args.part, args.top):
        if not os.path.isfile(database) or not os.path.isfile(os.path.join(os.path.dirname(database), chain_file)):
            print(f"FAIL  {database} or the {chain_file} beside it is missing")
            sys.exit(1)

    # The unchanged levels first, on which every rule that a case targets must pass.
    os.makedirs(args.work, exist_ok=True)
    _, unchanged = check(args.part, args.top, os.path.join(args.work, "unchanged.txt"), args.leaf)
    missed = []
    for name in args.case or sorted(cases):
        if name not in cases:
            print(f"FAIL  {name} is not a case of this mode")
            sys.exit(1)
        _, _, _, design, rule = cases[name]
        folder = os.path.join(args.work, name)
        shutil.rmtree(folder, ignore_errors=True)
        plant(name, args.part, args.top, folder, cases, chain_file)
        status, lines = check(f"{folder}/part/{os.path.basename(args.part)}", f"{folder}/top/{os.path.basename(args.top)}",
                              f"{folder}/check.txt", args.leaf)
        before = verdicts(unchanged, design, rule)
        after = verdicts(lines, design, rule)
        caught = status == 1 and "FAIL" in after and before and "FAIL" not in before
        if not caught:
            missed.append(name)
        figure = after.get("FAIL") or f"not failed, check status {status}"
        if not before or "FAIL" in before:
            figure = f"the rule does not pass on the unchanged levels: {before.get('FAIL', 'not reported')}"
        print(f"{'PASS' if caught else 'FAIL'}  {name:<22} {rule:<22} {figure}", flush=True)

    total = len(args.case or cases)
    print(f"floorplan faults: {total - len(missed)} of {total} caught")
    sys.exit(1 if missed else 0)


main()
