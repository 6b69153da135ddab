import bisect
import collections
import fnmatch
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(__file__))
from session import Session

AREA_SHARE = 0.01              # spare cell area over the level's cell area
PREFIX = "spare_"
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "DFFHQx4*", "DFFLQx4*"]  # as the layout stages set it

# Cells of one group by role: the function's name in the kit and how many. The kit has no MUX2, so the AO22 and
# one of the group's inverters on its select make one.
GROUP = [
    ("flop", "SDFH", 1),
    ("mux", "AO22", 1),
    ("aoi", "AOI21", 1),
    ("oai", "OAI21", 1),
    ("nand", "NAND2", 4),
    ("nor", "NOR2", 4),
    ("buf", "BUF", 1),
    ("inv", "INV", 4),
]
TIE = "TIELO"

build = os.environ["LEVEL_DIR"]
session = Session()
session.run(f"read_db {build}/place.odb")
block = session.block
db = session.db
units = block.getDbUnitsPerMicron()


def microns(value):
    return value / units


def area(master):
    return microns(master.getWidth()) * microns(master.getHeight())


def outline(inst):
    box = inst.getBBox()
    halo = inst.getHalo()
    if halo is None:
        return box.xMin(), box.yMin(), box.xMax(), box.yMax()
    return box.xMin() - halo.xMin(), box.yMin() - halo.yMin(), box.xMax() + halo.xMax(), box.yMax() + halo.yMax()


def is_cell(master):
    return not master.isBlock() and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") \
        and not master.isFiller() and not master.getName().startswith(("DECAP", "FILLER"))


if any(inst.getName().startswith(PREFIX) for inst in block.getInsts()):
    raise RuntimeError(f"{build}/place.odb already holds {PREFIX}* cells")
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
if unplaced:
    raise RuntimeError(f"{len(unplaced)} cells are not placed, first {unplaced[0]}")

# MASTERS
# Each role takes the master of its function that the level already uses most, among those the flow may use.
used = collections.Counter(inst.getMaster().getName() for inst in block.getInsts())


def choose(function):
    pattern = re.compile(rf"^{function}x[0-9]+f?_ASAP7_75t_(L|R|SL)$")
    names = [name for name in used if pattern.match(name)
             and not any(fnmatch.fnmatchcase(name, rule) for rule in DONT_USE)]
    if not names:
        raise RuntimeError(f"the level uses no {function} cell that the flow allows")
    return db.findMaster(max(names, key=lambda name: (used[name], name)))


masters = {role: choose(function) for role, function, _ in GROUP}
tie_master = choose(TIE)
group_area = sum(area(masters[role]) * count for role, _, count in GROUP) + area(tie_master)
cell_area = sum(area(inst.getMaster()) for inst in block.getInsts() if is_cell(inst.getMaster()))

# GRID
# The groups cover the core, or at the top the spine between the two rows of partitions, where the top's own rows
# are. The grid has as many points as the area share needs, with cells of about the region's aspect.
core = block.getCoreArea()
region = [core.xMin(), core.yMin(), core.xMax(), core.yMax()]
partitions = [inst for inst in block.getInsts()
              if inst.getMaster().isBlock() and inst.getMaster().findMTerm("scan_in[0]") is not None]
if partitions:
    middle = (core.yMin() + core.yMax()) / 2
    south = [inst.getBBox().yMax() for inst in partitions if inst.getBBox().yMax() <= middle]
    north = [inst.getBBox().yMin() for inst in partitions if inst.getBBox().yMin() >= middle]
    if not south or not north:
        raise RuntimeError("the partitions do not stand in a south and a north row")
    region[1], region[3] = max(south), min(north)

width, height = microns(region[2] - region[0]), microns(region[3] - region[1])
wanted = math.ceil(AREA_SHARE * cell_area / group_area)
grid_rows = max(1, round(math.sqrt(wanted * height / width)))
grid_columns = math.ceil(wanted / grid_rows)
pitch_x, pitch_y = width / grid_columns, height / grid_rows
reach = min(pitch_x, pitch_y) / 3
points = [(microns(region[0]) + (column + 0.5) * pitch_x, microns(region[1]) + (row + 0.5) * pitch_y)
          for row in range(grid_rows) for column in range(grid_columns)]

# FREE SITES
# Each row keeps its free stretches. Every placed cell, macro with its halo, partition and placement blockage takes
# its stretch out of the rows it covers, and so does an obstruction on a layer where the spares have pins.
rows = []
for row in block.getRows():
    box = row.getBBox()
    rows.append({"x": box.xMin(), "end": box.xMax(), "y": box.yMin(), "top": box.yMax(), "step": row.getSpacing(),
                 "orient": row.getOrient(), "taken": []})
rows.sort(key=lambda row: (row["y"], row["x"]))
row_ys = [row["y"] for row in rows]
row_height = max(row["top"] - row["y"] for row in rows)


def rows_from(y):
    for index in range(bisect.bisect_left(row_ys, y - row_height), len(rows)):
        yield rows[index]


def take(x_low, y_low, x_high, y_high):
    for row in rows_from(y_low):
        if row["y"] >= y_high:
            break
        if row["top"] > y_low and row["x"] < x_high and x_low < row["end"]:
            row["taken"].append((x_low, x_high))


for inst in block.getInsts():
    take(*outline(inst))
for blockage in block.getBlockages():
    box = blockage.getBBox()
    take(box.xMin(), box.yMin(), box.xMax(), box.yMax())

pin_layers = {box.getTechLayer().getName() for master in [*masters.values(), tie_master]
              for term in master.getMTerms() for pin in term.getMPins() for box in pin.getGeometry()
              if box.getTechLayer() is not None}
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() is not None and box.getTechLayer().getName() in pin_layers:
        take(box.xMin(), box.yMin(), box.xMax(), box.yMax())

for row in rows:
    free = []
    start = row["x"]
    for low, high in sorted(row["taken"]) + [(row["end"], row["end"])]:
        if low > start:
            free.append([start, low])
        start = max(start, high)
    row["free"] = free


def site_floor(row, x):
    return row["x"] + (x - row["x"]) // row["step"] * row["step"]


def best_site(master, x, y):
    """The free site nearest (x, y) in dbu, by the cell's centre, within reach; (distance, row, gap, x) or None."""
    cell_width, half = master.getWidth(), master.getWidth() // 2
    x, y, limit = round(x), round(y), reach * units
    best = None
    for row in rows_from(y - limit):
        centre_y = (row["y"] + row["top"]) / 2
        if centre_y > y + limit:
            break
        rise = abs(centre_y - y)
        if rise > limit or row["end"] < x - limit or row["x"] > x + limit:
            continue
        for gap in row["free"]:
            low = row["x"] + -(-(gap[0] - row["x"]) // row["step"]) * row["step"]
            high = site_floor(row, gap[1] - cell_width)
            if high < low or gap[1] < x - limit - cell_width or gap[0] > x + limit:
                continue
            wanted_x = min(max(x - half, low), high)
            for origin in {min(max(site_floor(row, wanted_x), low), high),
                           min(max(site_floor(row, wanted_x) + row["step"], low), high)}:
                distance = abs(origin + half - x) + rise
                if distance <= limit and (best is None or distance < best[0]):
                    best = (distance, row, gap, origin)
    return best


# GROUPS
# A grid point on a macro or partition moves off its nearest edge by the reach, so that the search stays clear of
# it. The group's cells then go on the free sites nearest the point, largest first.
blocked = [outline(inst) for inst in block.getInsts() if inst.getMaster().isBlock()]


def inside(x, y):
    return next((box for box in blocked if box[0] < x < box[2] and box[1] < y < box[3]), None)


def off_macros(x, y):
    box = inside(x, y)
    if box is None:
        return x, y
    clear = reach * units
    moves = sorted([(x - box[0], box[0] - clear, y), (box[2] - x, box[2] + clear, y),
                    (y - box[1], x, box[1] - clear), (box[3] - y, x, box[3] + clear)])
    for _, new_x, new_y in moves:
        if inside(new_x, new_y) is None:
            return new_x, new_y
    raise RuntimeError(f"no free side of the macro under ({microns(x):.2f}, {microns(y):.2f})")


tie_output = next(term.getName() for term in tie_master.getMTerms() if term.getIoType() == "OUTPUT")
digits = len(str(len(points) - 1))
spares = []
offsets = []
moved = 0
for number, (point_x, point_y) in enumerate(points):
    group = f"{PREFIX}{number:0{digits}d}"
    x, y = off_macros(point_x * units, point_y * units)
    moved += (x, y) != (point_x * units, point_y * units)
    members = [(f"{group}_{role}" + (str(index) if count > 1 else ""), masters[role])
               for role, _, count in GROUP for index in range(count)]
    members.append((f"{group}_tie", tie_master))
    members.sort(key=lambda member: -member[1].getWidth())
    placed = []
    for name, master in members:
        if block.findInst(name) is not None:
            raise RuntimeError(f"{name} already exists")
        site = best_site(master, x, y)
        if site is None:
            raise RuntimeError(f"group {group}: no free site for {master.getName()} within {reach:.1f} um of "
                               f"({microns(x):.2f}, {microns(y):.2f})")
        distance, row, gap, origin = site
        inst = odb.dbInst.create(block, master, name)
        inst.setOrient(row["orient"])
        inst.setLocation(origin, row["y"])
        inst.setPlacementStatus("FIRM")
        index = row["free"].index(gap)
        row["free"][index:index + 1] = [piece for piece in ([gap[0], origin], [origin + master.getWidth(), gap[1]])
                                        if piece[1] > piece[0]]
        offsets.append(microns(distance))
        placed.append(inst)

    # Every input of the group, the flop's clock too, is tied low by the group's own tie cell. Outputs stay open.
    tie = next(inst for inst in placed if inst.getMaster() == tie_master)
    low = odb.dbNet.create(block, f"{group}_low")
    tie.findITerm(tie_output).connect(low)
    for inst in placed:
        for term in inst.getITerms():
            if term.getIoType() == "INPUT" and term.getSigType() not in ("POWER", "GROUND"):
                term.connect(low)
    spares.extend(placed)

# SUPPLIES AND DONT TOUCH
# global_connect skips an instance that is kept from repair (ODB-0383), so the supplies come first. The flop stays
# free: a dont_touch register stops the tree builder (ODB-0370).
session.run("global_connect")
loose = [f"{inst.getName()}/{term.getMTerm().getName()}" for inst in spares for term in inst.getITerms()
         if term.getSigType() in ("POWER", "GROUND") and (term.getNet() is None or not term.getNet().isSpecial())]
if loose:
    raise RuntimeError(f"{len(loose)} spare supply pins are unconnected, first {loose[0]}")
for inst in spares:
    if inst.getMaster() != masters["flop"]:
        inst.setDoNotTouch(True)

session.run("check_placement -verbose")
session.run("check_power_grid -net VDD")
session.run("check_power_grid -net VSS")
session.design.writeDb(f"{build}/spares.odb")

# REPORT
by_master = collections.Counter(inst.getMaster().getName() for inst in spares)
spare_area = sum(area(inst.getMaster()) for inst in spares)
lines = [f"groups {len(points)} grid {grid_columns}x{grid_rows} pitch_um {pitch_x:.2f}x{pitch_y:.2f} "
         f"region_um {width:.2f}x{height:.2f} moved_off_macros {moved}"]
for name, count in sorted(by_master.items()):
    lines.append(f"master {name} cells {count} area_um2 {count * area(db.findMaster(name)):.3f}")
lines.append(f"cells {len(spares)} area_um2 {spare_area:.3f} group_area_um2 {group_area:.3f}")
lines.append(f"cell_area_um2 {cell_area:.1f} share_pct {100 * spare_area / cell_area:.2f}")
lines.append(f"offset_um mean {sum(offsets) / len(offsets):.2f} max {max(offsets):.2f} reach {reach:.2f}")
with open(f"{build}/spares.txt", "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
