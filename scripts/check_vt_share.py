import argparse
import os
import re
import sys

SLVT_LIMIT = 25.0              # percent of the level's instances
CELL = re.compile(r"^(.+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BLOCKS = {"fakeregfile_128x64", "fakeregfile_64x64", "dbc_part"}
FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "parameter", "localparam",
            "supply0", "supply1", "tri", "always", "initial", "generate", "endgenerate", "function", "task"}
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
COMMENTS = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.DOTALL)


# NETLIST
def skip_parentheses(text):
    """The text after the balanced parentheses it starts with."""
    depth = 0
    for position, character in enumerate(text):
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return text[position + 1:]
    raise ValueError("unbalanced parentheses in a parameter list")


def statement_instance(statement):
    """Master name of a module instance statement, or None for any other statement."""
    text = statement.lstrip()
    master = IDENTIFIER.match(text)
    if not master or master.group() in KEYWORDS:
        return None
    text = text[master.end():].lstrip()
    if text.startswith("#"):
        text = skip_parentheses(text[1:].lstrip()).lstrip()
    name = IDENTIFIER.match(text)
    if not name or not text[name.end():].lstrip().startswith("("):
        return None
    return master.group()


def netlist_masters(path, top):
    """Master names of the top module's leaf instances, with defined submodules counted through."""
    with open(path) as netlist:
        text = COMMENTS.sub(" ", netlist.read())
    text = re.sub(r"\bendmodule\b", "endmodule;", text)

    modules = {}
    current = None
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if not words:
            continue
        if words[0] == "module":
            current = IDENTIFIER.match(words[1]).group()
            modules[current] = []
        elif words[0] == "endmodule":
            current = None
        elif current is not None:
            master = statement_instance(statement)
            if master:
                modules[current].append(master)

    if not modules:
        raise ValueError(f"{path} holds no module")
    if top is None:
        used = {master for masters in modules.values() for master in masters}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise ValueError(f"{path} has {len(roots)} top modules ({', '.join(roots)}): name one with --top")
        top = roots[0]
    if top not in modules:
        raise ValueError(f"{path} has no module {top}")

    def expand(name, depth=0):
        if depth > 64:
            raise ValueError(f"module {name} instantiates itself")
        for master in modules[name]:
            if master in modules:
                yield from expand(master, depth + 1)
            else:
                yield master

    return top, list(expand(top))


# DATABASE
def database_masters(path):
    if not os.path.isfile(path):
        raise ValueError(f"{path} does not exist")
    try:
        import odb
    except ImportError:
        raise ValueError("a database is read under openroad -python")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise ValueError(f"{path} holds no block")
    masters = []
    for inst in block.getInsts():
        master = inst.getMaster()
        masters.append(master.getName())
        if master.isBlock():
            BLOCKS.add(master.getName())
    return block.getName(), masters


def main():
    parser = argparse.ArgumentParser(description="Share of each threshold flavour among the cells of a level.")
    parser.add_argument("design", help="placed database (.odb, under openroad -python) or netlist (.v)")
    parser.add_argument("--top", help="top module of a netlist with several")
    args = parser.parse_args()

    try:
        if args.design.endswith(".odb"):
            level, masters = database_masters(args.design)
        else:
            if not os.path.isfile(args.design):
                raise ValueError(f"{args.design} does not exist")
            level, masters = netlist_masters(args.design, args.top)
    except (ValueError, OSError) as error:
        print(f"FAIL  slvt share: {error}")
        sys.exit(1)

    counts = {flavour: 0 for flavour, _ in FLAVOURS}
    blocks = 0
    physical = 0
    unknown = {}
    for master in masters:
        if master in BLOCKS:
            blocks += 1
            continue
        found = CELL.match(master)
        if not found:
            unknown[master] = unknown.get(master, 0) + 1
        elif PHYSICAL.match(found.group(1)):
            physical += 1
        else:
            counts[found.group(2)] += 1

    # REPORT
    total = sum(counts.values())
    print(f"{args.design}: level {level}, {total} cells, {blocks} macros or partitions and "
          f"{physical} taps or fill left out")
    for flavour, name in FLAVOURS:
        share = 100 * counts[flavour] / total if total else 0.0
        print(f"      {name:<5} {counts[flavour]:>8} {share:6.1f} %")

    failed = False
    if unknown:
        failed = True
        names = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items())[:5])
        print(f"FAIL  {sum(unknown.values())} instances of no known flavour: {names}")
    slvt = 100 * counts["SL"] / total if total else 100.0
    passed = total > 0 and slvt <= SLVT_LIMIT
    failed = failed or not passed
    print(f"{'PASS' if passed else 'FAIL'}  slvt share {slvt:.1f} % of {total} cells (target at most {SLVT_LIMIT:.0f} %)")
    sys.exit(1 if failed else 0)


main()
