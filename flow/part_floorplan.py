import math
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from pins import ordered_terms, place_on_edge
from scan_swap import swap_scan_flops
from session import Session

UTILIZATION = 0.54
ASPECT = 1.1                   # core width over height
MARGIN = 0.54                  # die edge to core, two rows
HALO = 1.08                    # rows cut around each macro
ROW = 0.27
TRACK_X = 0.432                # common multiple of the site and the M5 pitch
TAP_AREA = 0.108 * ROW
TAP_DISTANCE = 25.0

build = os.environ["LEVEL_DIR"]
session = Session()
session.run("source flow/kit.tcl")
session.run(f"read_verilog {build}/synth.v")
session.run("link_design dbc_part")
block = session.block
db = session.db
units = block.getDbUnitsPerMicron()


def microns(value):
    return value / units


def snap(value, step, up=False):
    count = value / step
    return (math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)) * step


# SCAN FLOPS
flops, ties = swap_scan_flops(db, block, "scan_en")

# CORE SIZE
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cell_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight())
                for inst in block.getInsts() if not inst.getMaster().isBlock())
macro_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in macros)

# The taps do not exist yet: each row gets one every TAP_DISTANCE and an endcap at each end.
core_area = (cell_area + macro_area) / UTILIZATION
for _ in range(3):
    height = math.sqrt(core_area / ASPECT)
    rows = height / ROW
    taps = rows * (ASPECT * height / TAP_DISTANCE + 2)
    core_area = (cell_area + macro_area + taps * TAP_AREA) / UTILIZATION

core_height = snap(math.sqrt(core_area / ASPECT), 2 * ROW, up=True)
core_width = snap(core_area / core_height, TRACK_X, up=True)
die_width = core_width + 2 * MARGIN
die_height = core_height + 2 * MARGIN

session.run(
    f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{MARGIN} {MARGIN} {MARGIN + core_width:.3f} {MARGIN + core_height:.3f}}}")
session.run("source $platform/openRoad/make_tracks.tcl")
core = block.getCoreArea()

# MACROS
# The record FIFO pair forms one column flush with the east core edge, from the inner (north) edge down, with its
# pins facing west into the logic. The violation log stands apart on the west edge, near the turnaround checker.
def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(int(round(x * units)), int(round(snap(y, 0.048) * units)))
    inst.setPlacementStatus("FIRM")


fifo = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64"), key=lambda i: i.getName())
log = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_64x64"]
if len(fifo) != 2 or len(log) != 1:
    raise RuntimeError(f"expected two 128x64 and one 64x64 macros, found {len(fifo)} and {len(log)}")

top = microns(core.yMax())
for inst in fifo:
    width = microns(inst.getMaster().getWidth())
    height = microns(inst.getMaster().getHeight())
    place(inst, microns(core.xMax()) - width, top - height, "R0")
    top -= height

# The log's centre sits a little above mid-height, between the turnaround checker and the configuration pins.
log_height = microns(log[0].getMaster().getHeight())
log_centre = microns(core.yMin()) + 0.55 * core_height
place(log[0], microns(core.xMin()), log_centre - log_height / 2, "MY")

session.run(f"cut_rows -halo_width_x {HALO} -halo_width_y {HALO}")

# PINS
# Front-end inputs enter on the outer (south) edge: the command slots first, under the decoder, then the data
# unit intervals, each with its two strobe flags. Everything else leaves on the inner (north) edge.
outer = []
for slot in range(4):
    outer += ordered_terms(block, [rf"fe_cs_n\[{2 * slot}\]", rf"fe_cs_n\[{2 * slot + 1}\]"])
    outer += ordered_terms(block, [rf"fe_ca\[{14 * slot + bit}\]" for bit in range(14)])
outer += ordered_terms(block, ["fe_valid"])
for unit in range(8):
    outer += ordered_terms(block, [rf"fe_dqs\[{2 * unit}\]", rf"fe_dqs\[{2 * unit + 1}\]"])
    outer += ordered_terms(block, [rf"fe_dq\[{40 * unit + bit}\]" for bit in range(40)])
place_on_edge(block, outer, "south", 1.0, die_width - 1.0, "M5")

fifo_west = min(microns(inst.getBBox().xMin()) for inst in fifo) - HALO
test = ordered_terms(block, [r"scan_in.*", r"scan_out.*", "scan_en", "test_mode", r"mbist_.*"])
config = ordered_terms(block, [r"cfg_req", r"cfg_we", r"cfg_addr.*", r"cfg_wdata.*", r"cfg_ack", r"cfg_rdata.*",
                               r"cfg_ready"])
clock = ordered_terms(block, ["clk", "rst_n"])
events = ordered_terms(block, ["trig_stop", "ts_sync", r"evt_.*"])
records = ordered_terms(block, ["rec_valid", "rec_ready", r"rec_data.*"])

centre = die_width / 2
place_on_edge(block, test, "north", 1.0, 0.16 * die_width, "M5")
place_on_edge(block, config, "north", 0.17 * die_width, centre - 2.0, "M5")
place_on_edge(block, clock, "north", centre - 1.0, centre + 1.0, "M5")
place_on_edge(block, events, "north", centre + 2.0, centre + 8.0, "M5")
place_on_edge(block, records, "north", centre + 9.0, fifo_west, "M5")

unplaced = [term.getName() for term in block.getBTerms() if not term.getBPins()]
if unplaced:
    raise RuntimeError(f"ports left without a pin: {unplaced}")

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
    report.write(f"cell_area_um2 {cell_area:.1f}\nmacro_area_um2 {macro_area:.1f}\n")
    report.write(f"core_um {core_width:.3f} {core_height:.3f}\ndie_um {die_width:.3f} {die_height:.3f}\n")
    for inst in macros:
        box = inst.getBBox()
        report.write(f"macro {inst.getName()} {inst.getOrient()} {microns(box.xMin()):.3f} {microns(box.yMin()):.3f}"
                     f" {microns(box.xMax()):.3f} {microns(box.yMax()):.3f}\n")

session.design.writeDb(f"{build}/floorplan.odb")
