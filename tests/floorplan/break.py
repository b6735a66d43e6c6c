# ----------------------------------------------------------------------------
# break.py  floorplan check cases with one rule broken
# ----------------------------------------------------------------------------

import sys

import odb
from openroad import Design, Tech

BANK_NORTH = "u_ref_last.g_bank[1].u_sram.u_macro"
BANK_SOUTH = "u_ref_golden.g_bank[1].u_sram.u_macro"

# The outline of run 06: core 279.072 x 172.800 um at a 2.16 um margin
OLD_CORE = (2.160, 2.160, 281.232, 174.960)

case, in_odb, out_odb = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(in_odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def find(name):
    inst = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        sys.exit(f"break: {name} not found")
    return inst


def first_std_cell(match):
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() and match(inst):
            return inst
    sys.exit("break: no cell to move")


if case == "old_outline":
    block.setCoreArea(odb.Rect(*(int(round(value * dbu)) for value in OLD_CORE)))
elif case == "cell_in_halo":
    bank = find(BANK_SOUTH).getBBox()
    cell = first_std_cell(lambda inst: inst.getMaster().getName().startswith("INV"))
    cell.setLocation(bank.xMax() + dbu, bank.yMin() + 20 * dbu)
elif case == "banks_apart":
    bank = find(BANK_NORTH)
    x, y = bank.getLocation()
    status = bank.getPlacementStatus()
    bank.setPlacementStatus("PLACED")
    bank.setLocation(x, y + 2 * dbu)
    bank.setPlacementStatus(status)
elif case == "capture_west":
    cell = first_std_cell(lambda inst: inst.getName().startswith("u_ref_") and "capture" in inst.getName())
    wall = find(BANK_SOUTH).getBBox()
    cell.setLocation(block.getCoreArea().xMin() + dbu, wall.yMin() + 30 * dbu)
else:
    sys.exit(f"break: unknown case {case}")

design.writeDb(out_odb)
print(f"break: {case} written to {out_odb}")
