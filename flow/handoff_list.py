import hashlib
import os
import re
import sys

CORNERS = "SS, TT and FF"
VIEWS = [
    (r"\.gds$", "layout, GDSII"),
    (r"\.lef$", "abstract with pins, obstructions and supply pins"),
    (r"_(SS|TT|FF)\.lib$", "timing model at {0}"),
    (r"\.v$", "netlist, without taps, fillers and decaps"),
    (r"\.spef$", f"parasitics at {CORNERS}: the kit has one set of extraction rules, so one extraction serves every corner"),
    (r"\.(func|shift|capture|mbist)\.sdc$", "constraints of the {0} mode"),
    (r"\.pins$", "pin order by edge"),
    (r"\.chains$", "scan chain definitions"),
]

if len(sys.argv) < 3:
    sys.exit("usage: handoff_list.py FOLDER FILE...")
folder = sys.argv[1]
names = sys.argv[2:]

lines = []
for name in names:
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        sys.exit(f"handoff_list: missing {path}")
    size = os.path.getsize(path)
    if size == 0:
        sys.exit(f"handoff_list: {path} is empty")
    view = next((text.format(*match.groups()) for pattern, text in VIEWS
                 for match in [re.search(pattern, name)] if match), None)
    if view is None:
        sys.exit(f"handoff_list: no view is known for {name}")
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    lines.append(f"{digest.hexdigest()}  {size:>11}  {name}  {view}")

with open(os.path.join(folder, "handoff.list"), "w") as file:
    file.write("# sha256  bytes  file  view\n")
    file.write("\n".join(lines) + "\n")
print(f"{len(lines)} files listed in {os.path.join(folder, 'handoff.list')}")
