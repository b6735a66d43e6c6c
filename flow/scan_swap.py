#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_swap.py  plain flops to scan flops in a floorplan database
# ----------------------------------------------------------------------------

import re
import sys

import odb
from openroad import Design, Tech

PLAIN_FLOP = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$")
OTHER_STORAGE = re.compile(r"(DFF(?!HQN)|SDF(?!H)|DHL|DLL)")
SYNCHRONIZERS = ("u_rst_core.", "u_rst_cfg.")
SCAN_ENABLE_PORT = "scan_en"
TIE_MASTER = "TIELOx1_ASAP7_75t_R"
TIE_NAME = "scan_si_tie"


def fail(message):
    print(f"scan_swap: {message}", file=sys.stderr)
    sys.exit(1)


def is_synchronizer(inst):
    return inst.getName().startswith(SYNCHRONIZERS)


def make_tie(block, db):
    master = db.findMaster(TIE_MASTER)
    if master is None:
        fail(f"{TIE_MASTER} not in the libraries")
    net = block.findNet(TIE_NAME) or odb.dbNet.create(block, TIE_NAME)
    tie = block.findInst(TIE_NAME) or odb.dbInst.create(block, master, TIE_NAME)
    tie.findITerm("L").connect(net)
    return net


def swap(block, inst, master, scan_enable, tie_net):
    """Replace one flop by a scan flop of the same name, drive and nets."""
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet()
            for iterm in inst.getITerms() if iterm.getNet() is not None}
    placed = inst.isPlaced()
    location = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    group = inst.getGroup()
    dont_touch = inst.isDoNotTouch()

    odb.dbInst.destroy(inst)
    scan = odb.dbInst.create(block, master, name)
    for pin, net in nets.items():
        scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(scan_enable)
    scan.findITerm("SI").connect(tie_net)

    if placed:
        scan.setOrient(orient)
        scan.setLocation(*location)
        scan.setPlacementStatus(status)
    if group is not None:
        group.addInst(scan)
    scan.setDoNotTouch(dont_touch)
    return scan


def remove_unloaded(net):
    """Remove a net with no load, and the tie or buffer cells left behind it."""
    if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        return
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if not inst.getMaster().getName().startswith(("TIE", "BUF")):
            return
    upstream = []
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        upstream += [pin.getNet() for pin in inst.getITerms()
                     if pin.isInputSignal() and pin.getNet() is not None]
        odb.dbInst.destroy(inst)
    odb.dbNet.destroy(net)
    for other in upstream:
        remove_unloaded(other)


def stitch_chain(block, flops, scan_in_net, scan_out_port):
    """Link flops into one chain from scan_in_net to the port scan_out_port.

    Each flop's SI takes the previous flop's QN, so the chain inverts at every
    stage and the tester must expect that. The constant that drove scan_out
    in the netlist is removed, and so is the SI tie once it has no load left.
    """
    tie = block.findNet(TIE_NAME)
    if tie is not None:
        tie.setDoNotTouch(False)

    previous = scan_in_net
    for flop in flops:
        flop.findITerm("SI").connect(previous)
        previous = flop.findITerm("QN").getNet()
        if previous is None:
            fail(f"{flop.getName()}/QN drives no net")

    old = scan_out_port.getNet()
    if old is not None and old != previous:
        scan_out_port.disconnect()
        remove_unloaded(old)
    scan_out_port.connect(previous)

    if tie is not None:
        remove_unloaded(tie)


def main():
    if len(sys.argv) != 3:
        fail("usage: openroad -python -exit scan_swap.py IN.odb OUT.odb")
    in_odb, out_odb = sys.argv[1:3]

    tech = Tech()
    design = Design(tech)
    design.readDb(in_odb)
    db = tech.getDB()
    block = design.getBlock()

    port = block.findBTerm(SCAN_ENABLE_PORT)
    if port is None or port.getNet() is None:
        fail(f"no net on port {SCAN_ENABLE_PORT}")
    scan_enable = port.getNet()
    tie_net = make_tie(block, db)

    # Swap
    plain = [inst for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
    swapped = 0
    for inst in plain:
        if is_synchronizer(inst):
            continue
        drive, vt = PLAIN_FLOP.match(inst.getMaster().getName()).groups()
        master = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{vt}")
        if master is None:
            fail(f"no scan twin for {inst.getMaster().getName()}")
        swap(block, inst, master, scan_enable, tie_net)
        swapped += 1

    # Check
    left = [inst.getName() for inst in block.getInsts()
            if inst.getMaster().getName().startswith("DFFHQN") and not is_synchronizer(inst)]
    kept = [inst.getName() for inst in block.getInsts()
            if inst.getMaster().getName().startswith("DFFHQN") and is_synchronizer(inst)]
    scan = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    other = sorted({inst.getMaster().getName() for inst in block.getInsts()
                    if OTHER_STORAGE.match(inst.getMaster().getName())})
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    loose = [gate.getName() for gate in gates if gate.findITerm("SE").getNet() != scan_enable]

    print(f"scan_swap: {swapped} flops swapped, {scan} scan flops in total")
    print(f"scan_swap: {len(kept)} synchronizer flops kept plain: {' '.join(sorted(kept))}")
    print(f"scan_swap: {len(gates)} clock gates, SE on {SCAN_ENABLE_PORT}: {len(gates) - len(loose)}")
    if left:
        fail(f"{len(left)} plain flops left outside the synchronizers, first {left[0]}")
    if other:
        fail(f"sequential cells with no scan handling: {' '.join(other)}")
    if loose:
        fail(f"clock gates with SE off {SCAN_ENABLE_PORT}: {' '.join(loose)}")
    if len(kept) != 6:
        fail(f"expected 6 synchronizer flops, found {len(kept)}")

    # The tie has a load on every scan flop until the chains are stitched.
    # dont_touch keeps repair_design from building a buffer tree on it.
    tie_net.setDoNotTouch(True)

    design.writeDb(out_odb)
    print(f"scan_swap: wrote {out_odb}")


if __name__ == "__main__":
    main()
