import collections
import glob
import math
import os
import random
import re
import sys

import klayout.db as db
import klayout.lay as lay

FANOUT_LIMIT = 24
HOLD_OUT_SHARE = 0.1
IMAGE_WIDTH = 1400

# UNITS
# Order sets the legend and the winner of a tied vote. The lanes are those of the top's parameter.
LANE_COLOURS = ["#d62728", "#e377c2", "#9467bd", "#8c564b", "#bcbd22", "#ff9896", "#c5b0d5"]


def design_lanes():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "iht.sv")
    with open(path) as file:
        match = re.search(r"^\s*parameter int LANES\s*=\s*(\d+)", file.read(), re.M)
    if not match:
        raise SystemExit(f"unit_picture: no lane count in {path}")
    return int(match.group(1))


LANES = design_lanes()
UNITS = [
    ("ingest", "#1f77b4", [r"u_ingest\."]),
    ("RE buffer", "#17becf", [r"u_re_buffer\."]),
    ("channel buffer", "#393b79", [r"u_channel_buffer\."]),
    ("matched filter", "#2ca02c", [r"u_mfilt\."]),
    ("scheduler", "#ff7f0e", [r"u_metric_loop\.u_sched\."]),
] + [
    (f"lane {lane}", LANE_COLOURS[lane % len(LANE_COLOURS)], [rf"u_metric_loop\.g_lane\[{lane}\]\."])
    for lane in range(LANES)
] + [
    ("hub", "#f5c400", [r"u_metric_loop\.u_hub\."]),
    ("survivor store", "#005f5f", [r"u_metric_loop\.u_store\."]),
    ("ring", "#98df8a", [r"u_ring\."]),
    ("pull and other", "#a8a8a8", [r"u_pull\.", r"u_rst_sync\.", r"u_ring_rst_sync\.", r"u_metric_loop\."]),
]
OTHER = len(UNITS) - 1
NAMES = [unit[0] for unit in UNITS]
UNIT_PATTERNS = [(index, re.compile(pattern)) for index, unit in enumerate(UNITS) for pattern in unit[2]]

# Clock and scan enable trees are drawn grey and carry no label across their nets.
TREE_PATTERN = re.compile(r"^(clkbuf_|scan_enable_buffer_)")
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")
REGISTER_PATTERN = re.compile(r"\$_S?DFF")

COMPONENT_PATTERN = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION_PATTERN = re.compile(r"\( (\S+) (\S+) \)")
POINT_PATTERN = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def unescape(name):
    return name.replace("\\", "")


def unit_of(name):
    for index, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return index
    return None


# LEF SIZES

def read_lefs(lef_files):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return sizes, outputs


# DEF

class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = []
        self.names = []
        self.cells = []
        self.x = []
        self.y = []
        self.orientations = []
        self.index = {}
        self.nets = []            # (name, [component indices], routed length in um, [pins])


def segment_length(points):
    length = 0
    last = None
    for x_text, y_text in points:
        x = last[0] if x_text == "*" else int(x_text)
        y = last[1] if y_text == "*" else int(y_text)
        if last is not None:
            length += abs(x - last[0]) + abs(y - last[1])
        last = (x, y)
    return length


def read_def(path):
    design = Design()
    section = None
    net = None
    routing = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                design.dbu = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design.die = list(zip(numbers[0::2], numbers[1::2]))
            elif head in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
                section = head
            elif head == "END":
                section = None
            elif section == "COMPONENTS" and head == "-":
                match = COMPONENT_PATTERN.match(line)
                if match:
                    name = unescape(match.group(1))
                    design.index[name] = len(design.names)
                    design.names.append(name)
                    design.cells.append(match.group(2))
                    design.x.append(int(match.group(3)))
                    design.y.append(int(match.group(4)))
                    design.orientations.append(match.group(5))
            elif section == "NETS":
                if head == "-":
                    net = [unescape(words[1]), [], 0, []]
                    design.nets.append(net)
                    routing = False
                    body = line.split(None, 2)[2] if len(words) > 2 else ""
                else:
                    body = line
                if not routing:
                    connections, plus, rest = body.partition("+")
                    for component, pin in CONNECTION_PATTERN.findall(connections):
                        if component != "PIN":
                            index = design.index.get(unescape(component))
                            if index is not None:
                                net[1].append(index)
                                net[3].append(pin)
                    if plus:
                        routing = True
                        body = rest
                    else:
                        continue
                # A wire runs between the points of one segment; vias and patches add no length.
                for segment in re.split(r"\bNEW\b", body):
                    points = POINT_PATTERN.findall(segment.split("RECT")[0])
                    if len(points) > 1:
                        net[2] += segment_length(points)
    for net in design.nets:
        net[2] /= design.dbu
    return design


# LABELS

def propagate(design, labels, usable):
    """Label every unlabelled usable cell from its labelled neighbours, layer by layer."""
    nets_of = collections.defaultdict(list)
    for number, (_, members, _, _) in enumerate(design.nets):
        if 2 <= len(members) <= FANOUT_LIMIT:
            for member in members:
                if usable[member]:
                    nets_of[member].append(number)

    def neighbours(cell):
        for number in nets_of[cell]:
            for other in design.nets[number][1]:
                if other != cell and usable[other]:
                    yield other

    frontier = [cell for cell in range(len(labels)) if labels[cell] is not None and usable[cell]]
    while frontier:
        candidates = {other for cell in frontier for other in neighbours(cell) if labels[other] is None}
        chosen = {}
        for cell in candidates:
            votes = collections.Counter(labels[other] for other in neighbours(cell)
                                        if labels[other] is not None)
            chosen[cell] = min(votes, key=lambda unit: (-votes[unit], unit))
        for cell, unit in chosen.items():
            labels[cell] = unit
        frontier = list(chosen)
    return labels


# Synthesis flattens the block, so only registers, clock gates and macros keep their unit's name.
# The other cells take their units from the named ones, and a tenth of the named registers is held
# out and labelled the same way, to measure how often that comes out right.
def label_cells(design):
    count = len(design.names)
    usable = [not TREE_PATTERN.match(name) and not PHYSICAL_PATTERN.match(cell)
              for name, cell in zip(design.names, design.cells)]
    seeds = [unit_of(name) if usable[number] else None for number, name in enumerate(design.names)]

    # HOLD-OUT CHECK
    registers = [number for number in range(count)
                 if seeds[number] is not None and REGISTER_PATTERN.search(design.names[number])]
    held = set(random.Random(1).sample(registers, int(len(registers) * HOLD_OUT_SHARE)))
    trial = propagate(design, [None if number in held else seeds[number] for number in range(count)], usable)
    right = sum(1 for number in held if trial[number] == seeds[number])

    labels = propagate(design, list(seeds), usable)
    for number in range(count):
        if labels[number] is None and usable[number]:
            labels[number] = OTHER
    return labels, usable, (right, len(held))


# MEASUREMENTS

def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def measure(design, labels, sizes, dbu):
    per_unit = collections.defaultdict(list)
    for number, unit in enumerate(labels):
        if unit is not None:
            width, height = sizes.get(design.cells[number], (0.0, 0.0))
            per_unit[unit].append((design.x[number] / dbu + width / 2, design.y[number] / dbu + height / 2,
                                   width * height))
    rows = []
    for unit in range(len(UNITS)):
        cells = per_unit.get(unit, [])
        if not cells:
            continue
        area = sum(cell[2] for cell in cells)
        centre_x = sum(cell[0] * cell[2] for cell in cells) / area
        centre_y = sum(cell[1] * cell[2] for cell in cells) / area
        xs = [cell[0] for cell in cells]
        ys = [cell[1] for cell in cells]
        core = (percentile(xs, 0.05), percentile(ys, 0.05), percentile(xs, 0.95), percentile(ys, 0.95))
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        radius = math.sqrt(sum(cell[2] * ((cell[0] - centre_x) ** 2 + (cell[1] - centre_y) ** 2)
                               for cell in cells) / area)
        rows.append((unit, len(cells), area, centre_x, centre_y, (min(xs), min(ys), max(xs), max(ys)),
                     core, area / core_area if core_area > 0 else 0.0, radius))
    return rows


def wire_between_units(design, labels):
    inside = collections.Counter()
    between = collections.Counter()
    crossing = collections.Counter()
    for _, members, length, _ in design.nets:
        units = {labels[member] for member in members if labels[member] is not None}
        if len(units) == 1:
            inside[units.pop()] += length
        elif len(units) > 1:
            key = tuple(sorted(units))
            between[key] += length
            crossing[key] += 1
    return inside, between, crossing


# Buffers and inverters that repair inserted, or that synthesis left, only carry a signal on.
BUFFER_CELL_PATTERN = re.compile(r"^(BUF|INV|HB)")


def transport(design, outputs, registers):
    """Routed wire and buffers from each register's output to the first logic cell it reaches."""
    driven = collections.defaultdict(list)
    for number, net in enumerate(design.nets):
        for member, pin in zip(net[1], net[3]):
            if pin in outputs.get(design.cells[member], ()):
                driven[member].append(number)
    wire = 0.0
    buffers = 0
    for register in registers:
        pending = [register]
        seen = set()
        while pending:
            cell = pending.pop()
            for number in driven[cell]:
                if number in seen:
                    continue
                seen.add(number)
                wire += design.nets[number][2]
                for member, pin in zip(design.nets[number][1], design.nets[number][3]):
                    if member != cell and BUFFER_CELL_PATTERN.match(design.cells[member]) \
                            and pin not in outputs.get(design.cells[member], ()):
                        buffers += 1
                        pending.append(member)
    count = max(1, len(registers))
    return len(registers), wire / count, buffers / count


def read_paths(path):
    paths = []
    current = None
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "points": [], "group": ""}
            elif current is None:
                continue
            elif line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif line.startswith("Path Group:"):
                current["group"] = line.split(":", 1)[1].strip()
            elif re.match(r"^\s+-?[\d.]+\s+-?[\d.]+ [\^v] \S+/\S+ \(", line):
                current["points"].append(line.split()[3].rsplit("/", 1)[0])
            elif "slack (" in line:
                current["slack"] = float(line.split()[0])
                paths.append(current)
                current = None
    return paths


# PICTURE

def draw(design, labels, usable, sizes, png):
    dbu = design.dbu
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("units")
    layers = [layout.layer(number, 0) for number in range(len(UNITS))]
    macro_layers = [layout.layer(number, 1) for number in range(len(UNITS))]
    tree_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)

    for number, name in enumerate(design.names):
        width, height = sizes.get(design.cells[number], (0.0, 0.0))
        if width == 0.0 or PHYSICAL_PATTERN.match(design.cells[number]):
            continue
        if design.orientations[number] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(design.x[number], design.y[number], design.x[number] + round(width * dbu),
                     design.y[number] + round(height * dbu))
        if not usable[number]:
            top.shapes(tree_layer).insert(box)
        elif width > 5.0 and height > 5.0:
            top.shapes(macro_layers[labels[number]]).insert(box)
        else:
            top.shapes(layers[labels[number]]).insert(box)

    die = db.Polygon([db.Point(x, y) for x, y in design.die])
    top.shapes(outline_layer).insert(die)

    # LEGEND
    # The legend stands in the notch, which holds no cells.
    die_box = die.bbox()
    notch_x = sorted({x for x, _ in design.die})[1]
    notch_y = sorted({y for _, y in design.die})[1]
    text_height = 3.0
    pitch = 4.4
    generator = db.TextGenerator.default_generator()
    magnify = text_height / generator.dheight()
    left = notch_x / dbu + 8.0
    line_top = die_box.top / dbu - 4.0
    title = generator.text(" ".join(filter(None, [os.environ.get("UNIT_RUN", ""), "placement by unit"])), layout.dbu, magnify)
    top.shapes(text_layer).insert(title.moved(round(left * dbu), round((line_top - text_height) * dbu)))
    entries = [(NAMES[unit], layers[unit]) for unit in range(len(UNITS))]
    entries.append(("clock and scan trees", tree_layer))
    for row, (text, layer) in enumerate(entries, start=1):
        base = line_top - text_height - (row + 0.4) * pitch
        swatch = db.DBox(left, base, left + text_height, base + text_height)
        top.shapes(layer).insert(db.Box.from_dbox(swatch.transformed(db.DCplxTrans(dbu))))
        label = generator.text(text, layout.dbu, magnify)
        top.shapes(text_layer).insert(label.moved(round((left + 1.8 * text_height) * dbu), round(base * dbu)))
    if line_top - text_height - (len(entries) + 0.4) * pitch < notch_y / dbu:
        raise SystemExit("unit_picture: the legend does not fit the notch")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for unit in range(len(UNITS)):
        colour = int(UNITS[unit][1][1:], 16)
        for layer, pattern, frame in ((layers[unit], 0, colour), (macro_layers[unit], 5, 0x000000)):
            node = lay.LayerPropertiesNode()
            node.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}@{index + 1}"
            node.fill_color = colour
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = 1
            view.insert_layer(view.end_layers(), node)
    for layer, colour, pattern in ((tree_layer, 0xdcdcdc, 0), (outline_layer, 0x000000, 1),
                                   (text_layer, 0x000000, 0)):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = 2 if layer == outline_layer else 1
        view.insert_layer(view.end_layers(), node)
    margin = 2.0
    frame = db.DBox(die_box.left / dbu - margin, die_box.bottom / dbu - margin,
                    die_box.right / dbu + margin, die_box.top / dbu + margin)
    height = round(IMAGE_WIDTH * frame.height() / frame.width())
    view.zoom_box(frame)
    view.save_image_with_options(png, IMAGE_WIDTH, height, 0, 1, 0, frame, False)


# REPORT

def write_report(path, design, labels, sizes, outputs, check, paths_file):
    dbu = design.dbu
    rows = measure(design, labels, sizes, dbu)
    inside, between, crossing = wire_between_units(design, labels)
    right, held = check
    lines = []
    lines.append(f"labels: {right} of {held} held-out registers labelled right ({100.0 * right / held:.1f}%)")
    lines.append("")
    lines.append("unit              cells  area_um2  centre_x  centre_y  box (x0 y0 x1 y1)            "
                 "central 90% box              fill  radius_um  wire_inside_um")
    for unit, count, area, centre_x, centre_y, box, core, fill, radius in rows:
        lines.append(f"{NAMES[unit]:<16} {count:6d} {area:9.1f} {centre_x:9.1f} {centre_y:9.1f}  "
                     f"{box[0]:6.1f} {box[1]:6.1f} {box[2]:6.1f} {box[3]:6.1f}  "
                     f"{core[0]:6.1f} {core[1]:6.1f} {core[2]:6.1f} {core[3]:6.1f}  {fill:5.2f} {radius:9.1f} "
                     f"{inside[unit]:15.0f}")
    lines.append("")
    total_between = sum(between.values())
    total = sum(net[2] for net in design.nets)
    lines.append(f"routed wire: {total:.0f} um in all, {total_between:.0f} um on nets between units "
                 f"({100.0 * total_between / total:.1f}%)")
    lines.append("units                                   nets   wire_um")
    for key, length in between.most_common(16):
        lines.append(f"{' + '.join(NAMES[unit] for unit in key):<38} {crossing[key]:5d} {length:9.0f}")
    lines.append("")
    lines.append("transport per bit, register output to the first logic cell: bits, wire_um, buffers")
    groups = [(f"lane {lane} results to hub",
               rf"u_metric_loop\.g_lane\[{lane}\]\.u_lane\.out_(metric|valid)\b") for lane in range(LANES)]
    groups += [("scheduler broadcast to lanes", r"u_metric_loop\.u_sched\.lane_"),
               ("survivor store slots to lanes", r"u_metric_loop\.u_store\.slot_(metric|id|valid)\b")]
    for text, pattern in groups:
        expression = re.compile(pattern)
        registers = [number for number, name in enumerate(design.names)
                     if expression.match(name) and REGISTER_PATTERN.search(name)]
        if not registers:
            raise SystemExit(f"unit_picture: no register matches {pattern}")
        bits, wire, buffers = transport(design, outputs, registers)
        lines.append(f"{text:<32} {bits:5d} {wire:8.1f} {buffers:6.1f}")
    if paths_file:
        lines.append("")
        lines.append("worst paths of clk: slack_ps, start unit -> end unit, units on the way, "
                     "path length along its cells (um), repair buffers")
        for entry in read_paths(paths_file):
            if entry["group"] != "clk":
                continue
            cells = [design.index.get(name.replace("\\", "")) for name in entry["points"]]
            cells = [cell for cell in cells if cell is not None]
            crossed = []
            for cell in cells:
                name = NAMES[labels[cell]] if labels[cell] is not None else "tree"
                if not crossed or crossed[-1] != name:
                    crossed.append(name)
            length = sum(abs(design.x[a] - design.x[b]) + abs(design.y[a] - design.y[b])
                         for a, b in zip(cells, cells[1:])) / dbu
            buffers = sum(1 for cell in cells if re.match(r"(rebuffer|load_slew|hold|split)", design.names[cell]))
            lines.append(f"{entry['slack']:6.1f}  {' -> '.join(crossed)}  {length:6.1f} um  {buffers} buffers  "
                         f"({entry['start']} to {entry['end']})")
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit("usage: unit_picture.py DEF PNG REPORT [PATHS]")
    def_file, png, report = sys.argv[1:4]
    paths_file = sys.argv[4] if len(sys.argv) == 5 else None
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [os.path.join(lef_dir, name + ".lef") for name in ("fakeram_256x64", "fakeram7_64x256",
                                                                 "fakeregfile_64x64")]
    sizes, outputs = read_lefs(lefs)
    design = read_def(def_file)
    if not design.names or not design.nets or not design.die:
        raise SystemExit(f"unit_picture: {def_file} has no components, nets or die area")
    missing = {cell for cell in design.cells if cell not in sizes}
    if missing:
        raise SystemExit(f"unit_picture: no LEF size for {', '.join(sorted(missing)[:5])}")
    labels, usable, check = label_cells(design)
    draw(design, labels, usable, sizes, png)
    write_report(report, design, labels, sizes, outputs, check, paths_file)


if __name__ == "__main__":
    main()
