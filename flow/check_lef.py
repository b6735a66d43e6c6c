#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lef.py  pin edges, obstructions and supply pins of the abstract
# ----------------------------------------------------------------------------

import argparse
import ast
import re
import sys
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent
SUPPLY_LAYER = "M7"
TOP_LAYER_INDEX = 9
EPSILON = 1e-4

# Statements that carry nothing this check needs
SKIPPED = {
    "macro": {"FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY"},
    "pin": {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
            "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
            "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR",
            "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"},
    "port": {"CLASS"},
    "obs": set(),
}


def fail(message):
    print(f"Error: {message}")
    print("LEF CHECK FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Rules from the floorplan script and the flow settings
# ----------------------------------------------------------------------------

def floorplan_rules(path):
    values = {}
    for node in ast.parse(Path(path).read_text()).body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
            name = node.targets[0].id
            if name in ("INTERFACES", "SOUTH_MIDDLE_ORDER"):
                values[name] = ast.literal_eval(node.value)
    for name in ("INTERFACES", "SOUTH_MIDDLE_ORDER"):
        if name not in values:
            fail(f"{name} not found in {path}")
    return values["INTERFACES"], values["SOUTH_MIDDLE_ORDER"]


def flow_settings(path, names):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(\S+)\s*$", line)
        if match and match.group(1) in names:
            settings[match.group(1)] = match.group(2)
    missing = [name for name in names if name not in settings]
    if missing:
        fail(f"{', '.join(missing)} not found in {path}")
    return settings


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------

def read_lef(path):
    macro = None
    pins = {}
    obstructions = []
    context = []
    pin = None
    layer = None

    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        words = raw.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        keyword = words[0]
        where = context[-1] if context else "top"

        def unparsed():
            fail(f"{path}:{number}: unparsed line in {where}: {raw.strip()}")

        if keyword == "END":
            if not context:
                if words[1:] == ["LIBRARY"]:
                    continue
                unparsed()
            closed = context.pop()
            if closed in ("pin", "macro") and len(words) != 2:
                unparsed()
            continue

        if where == "top":
            if keyword == "MACRO":
                if macro is not None:
                    fail(f"{path}: more than one macro")
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0)}
                context.append("macro")
            elif keyword == "UNITS":
                context.append("units")
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                pass
            else:
                unparsed()
        elif where == "units":
            if keyword != "DATABASE":
                unparsed()
        elif where == "macro":
            if keyword == "SIZE" and len(words) >= 5 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
                pins[pin["name"]] = pin
                context.append("pin")
            elif keyword == "OBS":
                layer = None
                context.append("obs")
            elif keyword not in SKIPPED["macro"]:
                unparsed()
        elif where == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                layer = None
                context.append("port")
            elif keyword not in SKIPPED["pin"]:
                unparsed()
        elif where in ("port", "obs"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None or len(words) < 6:
                    unparsed()
                x0, y0, x1, y1 = sorted_box([float(value) for value in words[1:5]])
                shape = (layer, (x0, y0, x1, y1))
                (pin["shapes"] if where == "port" else obstructions).append(shape)
            elif keyword == "POLYGON":
                fail(f"{path}:{number}: polygons are not read by this check")
            elif keyword not in SKIPPED[where]:
                unparsed()
        else:
            unparsed()

    if context:
        fail(f"{path}: ends inside {context[-1]}")
    if macro is None or macro["size"] is None:
        fail(f"{path}: no macro with a size")
    return macro, pins, obstructions


def sorted_box(values):
    x0, y0, x1, y1 = values
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def bit_key(name):
    base, _, index = name.partition("[")
    return base, int(index.rstrip("]")) if index else -1


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Check the block abstract against the floorplan's pin rules.")
parser.add_argument("lef")
parser.add_argument("--floorplan", default=FLOW_DIR / "floorplan.py")
parser.add_argument("--config", default=FLOW_DIR / "config.mk")
args = parser.parse_args()

for path in (args.lef, args.floorplan, args.config):
    if not Path(path).is_file():
        fail(f"{path}: no such file")

interfaces, middle_order = floorplan_rules(args.floorplan)
settings = flow_settings(args.config, ["PIN_LAYER_H", "PIN_LAYER_V", "MAX_ROUTING_LAYER"])
macro, pins, obstructions = read_lef(args.lef)

x_origin, y_origin = macro["origin"]
width, height = macro["size"]
die = (-x_origin, -y_origin, width - x_origin, height - y_origin)
errors = []

print(f"LEF {args.lef}: macro {macro['name']}, {width} x {height} um, {len(pins)} pins")
print(f"  pin layers {settings['PIN_LAYER_H']} west and east, {settings['PIN_LAYER_V']} north and south; "
      f"obstructions M1 to {settings['MAX_ROUTING_LAYER']}; supply pins on {SUPPLY_LAYER}")

# Signal pins

signal_pins = [pin for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")]
by_interface = {prefix: [] for prefix, *_ in interfaces}
for pin in signal_pins:
    name = pin["name"]
    prefix = next((p for p, *_ in interfaces if p and name.startswith(p)), None)
    if prefix is None:
        if bit_key(name)[0] not in middle_order:
            errors.append(f"{name}: no edge rule in the floorplan")
            continue
        prefix = ""
    by_interface[prefix].append(pin)

for prefix, edge, start, stop in interfaces:
    group = by_interface[prefix]
    label = f"{prefix}*" if prefix else "middle group"
    if not group:
        errors.append(f"{label}: no pins on the {edge} edge")
        continue
    vertical_edge = edge in ("west", "east")
    layer = settings["PIN_LAYER_H"] if vertical_edge else settings["PIN_LAYER_V"]
    length = die[3] - die[1] if vertical_edge else die[2] - die[0]
    low = (die[1] if vertical_edge else die[0]) + start * length
    high = (die[1] if vertical_edge else die[0]) + stop * length
    group_errors = len(errors)
    for pin in group:
        if not pin["shapes"]:
            errors.append(f"{pin['name']}: no shapes")
        for shape_layer, box in pin["shapes"]:
            outer = {"west": abs(box[0] - die[0]), "east": abs(box[2] - die[2]),
                     "south": abs(box[1] - die[1]), "north": abs(box[3] - die[3])}
            touching = [side for side, gap in outer.items() if gap < EPSILON]
            along = (box[1] + box[3]) / 2 if vertical_edge else (box[0] + box[2]) / 2
            if shape_layer != layer:
                errors.append(f"{pin['name']}: on {shape_layer}, expected {layer}")
            if touching != [edge]:
                errors.append(f"{pin['name']}: at {box} touches {touching or 'no edge'}, expected {edge}")
            elif not low - EPSILON <= along <= high + EPSILON:
                errors.append(f"{pin['name']}: at {along:.3f} um along the {edge} edge, "
                              f"outside {low:.3f} to {high:.3f}")
    if not prefix:
        placed = sorted(group, key=lambda pin: min(box[0] for _, box in pin["shapes"]) if pin["shapes"] else 0)
        expected = sorted(group, key=lambda pin: (middle_order.index(bit_key(pin["name"])[0]),
                                                   bit_key(pin["name"])[1]))
        if [pin["name"] for pin in placed] != [pin["name"] for pin in expected]:
            errors.append("middle group: west to east order differs from SOUTH_MIDDLE_ORDER")
    status = "PASS" if len(errors) == group_errors else "FAIL"
    print(f"  {label:16s} {len(group):4d} pins  {edge:5s} {layer}  {status}")

# Obstructions

top_layer = int(settings["MAX_ROUTING_LAYER"].lstrip("M"))
obstruction_layers = {}
for layer, box in obstructions:
    obstruction_layers.setdefault(layer, []).append(box)
for index in range(1, top_layer + 1):
    layer = f"M{index}"
    boxes = obstruction_layers.get(layer, [])
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    share = 100 * area / (width * height)
    if not boxes:
        errors.append(f"no obstruction on {layer}")
    print(f"  obstruction {layer:4s} {len(boxes):4d} shapes  {share:5.1f} % of the die  "
          f"{'PASS' if boxes else 'FAIL'}")

# Layers above the block's own: nothing of the block, pin or obstruction

shapes = obstructions + [shape for pin in pins.values() for shape in pin["shapes"]]
for index in range(top_layer + 1, TOP_LAYER_INDEX + 1):
    layer = f"M{index}"
    count = sum(1 for shape_layer, _ in shapes if shape_layer == layer)
    if count:
        errors.append(f"{count} shapes on {layer}, which is left to the SoC's grid")
    print(f"  free {layer:4s}        {count:4d} shapes  {'PASS' if not count else 'FAIL'}")

# Supply pins

for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = pins.get(net)
    if pin is None:
        errors.append(f"{net}: no pin")
        print(f"  supply {net}  missing  FAIL")
        continue
    supply_errors = len(errors)
    if pin["use"] != use:
        errors.append(f"{net}: USE {pin['use']}, expected {use}")
    if not pin["shapes"]:
        errors.append(f"{net}: no shapes")
    for layer, box in pin["shapes"]:
        if layer != SUPPLY_LAYER:
            errors.append(f"{net}: shape {box} on {layer}, expected {SUPPLY_LAYER}")
        elif any(overlaps(box, other) for other in obstruction_layers.get(SUPPLY_LAYER, [])):
            errors.append(f"{net}: shape {box} lies under an obstruction on {SUPPLY_LAYER}")
    status = "PASS" if len(errors) == supply_errors else "FAIL"
    print(f"  supply {net}  {len(pin['shapes']):4d} shapes  {SUPPLY_LAYER}  {status}")

for error in errors[:40]:
    print(f"Error: {error}")
if len(errors) > 40:
    print(f"Error: {len(errors) - 40} more")
print("LEF CHECK PASS" if not errors else "LEF CHECK FAIL")
sys.exit(1 if errors else 0)
