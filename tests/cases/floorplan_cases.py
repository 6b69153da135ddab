import argparse
import os

import odb

CHAINS = 4
LOCKUP = "DLLx1_ASAP7_75t_R"
UNEVEN_SHARE = 0.26            # of the flops for each of the first three chains, so the last is 15% short


def turned_macro(block):
    """Mirror the upper record FIFO macro about y in place, so its pins face east."""
    fifo = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64"]
    upper = max(fifo, key=lambda inst: inst.getBBox().yMax())
    box = upper.getBBox()
    x, y = box.xMin(), box.yMin()
    upper.setPlacementStatus("PLACED")
    upper.setOrient("MY")
    upper.setLocation(x, y)
    upper.setPlacementStatus("FIRM")
    print(f"{upper.getName()} turned to MY")


def moved_pin(block):
    """Move fe_valid from the south edge to the north edge at the same x."""
    term = block.findBTerm("fe_valid")
    die = block.getDieArea()
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            layer = shape.getTechLayer()
            x0, x1 = shape.xMin(), shape.xMax()
            height = shape.yMax() - shape.yMin()
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(term)
    odb.dbBox.create(pin, layer, x0, die.yMax() - height, x1, die.yMax())
    pin.setPlacementStatus("FIRM")
    print("fe_valid moved to the north edge")


def stitch(block, sizes):
    """Chain the scan flops in name order, one lockup latch at each chain end, replacing any earlier stitching.
    The top's own chains are the last four of its scan ports."""
    db = block.getDataBase()
    flops = sorted((inst for inst in block.getInsts() if inst.getMaster().findMTerm("SI")), key=lambda i: i.getName())
    clock = block.findNet("clk")
    lockup_master = db.findMaster(LOCKUP)
    first = sum(1 for term in block.getBTerms() if term.getName().startswith("scan_in[")) - len(sizes)

    start = 0
    for number, size in enumerate(sizes):
        index = first + number
        members = flops[start:start + size]
        start += size
        port = block.findBTerm(f"scan_in[{index}]")
        previous = port.getNet()
        if previous is None:
            previous = odb.dbNet.create(block, f"case_scan_in{index}")
            port.connect(previous)
        for flop in members:
            scan_input = flop.findITerm("SI")
            scan_input.disconnect()
            scan_input.connect(previous)
            previous = flop.findITerm("QN").getNet()
            if previous is None:
                previous = odb.dbNet.create(block, f"case_chain{index}_{flop.getId()}")
                flop.findITerm("QN").connect(previous)

        lockup = odb.dbInst.create(block, lockup_master, f"case_lockup{index}")
        lockup.findITerm("D").connect(previous)
        lockup.findITerm("CLK").connect(clock)
        port = block.findBTerm(f"scan_out[{index}]")
        port.disconnect()
        output = odb.dbNet.create(block, f"case_scan_out{index}")
        port.connect(output)
        lockup.findITerm("Q").connect(output)
        box = members[-1].getBBox()
        lockup.setLocation(box.xMin(), box.yMin())
        lockup.setPlacementStatus("PLACED")
        print(f"chain {index}: {len(members)} flops")


def main():
    parser = argparse.ArgumentParser(description="Copies of a placed partition with one planted floorplan or scan fault.")
    parser.add_argument("case", choices=["turned_macro", "moved_pin", "even_chains", "uneven_chains"])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.source)
    block = db.getChip().getBlock()

    if args.case == "turned_macro":
        turned_macro(block)
    elif args.case == "moved_pin":
        moved_pin(block)
    else:
        count = sum(1 for inst in block.getInsts() if inst.getMaster().findMTerm("SI"))
        if args.case == "even_chains":
            sizes = [count // CHAINS + (1 if index < count % CHAINS else 0) for index in range(CHAINS)]
        else:
            share = int(count * UNEVEN_SHARE)
            sizes = [share] * (CHAINS - 1) + [count - share * (CHAINS - 1)]
        stitch(block, sizes)

    os.makedirs(os.path.dirname(os.path.abspath(args.target)), exist_ok=True)
    odb.write_db(db, args.target)


main()
