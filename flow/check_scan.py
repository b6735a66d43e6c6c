#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan.py  scan chains traced from their ports
# ----------------------------------------------------------------------------

import os
import sys

from openroad import Design, Tech

CHAINS = 8
BALANCE = 0.05
SCAN_FLOP_PREFIX = "SDFH"
LATCH_PREFIX = "DLL"
SYNCHRONIZERS = ("u_rst_core.", "u_rst_cfg.")
FIRST_STAGE = "stage1"
PASS_THROUGH = ("A",)
CLOCK_INPUTS = ("A", "CLK")


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(128):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        inputs = [driver.findITerm(pin) for pin in CLOCK_INPUTS if driver.findITerm(pin) is not None]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB"))


def next_stage(net):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith(SCAN_FLOP_PREFIX) and pin == "SI":
                found.append(("cell", inst))
            elif master.startswith(LATCH_PREFIX) and pin == "D":
                found.append(("cell", inst))
            elif is_buffer(inst) and pin in PASS_THROUGH:
                outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
                pending += [term.getNet() for term in outputs]
    return found


def output_net(inst):
    pin = "QN" if inst.getMaster().getName().startswith(SCAN_FLOP_PREFIX) else "Q"
    return inst.findITerm(pin).getNet()


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

if len(sys.argv) != 2:
    print("usage: openroad -python check_scan.py DESIGN.odb", file=sys.stderr)
    sys.exit(2)

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

failures = []
chains = []
visited = set()
for index in range(CHAINS):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        failures.append(f"chain {index}: scan_in[{index}] drives nothing")
        chains.append([])
        continue
    cells = []
    end = None
    net = port.getNet()
    while True:
        targets = next_stage(net)
        ports = [name for kind, name in targets if kind == "port" and name.startswith("scan_out")]
        cells_next = [inst for kind, inst in targets if kind == "cell"]
        if len(cells_next) + len(ports) != 1:
            names = [inst.getName() for inst in cells_next] + ports
            failures.append(f"chain {index}: fork or break after "
                            f"{cells[-1].getName() if cells else port.getName()}: {names}")
            break
        if ports:
            end = ports[0]
            break
        cell = cells_next[0]
        if cell.getId() in visited:
            failures.append(f"chain {index}: {cell.getName()} is reached twice")
            break
        visited.add(cell.getId())
        cells.append(cell)
        net = output_net(cell)
    if end is not None and end != f"scan_out[{index}]":
        failures.append(f"chain {index}: ends on {end}")
    chains.append(cells)

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

print(f"scan chains of {sys.argv[1]}\n")
print(f"{'chain':>5}  {'flops':>6}  {'latches':>7}  {'clock changes':>13}  {'length um':>9}  last cell")
lengths = []
for index, cells in enumerate(chains):
    flops = [cell for cell in cells if cell.getMaster().getName().startswith(SCAN_FLOP_PREFIX)]
    latches = [cell for cell in cells if cell.getMaster().getName().startswith(LATCH_PREFIX)]
    lengths.append(len(flops))

    changes = 0
    previous = None
    for position, cell in enumerate(cells):
        root = clock_root(cell)
        if root is None:
            failures.append(f"chain {index}: {cell.getName()} has no clock port")
        if cell.getName().startswith(SYNCHRONIZERS):
            failures.append(f"chain {index}: synchronizer flop {cell.getName()} in the chain")
        if previous is not None and root != clock_root(previous):
            changes += 1
            if not cell.getMaster().getName().startswith(LATCH_PREFIX) and \
               not previous.getMaster().getName().startswith(LATCH_PREFIX):
                failures.append(f"chain {index}: clock changes after {previous.getName()} with no lockup latch")
        if cell.getMaster().getName().startswith(LATCH_PREFIX):
            before = cells[position - 1] if position > 0 else None
            if before is None or clock_root(before) != root:
                failures.append(f"chain {index}: lockup {cell.getName()} is not clocked by its launching flop's clock")
        previous = cell

    wire = 0.0
    for first, second in zip(cells, cells[1:]):
        (x1, y1), (x2, y2) = center(first), center(second)
        wire += (abs(x1 - x2) + abs(y1 - y2)) / block.getDbUnitsPerMicron()
    last = cells[-1].getName() if cells else "-"
    if cells and cells[-1].getName().startswith(SYNCHRONIZERS) and FIRST_STAGE in cells[-1].getName():
        failures.append(f"chain {index}: ends on a synchronizer's first stage")
    print(f"{index:>5}  {len(flops):>6}  {len(latches):>7}  {changes:>13}  {wire:>9.0f}  {last}")

scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(SCAN_FLOP_PREFIX)]
missing = [inst.getName() for inst in scan_flops if inst.getId() not in visited]
if missing:
    failures.append(f"{len(missing)} scan flops in no chain, first {missing[0]}")

mean = sum(lengths) / CHAINS
spread = (max(lengths) - min(lengths)) / mean if mean else 1.0
if spread > BALANCE:
    failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f} % of the mean")

print(f"\nscan flops {len(scan_flops)}, in chains {sum(lengths)}, spread {100 * spread:.2f} % (limit {100 * BALANCE:.0f} %)")
for failure in failures[:40]:
    print(f"VIOLATION  {failure}")
sys.stdout.flush()
if failures:
    print(f"FAIL  {len(failures)} violations", flush=True)
    os._exit(1)
print("PASS  scan chains", flush=True)
os._exit(0)
