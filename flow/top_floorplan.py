import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(__file__))
from pins import ordered_terms, pin_at, place_on_edge
from scan_swap import swap_scan_flops
from session import Session

CHANNEL = 10.0                 # between partition columns
MARGIN_WEST = 12.0
MARGIN_EAST = 24.0             # the trace output stage
MARGIN_NORTH_SOUTH = 4.0
CORE_MARGIN = 0.54
HALO = 1.08
ROW = 0.27
TRACK_X = 0.432                # common multiple of the site and the M5 pitch
COLUMNS = 4
TRACE_REACH = 45.0             # trace output stage above and below the spine centre

build = os.environ["LEVEL_DIR"]
session = Session()
session.run("source flow/kit.tcl")
session.run(f"read_verilog {build}/synth.v")
session.run("link_design dbc_top")
block = session.block
db = session.db
units = block.getDbUnitsPerMicron()


def microns(value):
    return value / units


def dbu(value):
    return int(round(value * units))


def snap(value, step):
    return round(value / step) * step


# SCAN FLOPS
# The TAP and its data registers control the test and stay out of the chains.
flops, ties = swap_scan_flops(db, block, "scan_en", exclude=("u_tap\\/",))

# DIE
# Two rows of four partitions on a 2:1 die. The spine between the rows takes what the 2:1 rule leaves, which is
# 2 (width - height) + 25 um for a partition of that outline with these margins.
parts = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "dbc_part"),
               key=lambda inst: int(re.search(r"[0-9]+$", inst.getName()).group()))
if [inst.getName() for inst in parts] != [f"u_part{index}" for index in range(2 * COLUMNS)]:
    raise RuntimeError(f"expected u_part0 to u_part7, found {[inst.getName() for inst in parts]}")
part_width = microns(parts[0].getMaster().getWidth())
part_height = microns(parts[0].getMaster().getHeight())

die_width = snap(MARGIN_WEST + MARGIN_EAST + COLUMNS * part_width + (COLUMNS - 1) * CHANNEL, TRACK_X)
die_height = snap(die_width / 2, 2 * ROW)
spine = die_height - 2 * MARGIN_NORTH_SOUTH - 2 * part_height

session.run(
    f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{CORE_MARGIN} {CORE_MARGIN} {die_width - CORE_MARGIN:.3f} {die_height - CORE_MARGIN:.3f}}}")
session.run("source $platform/openRoad/make_tracks.tcl")

# PARTITIONS
# The south row stands as drawn and the north row is mirrored about x, so both face the spine with their inner
# edge. Origins sit on the M5 track pitch and the row pitch, so every partition pin stays on a top track.
column_x = [snap(MARGIN_WEST + column * (part_width + CHANNEL), TRACK_X) for column in range(COLUMNS)]
south_y = snap(MARGIN_NORTH_SOUTH, 2 * ROW)
north_y = snap(die_height - MARGIN_NORTH_SOUTH - part_height, 2 * ROW)
for index, inst in enumerate(parts):
    column = index % COLUMNS
    north = index >= COLUMNS
    inst.setOrient("MX" if north else "R0")
    inst.setLocation(dbu(column_x[column]), dbu(north_y if north else south_y))
    inst.setPlacementStatus("FIRM")
spine_low = south_y + part_height
spine_high = north_y

session.run(f"cut_rows -halo_width_x {HALO} -halo_width_y {HALO}")

# KEEP-OUTS
# The channels between columns stay plain: the top's logic goes in the spine and in the east and west margins. The
# strips along the north and south edges keep their rows for the front-end port buffers, right under their pins.
# The rows are cut in the channels rather than covered by placement blockages, which the global placer counts
# against every region and so overfills the lane regions.
plain = []
for column in range(COLUMNS - 1):
    left = column_x[column] + part_width
    right = column_x[column + 1]
    plain += [(left, 0, right, spine_low), (left, spine_high, right, die_height)]

for row in list(block.getRows()):
    box = row.getBBox()
    site = row.getSite()
    step = site.getWidth()
    kept = [(box.xMin(), box.xMax())]
    for x_low, y_low, x_high, y_high in plain:
        if box.yMax() <= dbu(y_low) or box.yMin() >= dbu(y_high):
            continue
        pieces = []
        for start, end in kept:
            pieces += [(start, min(end, dbu(x_low))), (max(start, dbu(x_high)), end)]
        kept = [(start, end) for start, end in pieces if end - start >= step]
    if kept == [(box.xMin(), box.xMax())]:
        continue
    name, origin_y, orient = row.getName(), row.getOrigin()[1], row.getOrient()
    odb.dbRow_destroy(row)
    for number, (start, end) in enumerate(kept):
        start = box.xMin() + -(-(start - box.xMin()) // step) * step
        sites = (end - start) // step
        if sites > 0:
            odb.dbRow_create(block, f"{name}_{number}", site, start, origin_y, orient, "HORIZONTAL", sites, step)

# TRACE LANES
# Lane k merges the records of column k in that column's spine segment, under the east half of the column where the
# partitions' record pins are. The lanes' output stages and the cross-trigger outputs stand in the east margin
# beside the trace pins, so the transit along the spine has a cycle of its own. The regions steer global placement
# only, which also lets other cells into them, and placement removes them before repair. The lane regions leave the
# west half of each segment to the rest of the top.
# Synthesis flattens the lanes, so their combinational cells have lost the lane's name. Each region therefore also
# takes the fan-in cone of its registers' data pins, traced back through combinational cells to the next register,
# port or partition, where the cone belongs to that region alone. Without them, the global placer kept the cones out
# of the region as it keeps every non-member, and each lane's registers and logic piled up on either side of the
# region's edge nearest the partitions' record pins (lane 3 at 60 to 80% of the spine's area, where global route
# overflowed).
CONE_DEPTH = 4


def data_cone(members):
    def drivers(inst):
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getName() in ("SE", "SI", "CLK"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            for driver in net.getITerms():
                if driver.isOutputSignal() and driver.getInst() != inst:
                    yield driver.getInst()

    cone = set()
    frontier = [driver for inst in members for driver in drivers(inst)]
    for _ in range(CONE_DEPTH):
        following = []
        for inst in frontier:
            master = inst.getMaster()
            if master.isBlock() or master.isSequential() or inst.getName() in cone:
                continue
            cone.add(inst.getName())
            following += drivers(inst)
        frontier = following
    return cone


def fence(name, box, members):
    if not members:
        raise RuntimeError(f"no instances found for region {name}")
    region = odb.dbRegion_create(block, name)
    region.setRegionType("INCLUSIVE")
    odb.dbBox_create(region, *(dbu(value) for value in box))
    group = odb.dbGroup_create(region, name)
    for inst in members:
        group.addInst(inst)


output = re.compile(r"g_stage\\?\[3\\?\]|^u_xtrig\\?/trig_out_q_reg")
named = {}
for column in range(COLUMNS):
    lane = re.compile(rf"^u_trace_merge\\?/g_lane\\?\[{column}\\?\]")
    named[f"lane{column}"] = [inst for inst in block.getInsts()
                              if lane.match(inst.getName()) and not output.search(inst.getName())]
named["trace_out"] = [inst for inst in block.getInsts() if output.search(inst.getName())]

# RESET ROOT
# core_reset and part_rst_n each leave one register for every top register with a reset and for all eight
# partitions, from the west margin to the east one. Global placement put both registers beside their synchronizer in
# the west margin (x = 71 um), and at the clock tree the reset reached the east end of the spine 126 ps late
# (u_sc_counters/increment_q_reg[28]). They stand in a small region at the spine's centre, in the centre channel, so
# that no load is more than half the die away; the synchronizer stays in the west margin with a cycle to reach them.
reset_root = [block.findInst(name) or block.findInst(name.replace("/", "\\/"))
              for name in ("u_clock_reset/core_reset_q_reg", "u_clock_reset/part_rst_n_q_reg")]
if None in reset_root:
    raise RuntimeError("reset root registers not found")
named["reset_root"] = reset_root

grouped = {inst.getName() for members in named.values() for inst in members}
cones = {name: data_cone(members) - grouped for name, members in named.items()}
claims = {}
for name, cone in cones.items():
    for inst_name in cone:
        claims[inst_name] = claims.get(inst_name, 0) + 1
cone_counts = {}
for name, cone in cones.items():
    own = sorted(inst_name for inst_name in cone if claims[inst_name] == 1)
    cone_counts[name] = len(own)
    named[name] += [block.findInst(inst_name) for inst_name in own]

core = block.getCoreArea()
spine_centre = (spine_low + spine_high) / 2
for column in range(COLUMNS):
    fence(f"lane{column}", (column_x[column] + part_width / 2, spine_low + HALO,
                            column_x[column] + part_width + CHANNEL / 2, spine_high - HALO), named[f"lane{column}"])
fence("trace_out", (column_x[-1] + part_width + HALO, spine_centre - TRACE_REACH, core.xMax() / units,
                    spine_centre + TRACE_REACH), named["trace_out"])
centre = (column_x[COLUMNS // 2 - 1] + part_width + column_x[COLUMNS // 2]) / 2
fence("reset_root", (centre - 5.0, spine_centre - 5.0, centre + 5.0, spine_centre + 5.0), named["reset_root"])

# FRONT-END PINS
# Each feN_* pin sits on the die edge straight above or below the partition pin that it feeds.
layer = block.getTech().findLayer("M5")
for index, inst in enumerate(parts):
    edge = "north" if index >= COLUMNS else "south"
    for iterm in inst.getITerms():
        name = iterm.getMTerm().getName()
        if not name.startswith("fe_"):
            continue
        term = block.findBTerm(f"fe{index}{name[2:]}")
        if term is None:
            raise RuntimeError(f"no top port for {inst.getName()}/{name}")
        box = iterm.getBBox()
        pin_at(block, term, edge, (box.xMin() + box.xMax()) // 2, layer)

# OTHER PINS
# The trace port leaves on the east edge around the spine, lane 0 lowest, three M4 tracks a pin. Spread at eight
# tracks over 200 um, its output stage filled the whole east margin, and the lanes fanned out from the spine's east
# end up and down the margin and over the east partitions, where the top has no horizontal layer: global route
# overflowed by 80,184, nine tenths of it in column 3. Packed at two tracks beside a 12 um margin it still overflowed
# by 42,725 there, so the east margin is 24 um wide. AXI, TAP, scan and reset are on the west edge, and clk
# enters from the south in the centre channel.
trace = []
for lane in range(4):
    trace += ordered_terms(block, [rf"trace_valid\[{lane}\]"])
    trace += ordered_terms(block, [rf"trace_data\[{128 * lane + bit}\]" for bit in range(128)])
trace += ordered_terms(block, ["trace_ready", r"trace_trig_in.*", r"trace_trig_out.*", "trace_ts_sync"])
trace_span = (len(trace) * 0.144) / 2
place_on_edge(block, trace, "east", spine_centre - trace_span, spine_centre + trace_span, "M4")

west = ordered_terms(block, ["s_axi_aresetn", "axi_clk_out", r"s_axi_aw.*", r"s_axi_w.*", r"s_axi_b.*",
                             r"s_axi_ar.*", r"s_axi_r.*", "rst_n", "tck", "tms", "tdi", "tdo", "trst_n",
                             "scan_en", "test_mode", r"scan_in.*", r"scan_out.*"])
west_span = (len(west) * 0.384) / 2
place_on_edge(block, west, "west", spine_centre - west_span, spine_centre + west_span, "M4")

# The margins differ, so the centre channel lies west of the die centre.
place_on_edge(block, ordered_terms(block, ["clk"]), "south", centre - 1.0, centre + 1.0, "M5")

unplaced = [term.getName() for term in block.getBTerms() if not term.getBPins()]
if unplaced:
    raise RuntimeError(f"ports left without a pin: {unplaced[:10]}")

# SUPPLIES AND CHECKS
session.run("add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power")
session.run("add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground")
session.run("global_connect")
session.run("source flow/checks.tcl")
session.run(f"read_constraints {os.environ['SDC']}")
session.run("check_stage none")

# REPORT
with open(f"{build}/floorplan.txt", "w") as report:
    report.write(f"scan_flops {flops}\nscan_ties {ties}\n")
    report.write(f"partition_um {part_width:.3f} {part_height:.3f}\n")
    report.write(f"die_um {die_width:.3f} {die_height:.3f}\nspine_um {spine:.3f}\n")
    for name, members in named.items():
        report.write(f"region {name} {len(members)} cells, {cone_counts[name]} of them from the data cone\n")
    for inst in parts:
        box = inst.getBBox()
        report.write(f"partition {inst.getName()} {inst.getOrient()} {microns(box.xMin()):.3f} {microns(box.yMin()):.3f}\n")

session.design.writeDb(f"{build}/floorplan.odb")
