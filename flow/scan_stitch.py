#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_stitch.py  eight scan chains ordered by placement
# ----------------------------------------------------------------------------

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_swap import stitch_chain  # noqa: E402

CHAINS = 8
SCAN_FLOP_PREFIX = "SDFH"
LOCKUP_MASTER = "DLLx1_ASAP7_75t_R"
LOCKUP_NAME = "scan_lockup_cfg"
CONFIG_CLOCK = "cfg_clk"
CORE_CLOCK = "clk"
CLOCK_INPUTS = ("A", "CLK")
PORT_BUFFER = "BUFx4_ASAP7_75t_R"


def fail(message):
    sys.stdout.flush()
    print(f"scan_stitch: {message}", file=sys.stderr, flush=True)
    os._exit(1)


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def clock_root(inst):
    """Clock port that reaches the CLK pin, through buffers and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        inputs = [driver.findITerm(pin) for pin in CLOCK_INPUTS]
        inputs = [iterm for iterm in inputs if iterm is not None]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def serpentine(flops, northward):
    """Row by row, alternating direction, south to north or back."""
    rows = {}
    for flop in flops:
        x, y = center(flop)
        rows.setdefault(y, []).append((x, flop))
    ordered = []
    for index, y in enumerate(sorted(rows, reverse=not northward)):
        row = sorted(rows[y], key=lambda item: (item[0], item[1].getName()))
        if index % 2:
            row.reverse()
        ordered += [flop for _, flop in row]
    return ordered


def u_turn(flops):
    """North through the west half of a stripe, back south through the east half."""
    by_x = sorted(flops, key=lambda flop: (center(flop)[0], flop.getName()))
    half = len(by_x) // 2
    return serpentine(by_x[:half], True) + serpentine(by_x[half:], False)


def qn_net(block, flop):
    iterm = flop.findITerm("QN")
    if iterm.getNet() is None:
        net = odb.dbNet.create(block, f"{flop.getName()}_scan_qn")
        iterm.connect(net)
    return iterm.getNet()


def buffer_port(block, master, port, name):
    """A buffer at the port's pin, between the port and the chain."""
    net = port.getNet()
    buffer = odb.dbInst.create(block, master, name)
    inner = odb.dbNet.create(block, f"{name}_net")
    if port.getIoType() == "INPUT":
        for iterm in list(net.getITerms()):
            iterm.connect(inner)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("Y").connect(inner)
    else:
        port.disconnect()
        port.connect(inner)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("Y").connect(inner)
    found, x, y = port.getFirstPinLocation()
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")

    # No later global_connect reaches a dont_touch cell
    for iterm in buffer.getITerms():
        supply = {"POWER": "VDD", "GROUND": "VSS"}.get(iterm.getSigType())
        if supply:
            iterm.connect(block.findNet(supply))
    buffer.setDoNotTouch(True)


def port_net(block, name):
    port = block.findBTerm(name)
    if port is None:
        fail(f"no port {name}")
    if port.getNet() is None:
        net = block.findNet(name) or odb.dbNet.create(block, name)
        port.connect(net)
    return port


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if len(sys.argv) != 3:
    fail("usage: openroad -python scan_stitch.py IN.odb OUT.odb")
in_odb, out_odb = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(in_odb)
db = tech.getDB()
block = design.getBlock()

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

domains = {CORE_CLOCK: [], CONFIG_CLOCK: []}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith(SCAN_FLOP_PREFIX):
        continue
    root = clock_root(inst)
    if root not in domains:
        fail(f"{inst.getName()} is clocked from {root}")
    domains[root].append(inst)

core = domains[CORE_CLOCK]
config = domains[CONFIG_CLOCK]
total = len(core) + len(config)
if not config or len(core) < CHAINS:
    fail(f"{len(core)} clk and {len(config)} cfg_clk scan flops")

# ----------------------------------------------------------------------------
# Chain sizes and stripes
# ----------------------------------------------------------------------------

# Chains are vertical stripes of the clk flops, west to east. The cfg_clk
# flops head the chain whose stripe holds their centroid, which takes that
# many fewer clk flops.
#
# The flops west of the bank wall come first, so that they fill the first
# chain and only that chain crosses the wall, once. Stripes ordered by x
# alone put flops from both sides in one row of a serpentine, and every such
# row crossed the wall (44 slew misses at SS in run 06).
wall_x = min(inst.getBBox().xMin() for inst in block.getInsts() if inst.getMaster().isBlock())


def west_of_wall(flop):
    return center(flop)[0] < wall_x


sizes = [total // CHAINS + (1 if index < total % CHAINS else 0) for index in range(CHAINS)]
core.sort(key=lambda flop: (not west_of_wall(flop), center(flop)[0], flop.getName()))
config_x = sum(center(flop)[0] for flop in config) / len(config)
config_chain = min(CHAINS - 1, sum(1 for flop in core if center(flop)[0] < config_x) * CHAINS // len(core))
sizes_core = list(sizes)
sizes_core[config_chain] -= len(config)

stripes = []
start = 0
for size in sizes_core:
    stripes.append(core[start:start + size])
    start += size

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

lockup_master = db.findMaster(LOCKUP_MASTER)
if lockup_master is None:
    fail(f"{LOCKUP_MASTER} not in the libraries")
config_clock_net = block.findBTerm(CONFIG_CLOCK).getNet()

for index, stripe in enumerate(stripes):
    scan_in = port_net(block, f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_out is None:
        fail(f"no port scan_out[{index}]")
    for flop in stripe:
        qn_net(block, flop)

    west = [flop for flop in stripe if west_of_wall(flop)]
    east = [flop for flop in stripe if not west_of_wall(flop)]
    order = serpentine(west, True) + u_turn(east)
    if index == config_chain:
        config_order = serpentine(config, True)
        for flop in config_order:
            qn_net(block, flop)
        order = config_order + order
    stitch_chain(block, order, scan_in.getNet(), scan_out)

    # Lockup latch between the cfg_clk and clk segments
    if index == config_chain:
        last_config = config_order[-1]
        first_core = order[len(config_order)]
        latch = odb.dbInst.create(block, lockup_master, LOCKUP_NAME)
        latch_out = odb.dbNet.create(block, f"{LOCKUP_NAME}_q")
        latch.findITerm("D").connect(last_config.findITerm("QN").getNet())
        latch.findITerm("CLK").connect(config_clock_net)
        latch.findITerm("Q").connect(latch_out)
        first_core.findITerm("SI").connect(latch_out)
        latch.setLocation(*last_config.getLocation())
        latch.setOrient(last_config.getOrient())
        latch.setPlacementStatus("PLACED")

    print(f"scan_stitch: chain {index}  {len(order):5d} flops  "
          f"{len(order) - len(stripe):3d} on cfg_clk  scan_in[{index}] to scan_out[{index}]")

if block.findNet("scan_si_tie") is not None:
    fail("the shared SI tie still has loads")

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_master = db.findMaster(PORT_BUFFER)
if buffer_master is None:
    fail(f"{PORT_BUFFER} not in the libraries")
for index in range(CHAINS):
    buffer_port(block, buffer_master, block.findBTerm(f"scan_in[{index}]"), f"scan_in_buffer_{index}")
    buffer_port(block, buffer_master, block.findBTerm(f"scan_out[{index}]"), f"scan_out_buffer_{index}")
print(f"scan_stitch: {2 * CHAINS} scan port buffers of {PORT_BUFFER}")

# ----------------------------------------------------------------------------
# Legalize and save
# ----------------------------------------------------------------------------

design.evalTclString("detailed_placement")
design.evalTclString("check_placement")
design.writeDb(out_odb)
print(f"scan_stitch: {total} flops in {CHAINS} chains, lockup {LOCKUP_MASTER} in chain {config_chain}")
print(f"scan_stitch: wrote {out_odb}")
