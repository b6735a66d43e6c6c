#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_count.py  cells and area per top-level unit
# ----------------------------------------------------------------------------

import json
import sys

MACRO = "fakeram_256x128"
FLOP_PREFIXES = ("DFF", "SDF")


def find(modules, name):
    for key in (name, "\\" + name, name.lstrip("\\")):
        if key in modules:
            return key
    return None


def totals(modules, name, skip=()):
    """Cells, flops, macros and area of one module, submodules included."""
    entry = modules[name]
    cells = flops = macros = 0
    area = entry.get("area", 0.0)
    for cell_type, count in entry.get("num_cells_by_type", {}).items():
        child = find(modules, cell_type)
        if child is None:
            if cell_type == MACRO:
                macros += count
            else:
                cells += count
                if cell_type.startswith(FLOP_PREFIXES):
                    flops += count
            continue

        # Yosys already counts a submodule's area in its parent's
        sub = totals(modules, child)
        if child in skip:
            area -= count * sub[3]
            continue
        cells += count * sub[0]
        flops += count * sub[1]
        macros += count * sub[2]
    return cells, flops, macros, area


def main():
    stat_path, units_path, lanes = sys.argv[1:4]

    with open(stat_path) as handle:
        text = handle.read()
    modules = json.loads(text[text.index("{"):])["modules"]

    units = []
    with open(units_path) as handle:
        for line in handle:
            if line.strip():
                instance, module = line.split()
                units.append((instance, find(modules, module)))

    rows = []
    for instance, module in units:
        rows.append((instance, module.lstrip("\\").split("$")[0], *totals(modules, module)))

    # Top-level glue, without the unit instances
    top = find(modules, "monarch_imd")
    rows.append(("(top)", "monarch_imd", *totals(modules, top, skip={module for _, module in units})))

    columns = list(zip(*rows))
    total = (sum(columns[2]), sum(columns[3]), sum(columns[4]), sum(columns[5]))
    rule = "-" * 70

    print(f"LANES = {lanes}: mapped cells per top-level unit, before flattening")
    print("Ties and port buffers are added after this count. Area is standard cells only.")
    print()
    print(f"{'instance':<16} {'module':<16} {'cells':>8} {'flops':>7} {'macros':>6} {'area_um2':>12}")
    print(rule)
    for instance, module, cells, flops, macros, area in sorted(rows, key=lambda row: -row[2]):
        print(f"{instance:<16} {module:<16} {cells:>8} {flops:>7} {macros:>6} {area:>12.1f}")
    print(rule)
    print(f"{'total':<16} {'':<16} {total[0]:>8} {total[1]:>7} {total[2]:>6} {total[3]:>12.1f}")


if __name__ == "__main__":
    main()
