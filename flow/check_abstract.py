#!/usr/bin/env python3
import argparse
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")


class Unreadable(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def clip(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def union_area(boxes):
    boxes = [box for box in boxes if area(box) > 0]
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def subtract(box, hole):
    if not overlaps(box, hole):
        return [box]
    pieces = [
        (box[0], box[1], hole[0], box[3]),
        (hole[2], box[1], box[2], box[3]),
        (max(box[0], hole[0]), box[1], min(box[2], hole[2]), hole[1]),
        (max(box[0], hole[0]), hole[3], min(box[2], hole[2]), box[3]),
    ]
    return [piece for piece in pieces if area(piece) > 0]


def region_less(box, holes):
    region = [box]
    for hole in holes:
        region = [piece for part in region for piece in subtract(part, hole)]
    return region


def covered_area(boxes, region):
    return sum(union_area([clip(box, part) for box in boxes]) for part in region)


def microns(value, dbu):
    return value / dbu


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


# die, pins and blockages of the layout, which come before its wiring
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_def(path):
    design = {"pins": {}, "blockages": [], "die": None, "dbu": None, "name": None}
    section = None
    lines = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Unreadable(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    design["die"] = tuple(numbers)
                elif words[0] in ("PINS", "BLOCKAGES"):
                    section = words[0]
                    lines = []
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[:2] == ["END", section]:
                tokens = " ".join(lines).replace(";", " ; ").split()
                for statement in statements(tokens):
                    if section == "PINS":
                        read_def_pin(statement, design, path)
                    else:
                        read_def_blockage(statement, design, path)
                section = None
                continue
            lines.append(line)
    for key in ("name", "dbu", "die"):
        if design[key] is None:
            raise Unreadable(f"{path}: no {key} found")
    return design


def read_def_pin(tokens, design, path):
    if not tokens or tokens[0] != "-":
        raise Unreadable(f"{path}: unread pin statement {' '.join(tokens[:8])}")
    name = clean(tokens[1])
    use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
    ports = [{"shapes": [], "at": None}]
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "PORT" and ports[-1]["shapes"]:
            ports.append({"shapes": [], "at": None})
        elif token == "LAYER":
            numbers = [int(value) for value in tokens[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)][:4]
            if len(numbers) != 4:
                raise Unreadable(f"{path}: pin {name} has an unread shape")
            ports[-1]["shapes"].append((tokens[index + 1], tuple(numbers)))
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            if orient not in ORIENTS:
                raise Unreadable(f"{path}: pin {name} has orientation {orient}")
            ports[-1]["at"] = (x, y, orient)
        index += 1
    shapes = []
    for port in ports:
        if port["at"] is None:
            continue
        x, y, orient = port["at"]
        for layer, box in port["shapes"]:
            corners = [ORIENTS[orient](box[0], box[1]), ORIENTS[orient](box[2], box[3])]
            shapes.append((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                   x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
    design["pins"][name] = {"use": use, "shapes": shapes}


def read_def_blockage(tokens, design, path):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"{path}: unread blockage statement {' '.join(tokens[:8])}")
    numbers = [int(value) for value in tokens if re.fullmatch(r"-?\d+", value)]
    if "RECT" not in tokens or len(numbers) < 4:
        raise Unreadable(f"{path}: blockage is not a rectangle: {' '.join(tokens)}")
    layer = tokens[2] if tokens[1] == "LAYER" else None
    design["blockages"].append((tokens[1], layer, tuple(numbers[-4:])))


# Every statement of the abstract is read, and one of any other kind fails
# the check, so that a shape the check cannot see never passes.
def lef_tokens(path):
    tokens = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', text):
                tokens.append((token, number))
    return tokens


class LefReader:
    def __init__(self, path, dbu):
        self.path = path
        self.dbu = dbu
        self.tokens = lef_tokens(path)
        self.index = 0
        self.macros = {}

    def fail(self, what):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        raise Unreadable(f"{self.path}:{line}: {what}")

    def statement(self):
        words = []
        while self.index < len(self.tokens):
            token = self.tokens[self.index][0]
            self.index += 1
            if token == ";":
                return words
            words.append(token)
        self.fail("statement without ';'")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail("file ends inside a statement")
        return self.tokens[self.index][0]

    def expect_end(self, name):
        words = [self.tokens[self.index][0], self.tokens[self.index + 1][0]] if self.index + 1 < len(self.tokens) else []
        if words != ["END", name]:
            self.fail(f"expected END {name}")
        self.index += 2

    def coordinate(self, value):
        try:
            return round(float(value) * self.dbu)
        except ValueError:
            self.fail(f"{value} is not a number")

    def read(self):
        ended = False
        while self.index < len(self.tokens):
            keyword = self.peek()
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            elif keyword == "UNITS":
                self.index += 1
                while self.peek() != "END":
                    words = self.statement()
                    if words[:2] == ["DATABASE", "MICRONS"] and int(words[2]) > self.dbu:
                        self.fail(f"LEF units of {words[2]} are finer than the DEF's {self.dbu}")
                self.expect_end("UNITS")
            elif keyword == "MACRO":
                self.index += 1
                name = self.peek()
                self.index += 1
                self.macros[clean(name)] = self.macro(name)
            elif keyword == "END" and self.index + 1 < len(self.tokens) and self.tokens[self.index + 1][0] == "LIBRARY":
                self.index += 2
                ended = True
                if self.index < len(self.tokens):
                    self.fail("text after END LIBRARY")
            else:
                self.fail(f"unread statement {keyword}")
        if not ended:
            self.fail("no END LIBRARY")
        return self.macros

    def macro(self, name):
        macro = {"size": None, "origin": (0, 0), "pins": {}, "obstructions": [], "class": None}
        while True:
            keyword = self.peek()
            if keyword == "END":
                self.expect_end(name)
                return macro
            if keyword == "PIN":
                self.index += 1
                pin = self.peek()
                self.index += 1
                macro["pins"][clean(pin)] = self.pin(pin)
            elif keyword == "OBS":
                self.index += 1
                macro["obstructions"] = self.geometry("OBS")
                self.index += 1
            else:
                words = self.statement()
                if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro["size"] = (self.coordinate(words[1]), self.coordinate(words[3]))
                elif words[0] == "ORIGIN" and len(words) == 3:
                    macro["origin"] = (self.coordinate(words[1]), self.coordinate(words[2]))
                elif words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif words[0] in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"):
                    pass
                else:
                    self.fail(f"unread statement {' '.join(words)} in MACRO {name}")

    def pin(self, name):
        pin = {"use": "SIGNAL", "direction": None, "shapes": []}
        while True:
            keyword = self.peek()
            if keyword == "END":
                self.expect_end(name)
                return pin
            if keyword == "PORT":
                self.index += 1
                if self.peek() == "CLASS":
                    self.statement()
                pin["shapes"].extend(self.geometry("PORT"))
                self.index += 1
            else:
                words = self.statement()
                if words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "DIRECTION":
                    pin["direction"] = " ".join(words[1:])
                elif words[0] in ("SHAPE", "TAPERRULE", "PROPERTY") or words[0].startswith("ANTENNA"):
                    pass
                else:
                    self.fail(f"unread statement {' '.join(words)} in PIN {name}")

    # shapes of a PORT or OBS, up to its END, which is left for the caller
    def geometry(self, owner):
        shapes = []
        layer = None
        while self.peek() != "END":
            words = self.statement()
            if not words:
                self.fail(f"empty statement in {owner}")
            if words[0] == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif words[0] == "RECT":
                values = words[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                if layer is None or len(values) != 4:
                    self.fail(f"unread RECT {' '.join(words)} in {owner}")
                x1, y1, x2, y2 = (self.coordinate(value) for value in values)
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                self.fail(f"unread statement {' '.join(words[:6])} in {owner}")
        return shapes


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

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


def box_text(box, dbu):
    return "(" + " ".join(f"{microns(value, dbu):g}" for value in box) + ")"


def main():
    parser = argparse.ArgumentParser(description="Holds a LEF abstract to the keep-out and pins of its layout.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    try:
        design = read_def(args.def_path)
        macros = LefReader(args.lef, design["dbu"]).read()
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"FAIL abstract: cannot be read: {error}")
        return 1

    checks = Checks()
    dbu = design["dbu"]
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    # macro and outline
    faults = []
    macro = macros.get(design["name"])
    if macro is None or len(macros) != 1:
        faults.append(f"wanted exactly one MACRO {design['name']}, found {', '.join(macros) or 'none'}")
        checks.report("outline", faults, "no abstract of the layout")
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1
    if macro["class"] != "BLOCK":
        faults.append(f"CLASS {macro['class']}, not BLOCK")
    if macro["origin"] != (0, 0):
        faults.append(f"ORIGIN {box_text(macro['origin'], dbu)}, not 0 0")
    if macro["size"] != (width, height):
        size = box_text(macro["size"], dbu) if macro["size"] else "none"
        faults.append(f"SIZE {size} differs from the die {box_text((width, height), dbu)}")
    checks.report("outline", faults, f"{microns(width, dbu):g} x {microns(height, dbu):g} um")

    # LEF shapes are relative to the die's lower left corner
    def placed(box):
        return (box[0] + die[0], box[1] + die[1], box[2] + die[0], box[3] + die[1])

    obstructions = [(layer, placed(box)) for layer, box in macro["obstructions"]]
    keepout = {}
    for kind, layer, box in design["blockages"]:
        if kind == "LAYER":
            keepout.setdefault(layer, []).append(box)
    holes = sorted({box for boxes in keepout.values() for box in boxes})

    # keep-out open on its layers
    faults = []
    if not keepout:
        faults.append("the DEF has no routing blockage, so there is no keep-out to check")
    for layer in sorted(keepout):
        for obstruction_layer, box in obstructions:
            if obstruction_layer != layer:
                continue
            for hole in keepout[layer]:
                if overlaps(box, hole):
                    faults.append(f"{layer} obstruction {box_text(box, dbu)} covers "
                                  f"{microns(area(clip(box, hole)), dbu * dbu):.1f} um2 of the keep-out {box_text(hole, dbu)}")
    checks.report("keep-out", faults,
                  f"{'/'.join(sorted(keepout)) or 'no layer'} obstructions "
                  + ("cover" if faults else "clear of") + " the keep-out "
                  + ", ".join(box_text(hole, dbu) for hole in holes))

    # the rest of the outline blocked on those layers
    faults = []
    for layer in sorted(keepout):
        region = region_less(die, keepout[layer])
        wanted = sum(area(part) for part in region)
        found = covered_area([box for obstruction_layer, box in obstructions if obstruction_layer == layer], region)
        if found != wanted:
            faults.append(f"{layer} obstructions cover {microns(found, dbu * dbu):.1f} of "
                          f"{microns(wanted, dbu * dbu):.1f} um2 outside the keep-out")
    checks.report("blocked outline", faults, f"{'/'.join(sorted(keepout))} blocked outside the keep-out")

    # footprint on OVERLAP, the outline less the keep-out
    faults = []
    footprint = [box for layer, box in obstructions if layer == "OVERLAP"]
    region = region_less(die, holes)
    wanted = sum(area(part) for part in region)
    if not footprint:
        faults.append("no OVERLAP obstruction")
    for box in footprint:
        if clip(box, die) != box:
            faults.append(f"OVERLAP {box_text(box, dbu)} reaches outside the die")
        for hole in holes:
            if overlaps(box, hole):
                faults.append(f"OVERLAP {box_text(box, dbu)} covers the keep-out {box_text(hole, dbu)}")
    found = covered_area(footprint, region)
    if footprint and found != wanted:
        faults.append(f"OVERLAP covers {microns(found, dbu * dbu):.1f} of the {microns(wanted, dbu * dbu):.1f} um2 "
                      "of the outline less the keep-out")
    checks.report("footprint", faults, f"{len(footprint)} OVERLAP rectangles over "
                  f"{microns(union_area(footprint), dbu * dbu):.1f} um2")

    # signal pins on their edge and layer
    faults = []
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    edges = {"west": (0, die[0]), "east": (2, die[2]), "south": (1, die[1]), "north": (3, die[3])}
    for name in sorted(set(design["pins"]) | set(macro["pins"])):
        wanted_pin = design["pins"].get(name)
        pin = macro["pins"].get(name)
        if wanted_pin is None:
            faults.append(f"pin {name} is in the LEF, not in the DEF")
            continue
        if pin is None:
            faults.append(f"pin {name} is missing from the LEF")
            continue
        if wanted_pin["use"] in SUPPLY_USES:
            continue
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape")
            continue
        layers = {layer for layer, box in pin["shapes"]}
        wanted_layers = {layer for layer, box in wanted_pin["shapes"]}
        if layers != wanted_layers:
            faults.append(f"pin {name} on {'/'.join(sorted(layers))}, the DEF has {'/'.join(sorted(wanted_layers))}")
        sides = [side for side, (at, edge) in edges.items()
                 if any(box[at] == edge for layer, box in wanted_pin["shapes"])]
        if len(sides) != 1:
            faults.append(f"pin {name} touches {len(sides)} edges of the die in the DEF")
            continue
        at, edge = edges[sides[0]]
        if not any(placed(box)[at] == edge for layer, box in pin["shapes"]):
            faults.append(f"pin {name} does not reach the {sides[0]} edge: "
                          + ", ".join(f"{layer} {box_text(placed(box), dbu)}" for layer, box in pin["shapes"]))
        counts[sides[0]] += 1
    checks.report("pins", faults, ", ".join(f"{count} {side}" for side, count in counts.items()))

    # supplies
    faults = []
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in SUPPLY_USES}
    for use in SUPPLY_USES:
        if not any(pin["use"] == use for pin in supplies.values()):
            faults.append(f"the DEF has no {use} pin")
    summary = []
    for name, wanted_pin in sorted(supplies.items()):
        pin = macro["pins"].get(name)
        if pin is None:
            continue
        wanted_layers = {layer for layer, box in wanted_pin["shapes"]}
        layers = {layer for layer, box in pin["shapes"]}
        if pin["use"] != wanted_pin["use"]:
            faults.append(f"{name} is USE {pin['use']}, the DEF has {wanted_pin['use']}")
        if not layers:
            faults.append(f"{name} has no shape")
        elif layers != wanted_layers:
            faults.append(f"{name} on {'/'.join(sorted(layers))}, the DEF has {'/'.join(sorted(wanted_layers))}")
        summary.append(f"{name} {len(pin['shapes'])} shapes on {'/'.join(sorted(layers))}")
    checks.report("supplies", faults, ", ".join(summary) or "none")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
