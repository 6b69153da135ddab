import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from session import Session

build = os.environ["LEVEL_DIR"]
session = Session()
session.run("source flow/kit.tcl")
session.run(f"read_db {build}/{os.environ['STAGE']}.odb")
block = session.block
units = block.getDbUnitsPerMicron()


def box_text(box):
    return " ".join(f"{value / units:.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# One line per object: its kind, its group and its box in microns. Cells are grouped by their top module instance.
# Cells that synthesis or repair named (_123_, place45) carry no hierarchy and form one group.
with open(os.environ["OUT"], "w") as out:
    out.write(f"die - {box_text(block.getDieArea())}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macro"
        elif master.getName().startswith("TAPCELL"):
            kind = "tap"
        else:
            kind = "cell"
        name = inst.getName().replace("\\", "")
        group = name.split("/")[0] if "/" in name else "unnamed"
        out.write(f"{kind} {group} {box_text(inst.getBBox())}\n")
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                out.write(f"pin {term.getName()} {box_text(box)}\n")
