#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import subprocess
import sys

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))

Component = collections.namedtuple("Component", "name master x y orient status")
Pin = collections.namedtuple("Pin", "name net direction use layer x y box")


def split_tcl_list(text):
    items = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            if depth > 0:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                current += char
            else:
                items.append(current)
                current = ""
        elif char.isspace() and depth == 0:
            if current:
                items.append(current)
            current = ""
        else:
            current += char
    if current:
        items.append(current)
    return items


def read_settings(path):
    # the settings are Tcl, so tclsh reads them and prints the plain variables
    script = (
        "proc set_thread_count {args} {}\n"
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "    if {![array exists $name]} {\n"
        '        puts "$name\\x1f[string map {\\n { }} [set $name]]"\n'
        "    }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"tclsh could not read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        if "\x1f" in line:
            name, value = line.split("\x1f", 1)
            settings[name] = value
    return settings


def read_lef(paths):
    sizes = {}
    blocks = set()
    pins = collections.defaultdict(dict)
    widths = {}
    vias = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        via = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "LAYER" and macro is None and via is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "VIA" and macro is None and len(words) >= 2:
                    via = words[1]
                    vias[via] = set()
                elif via is not None and words[0] == "LAYER":
                    vias[via].add(words[1].rstrip(";"))
                elif words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif layer is not None and words[0] == "WIDTH" and layer not in widths:
                    widths[layer] = float(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif macro is not None and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "CLASS" and words[1].rstrip(";") == "BLOCK":
                    blocks.add(macro)
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                elif macro is not None and pin is not None and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks, pins, widths, vias


def statements(lines):
    current = []
    for line in lines:
        current.extend(line.split())
        if current and current[-1] == ";":
            yield current
            current = []
        elif current and current[-1].endswith(";"):
            current[-1] = current[-1][:-1]
            yield current
            current = []


# segments and vias of DEF wiring, from its first layer name on
def parse_path(tokens, layer_width, special):
    segments = []
    vias = []
    index = 0
    layer = None
    width = 0
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", "+ROUTED", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layer = None
            index += 1
            continue
        if layer is None:
            if token in layer_width or re.fullmatch(r"M\d+|V\d+|Pad", token):
                layer = token
                width = layer_width.get(layer, 0)
                last = None
                index += 1
                if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                    width = int(tokens[index]) / 1000.0
                    index += 1
                continue
            index += 1
            continue
        if token == "+":
            index += 2
            continue
        if token == "(":
            x, y = tokens[index + 1], tokens[index + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            end = tokens.index(")", index)
            if last is not None:
                segments.append((layer, width, last, (x, y)))
            last = (x, y)
            index = end + 1
            continue
        if token == "RECT":
            end = tokens.index(")", index)
            values = [int(value) for value in tokens[index + 1:end + 1] if re.fullmatch(r"-?\d+", value)]
            if last is not None and len(values) == 4:
                box = (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])
                segments.append((layer, 0, (box[0], box[1]), (box[2], box[3])))
            index = end + 1
            continue
        if token == "VIRTUAL":
            index += 1
            continue
        if last is not None and not re.fullmatch(r"-?\d+", token):
            vias.append((token, last))
        index += 1
    return segments, vias


class Design:
    def __init__(self, path, layer_width):
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.rows = []
        self.via_layers = {}
        self.via_boxes = {}
        self.special = []
        self.nets = {}
        self.wiring = {}
        section = None
        block = []
        with open(path) as def_file:
            for line in def_file:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.dbu = int(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                    elif words[0] == "ROW":
                        count = int(words[7])
                        step = int(words[11])
                        self.rows.append((words[1], int(words[3]), int(words[4]), int(words[3]) + count * step, words[5]))
                    elif words[0] in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                        section = words[0]
                        block = []
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    self.read_section(section, block, layer_width)
                    section = None
                    continue
                block.append(line)

    def read_section(self, section, lines, layer_width):
        for tokens in statements(lines):
            if tokens[0] != "-":
                continue
            name = tokens[1]
            if section == "COMPONENTS":
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in tokens:
                        at = tokens.index(status)
                        self.components[name] = Component(
                            name, tokens[2], int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5], status)
                        break
                else:
                    self.components[name] = Component(name, tokens[2], None, None, None, "UNPLACED")
            elif section == "PINS":
                net = tokens[tokens.index("NET") + 1] if "NET" in tokens else None
                direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else None
                use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
                layer = tokens[tokens.index("LAYER") + 1] if "LAYER" in tokens else None
                x = y = box = None
                for status in ("PLACED", "FIXED"):
                    if status in tokens:
                        at = tokens.index(status)
                        x, y = int(tokens[at + 2]), int(tokens[at + 3])
                if layer is not None and x is not None:
                    at = tokens.index("LAYER") + 1
                    numbers = [int(value) for value in tokens[at:at + 9] if re.fullmatch(r"-?\d+", value)][:4]
                    box = (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3])
                self.pins[name] = Pin(name, net, direction, use, layer, x, y, box)
            elif section == "BLOCKAGES":
                numbers = [int(value) for value in tokens if re.fullmatch(r"-?\d+", value)]
                kind = tokens[2] if tokens[1] == "LAYER" else tokens[1]
                self.blockages.append((tokens[1], kind, tuple(numbers[-4:])))
            elif section == "VIAS":
                layers = set()
                if "LAYERS" in tokens:
                    at = tokens.index("LAYERS")
                    layers.update(tokens[at + 1:at + 4])
                for at, token in enumerate(tokens):
                    if token == "RECT":
                        layers.add(tokens[at + 1])
                self.via_layers[name] = layers
                self.via_boxes[name] = via_extent(tokens)
            elif section == "SPECIALNETS":
                if "ROUTED" in tokens or "FIXED" in tokens:
                    segments, vias = parse_path(tokens[2:], layer_width, True)
                    self.special.append((name, segments, vias))
            elif section == "NETS":
                connections = []
                index = 2
                while index < len(tokens) and tokens[index] == "(":
                    connections.append((tokens[index + 1], tokens[index + 2]))
                    index = tokens.index(")", index) + 1
                self.nets[name] = connections
                if "ROUTED" in tokens:
                    at = tokens.index("ROUTED")
                    self.wiring[name] = parse_path(tokens[at:], layer_width, False)


def via_extent(tokens):
    if "CUTSIZE" in tokens and "ROWCOL" in tokens:
        cut_x, cut_y = (int(value) for value in tokens[tokens.index("CUTSIZE") + 1:tokens.index("CUTSIZE") + 3])
        space_x, space_y = (int(value) for value in tokens[tokens.index("CUTSPACING") + 1:tokens.index("CUTSPACING") + 3])
        rows, columns = (int(value) for value in tokens[tokens.index("ROWCOL") + 1:tokens.index("ROWCOL") + 3])
        enclosure = [int(value) for value in tokens[tokens.index("ENCLOSURE") + 1:tokens.index("ENCLOSURE") + 5]]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(enclosure[0], enclosure[2])
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(enclosure[1], enclosure[3])
        return (-half_x, -half_y, half_x, half_y)
    values = []
    for at, token in enumerate(tokens):
        if token == "RECT":
            values.append([int(value) for value in tokens[at + 2:at + 9] if re.fullmatch(r"-?\d+", value)])
    if not values:
        return (0, 0, 0, 0)
    return (min(v[0] for v in values), min(v[1] for v in values), max(v[2] for v in values), max(v[3] for v in values))


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def segment_box(segment, dbu):
    layer, width, start, end = segment
    half = round(width * dbu / 2)
    if start[1] == end[1]:
        return (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
    if start[0] == end[0]:
        return (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
    return (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))


def clean(name):
    return name.replace("\\", "")


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, faults, summary):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {summary}")
            for fault in faults[:10]:
                print(f"     {fault}")
            if len(faults) > 10:
                print(f"     ... and {len(faults) - 10} more")
        else:
            self.passed += 1
            print(f"PASS {name}: {summary}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed layout to the floorplan.")
    parser.add_argument("--settings", default=os.path.join(FLOW_DIR, "settings.tcl"))
    parser.add_argument("--def", dest="def_path", help="layout to check; default the placed DEF")
    parser.add_argument("--plan", help="column plan; default the one in the results folder")
    arguments = parser.parse_args()

    checks = Checks()
    try:
        settings = read_settings(arguments.settings)
        def_path = arguments.def_path or settings["place_def"]
        plan_path = arguments.plan or settings["column_plan"]
        lef_paths = [settings["tech_lef"]] + split_tcl_list(settings["cell_lefs"]) + split_tcl_list(settings["macro_lefs"])
        sizes, blocks, lef_pins, layer_width, lef_vias = read_lef(lef_paths)
        design = Design(def_path, layer_width)
        with open(plan_path) as plan_file:
            plan = [line.rstrip("\n").split("\t") for line in plan_file][1:]
    except (OSError, KeyError, RuntimeError, ValueError, IndexError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    dbu = design.dbu
    die = design.die
    margin = round(float(settings["core_margin"]) * dbu)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    via_layers = {name: set(layers) for name, layers in lef_vias.items()}
    via_layers.update(design.via_layers)

    def box_of(component):
        width, height = sizes[component.master]
        width, height = round(width * dbu), round(height * dbu)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    # utilization, cells, taps and macros over the core
    unplaced = [name for name, component in design.components.items() if component.x is None]
    counted = 0.0
    for component in design.components.values():
        if re.match(r"(FILLER|DECAP)", component.master):
            continue
        width, height = sizes.get(component.master, (0.0, 0.0))
        counted += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = counted / core_area
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    faults = [f"{len(unplaced)} components unplaced, first {clean(unplaced[0])}"] if unplaced else []
    if abs(utilization - target) > tolerance:
        faults.append(f"utilization {utilization:.3f} is outside {target:.2f} +- {tolerance:.2f}")
    checks.report("utilization", faults,
                  f"{counted:.0f} um2 over a core of {core_area:.0f} um2 is {100 * utilization:.1f}%")

    # keep-out
    keepout_width = round(float(settings["keepout_width"]) * dbu)
    keepout_height = round(float(settings["keepout_height"]) * dbu)
    center = (die[0] + die[2]) // 2
    keepout = (center - keepout_width // 2, die[1], center + keepout_width // 2, die[1] + keepout_height)
    keepout_layers = set(split_tcl_list(settings["keepout_layers"]))
    faults = []
    kinds = {kind for placement, kind, box in design.blockages
             if box[0] <= keepout[0] + 1 and box[2] >= keepout[2] - 1 and box[3] >= keepout[3] - 1}
    for needed in ["PLACEMENT"] + sorted(keepout_layers):
        if needed not in kinds:
            faults.append(f"no {needed} blockage over the keep-out")
    for component in design.components.values():
        if component.x is not None and overlaps(box_of(component), keepout):
            faults.append(f"cell {clean(component.name)} ({component.master}) in the keep-out")
    shapes = 0
    for net, segments, vias in design.special:
        for segment in segments:
            if segment[0] in keepout_layers and overlaps(segment_box(segment, dbu), keepout):
                faults.append(f"{net} wire on {segment[0]} in the keep-out")
            shapes += 1
        for via, point in vias:
            extent = design.via_boxes.get(via, (0, 0, 0, 0))
            box = (point[0] + extent[0], point[1] + extent[1], point[0] + extent[2], point[1] + extent[3])
            if via_layers.get(via, set()) & keepout_layers and overlaps(box, keepout):
                faults.append(f"{net} via {via} at {point} in the keep-out")
    for net, (segments, vias) in design.wiring.items():
        for segment in segments:
            if segment[0] in keepout_layers and overlaps(segment_box(segment, dbu), keepout):
                faults.append(f"net {clean(net)} on {segment[0]} in the keep-out")
        for via, point in vias:
            if via_layers.get(via, set()) & keepout_layers and keepout[0] <= point[0] <= keepout[2] and point[1] <= keepout[3]:
                faults.append(f"net {clean(net)} via {via} in the keep-out")
    checks.report("keep-out", faults,
                  f"{keepout_width / dbu:.0f} x {keepout_height / dbu:.0f} um from x {keepout[0] / dbu:.2f}, "
                  f"{len(design.components)} cells, {shapes} supply shapes and {len(design.wiring)} routed nets "
                  f"held to it")

    # pin sides
    sides = {}
    for side, key in (("west", "west_pins"), ("east", "east_pins"), ("north", "north_pins"), ("south", "south_pins")):
        for pattern in split_tcl_list(settings[key]):
            sides[pattern] = side
    # stretches of the west and east edges beside a macro, run on to a corner the macro nearly reaches
    halo = round(float(settings["macro_halo"]) * dbu)
    clearance = round(float(settings["pin_macro_clearance"]) * dbu)
    closed = collections.defaultdict(list)
    for component in design.components.values():
        if component.master in blocks and component.x is not None:
            box = box_of(component)
            low = die[1] if box[1] - halo - core[1] < clearance else box[1] - halo
            high = die[3] if core[3] - box[3] - halo < clearance else box[3] + halo
            if box[0] - core[0] < clearance:
                closed["west"].append((low, high))
            if core[2] - box[2] < clearance:
                closed["east"].append((low, high))
    faults = []
    counts = collections.Counter()
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.x is None:
            faults.append(f"pin {pin.name} unplaced")
            continue
        if pin.box[0] <= die[0]:
            side = "west"
        elif pin.box[2] >= die[2]:
            side = "east"
        elif pin.box[1] <= die[1]:
            side = "south"
        elif pin.box[3] >= die[3]:
            side = "north"
        else:
            side = "inside"
        wanted = [edge for pattern, edge in sides.items() if fnmatch.fnmatchcase(clean(pin.name), pattern)]
        if not wanted:
            faults.append(f"pin {pin.name} has no side in the settings")
        elif side != wanted[0]:
            faults.append(f"pin {pin.name} on the {side} edge, wanted {wanted[0]}")
        elif side == "south" and keepout[0] <= pin.x <= keepout[2]:
            faults.append(f"pin {pin.name} in the keep-out's span of the south edge")
        elif side in closed and any(low <= (pin.box[1] + pin.box[3]) / 2 <= high for low, high in closed[side]):
            faults.append(f"pin {pin.name} on the {side} edge beside a macro")
        counts[side] += 1
    checks.report("pin sides", faults, ", ".join(f"{counts[side]} {side}" for side in ("west", "east", "north", "south")))

    # macros
    faults = []
    pattern = settings["sram_pattern"]
    macros = {}
    for name in split_tcl_list(settings["sram_row"]) + [settings["sram_band"]]:
        found = [component for component in design.components.values()
                 if re.search(pattern % name, clean(component.name))]
        if len(found) != 1:
            faults.append(f"macro {name}: {len(found)} instances")
        else:
            macros[name] = found[0]
    row = split_tcl_list(settings["sram_row"])
    channels = []
    if len(macros) == len(row) + 1:
        boxes = [box_of(macros[name]) for name in row]
        if len({box[1] for box in boxes}) != 1:
            faults.append("the row macros do not share one row")
        if core[3] - max(box[3] for box in boxes) > 8 * 270:
            faults.append("the row does not stand on the north edge")
        for index in range(len(row) - 1):
            if boxes[index][0] >= boxes[index + 1][0]:
                faults.append(f"{row[index]} is not west of {row[index + 1]}")
        for index in range(0, len(row), 2):
            west, east = row[index], row[index + 1]
            if macros[west].orient != "FN" or macros[east].orient != "N":
                faults.append(f"pair {west} {east} is {macros[west].orient} {macros[east].orient}, wanted FN N")
            gap = (boxes[index + 1][0] - boxes[index][2]) / dbu
            if not float(settings["channel_min"]) - 1e-6 <= gap <= float(settings["channel_max"]) + 1e-6:
                faults.append(f"channel {west} {east} is {gap:.2f} um")
            channels.append((west, boxes[index][2], boxes[index + 1][0], boxes[index][1], boxes[index][3]))
            if index + 2 < len(row) and boxes[index + 2][0] != boxes[index + 1][2]:
                faults.append(f"{east} and {row[index + 2]} do not abut")
        band = macros[settings["sram_band"]]
        band_box = box_of(band)
        if band.orient != "N":
            faults.append(f"{settings['sram_band']} is {band.orient}, wanted N")
        if band_box[3] > min(box[1] for box in boxes) or core[2] - band_box[2] > round(float(settings["macro_halo"]) * dbu):
            faults.append(f"{settings['sram_band']} is not at the east end of the band")
        for macro in macros.values():
            if macro.status != "FIXED":
                faults.append(f"macro {clean(macro.name)} is {macro.status}")
    checks.report("macros", faults,
                  f"{len(macros)} macros, channels of "
                  + " ".join(f"{(channel[2] - channel[1]) / dbu:.2f}" for channel in channels) + " um")

    # taps: in every channel row, and within reach of every row's wells
    faults = []
    tap_master = settings["tap_cell"]
    taps_by_row = collections.defaultdict(list)
    for component in design.components.values():
        if component.master == tap_master:
            taps_by_row[component.y].append(component.x)
    tapped = 0
    channel_rows = 0
    for west, low, high, bottom, top in channels:
        rows = [row for row in design.rows if row[1] >= low and row[3] <= high and bottom <= row[2] < top]
        if not rows:
            faults.append(f"channel {west}: no rows")
        for name, row_low, y, row_high, orient in rows:
            channel_rows += 1
            if any(row_low <= x < row_high for x in taps_by_row.get(y, [])):
                tapped += 1
            else:
                faults.append(f"channel {west}: row {name} has no tap")
    reach = round(float(settings["tap_rule"]) * dbu)
    heights = sorted({row[2] for row in design.rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    worst = 0
    for name, row_low, y, row_high, orient in design.rows:
        # each well is shared with the row beside it, whose taps serve it too
        for neighbour in (y - row_height, y + row_height):
            taps = sorted(taps_by_row.get(y, []) + taps_by_row.get(neighbour, []))
            points = [row_low, row_high] + [(a + b) // 2 for a, b in zip(taps, taps[1:]) if row_low < (a + b) // 2 < row_high]
            distance = max((min(abs(point - tap) for tap in taps) if taps else reach + 1) for point in points)
            worst = max(worst, distance)
            if distance > reach:
                faults.append(f"row {name} lies {distance / dbu:.1f} um from a tap")
                break
    checks.report("taps", faults,
                  f"{tapped} of {channel_rows} channel rows have a tap, every row within {worst / dbu:.1f} um of one")

    # routing layers
    faults = []
    signal_layers = set(split_tcl_list(settings["signal_layers"]))
    power_layers = set(split_tcl_list(settings["power_layers"]))
    power_nets = {pin.net for pin in design.pins.values() if pin.use in ("POWER", "GROUND")}
    wired = 0
    for net, (segments, vias) in design.wiring.items():
        wired += 1
        for segment in segments:
            if segment[0] not in signal_layers:
                faults.append(f"net {clean(net)} has a wire on {segment[0]}")
                break
        for via, point in vias:
            if via_layers.get(via, set()) & power_layers:
                faults.append(f"net {clean(net)} has a via {via} into {'/'.join(sorted(power_layers))}")
                break
    for net, segments, vias in design.special:
        if net not in power_nets and any(segment[0] in power_layers for segment in segments):
            faults.append(f"net {net} uses {'/'.join(sorted(power_layers))}")
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            if pin.layer != split_tcl_list(settings["power_layers"])[-1]:
                faults.append(f"supply pin {pin.name} on {pin.layer}")
        elif pin.layer not in signal_layers:
            faults.append(f"pin {pin.name} on {pin.layer}")
    checks.report("routing layers", faults,
                  f"{wired} routed nets and every signal pin on {'/'.join(sorted(signal_layers))}, "
                  f"supply pins on {split_tcl_list(settings['power_layers'])[-1]}")

    # scripted registers on their sites, in bit order
    faults = []
    lane_count = len({entry[1] for entry in plan})
    band_lx = core[0] + round(float(settings["ingress_width"]) * dbu)
    band_ux = core[2] - round(float(settings["egress_width"]) * dbu)
    lane_width = (band_ux - band_lx) // max(lane_count, 1)
    words = "|".join(split_tcl_list(settings["column_words"]))
    register_pattern = re.compile(rf"^(.*)[./](({words})_[^./\[]*)\[(\d+)\]")
    planned = set()
    columns = collections.defaultdict(list)
    for name, lane, bus, bit, column, x, y, orient in plan:
        planned.add(name)
        component = design.components.get(name)
        if component is None:
            faults.append(f"{clean(name)} is missing")
            continue
        site = (round(float(x) * dbu), round(float(y) * dbu))
        if (component.x, component.y) != site or component.orient != {"R0": "N", "MX": "FS"}.get(orient, orient):
            faults.append(f"{clean(name)} at ({component.x / dbu:.3f}, {component.y / dbu:.3f}) {component.orient}, "
                          f"planned ({x}, {y}) {orient}")
        if component.status != "FIXED":
            faults.append(f"{clean(name)} is {component.status}")
        low = band_lx + int(lane) * lane_width
        if not low <= component.x < low + lane_width:
            faults.append(f"{clean(name)} lies outside the slice of lane {lane}")
        match = register_pattern.match(clean(name))
        if not match or match.group(2) != bus or int(match.group(4)) != int(bit):
            faults.append(f"{clean(name)} is not bit {bit} of {bus}")
        columns[(lane, bus)].append((int(bit), component.x, component.y))
    for (lane, bus), bits in columns.items():
        bits.sort()
        for (bit, x, y), (next_bit, next_x, next_y) in zip(bits, bits[1:]):
            same_column = x == next_x
            if (same_column and next_y <= y) or (not same_column and (next_x <= x or next_y >= y)):
                faults.append(f"lane {lane} {bus}: bit {next_bit} does not follow bit {bit}")
    for component in design.components.values():
        if re.match(r"(SDF|DFF)", component.master) and register_pattern.match(clean(component.name)) \
                and component.name not in planned:
            faults.append(f"{clean(component.name)} is not in the column plan")
    checks.report("column registers", faults,
                  f"{len(plan)} registers in {len(columns)} buses of {lane_count} lanes")

    # scan chains
    faults = []
    pin_nets = {}
    by_pin = {}
    loads = collections.defaultdict(list)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_nets[pin] = net
            else:
                by_pin[(inst, pin)] = net
                if lef_pins.get(design.components[inst].master, {}).get(pin) == "INPUT":
                    loads[net].append((inst, pin))

    def single_stage(inst):
        master = design.components[inst].master
        return re.match(r"(BUF|INV|HB)", master) is not None

    def reached(net, seen):
        # nets that a net drives through buffers and inverters
        found = [net]
        for inst, pin in loads.get(net, []):
            if single_stage(inst) and inst not in seen:
                seen.add(inst)
                outputs = [p for p, d in lef_pins[design.components[inst].master].items() if d == "OUTPUT"]
                for output in outputs:
                    if (inst, output) in by_pin:
                        found.extend(reached(by_pin[(inst, output)], seen))
        return found

    # Unused spare flip-flops, whose clock is still on a tie cell, stay off
    # the chains. A spare that a change clocks must join one.
    tie_nets = {net for net, connections in design.nets.items()
                if any(inst != "PIN" and design.components[inst].master.startswith("TIE") for inst, pin in connections)}
    spare_flops = {name for name, component in design.components.items()
                   if component.master.startswith("SDF") and name.startswith(settings["spare_prefix"])
                   and by_pin.get((name, "CLK")) in tie_nets}
    scan_flops = {name for name, component in design.components.items()
                  if component.master.startswith("SDF")} - spare_flops
    chain_count = int(settings["scan_chains"])
    chains = []
    stitched = set()
    for chain in range(chain_count):
        start = pin_nets.get(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        order = []
        net = start
        while net is not None and len(order) <= len(scan_flops):
            nets = reached(net, set())
            if any(end == pin for pin, pin_net in pin_nets.items() if pin_net in nets) and order:
                break
            following = [inst for each in nets for inst, pin in loads.get(each, []) if pin == "SI" and inst in scan_flops]
            if len(following) != 1:
                faults.append(f"chain {chain} breaks after {len(order)} flip-flops ({len(following)} scan inputs follow)")
                order = None
                break
            order.append(following[0])
            net = by_pin.get((following[0], "QN"))
        if order is None:
            chains.append([])
            continue
        if net is None:
            faults.append(f"chain {chain} does not reach {end}")
        stitched.update(order)
        chains.append(order)
    register_chain = int(settings["scan_register_chain"])
    core_lengths = [len(chain) for index, chain in enumerate(chains) if index != register_chain]
    # each spare register that a change stitches in may lengthen one chain
    used_spares = {name for name, component in design.components.items()
                   if component.master.startswith("SDF") and name.startswith(settings["spare_prefix"])} - spare_flops
    if core_lengths and max(core_lengths) - min(core_lengths) > 1 + len(used_spares):
        faults.append(f"core chains are uneven, {min(core_lengths)} to {max(core_lengths)}")
    if stitched != scan_flops:
        faults.append(f"{len(scan_flops - stitched)} scan flip-flops on no chain")
    domain = {inst: ("register" if index == register_chain else "core") for index, chain in enumerate(chains) for inst in chain}
    asynchronous = set(split_tcl_list(settings["asynchronous_inputs"]))
    drivers = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN" and design.pins.get(pin, Pin(*[None] * 8)).direction == "INPUT":
                drivers[net] = ("port", pin)
            elif inst != "PIN" and lef_pins.get(design.components[inst].master, {}).get(pin) == "OUTPUT":
                drivers[net] = ("cell", inst)
    for index, chain in enumerate(chains):
        if not chain:
            continue
        last = chain[-1]
        net = by_pin.get((last, "D"))
        for depth in range(8):
            kind, source = drivers.get(net, (None, None))
            if kind == "cell" and single_stage(source):
                inputs = [p for p, d in lef_pins[design.components[source].master].items() if d == "INPUT"]
                net = by_pin.get((source, inputs[0]))
                continue
            break
        if (kind == "port" and clean(source) in asynchronous) or \
                (kind == "cell" and source in domain and domain[source] != domain[last]):
            faults.append(f"chain {index} ends on a synchronizer's first stage, {clean(last)}")
    checks.report("scan chains", faults,
                  f"{len(chains)} chains of " + " ".join(str(len(chain)) for chain in chains)
                  + f" cover {len(stitched)} of {len(scan_flops)} scan flip-flops"
                  + (f", and {len(spare_flops)} unused spare flip-flops stay off them" if spare_flops else ""))

    # output ports alone on their nets
    # A timing model gives a port that shares its driver with another port or
    # with logic the worst load of the other sinks, so every output is driven
    # by a cell of its own. The ports are buffered at global routing.
    if design.wiring:
        faults = []
        outputs = [pin for pin in design.pins.values() if pin.direction == "OUTPUT" and pin.use == "SIGNAL"]
        for pin in outputs:
            net = pin_nets.get(pin.name)
            if net is None:
                faults.append(f"{clean(pin.name)} has no net")
                continue
            others = [clean(name) for inst, name in design.nets[net] if inst == "PIN" and name != pin.name]
            others += [f"{clean(inst)}/{name}" for inst, name in loads.get(net, [])]
            drivers_here = [inst for inst, name in design.nets[net]
                            if inst != "PIN" and lef_pins.get(design.components[inst].master, {}).get(name) == "OUTPUT"]
            if len(drivers_here) != 1:
                faults.append(f"{clean(pin.name)} has {len(drivers_here)} drivers")
            if others:
                faults.append(f"{clean(pin.name)} shares net {clean(net)} with " + ", ".join(others[:4]))
        checks.report("output nets", faults, f"{len(outputs)} output ports, each alone on its net with one driver")
    else:
        print("SKIP output nets: the ports are buffered at global routing, so unrouted layouts are not judged")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
