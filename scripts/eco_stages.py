#!/usr/bin/env python3
"""Splices the change's registers into release 2.1's synthesis stages, to guide a proof.

The proof of the change's netlist against the patched RTL is guided by the
chain of netlists that synthesis wrote on its way (the stages of
ladder.txt). Release 2.1's chain leads from 2.1's reference to the netlist
that the layout keeps, but it lacks the change's registers, and a chain
that doesn't compute what the reference computes guides nothing; the
patched RTL's own chain leads to another netlist. This script writes each
stage of release 2.1's chain again, with the registers of the change (named
by their RTL names) and the fan-in cones of their pins, down to registers,
ports and macro pins, copied from the patched RTL's stage of the same name
under new net and cell names. A released register that the patched stage
builds anew is replaced; its old cone stays, unread. Early stages name a
register's net by its content (q$...); read.v's assigns give the RTL name.

The stages only guide the search: nothing in them is taken as true, so a
fault here can leave a proof open, but can't make it pass.
"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|\s+|/\*.*?\*/|.", re.S)
CONSTANT = re.compile(r"^(\d+)'[sS]?([bodhBODH])([0-9a-fA-FxXzZ_?]+)$")
OUTPUT_PINS = {"Y", "Q", "X", "CO", "GCLK", "rd_out"}
DECLARATIONS = {"input", "output", "wire", "inout"}
PREFIX = "eco$"


def is_name(token):
    return token[0] == "\\" or token[0].isalpha() or token[0] in "_$"


def is_register(cell_type):
    return cell_type.lstrip("\\").startswith("$") and "dff" in cell_type


def constant_bits(token):
    match = CONSTANT.match(token)
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
    step = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if step == 0:
        value = bin(int(digits))[2:]
    else:
        value = "".join(c * step if c in "xXzZ?" else bin(int(c, 16))[2:].zfill(step) for c in digits)
    value = value[-width:].rjust(width, value[0] if value[0] in "xXzZ" else "0")
    return [("const", c) for c in value]


class Stage:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.statements = []
        words, start, depth, offset = [], None, 0, 0
        for token in TOKEN.findall(self.text):
            begin = offset
            offset += len(token)
            if token.isspace() or token.startswith("/*"):
                continue
            if start is None:
                start = begin
            words.append(token)
            if token in "({":
                depth += 1
            elif token in ")}":
                depth -= 1
            elif token == ";" and depth == 0:
                self.statements.append((words, self.text[start:offset]))
                words, start = [], None
            elif token == "endmodule" and depth == 0:
                self.statements.append((words, token))
                words, start = [], None
        if words:
            raise ValueError(f"{self.path}: text after the last statement")
        if not self.statements or self.statements[-1][0] != ["endmodule"]:
            raise ValueError(f"{self.path}: no endmodule at the end")
        self.ranges = {}       # name -> (msb, lsb) or None
        self.declaration = {}  # name -> statement index
        for index, (words, _) in enumerate(self.statements):
            if words[0] in DECLARATIONS:
                rest = words[1:-1]
                span = None
                if rest and rest[0] == "[":
                    close = rest.index("]")
                    span = (int(rest[1]), int(rest[3])) if close == 4 else (int(rest[1]), int(rest[1]))
                    rest = rest[close + 1:]
                for name in rest:
                    if name != ",":
                        self.ranges[name] = span
                        self.declaration.setdefault(name, index)
        self.drivers = {}
        self.register_of = {}
        self.box_of = {}
        self.cells = {}
        for index, (words, _) in enumerate(self.statements):
            head = words[0]
            if head in DECLARATIONS or head in ("module", "endmodule"):
                continue
            if head == "assign":
                equal = words.index("=")
                for bit in self.expand(words[1:equal]):
                    if bit[0] == "net":
                        self.drivers[bit] = index
                continue
            cell_type, instance, pins = parse_cell(words)
            self.cells[index] = (cell_type, instance, pins)
            for pin, expression in pins:
                if pin not in OUTPUT_PINS:
                    continue
                for position, bit in enumerate(self.expand(expression)):
                    if bit[0] != "net":
                        continue
                    self.drivers[bit] = index
                    if is_register(cell_type) and pin == "Q":
                        self.register_of[bit] = index
                    elif not is_register(cell_type) and not cell_type.lstrip("\\").startswith("$"):
                        self.box_of[bit] = (instance, pin, position)

    def bits_of(self, name, select=None):
        span = self.ranges.get(name, "unknown")
        if span == "unknown":
            return None
        if select is None:
            if span is None:
                return [("net", name, None)]
            msb, lsb = span
            step = -1 if msb >= lsb else 1
            return [("net", name, i) for i in range(msb, lsb + step, step)]
        high, low = select
        step = -1 if high >= low else 1
        return [("net", name, i) for i in range(high, low + step, step)]

    def expand(self, expression):
        """Bits of an expression, most significant first; operators are dropped, so for
        an expression that computes its bits (a | b) the list is only what it reads."""
        bits = []
        at = 0
        while at < len(expression):
            token = expression[at]
            if CONSTANT.match(token):
                bits += constant_bits(token)
                at += 1
                continue
            if token.isdigit() and at + 1 < len(expression) and expression[at + 1] == "{":
                # replication: N { ... }
                depth, end = 0, at + 1
                for end in range(at + 1, len(expression)):
                    if expression[end] == "{":
                        depth += 1
                    elif expression[end] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                bits += self.expand(expression[at + 2:end]) * int(token)
                at = end + 1
                continue
            if is_name(token):
                select = None
                after = at + 1
                if after < len(expression) and expression[after] == "[":
                    close = expression.index("]", after)
                    inside = expression[after + 1:close]
                    select = (int(inside[0]), int(inside[2])) if len(inside) == 3 else (int(inside[0]), int(inside[0]))
                    after = close + 1
                found = self.bits_of(token, select)
                if found is None:
                    raise ValueError(f"{self.path}: {token} is not declared")
                if select is not None and self.ranges.get(token) is None:
                    raise ValueError(f"{self.path}: {token} has no range but is indexed")
                bits += found
                at = after
                continue
            at += 1
        return bits

    def inputs(self, index):
        words, _ = self.statements[index]
        if words[0] == "assign":
            return self.expand(words[words.index("=") + 1:-1])
        cell_type, instance, pins = self.cells[index]
        found = []
        for pin, expression in pins:
            if pin not in OUTPUT_PINS:
                found += self.expand(expression)
        return found


def parse_cell(words):
    at = 1
    if words[at] == "#":
        depth = 0
        for end in range(at + 1, len(words)):
            if words[end] == "(":
                depth += 1
            elif words[end] == ")":
                depth -= 1
                if depth == 0:
                    break
        at = end + 1
    instance = words[at]
    pins = []
    at += 2
    while words[at] != ")":
        if words[at] == ",":
            at += 1
            continue
        pin = words[at + 1]
        depth = 0
        for end in range(at + 2, len(words)):
            if words[end] == "(":
                depth += 1
            elif words[end] == ")":
                depth -= 1
                if depth == 0:
                    break
        pins.append((pin, words[at + 3:end]))
        at = end + 1
    return words[0], instance, pins


def text_of(bit):
    if bit[0] == "const":
        return {"0": "1'h0", "1": "1'h1"}.get(bit[1], "1'hx")
    name, index = bit[1], bit[2]
    space = " " if name.startswith("\\") else ""
    return f"{name}{space}" if index is None else f"{name}{space}[{index}]"


def aliases(stage):
    """RTL name -> content name of a register net, from assigns NAME = q$...;"""
    found = {}
    for words, _ in stage.statements:
        if words[0] == "assign" and len(words) == 5 and words[3].startswith("q$"):
            found[words[1]] = words[3]
    return found


def splice(released, patched, wanted_bits, released_alias, patched_alias):
    """wanted_bits: RTL (name, index) of the change's registers."""
    def located(stage, alias, required):
        found = set()
        for name, index in wanted_bits:
            candidates = [("net", name, index)]
            if name in alias:
                candidates.append(("net", alias[name], index))
                if stage.ranges.get(alias[name], "unknown") is None:
                    candidates.append(("net", alias[name], None))
            if name in stage.ranges and stage.ranges[name] is None:
                candidates.append(("net", name, None))
            for bit in candidates:
                if bit in stage.register_of:
                    found.add(stage.register_of[bit])
                    break
            else:
                if required or name in stage.ranges or name in alias:
                    raise SystemExit(f"{stage.path}: no register holds {text_of(('net', name, index))}")
        return found

    patched_cells = located(patched, patched_alias, True)
    released_cells = located(released, released_alias, False)

    # Q nets of the patched registers that release 2.1 holds under another name
    renamed = {}
    for name, index in wanted_bits:
        if name in patched_alias and name in released_alias and patched_alias[name] != released_alias[name]:
            for bit in patched.bits_of(patched_alias[name]) or []:
                renamed[bit] = ("net", released_alias[name], bit[2])

    cone, leaves = set(), set()
    stack = [bit for index in patched_cells for bit in patched.inputs(index)]
    while stack:
        bit = stack.pop()
        if bit[0] != "net":
            continue
        index = patched.drivers.get(bit)
        if index is None or bit in patched.register_of or bit in patched.box_of:
            leaves.add(bit)
            continue
        if index in cone or index in patched_cells:
            continue
        cone.add(index)
        stack.extend(patched.inputs(index))

    new_names = set()
    for bit in leaves:
        if bit in renamed:
            continue
        if bit in patched.box_of:
            place = patched.box_of[bit]
            matches = [other for other, spot in released.box_of.items() if spot == place]
            if len(matches) != 1:
                raise SystemExit(f"{released.path}: macro pin {place} not found once")
            renamed[bit] = matches[0]
            continue
        name = bit[1]
        if name not in released.ranges:
            if bit in patched.register_of and patched.register_of[bit] in patched_cells:
                new_names.add(name)
                continue
            raise SystemExit(f"{released.path}: the cone reads {text_of(bit)}, which the stage lacks")
    for index in patched_cells:
        cell_type, instance, pins = patched.cells[index]
        for pin, expression in pins:
            if pin == "Q":
                for bit in patched.expand(expression):
                    if bit[0] == "net" and bit not in renamed and bit[1] not in released.ranges:
                        new_names.add(bit[1])

    internal = set()

    def mapped(bit):
        if bit[0] != "net":
            return bit
        if bit in renamed:
            return renamed[bit]
        if bit in leaves or bit[1] in new_names:
            return bit
        index = patched.drivers.get(bit)
        if index in patched_cells and bit in patched.register_of:
            return bit
        internal.add(bit[1])
        return ("net", "\\" + PREFIX + bit[1].lstrip("\\"), bit[2])

    def rewrite(index):
        words, text = patched.statements[index]
        pieces = TOKEN.findall(text)
        instance = patched.cells[index][1] if index in patched.cells else None
        out = []
        at = 0
        last = None
        first_name = True
        while at < len(pieces):
            token = pieces[at]
            if token.isspace() or token.startswith("/*"):
                out.append(token)
                at += 1
                continue
            if is_name(token) and index in patched.cells and first_name:
                first_name = False       # the cell's type
                out.append(token)
                last = token
                at += 1
                continue
            if is_name(token) and token == instance and last != ".":
                out.append("\\" + PREFIX + token.lstrip("\\") + " ")
                instance = None
                last = token
                at += 1
                continue
            if is_name(token) and last != "." and token in patched.ranges:
                after = at + 1
                while after < len(pieces) and pieces[after].isspace():
                    after += 1
                select = None
                end = at + 1
                if after < len(pieces) and pieces[after] == "[":
                    close = after
                    while pieces[close] != "]":
                        close += 1
                    inside = [p for p in pieces[after + 1:close] if not p.isspace()]
                    select = (int(inside[0]), int(inside[2])) if len(inside) == 3 else (int(inside[0]), int(inside[0]))
                    end = close + 1
                bits = [mapped(bit) for bit in patched.bits_of(token, select)]
                text_bits = [text_of(bit) for bit in bits]
                out.append(text_bits[0] if len(text_bits) == 1 else "{ " + ", ".join(text_bits) + " }")
                last = "]"
                at = end
                continue
            out.append(token)
            last = token
            at += 1
        return "".join(out)

    added = [rewrite(index) for index in sorted(cone) + sorted(patched_cells)]
    declarations = []
    for name in sorted(internal):
        span = patched.ranges[name]
        width = "" if span is None else f"[{span[0]}:{span[1]}] "
        declarations.append(f"  wire {width}\\{PREFIX}{name.lstrip(chr(92))} ;")
    for name in sorted(new_names):
        declarations.append("  " + patched.statements[patched.declaration[name]][1])
    # assigns of the patched stage that only copy a new register's net under another name
    for words, text in patched.statements:
        if words[0] == "assign" and len(words) == 5 and words[3] in new_names and words[1] not in released.ranges:
            declarations.append("  " + patched.statements[patched.declaration[words[1]]][1])
            added.append(text)

    lines = []
    for index, (words, text) in enumerate(released.statements):
        if index in released_cells:
            continue
        if words[0] == "endmodule":
            lines.extend(declarations)
            lines.extend("  " + line for line in added)
        lines.append(text if words[0] in ("module", "endmodule") else "  " + text)
    return lines, len(cone), len(released_cells), len(patched_cells), sorted(new_names)


def read_registers(path, ladder_lines):
    """RTL bits of the registers that the splice of the netlist took, one instance a line,
    found in the patched synthesis's register record (source, fate, instance, ...)."""
    source_of = {}
    for line in ladder_lines:
        fields = line.split("\t")
        if len(fields) >= 3 and not line.startswith(("#", "stage\t", "array\t")):
            source_of[fields[2]] = fields[0]
    wanted = []
    for line in Path(path).read_text().splitlines():
        instance = line.strip().lstrip("\\")
        if not instance:
            continue
        if instance not in source_of:
            sys.exit(f"{path}: register {instance} is not in the patched synthesis's register record")
        match = re.match(r"^(\S+?)(?:\[(\d+)\])?$", source_of[instance])
        wanted.append(("\\" + match.group(1), int(match.group(2)) if match.group(2) else None))
    if not wanted:
        sys.exit(f"{path}: no registers")
    return wanted


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released", help="folder of release 2.1's stages")
    parser.add_argument("patched", help="folder of the patched RTL's stages")
    parser.add_argument("--registers", required=True,
                        help="file of the registers that the netlist's splice took, one instance a line")
    parser.add_argument("--out", required=True, help="folder of the spliced stages")
    arguments = parser.parse_args()

    released_dir, patched_dir, out = Path(arguments.released), Path(arguments.patched), Path(arguments.out)
    ladder = (released_dir / "ladder.txt").read_text().splitlines()
    wanted = read_registers(arguments.registers, (patched_dir / "ladder.txt").read_text().splitlines())
    stages = [line.split("\t")[2] for line in ladder if line.startswith("stage\t")]
    if not stages:
        sys.exit(f"{released_dir}/ladder.txt names no stage")
    out.mkdir(parents=True, exist_ok=True)
    first_released = Stage(released_dir / stages[0])
    first_patched = Stage(patched_dir / stages[0])
    released_alias, patched_alias = aliases(first_released), aliases(first_patched)
    for stage in stages:
        released = first_released if stage == stages[0] else Stage(released_dir / stage)
        patched = first_patched if stage == stages[0] else Stage(patched_dir / stage)
        lines, copied, dropped, taken, new_names = splice(released, patched, wanted, released_alias, patched_alias)
        first = released.text.split("\n", 1)[0]
        header = [first, f"/* spliced by scripts/eco_stages.py: {stage} of {released_dir} with the registers "
                         f"of {arguments.registers} from {patched_dir} */"]
        (out / stage).write_text("\n".join(header + lines) + "\n")
        print(f"eco stages: {stage}: {taken} registers of the patched stage with {copied} cells and assigns "
              f"of their cones, {dropped} released registers replaced, new nets {', '.join(new_names) or 'none'}")
    (out / "hints.lec").write_text((released_dir / "hints.lec").read_text())
    # the register record of the patched synthesis; it names the same stages
    patched_ladder = (patched_dir / "ladder.txt").read_text()
    if [line for line in patched_ladder.splitlines() if line.startswith("stage\t")] != \
            [line for line in ladder if line.startswith("stage\t")]:
        sys.exit(f"{patched_dir}/ladder.txt names other stages than {released_dir}/ladder.txt")
    (out / "ladder.txt").write_text(patched_ladder)

if __name__ == "__main__":
    main()
