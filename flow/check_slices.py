# ----------------------------------------------------------------------------
# check_slices.py  lane registers against their scripted positions
# ----------------------------------------------------------------------------

import csv
import os
import re
import sys

from openroad import Design, Tech

LANE_REGISTER = re.compile(r"^(u_hfilt|u_vfilt|u_resid|u_var)[./]g_lane\[(\d+)\][./]")


def is_register(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return "CLK" in names and ("Q" in names or "QN" in names)


def exit_failure():
    sys.stdout.flush()
    os._exit(1)


if len(sys.argv) != 3:
    print("usage: check_slices.py DATABASE POSITIONS_CSV", file=sys.stderr)
    exit_failure()
odb_file, positions_csv = sys.argv[1:3]
for path in (odb_file, positions_csv):
    if not os.path.isfile(path):
        print(f"FAIL  missing file {path}")
        exit_failure()

tech = Tech()
design = Design(tech)
design.readDb(odb_file)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
rows = list(block.getRows())
if not rows:
    print("FAIL  database has no rows")
    exit_failure()
site = rows[0].getSite()
tolerance = int(os.environ.get("SLICE_TOLERANCE_SITES", "2"))

registers = {}
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    if LANE_REGISTER.match(name) and is_register(inst.getMaster()):
        registers[name] = inst

with open(positions_csv, newline="") as handle:
    scripted = list(csv.DictReader(handle))

misses = []
seen = set()
for entry in scripted:
    name = entry["instance"]
    seen.add(name)
    inst = registers.get(name)
    if inst is None:
        misses.append((name, "missing from the database"))
        continue
    x, y = inst.getLocation()
    dx = abs(x - round(float(entry["x_um"]) * dbu)) / site.getWidth()
    dy = abs(y - round(float(entry["y_um"]) * dbu)) / site.getHeight()
    if not inst.isPlaced():
        misses.append((name, "not placed"))
    elif max(dx, dy) > tolerance:
        misses.append((name, f"moved {dx:.0f} sites in x, {dy:.0f} rows in y"))

for name in sorted(set(registers) - seen):
    misses.append((name, "lane register without a scripted position"))

print(f"slice check: {len(scripted)} scripted positions, {len(registers)} lane registers in {odb_file}")
print(f"tolerance {tolerance} sites")
for name, reason in misses:
    print(f"MISS  {name}  {reason}")
if not scripted:
    print("FAIL  no scripted positions")
    exit_failure()
if misses:
    print(f"FAIL  {len(misses)} lane registers off their slice positions")
    exit_failure()
print("PASS  every lane register within tolerance")
