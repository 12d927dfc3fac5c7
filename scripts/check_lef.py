#!/usr/bin/env python3
"""Usage: check_lef.py ABSTRACT.lef ROUTED.def"""
import re
import sys

SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYER = "M9"
TOLERANCE_UM = 0.001


def words(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|[()]|[^\s()]+', text)


# LEF
def read_lef(path):
    tokens = words(path)
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        items = tokens[position:end]
        position = end + 1
        return items

    while position < len(tokens):
        token = tokens[position]
        if token == "MACRO":
            macro["name"] = tokens[position + 1]
            position += 2
        elif token == "SIZE":
            items = statement()
            macro["size"] = (float(items[1]), float(items[3]))
        elif token == "PIN":
            name = tokens[position + 1]
            position += 2
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            layer = None
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                token = tokens[position]
                if token == "DIRECTION":
                    pin["direction"] = statement()[1]
                elif token == "USE":
                    pin["use"] = statement()[1]
                elif token == "LAYER":
                    layer = statement()[1]
                elif token == "RECT":
                    values = [float(value) for value in statement()[1:]]
                    pin["shapes"].append((layer, tuple(values)))
                elif token in ("PORT", "END"):
                    position += 1
                else:
                    statement()
            position += 2
            macro["pins"][name] = pin
        elif token == "OBS":
            position += 1
            layer = None
            while tokens[position] != "END":
                token = tokens[position]
                if token == "LAYER":
                    layer = statement()[1]
                elif token in ("RECT", "POLYGON"):
                    values = [float(value) for value in statement()[1:]]
                    macro["obstructions"].setdefault(layer, []).append((token, values))
                else:
                    statement()
            position += 1
        else:
            position += 1
    return macro


# DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    area = re.search(r"DIEAREA (.*?);", text, re.S).group(1)
    outline = [(float(x) / units, float(y) / units)
               for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for entry in re.split(r"\n\s*- ", "\n" + section)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if place is None:
            raise ValueError(f"DEF pin {name} is not placed")
        x, y, orient = float(place.group(1)), float(place.group(2)), place.group(3)
        if orient != "N":
            raise ValueError(f"DEF pin {name} has orientation {orient}, which this check does not turn")
        shapes = []
        for layer, ax, ay, bx, by in re.findall(
                r"\+ LAYER (\S+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            shapes.append((layer, ((x + float(ax)) / units, (y + float(ay)) / units,
                                   (x + float(bx)) / units, (y + float(by)) / units)))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return design, outline, pins


# GEOMETRY
def same(a, b):
    return abs(a - b) <= TOLERANCE_UM


def corners(points):
    return sorted((round(x, 3), round(y, 3)) for x, y in points)


def notch_of(outline):
    """The missing north-east rectangle of an L whose corner (0, 0) is the origin."""
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    if len(outline) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    width, height = xs[-1], ys[-1]
    if (width, height) in {(x, y) for x, y in outline}:
        return None
    return (xs[1], ys[1], width, height)


def side(box, width, height, notch):
    x0, y0, x1, y1 = box
    if same(x0, 0):
        return "west"
    if same(y0, 0):
        return "south"
    if same(x1, width):
        return "east"
    if same(y1, height) and x1 <= notch[0] + TOLERANCE_UM:
        return "north"
    if same(x1, notch[0]) or same(y1, notch[1]):
        return "notch"
    return "inside"


def main(lef_path, def_path):
    problems = []
    lef = read_lef(lef_path)
    design, outline, def_pins = read_def(def_path)
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    notch = notch_of(outline)
    if notch is None:
        print(f"check_lef: FAIL the DEF outline {outline} is not an L with its notch at the north-east")
        return 1

    # SIZE AND OUTLINE
    if lef["name"] != design:
        problems.append(f"macro {lef['name']} is not the design {design}")
    if lef["size"] is None or not (same(lef["size"][0], width) and same(lef["size"][1], height)):
        problems.append(f"size {lef['size']} is not the die's {width} x {height}")
    for layer in SIGNAL_LAYERS:
        shapes = lef["obstructions"].get(layer, [])
        polygons = [values for kind, values in shapes if kind == "POLYGON"]
        if len(shapes) != 1 or len(polygons) != 1:
            problems.append(f"{layer} is not obstructed by one polygon ({len(shapes)} shapes)")
            continue
        points = list(zip(polygons[0][0::2], polygons[0][1::2]))
        if corners(points) != corners(outline):
            problems.append(f"{layer} obstruction {points} is not the L outline {outline}")
    for layer, shapes in lef["obstructions"].items():
        if layer == SUPPLY_LAYER:
            problems.append(f"{SUPPLY_LAYER} carries an obstruction, which would cover the supply pins")
        for kind, values in shapes:
            if kind == "RECT":
                x0, y0, x1, y1 = values
                if x1 > notch[0] + TOLERANCE_UM and y1 > notch[1] + TOLERANCE_UM:
                    problems.append(f"{layer} obstruction {values} reaches into the notch")

    # PIN NAMES
    for name in sorted(set(def_pins) - set(lef["pins"])):
        problems.append(f"pin {name} of the DEF is missing")
    for name in sorted(set(lef["pins"]) - set(def_pins)):
        problems.append(f"pin {name} is not in the DEF")

    # SIGNAL PINS
    sides = {}
    for name in sorted(set(def_pins) & set(lef["pins"])):
        expected, found = def_pins[name], lef["pins"][name]
        if expected["use"] in ("POWER", "GROUND"):
            continue
        if expected["direction"] != found["direction"]:
            problems.append(f"pin {name} is {found['direction']}, the DEF has {expected['direction']}")
        if found["use"] != expected["use"]:
            problems.append(f"pin {name} has use {found['use']}, the DEF has {expected['use']}")
        if len(found["shapes"]) != len(expected["shapes"]):
            problems.append(f"pin {name} has {len(found['shapes'])} shapes, the DEF {len(expected['shapes'])}")
        for (layer, box), (def_layer, def_box) in zip(sorted(found["shapes"]), sorted(expected["shapes"])):
            if layer != def_layer:
                problems.append(f"pin {name} is on {layer}, the DEF has it on {def_layer}")
            elif not all(same(a, b) for a, b in zip(box, def_box)):
                problems.append(f"pin {name} lies at {box}, the DEF has {def_box}")
            where, def_where = side(box, width, height, notch), side(def_box, width, height, notch)
            if where != def_where:
                problems.append(f"pin {name} is on the {where} side, the DEF has it on the {def_where} side")
            if where in ("notch", "east", "inside"):
                problems.append(f"pin {name} lies on the {where} edge at {box}, where no pin may be")
            sides.setdefault((where, layer), 0)
            sides[(where, layer)] += 1

    # SUPPLY PINS
    supplies = 0
    for name in sorted(set(def_pins) & set(lef["pins"])):
        expected, found = def_pins[name], lef["pins"][name]
        if expected["use"] not in ("POWER", "GROUND"):
            continue
        supplies += 1
        if found["use"] != expected["use"]:
            problems.append(f"supply pin {name} has use {found['use']}, the DEF has {expected['use']}")
        other = sorted({layer for layer, _ in found["shapes"]} - {SUPPLY_LAYER})
        if other:
            problems.append(f"supply pin {name} has shapes on {', '.join(other)}, not only {SUPPLY_LAYER}")
        straps = sorted(box for layer, box in expected["shapes"] if layer == SUPPLY_LAYER)
        found_straps = sorted(box for layer, box in found["shapes"] if layer == SUPPLY_LAYER)
        if not straps:
            problems.append(f"supply pin {name} has no {SUPPLY_LAYER} shape in the DEF")
        if len(straps) != len(found_straps) or not all(
                same(a, b) for box, def_box in zip(found_straps, straps) for a, b in zip(box, def_box)):
            problems.append(f"supply pin {name} has {len(found_straps)} {SUPPLY_LAYER} straps, "
                            f"which differ from the DEF's {len(straps)}")
    if supplies == 0:
        problems.append("the DEF has no supply pin")

    # VERDICT
    summary = (f"{len(lef['pins'])} pins against {len(def_pins)} in the DEF, outline {corners(outline)}, "
               f"notch from x {notch[0]} and y {notch[1]}")
    for (where, layer), count in sorted(sides.items()):
        summary += f"\n    {where:6s} {layer:3s} {count:4d} pins"
    if problems:
        print(f"check_lef: FAIL {summary}")
        for problem in problems[:20]:
            print(f"    {problem}")
        if len(problems) > 20:
            print(f"    ... {len(problems) - 20} more")
        return 1
    print(f"check_lef: PASS {summary}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__.strip())
        sys.exit(2)
    try:
        sys.exit(main(sys.argv[1], sys.argv[2]))
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print(f"check_lef: FAIL could not read the views: {error}")
        sys.exit(1)
