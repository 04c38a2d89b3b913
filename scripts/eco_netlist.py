#!/usr/bin/env python3
"""Splices the changed registers of a new synthesis into a released netlist.

No tool computes a functional patch, so the reference of a metal-only
change is built as one: the registers that the new netlist adds, and those
whose next state differs from the released netlist's, are copied with their
fan-in cones from the new netlist into the released one, joined to its
registers and ports by name, and the gates that nothing reads any more are
swept. Random simulation, 64 vectors a word, then compares the result with
the new netlist register by register and port by port. That is a check of
the splice only: a next state that differs for one address in 65,536 seldom
shows in random vectors, so registers that read an added register count as
changed, and the proof of the result is left to equivalence.
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
WORDS = 8


def read_libraries(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            start = match.end()
            following = re.compile(r"\n\s*cell\s*\(").search(text, start)
            body = text[start:following.start() if following else len(text)]
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                segment = body[pin.end():]
                segment = segment[:segment.find("pin (")] if "pin (" in segment else segment
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                function = re.search(r"(?<!\w)function\s*:\s*\"([^\"]+)\"", segment)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            # clock gates and macros state no output function: their outputs
            # are taken as free, as registers' are
            sequential = "ff (" in body or "ff(" in body or "latch (" in body or any(
                direction == "output" and function is None for direction, function in pins.values())
            cells[match.group(1)] = (pins, sequential)
    return cells


class Netlist:
    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines()
        self.instances = {}
        self.order = []
        self.ports = {}
        self.end = None
        current = None
        for number, line in enumerate(self.lines):
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module",):
                    current = match.group(2)
                    self.instances[current] = {"cell": match.group(1), "pins": {}, "start": number}
                    self.order.append(current)
                    continue
                words = line.split()
                if words and words[0] in ("input", "output"):
                    names = words[-1].rstrip(";")
                    width = 1
                    if len(words) == 3:
                        high, low = map(int, words[1][1:-1].split(":"))
                        width = high - low + 1
                        for bit in range(low, high + 1):
                            self.ports[f"{names}[{bit}]"] = words[0]
                    else:
                        self.ports[names] = words[0]
                if line.startswith("endmodule"):
                    self.end = number
                continue
            if line.strip() == ");":
                self.instances[current]["stop"] = number
                current = None
                continue
            match = PIN.match(line)
            if not match:
                sys.exit(f"{path}:{number + 1}: not a pin connection: {line.strip()}")
            value = match.group(2).strip()
            if value.startswith("{"):
                bits = [bit.strip() for bit in value.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    self.instances[current]["pins"][f"{match.group(1)}[{index}]"] = bit
            else:
                self.instances[current]["pins"][match.group(1)] = value

    def drivers(self, cells):
        found = {}
        for name, instance in self.instances.items():
            pins, sequential = cells[instance["cell"]]
            for pin, net in instance["pins"].items():
                if direction_of(pins, pin) == "output":
                    found[net] = (name, pin)
        return found


def direction_of(pins, pin):
    if pin in pins:
        return pins[pin][0]
    return pins.get(pin.split("[")[0], (None, None))[0]


def python_of(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", text)


def simulate(netlist, cells, free, mask):
    """Values of every net, from values of register outputs and inputs given by name."""
    compiled = {}
    values = {}
    drivers = netlist.drivers(cells)
    for net, direction in netlist.ports.items():
        if direction == "input":
            values[net] = free(("port", net))
    for name, instance in netlist.instances.items():
        pins, sequential = cells[instance["cell"]]
        if sequential:
            for pin, net in instance["pins"].items():
                if direction_of(pins, pin) == "output":
                    values[net] = free(("register", name, pin))
    sys.setrecursionlimit(1000000)

    def value(net):
        if net in values:
            return values[net]
        if net not in drivers:
            sys.exit(f"net {net} has no driver")
        name, pin = drivers[net]
        instance = netlist.instances[name]
        pins, sequential = cells[instance["cell"]]
        key = (instance["cell"], pin)
        if key not in compiled:
            function = pins[pin][1]
            if function is None:
                sys.exit(f"{instance['cell']}/{pin} has no function")
            compiled[key] = eval("lambda v: " + python_of(function))
        inputs = {p: value(n) for p, n in instance["pins"].items() if direction_of(pins, p) == "input"}
        values[net] = compiled[key](inputs) & mask
        return values[net]

    return value


def cone(netlist, cells, drivers, net, stop):
    gates = []
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen or net in stop or net not in drivers:
            continue
        seen.add(net)
        name, pin = drivers[net]
        instance = netlist.instances[name]
        pins, sequential = cells[instance["cell"]]
        if sequential:
            continue
        gates.append(name)
        for p, n in instance["pins"].items():
            if direction_of(pins, p) == "input":
                stack.append(n)
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released")
    parser.add_argument("new")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--check", action="store_true", help="compare an existing --out with the new netlist only")
    parser.add_argument("--registers", help="file to list the registers added and changed, one instance a line")
    arguments = parser.parse_args()

    cells = read_libraries(arguments.lib)
    released = Netlist(arguments.released)
    new = Netlist(arguments.new)
    for netlist in (released, new):
        unknown = {i["cell"] for i in netlist.instances.values()} - set(cells)
        if unknown:
            sys.exit(f"cells without a library: {sorted(unknown)[:5]}")
    if released.ports != new.ports:
        sys.exit("FAIL eco netlist: the two netlists have different ports")

    registers = {name for name, i in new.instances.items() if cells[i["cell"]][1]}
    released_registers = {name for name, i in released.instances.items() if cells[i["cell"]][1]}
    added = sorted(registers - released_registers)
    if released_registers - registers:
        sys.exit(f"FAIL eco netlist: registers removed: {sorted(released_registers - registers)[:5]}")

    # registers whose next state differs, by random simulation
    generator = random.Random(1)
    mask = (1 << (64 * WORDS)) - 1
    draws = {}

    def free(key):
        if key not in draws:
            draws[key] = generator.getrandbits(64 * WORDS)
        return draws[key]

    new_value = simulate(new, cells, free, mask)
    released_value = simulate(released, cells, free, mask)
    changed = []
    for name in sorted(registers & released_registers):
        pins, sequential = cells[new.instances[name]["cell"]]
        for pin, net in new.instances[name]["pins"].items():
            if direction_of(pins, pin) == "input":
                if new_value(net) != released_value(released.instances[name]["pins"][pin]):
                    changed.append(name)
                    break
    # a register that reads an added one changes too, however seldom that
    # shows in random vectors (the read of one address, for one)
    new_drivers = new.drivers(cells)
    added_outputs = set()
    for name in added:
        pins, sequential = cells[new.instances[name]["cell"]]
        added_outputs |= {net for pin, net in new.instances[name]["pins"].items() if direction_of(pins, pin) == "output"}
    for name in sorted(registers & released_registers):
        if name in changed:
            continue
        pins, sequential = cells[new.instances[name]["cell"]]
        for pin, net in new.instances[name]["pins"].items():
            if direction_of(pins, pin) == "input":
                leaves = set()
                for gate in cone(new, cells, new_drivers, net, set()):
                    gate_pins = cells[new.instances[gate]["cell"]][0]
                    leaves |= {n for p, n in new.instances[gate]["pins"].items() if direction_of(gate_pins, p) == "input"}
                if (leaves | {net}) & added_outputs:
                    changed.append(name)
                    break
    changed.sort()
    for port, direction in new.ports.items():
        if direction == "output" and new_value(port) != released_value(port):
            sys.exit(f"FAIL eco netlist: output {port} differs, which a metal-only change does not allow here")
    print(f"eco netlist: {len(added)} registers added ({', '.join(added)}), {len(changed)} changed ({', '.join(changed)})")
    if arguments.registers:
        Path(arguments.registers).write_text("".join(name.lstrip("\\") + "\n" for name in added + changed))

    if arguments.check:
        compare(arguments, cells, new, registers, new_value, free, mask)
        return

    # cones of the new netlist, joined to the released netlist by the names
    # of registers and ports
    released_drivers = released.drivers(cells)
    joined = {}
    for name in registers:
        if name in released_registers:
            pins, sequential = cells[new.instances[name]["cell"]]
            for pin, net in new.instances[name]["pins"].items():
                if pins.get(pin, (None,))[0] == "output":
                    joined[net] = released.instances[name]["pins"][pin]
    for port in new.ports:
        joined[port] = port
    copied = []
    for name in added + changed:
        for pin, net in new.instances[name]["pins"].items():
            pins, sequential = cells[new.instances[name]["cell"]]
            if direction_of(pins, pin) == "input":
                for gate in cone(new, cells, new_drivers, net, joined):
                    if gate not in copied:
                        copied.append(gate)

    def renamed(net):
        if net in joined:
            return joined[net]
        plain = net.lstrip("\\").strip()
        return "\\" + arguments.prefix + plain + " "

    lines = list(released.lines)
    rewired = {}
    for name in changed:
        instance = released.instances[name]
        pins, sequential = cells[instance["cell"]]
        for pin, net in new.instances[name]["pins"].items():
            if direction_of(pins, pin) == "input" and net not in joined:
                rewired[(name, pin)] = renamed(net)

    # sweep: gates of the released netlist that nothing reads once the
    # changed registers take their new inputs
    readers = {}
    for name, instance in released.instances.items():
        pins, sequential = cells[instance["cell"]]
        for pin, net in instance["pins"].items():
            if direction_of(pins, pin) == "input" and (name, pin) not in rewired:
                readers[net] = readers.get(net, 0) + 1
    for port, direction in released.ports.items():
        if direction == "output":
            readers[port] = readers.get(port, 0) + 1
    for (name, pin), net in rewired.items():
        readers[net.strip()] = readers.get(net.strip(), 0)
    swept = set()
    candidates = [released.instances[name]["pins"][pin] for name, pin in rewired]
    while candidates:
        net = candidates.pop()
        if readers.get(net, 0) > 0 or net not in released_drivers:
            continue
        name, pin = released_drivers[net]
        instance = released.instances[name]
        pins, sequential = cells[instance["cell"]]
        if sequential or name in swept:
            continue
        swept.add(name)
        for p, n in instance["pins"].items():
            if direction_of(pins, p) == "input":
                readers[n] -= 1
                candidates.append(n)

    for (name, pin), net in rewired.items():
        instance = released.instances[name]
        for number in range(instance["start"] + 1, instance["stop"]):
            match = PIN.match(lines[number])
            if match and match.group(1) == pin:
                lines[number] = lines[number].replace(f"({match.group(2)})", f"({net})")
    for name in swept:
        instance = released.instances[name]
        for number in range(instance["start"], instance["stop"] + 1):
            lines[number] = None

    wires = set()
    added_text = []
    for name in added + copied:
        instance = new.instances[name]
        plain = name.lstrip("\\")
        label = "\\" + (plain if name in added else arguments.prefix + plain) + " "
        added_text.append(f"  {instance['cell']} {label} (")
        connections = []
        for pin, net in instance["pins"].items():
            target = renamed(net)
            if net not in joined:
                wires.add(target)
            connections.append(f"    .{pin}({target if target.endswith(' ') or not target.startswith(chr(92)) else target + ' '})")
        added_text.append(",\n".join(connections))
        added_text.append("  );")
    declarations = [f"  wire {wire};" for wire in sorted(wires) if wire.strip() not in released.ports]
    end = released.end
    header = ["/* generated by scripts/eco_netlist.py from " + arguments.released + " and " + arguments.new + " */"]
    first_instance = min(released.instances[name]["start"] for name in released.order)
    kept_before = [line for line in lines[:first_instance] if line is not None]
    kept_after = [line for line in lines[first_instance:end] if line is not None]
    text = header + kept_before + declarations + kept_after + added_text + lines[end:]
    Path(arguments.out).write_text("\n".join(text) + "\n")
    print(f"eco netlist: {len(copied)} gates copied, {len(swept)} released gates swept, {len(rewired)} pins rewired")

    compare(arguments, cells, new, registers, new_value, free, mask)


def compare(arguments, cells, new, registers, new_value, free, mask):
    """The spliced netlist against the new one, register by register and port by port."""
    spliced = Netlist(arguments.out)
    spliced_value = simulate(spliced, cells, free, mask)
    faults = []
    for name in sorted(registers):
        pins, sequential = cells[new.instances[name]["cell"]]
        if name not in spliced.instances:
            faults.append(f"{name}: missing")
            continue
        for pin, net in new.instances[name]["pins"].items():
            if direction_of(pins, pin) == "input" and new_value(net) != spliced_value(spliced.instances[name]["pins"][pin]):
                faults.append(f"{name}/{pin}: differs")
    for port, direction in new.ports.items():
        if direction == "output" and new_value(port) != spliced_value(port):
            faults.append(f"{port}: differs")
    if faults:
        print(f"FAIL eco netlist: {len(faults)} differences from {arguments.new} in {64 * WORDS} vectors, first {faults[:5]}")
        sys.exit(1)
    print(f"PASS eco netlist: {len(registers)} registers and state cells and {len(new.ports)} ports of {arguments.out} "
          f"agree with {arguments.new} in {64 * WORDS} random vectors")

if __name__ == "__main__":
    main()
