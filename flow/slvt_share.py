#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py  share of SLVT cells in a database
# ----------------------------------------------------------------------------

import os
import re
import sys
from collections import Counter

from openroad import Design, Tech

LIMIT = 0.35
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

if len(sys.argv) != 2:
    print("usage: openroad -python slvt_share.py DESIGN.odb", file=sys.stderr)
    sys.exit(2)

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])

counts = Counter()
for inst in design.getBlock().getInsts():
    name = inst.getMaster().getName()
    match = FLAVOR.search(name)
    if match is None or name.startswith(PHYSICAL):
        continue
    counts[match.group(1)] += 1

# Cells with a flavor are counted; SRAMs, taps, fill and decap are not.
total = sum(counts.values())
share = counts["SL"] / total if total else 1.0
print(f"cells by flavor of {sys.argv[1]}\n")
print(f"{'flavor':<8}{'cells':>8}{'share':>9}")
for flavor, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
    print(f"{label:<8}{counts[flavor]:>8}{100 * counts[flavor] / max(total, 1):>8.1f}%")
print(f"{'total':<8}{total:>8}")
sys.stdout.flush()
if share > LIMIT:
    print(f"FAIL  SLVT share {100 * share:.1f} % over {100 * LIMIT:.0f} %", flush=True)
    os._exit(1)
print(f"PASS  SLVT share {100 * share:.1f} % within {100 * LIMIT:.0f} %", flush=True)
os._exit(0)
