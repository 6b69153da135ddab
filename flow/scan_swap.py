import re

import odb

TIE_MASTER = "TIELOx1_ASAP7_75t_R"    # apart from the logic's LVT ties, which tie repair splits up
TIE_GROUP = 32                        # flops of one register bus on a tie cell
PLAIN_FLOP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$")


def register_base(name):
    return re.sub(r"\\?\[[0-9]+\\?\]$", "", name)


# Every DFFHQN becomes the SDFH of the same drive and flavour, with SE on the scan enable. SI is tied low until the
# chains are stitched after placement, one tie cell to a register bus, so the tie nets stay short once it is placed.
def swap_scan_flops(db, block, scan_enable, exclude=()):
    enable_net = block.findNet(scan_enable)
    if enable_net is None:
        raise RuntimeError(f"no net {scan_enable} for the scan enable")
    tie_master = db.findMaster(TIE_MASTER)

    groups = {}
    for inst in list(block.getInsts()):
        match = PLAIN_FLOP.match(inst.getMaster().getName())
        if not match or any(inst.getName().startswith(prefix) for prefix in exclude):
            continue
        drive, flavour = match.groups()
        scan_master = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{flavour}")
        name = inst.getName()
        nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet()}
        odb.dbInst.destroy(inst)
        scan_inst = odb.dbInst.create(block, scan_master, name)
        for pin in ("CLK", "D", "QN"):
            if pin in nets:
                scan_inst.findITerm(pin).connect(nets[pin])
        scan_inst.findITerm("SE").connect(enable_net)
        groups.setdefault(register_base(name), []).append(scan_inst)

    ties = 0
    for base, flops in sorted(groups.items()):
        for start in range(0, len(flops), TIE_GROUP):
            tie_name = f"{base}_scan_tie{start // TIE_GROUP}"
            tie = odb.dbInst.create(block, tie_master, tie_name)
            net = odb.dbNet.create(block, tie_name)
            tie.findITerm("L").connect(net)
            for flop in flops[start:start + TIE_GROUP]:
                flop.findITerm("SI").connect(net)
            ties += 1

    return sum(len(flops) for flops in groups.values()), ties
