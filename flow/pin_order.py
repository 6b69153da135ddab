import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from session import Session

SIDES = ("north", "east", "south", "west")

build = os.environ["LEVEL_DIR"]
design = os.environ["DESIGN"]
out = os.environ["OUT_DIR"]
session = Session()
session.run(f"read_db {build}/final.odb")
block = session.block
units = block.getDbUnitsPerMicron()
die = block.getDieArea()


def edge_of(name, box):
    """The die edge that the pin box touches; a pin inside the die is an error."""
    gaps = {
        "north": die.yMax() - box.yMax(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "west": box.xMin() - die.xMin(),
    }
    side = min(SIDES, key=lambda name: gaps[name])
    if gaps[side] != 0:
        raise RuntimeError(f"pin of {name} does not touch the die edge")
    return side


# SIGNAL PINS
# Supply terminals are the grid's straps, not edge pins, so they are left out.
rows = []
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    pins = list(term.getBPins())
    if not pins:
        raise RuntimeError(f"port {term.getName()} has no pin")
    for pin in pins:
        box = pin.getBBox()
        layers = sorted({shape.getTechLayer().getName() for shape in pin.getBoxes()})
        side = edge_of(term.getName(), box)
        x = (box.xMin() + box.xMax()) / 2 / units
        y = (box.yMin() + box.yMax()) / 2 / units
        position = x if side in ("north", "south") else y
        rows.append((SIDES.index(side), position, term.getName(), term.getIoType().lower(), side, "/".join(layers), x, y))

# ORDER
rows.sort()
with open(os.path.join(out, f"{design}.pins"), "w") as file:
    file.write("# name direction side layer x_um y_um\n")
    for _, _, name, direction, side, layer, x, y in rows:
        file.write(f"{name} {direction} {side} {layer} {x:.3f} {y:.3f}\n")

counts = ", ".join(f"{sum(1 for row in rows if row[4] == side)} {side}" for side in SIDES)
print(f"{design}: {len(rows)} pins, {counts}")
