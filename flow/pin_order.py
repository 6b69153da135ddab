import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from session import Session

EDGES = ("N", "E", "S", "W")

build = os.environ["LEVEL_DIR"]
design = os.environ["DESIGN"]
out = os.environ["OUT_DIR"]
database = f"{build}/final.odb"
if not os.path.isfile(database):
    raise RuntimeError(f"no database {database}")
session = Session()
session.run(f"read_db {database}")
block = session.block
if block is None or block.getName() != design:
    raise RuntimeError(f"{database} holds no block {design}")
units = block.getDbUnitsPerMicron()
die = block.getDieArea()


def edge_of(name, box):
    gaps = {
        "N": die.yMax() - box.yMax(),
        "E": die.xMax() - box.xMax(),
        "S": box.yMin() - die.yMin(),
        "W": box.xMin() - die.xMin(),
    }
    edge = min(EDGES, key=lambda side: gaps[side])
    if gaps[edge] != 0:
        raise RuntimeError(f"pin of {name} does not touch the die edge")
    return edge


# SIGNAL PINS
# VDD and VSS are straps of the grid over the whole level, not edge pins, so they are named apart and left to the LEF.
rows = []
supplies = []
for term in block.getBTerms():
    pins = list(term.getBPins())
    if term.getSigType() in ("POWER", "GROUND"):
        layers = sorted({shape.getTechLayer().getName() for pin in pins for shape in pin.getBoxes()})
        supplies.append(f"{term.getName()} {'/'.join(layers) or 'none'}")
        continue
    if not pins:
        raise RuntimeError(f"port {term.getName()} has no pin")
    for pin in pins:
        box = pin.getBBox()
        layers = sorted({shape.getTechLayer().getName() for shape in pin.getBoxes()})
        edge = edge_of(term.getName(), box)
        x = (box.xMin() + box.xMax()) / 2 / units
        y = (box.yMin() + box.yMax()) / 2 / units
        position = x if edge in ("N", "S") else y
        rows.append((EDGES.index(edge), position, term.getName(), term.getIoType().lower(), edge, "/".join(layers), x, y))

if not rows:
    raise RuntimeError(f"{design} has no signal pins")

# ORDER ALONG EACH EDGE
rows.sort()
with open(os.path.join(out, f"{design}.pins"), "w") as file:
    file.write(f"# {design} {die.dx() / units:.3f} x {die.dy() / units:.3f} um, origin at the lower left corner\n")
    file.write("# north and south pins run west to east, east and west pins south to north\n")
    file.write(f"# supply pins in the LEF: {', '.join(sorted(supplies)) or 'none'}\n")
    file.write("# edge index name direction layer x_um y_um\n")
    index = {edge: 0 for edge in EDGES}
    for _, _, name, direction, edge, layer, x, y in rows:
        index[edge] += 1
        file.write(f"{edge} {index[edge]} {name} {direction} {layer} {x:.3f} {y:.3f}\n")

terms = sum(1 for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND"))
counts = ", ".join(f"{index[edge]} {edge}" for edge in EDGES)
print(f"{design}: {len(rows)} pins of {terms} signal ports, {counts}")
