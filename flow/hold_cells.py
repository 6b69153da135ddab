import os
import re
import sys
from collections import Counter, defaultdict

import odb

sys.path.insert(0, os.path.dirname(__file__))
from session import Session

# Hold cells are told apart by the names that hold repair gives them, not by their masters: repair_timing -hold
# names its cells holdN, the global-route stage hold_delay_N and the ECO eco_hold_N (insert_buffer appends a number to
# both). The global-route stage may swap its delay cell for BUFx2, and repair_design may take a delay cell as a plain
# buffer, so a master alone proves nothing. Registers such as crc_hold_reg carry the word too, hence the anchors.
HOLD_NAME = re.compile(r"^(?:(hold)[0-9]+|(hold_delay)_[0-9_]+|(eco_hold)_[0-9_]+)$")
STEPS = {"hold": "holdN (repair_timing -hold)", "hold_delay": "hold_delay_N (global-route stage)",
         "eco_hold": "eco_hold_N (ECO stage)"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")  # counted apart from the placed instances
PASSING = ("BUF", "HB")                     # buffers that a sink trace passes through
LOCKUP = re.compile(r"^scan_chain[0-9]+_lockup")
WORST = 100

LEVELS = {"dbc_part": {"top_layer": "M6"}, "dbc_top": {"top_layer": "M7"}}
TREE_STAGES = ("cts", "grt", "route", "eco", "final")
ROUTED_STAGES = ("route", "eco", "final")
PLACED_STAGES = ("gpl", "scan", "place")

for name in ("LEVEL_DIR", "STAGE"):
    if not os.environ.get(name):
        raise RuntimeError(f"{name} is not set")
build = os.environ["LEVEL_DIR"]
stage = os.environ["STAGE"]
if stage not in PLACED_STAGES + TREE_STAGES:
    raise RuntimeError(f"stage {stage} is not a placed stage")
database = f"{build}/{stage}.odb"
if not os.path.isfile(database):
    raise RuntimeError(f"no database {database}")

# TIMING SETUP
# The stage's own view: both repair corners, the flow's constraints, propagated clocks once the tree exists, and
# placement estimates or extracted wires as the stage has them.
session = Session()
session.run("source flow/corners.tcl")
session.run("source flow/checks.tcl")
session.run("source flow/extract.tcl")
session.run(f"read_db {database}")
block = session.block
design = block.getName()
if design not in LEVELS:
    raise RuntimeError(f"{database} holds {design}, not a level of this design")
units = block.getDbUnitsPerMicron()
corners = session.run("set corners").split()
if "FF" not in corners:
    raise RuntimeError(f"corners {corners} leave out FF")

# Every master with signal pins must have a timing view at every corner. A partition read without its views (BLOCKS)
# would otherwise be a black box and its pins would drop out of the timing.
masters = {inst.getMaster() for inst in block.getInsts()}
for master in sorted(masters, key=lambda master: master.getName()):
    if master.getName().startswith(PHYSICAL) or not any(term.getSigType() == "SIGNAL" for term in master.getMTerms()):
        continue
    views = int(session.run(f"llength [get_lib_cells -quiet {{*/{master.getName()}}}]"))
    if views < len(corners):
        raise RuntimeError(f"{master.getName()} has {views} Liberty views for corners {' '.join(corners)}")

sdc = os.environ.get("SDC", f"constraints/{design}/flow.sdc")
top_layer = os.environ.get("TOP_LAYER", LEVELS[design]["top_layer"])
reports = f"{build}/reports"
os.makedirs(reports, exist_ok=True)
session.run(f"read_constraints {sdc}")
if stage in TREE_STAGES:
    session.run("set_propagated_clock [all_clocks]")
session.run("source $platform/setRC.tcl")
session.run(f"set_routing_layers -signal M2-{top_layer} -clock M4-{top_layer}")
if stage in ROUTED_STAGES:
    session.run(f"extract_routed {reports}/hold_cells.{stage}.spef {{{' '.join(corners)}}}")
    os.remove(f"{reports}/hold_cells.{stage}.spef")
    parasitics = "extracted wires"
else:
    if stage in TREE_STAGES:
        session.run("set_wire_rc -clock -layer M5")
    session.run("estimate_parasitics -placement")
    parasitics = "placement estimates"
if stage in TREE_STAGES:
    session.run(f"read_port_budgets {sdc}")
clocks = "propagated clocks" if stage in TREE_STAGES else "ideal clocks"


def plain(name):
    return name.replace("\\", "")


def area(master):
    return master.getWidth() * master.getHeight() / units / units


def is_hold(inst):
    return HOLD_NAME.match(inst.getName()) is not None


def passes(inst):
    return is_hold(inst) or inst.getMaster().getName().startswith(PASSING)


def output_net(inst):
    return next((term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet()), None)


def driver(net):
    return next((term for term in net.getITerms() if term.isOutputSignal()), None)


def pin_name(term):
    if isinstance(term, odb.dbITerm):
        return plain(f"{term.getInst().getName()}/{term.getMTerm().getName()}")
    return term.getName()


def port_group(name):
    base = re.sub(r"\[[0-9]+\]$", "", name)
    for prefix in ("cfg_", "mbist_", "evt_", "s_axi_"):
        if base.startswith(prefix):
            return f"{prefix}*"
    return base


def is_register(master):
    return master.findMTerm("CLK") is not None and (master.findMTerm("QN") or master.findMTerm("Q")) is not None


def is_lockup(inst):
    return inst.getMaster().getName().startswith(("DLL", "DHL")) and LOCKUP.match(inst.getName()) is not None


# SINK KINDS
def sink_kind(term):
    if not isinstance(term, odb.dbITerm):
        group = port_group(term.getName())
        return f"output ports {group}{' (AXI4-Lite)' if group == 's_axi_*' else ''}"
    inst = term.getInst()
    master = inst.getMaster()
    pin = term.getMTerm().getName()
    if master.isBlock():
        if master.getName().startswith("fakeregfile"):
            return "register-file inputs"
        return f"partition pins {port_group(pin)}"
    if pin == "SI" or (pin == "D" and is_lockup(inst)):
        return "SI"
    if pin == "SE":
        return "scan-enable pins"
    if pin == "D" and is_register(master):
        return "D pins"
    return "logic"


def sinks(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            if passes(term.getInst()):
                following = output_net(term.getInst())
                if following is not None:
                    pending.append(following)
            else:
                found.append(term)
        found.extend(term for term in net.getBTerms() if term.getIoType() == "OUTPUT")
    return found


def sink_class(kinds):
    if not kinds:
        return "no load"
    if kinds == {"SI"}:
        return "SI pins alone"
    if "SI" in kinds:
        return "SI with logic or D pins"
    return " and ".join(sorted(kinds))


# HOLD CELLS BY MASTER
placed = [inst for inst in block.getInsts()
          if inst.isPlaced() and not inst.getMaster().getName().startswith(PHYSICAL)]
unplaced = sum(1 for inst in block.getInsts() if not inst.isPlaced())
macros = [inst for inst in placed if inst.getMaster().isBlock()]
cells = [inst for inst in placed if not inst.getMaster().isBlock()]
cell_area = sum(area(inst.getMaster()) for inst in cells)
hold_cells = [inst for inst in placed if is_hold(inst)]
hold_area = sum(area(inst.getMaster()) for inst in hold_cells)
by_master = Counter(inst.getMaster().getName() for inst in hold_cells)
by_step = Counter(next(step for step in HOLD_NAME.match(inst.getName()).groups() if step) for inst in hold_cells)
other_delay_cells = Counter(inst.getMaster().getName() for inst in placed
                            if inst.getMaster().getName().startswith("HB") and not is_hold(inst))

# HOLD CELLS BY SINK
classes = {}
for inst in hold_cells:
    net = output_net(inst)
    classes[inst.getName()] = sink_class({sink_kind(term) for term in sinks(net)} if net else set())
class_counts = Counter(classes.values())
class_area = defaultdict(float)
for inst in hold_cells:
    class_area[classes[inst.getName()]] += area(inst.getMaster())

# SCAN CONNECTIONS
# Each scan element's input (SI, or D of a lockup latch) is traced back through buffers and hold cells to its driver.
# A flip-flop or lockup latch there makes a connection, anything else (a scan input port, logic) a chain head.
connections = {"same-leaf": [0, 0, 0], "cross-leaf": [0, 0, 0]}
heads = [0, 0, 0]
for inst in block.getInsts():
    master = inst.getMaster()
    if master.findMTerm("SI") is not None and is_register(master):
        data = inst.findITerm("SI")
    elif is_lockup(inst):
        data = inst.findITerm("D")
    else:
        continue
    net = data.getNet()
    if net is None:
        raise RuntimeError(f"scan input {pin_name(data)} is not connected")
    on_path = 0
    source = driver(net)
    while source is not None and passes(source.getInst()):
        on_path += is_hold(source.getInst())
        net = source.getInst().findITerm("A").getNet()
        source = driver(net) if net is not None else None
    previous = source.getInst() if source is not None else None
    if previous is not None and (is_lockup(previous) or (is_register(previous.getMaster())
                                                          and previous.getMaster().findMTerm("SI") is not None)):
        same = previous.findITerm("CLK").getNet() == inst.findITerm("CLK").getNet()
        counts = connections["same-leaf" if same else "cross-leaf"]
    else:
        counts = heads
    counts[0] += 1
    counts[1] += on_path > 0
    counts[2] += on_path

# HOLD-CELL CHAINS
# A chain runs from the first driver before a hold cell that is neither a hold cell nor a buffer (a register output,
# logic or an input port) to one sink, and holds the hold cells on that way.
roots = {}
for inst in hold_cells:
    net = inst.findITerm("A").getNet()
    source = driver(net) if net is not None else None
    while source is not None and passes(source.getInst()):
        net = source.getInst().findITerm("A").getNet()
        source = driver(net) if net is not None else None
    if source is None:
        ports = [term for term in net.getBTerms() if term.getIoType() == "INPUT"] if net is not None else []
        if not ports:
            raise RuntimeError(f"hold cell {inst.getName()} has no driver")
        source = ports[0]
    roots[pin_name(source)] = (source, net)

chains = []
for root, (source, net) in roots.items():
    pending = [(net, ())]
    while pending:
        net, held = pending.pop()
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if passes(inst):
                following = output_net(inst)
                if following is not None:
                    pending.append((following, held + ((inst.getName(),) if is_hold(inst) else ())))
            elif held:
                chains.append({"root": root, "sink": term, "held": held})
        if held:
            chains.extend({"root": root, "sink": term, "held": held} for term in net.getBTerms()
                          if term.getIoType() == "OUTPUT")
lengths = Counter(len(chain["held"]) for chain in chains)

# CHAIN TIMING
# Each chain is timed on the worst FF hold path to its sink, or through it where the sink is logic. Its delay is the
# sink's arrival less the root's on that path. The launch clock pin is the one that the path starts from, the capture
# clock pin the one that its check is against. Their arrivals are the early rise of every loaded corner, which is
# FF's, and each capture figure is checked against the capture clock of the FF setup check to the same endpoint,
# whose clock is early too.
session.run(r"""
proc hold_chain_path {sink option} {
  set found [find_timing_paths -path_delay min -corner FF $option $sink]
  if {![llength $found] && $option eq "-to"} {
    set found [find_timing_paths -path_delay min -corner FF -through $sink]
  }
  if {![llength $found]} {
    return {}
  }

  # Any later search or arrival query frees the path, so it is read out first.
  set path_end [lindex $found 0]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set pins [[$path_end path] pins]
  set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name $start]]
  set launch [expr {$index >= 0 && $index + 1 < [llength $pins] ? [lindex $pins [expr {$index + 1}]] : ""}]
  set target [$path_end target_clk_path]
  set capture [expr {[get_property $end is_port] || $target eq "NULL" ? "" : [$target pin]}]

  if {$launch ne "" && ([get_property $start is_port] || [get_cells -of_objects $launch] ne [get_cells -of_objects $start])} {
    set launch ""
  }

  set fields [list $slack [get_full_name $start] [get_full_name $end]]
  foreach pin [list $launch $capture] {
    if {$pin eq ""} {
      lappend fields - -
    } elseif {![llength [get_property $pin clocks]]} {
      error "no clock reaches [get_full_name $pin]"
    } else {
      lappend fields [get_full_name $pin] [get_property $pin arrival_min_rise]
    }
  }
  set setup [find_timing_paths -path_delay max -corner FF -to $end]
  lappend fields [expr {[llength $setup] ? [[lindex $setup 0] target_clk_delay] * 1e12 : "-"}] {*}$points
  return [join $fields " "]
}
""")


def tcl_pin(term):
    if isinstance(term, odb.dbITerm):
        return f"[get_pins {{{term.getInst().getName()}/{term.getMTerm().getName()}}}]"
    return f"[get_ports {{{term.getName()}}}]"


untimed = 0
for chain in chains:
    option = "-through" if sink_kind(chain["sink"]) == "logic" else "-to"
    fields = session.run(f"hold_chain_path {tcl_pin(chain['sink'])} {option}").split()
    if not fields:
        chain["delay"] = None
        untimed += 1
        continue
    slack, start, end, launch_pin, launch, capture_pin, capture, setup_capture = fields[:8]
    arrivals = dict(zip(fields[8::2], fields[9::2]))
    sink = pin_name(chain["sink"])
    if sink not in arrivals or chain["root"] not in arrivals:
        raise RuntimeError(f"the FF hold path through {sink} does not pass {chain['root']}")
    if capture != "-" and setup_capture != "-" and abs(float(setup_capture) - float(capture)) > 0.5:
        raise RuntimeError(f"{capture_pin} arrives at {capture} ps, the FF setup check clocks it at "
                           f"{float(setup_capture):.1f} ps")
    chain.update(delay=float(arrivals[sink]) - float(arrivals[chain["root"]]), slack=float(slack),
                 launch=(start if launch_pin == "-" else launch_pin, None if launch == "-" else float(launch)),
                 capture=(end if capture_pin == "-" else capture_pin, None if capture == "-" else float(capture)))

worst = sorted(chains, key=lambda chain: (len(chain["held"]), chain["delay"] or 0.0), reverse=True)[:WORST]

spare = {"under 0 ps": 0, "0 to 10 ps": 0, "10 to 20 ps": 0, "20 ps or more": 0}
for chain in chains:
    if chain["delay"] is not None:
        left = chain["slack"] - chain["delay"]
        spare[list(spare)[0 if left < 0 else 1 if left < 10 else 2 if left < 20 else 3]] += 1

# REPORT
lines = [f"hold cells of {design} at stage {stage} ({database}), written by flow/hold_cells.py",
         "rule: a hold cell is named " + ", ".join(STEPS.values()),
         ""]

lines += ["HOLD CELLS BY MASTER", f"{'master':28} {'cells':>7} {'area_um2':>10}"]
for master, count in sorted(by_master.items(), key=lambda item: -item[1]):
    lines.append(f"{master:28} {count:7d} "
                 f"{sum(area(inst.getMaster()) for inst in hold_cells if inst.getMaster().getName() == master):10.1f}")
lines.append(f"{'all hold cells':28} {len(hold_cells):7d} {hold_area:10.1f}")
for step, label in STEPS.items():
    lines.append(f"named {label}: {by_step[step]}")
lines.append(f"placed instances {len(placed)} (standard cells {len(cells)}, macros {len(macros)}; tap, fill and decap "
             f"cells aside), of them hold cells {100.0 * len(hold_cells) / max(1, len(placed)):.1f}%")
lines.append(f"standard cell area {cell_area:.1f} um2 (macros aside), of it hold cells "
             f"{100.0 * hold_area / max(cell_area, 1e-9):.1f}%")
if unplaced:
    lines.append(f"unplaced instances left out: {unplaced}")
lines.append("delay cells under other names: "
             + (", ".join(f"{master} {count}" for master, count in sorted(other_delay_cells.items())) or "none"))
lines.append("")

lines += ["HOLD CELLS BY SINK",
          "Each hold cell's output is followed through hold cells and buffers to the first pins that are neither. A "
          "lockup latch's D pin counts as SI.",
          f"{'class':44} {'cells':>7} {'area_um2':>10}"]
for name, count in sorted(class_counts.items(), key=lambda item: (-item[1], item[0])):
    lines.append(f"{name:44} {count:7d} {class_area[name]:10.1f}")
lines.append("")

lines += ["SCAN CONNECTIONS",
          "A connection runs from a flip-flop or lockup latch output to the SI pin (a lockup latch's D) of the next "
          "element, through buffers and hold cells. Same-leaf connections have both clock pins on one net.",
          f"{'kind':24} {'connections':>11} {'with_hold':>9} {'hold_cells':>10}"]
for kind, (count, held, total) in connections.items():
    lines.append(f"{kind:24} {count:11d} {held:9d} {total:10d}")
lines.append(f"{'chain heads and others':24} {heads[0]:11d} {heads[1]:9d} {heads[2]:10d}")
lines.append("")

lines += ["HOLD-CELL CHAINS",
          f"chains {len(chains)}, by hold cells on the way: "
          + ", ".join(f"{count} x {held}" for held, count in sorted(lengths.items())),
          f"chains with no FF hold path: {untimed}",
          "FF hold slack less the chain's own delay, the slack without its hold cells (wire and load changes "
          "aside): " + ", ".join(f"{label} {count}" for label, count in spare.items()),
          ""]

lines += [f"WORST {WORST} CHAINS AT FF",
          f"Worst FF hold path through each sink, {clocks}, {parasitics}, {sdc}, corners {' '.join(corners)}. Clock "
          "arrivals are early rise at the clock pins of the path's start and end, difference is capture less launch.",
          f"{'cells':>5} {'delay':>7} {'slack':>7} {'launch':>7} {'capture':>7} {'diff':>7}  "
          "class / sink / launch clock pin / capture clock pin"]
for chain in worst:
    sink = pin_name(chain["sink"])
    kind = sink_kind(chain["sink"])
    if chain["delay"] is None:
        lines.append(f"{len(chain['held']):5d} {'-':>7} {'-':>7} {'-':>7} {'-':>7} {'-':>7}  {kind} / {sink} / "
                     "no FF hold path")
        continue
    (launch_pin, launch), (capture_pin, capture) = chain["launch"], chain["capture"]
    figures = [f"{value:7.1f}" if value is not None else f"{'-':>7}"
               for value in (launch, capture, capture - launch if launch is not None and capture is not None else None)]
    lines.append(f"{len(chain['held']):5d} {chain['delay']:7.1f} {chain['slack']:7.1f} {' '.join(figures)}  "
                 f"{kind} / {sink} / {launch_pin} / {capture_pin}")

report = f"{reports}/hold_cells.{stage}.txt"
with open(report, "w") as file:
    file.write("\n".join(lines) + "\n")

# SUMMARY
summary = [f"{design} {stage}: {len(hold_cells)} hold cells of {len(placed)} placed instances, "
           f"{hold_area:.1f} of {cell_area:.1f} um2"]
summary += [f"  {name}: {count}" for name, count in sorted(class_counts.items(), key=lambda item: -item[1])[:6]]
summary.append("  scan connections: " + ", ".join(f"{kind} {count} ({held} with {total} hold cells)"
                                                  for kind, (count, held, total) in connections.items()))
summary.append(f"  report {report}")
print("\n".join(summary))
