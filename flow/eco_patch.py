#!/usr/bin/env python3
"""Functional patch from two netlists onto a routed database"""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

MACRO_OUTPUTS = {"dout0", "dout1"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$")
DIODE = re.compile(r"sky130_fd_sc_hd__diode_[0-9]+$")
WIDTH = 32768
MASK = (1 << WIDTH) - 1
YOSYS_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")


def log(text):
    print(f"eco_patch: {text}", flush=True)


# Read pin directions and sequential cells from Liberty
def read_liberty(paths):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    sequential = set()
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    functions[cell][pin] = compile_function(cell, pin, match.group(1))
                    continue
                if re.match(r'\s*(ff|latch|statetable)\s*\(', line) or "clock_gating_integrated_cell" in line:
                    sequential.add(cell)
    return directions, functions, sequential


# Turn a Liberty function into Python over bit-parallel integers
def compile_function(cell, pin, text):
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True)
    for name in names:
        expression = re.sub(rf"\b{name}\b", f"values['{name}']", expression)
    try:
        return eval(f"lambda values: {expression}")
    except SyntaxError:
        sys.exit(f"eco_patch: unread function of {cell}/{pin}: {text}")


class Netlist:
    """One flat gate-level module: instances, pins and nets by bit"""

    def __init__(self, path, liberty):
        self.path = path
        self.directions, self.functions, self.sequential = liberty
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.parse(open(path).read())
        self.index()

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_top(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        match = re.fullmatch(r"(\d+)'b([01]+)", expression)
        if match:
            return [f"1'b{bit}" for bit in match.group(2)]
        name = expression[1:].rstrip() if expression.startswith("\\") else expression
        if name in self.widths and not re.search(r"\[\d+\]$", name):
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
        if match and match.group(1) in self.widths:
            base, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{base}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in split_statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("module", "endmodule"):
                continue
            if keyword in ("input", "output", "inout", "wire"):
                match = re.fullmatch(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
                for name in split_top(match.group(5)):
                    name = name.strip()
                    name = name[1:].strip() if name.startswith("\\") else name
                    if match.group(2):
                        self.widths[name] = (int(match.group(3)), int(match.group(4)))
                    if keyword != "wire":
                        for bit in self.bits(name if not name.startswith("\\") else name):
                            self.ports[bit] = keyword
                continue
            if keyword == "assign":
                match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
                left, right = self.bits(match.group(1)), self.bits(match.group(2))
                if len(left) != len(right):
                    sys.exit(f"eco_patch: assign of unequal widths in {self.path}: {statement}")
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, flags=re.S)
            if not match:
                sys.exit(f"eco_patch: unread statement in {self.path}: {statement[:120]}")
            master, name, body = match.group(1), match.group(2), match.group(3)
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for connection in split_top(body):
                connection = connection.strip()
                if not connection:
                    continue
                pin_match = re.fullmatch(r"\.(\w+)\s*\((.*)\)", connection, flags=re.S)
                if not pin_match:
                    sys.exit(f"eco_patch: unread connection in {self.path}: {connection[:120]}")
                pin, bits = pin_match.group(1), self.bits(pin_match.group(2))
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            self.instances[name] = (master, pins)

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def direction(self, master, pin):
        if master.startswith("sky130_sram_"):
            return "output" if pin.split("[")[0] in MACRO_OUTPUTS else "input"
        base = pin.split("[")[0]
        if master not in self.directions or base not in self.directions[master]:
            sys.exit(f"eco_patch: no direction for {master}/{pin}")
        return self.directions[master][base]

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("PORT", port)
        self.values = {}

    def is_state(self, name):
        master = self.instances[name][0]
        return master in self.sequential or master.startswith("sky130_sram_")

    def inputs(self, name):
        master, pins = self.instances[name]
        return sorted(pin for pin in pins if self.direction(master, pin) != "output")

    # Simulate a net's function on random leaf values, buffers seen through
    # Every leaf (port, state element output, constant) gets the same random
    # bit vector in each netlist, so two nets of one function get one value,
    # whatever gates synthesis and repair used.
    def net_value(self, net):
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = leaf_value(("undriven", self.path, current))
                stack.pop()
                continue
            name, pin = source
            if name == "PORT":
                self.values[current] = leaf_value(("port", pin))
                stack.pop()
                continue
            master, pins = self.instances[name]
            if self.is_state(name):
                if pin == "Q_N":
                    self.values[current] = ~leaf_value(("state", register_key(name), "Q")) & MASK
                else:
                    self.values[current] = leaf_value(("state", register_key(name), pin))
                stack.pop()
                continue
            if master.startswith("sky130_fd_sc_hd__conb_"):
                self.values[current] = MASK if pin == "HI" else 0
                stack.pop()
                continue
            missing = [pins[input_pin] for input_pin in self.inputs(name) if pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"eco_patch: no function for {master}/{pin}")
            inputs = {input_pin: self.values[pins[input_pin]] for input_pin in self.inputs(name)}
            self.values[current] = function(inputs) & MASK
            stack.pop()
        return self.values[net]

    def state_elements(self):
        return {register_key(name): name for name in self.instances if self.is_state(name)}


def split_at(text, separator):
    parts, depth, start = [], 0, 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


def split_statements(text):
    return [part.strip() for part in split_at(text, ";")[:-1]]


def split_top(text):
    return split_at(text, ",")


def leaf_value(item):
    return random.Random(hashlib.sha256(repr(item).encode()).digest()).getrandbits(WIDTH)


def register_key(name):
    return YOSYS_SUFFIX.sub("", name)


def cell_function(master):
    return re.sub(r"_[0-9]+$", "", master)


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--database", required=True, help="the routed database's netlist")
    parser.add_argument("--places", required=True, help="instance places of the database, name x y per line")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="the patch, for OpenROAD")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    log(f"{len(liberty[0])} Liberty cells, {len(liberty[2])} sequential")
    base = Netlist(arguments.base, liberty)
    patched = Netlist(arguments.patched, liberty)
    database = Netlist(arguments.database, liberty)
    log(f"read {len(base.instances)} base, {len(patched.instances)} patched and {len(database.instances)} database instances")
    places = {}
    for line in open(arguments.places):
        name, x, y = line.rsplit(None, 2)
        places[name.replace("\\[", "[").replace("\\]", "]")] = (float(x), float(y))

    # Find the changed state elements and outputs by name
    base_state = base.state_elements()
    patched_state = patched.state_elements()
    database_state = database.state_elements()
    only_base = sorted(set(base_state) - set(patched_state))
    only_patched = sorted(set(patched_state) - set(base_state))
    if only_base or only_patched:
        sys.exit(f"eco_patch: state elements differ by name: removed {only_base}, added {only_patched}")
    changes = []
    for key in sorted(patched_state):
        new_name, old_name = patched_state[key], base_state[key]
        new_master, new_pins = patched.instances[new_name]
        old_master, old_pins = base.instances[old_name]
        kind_changed = cell_function(new_master) != cell_function(old_master)
        pins = [pin for pin in patched.inputs(new_name)
                if pin not in old_pins or patched.net_value(new_pins[pin]) != base.net_value(old_pins[pin])]
        if kind_changed or pins:
            changes.append((key, kind_changed, pins))
    outputs = [port for port, kind in patched.ports.items() if kind == "output"
               and patched.net_value(port) != base.net_value(port)]
    if outputs:
        sys.exit(f"eco_patch: output ports with a changed driver are not handled: {outputs}")
    log(f"{len(patched_state)} state elements compared, {len(changes)} changed")
    for key, kind_changed, pins in changes:
        log(f"  {key}: {'cell ' + base.instances[base_state[key]][0] + ' to ' + patched.instances[patched_state[key]][0] if kind_changed else 'same cell'}, pins {' '.join(pins) or 'none'}")
    if not changes:
        sys.exit("eco_patch: the netlists do not differ")

    # Index the database's nets by function
    by_hash = defaultdict(list)
    for net in set(database.driver) | set(database.loads):
        if net.startswith("1'b"):
            continue
        by_hash[database.net_value(net)].append(net)

    commands = []
    created = []
    new_nets = {}
    counter = {"cell": 0, "net": 0}

    def near(net, target):
        source = database.driver.get(net)
        if source is None or source[0] == "PORT" or source[0] not in places:
            return float("inf")
        x, y = places[source[0]]
        return abs(x - target[0]) + abs(y - target[1])

    # Return a database net for a patched net, copying gates that the database lacks
    def build(net, target):
        net = patched.resolve(net)
        key = patched.net_value(net)
        if key in new_nets:
            return new_nets[key]
        if key in by_hash:
            choice = min(by_hash[key], key=lambda candidate: near(candidate, target))
            return choice
        source = patched.driver.get(net)
        if net.startswith("1'b") or source is None or source[0] == "PORT" or patched.is_state(source[0]):
            sys.exit(f"eco_patch: no database net for {net} ({source})")
        name, output = source
        master, pins = patched.instances[name]
        inputs = {pin: build(pins[pin], target) for pin in patched.inputs(name)}
        counter["cell"] += 1
        counter["net"] += 1
        cell = f"eco_readout_cell_{counter['cell']}"
        result = f"eco_readout_net_{counter['net']}"
        commands.append(f"eco_cell {tcl_name(cell)} {master} {tcl_name(output)} {tcl_name(result)} "
                        + "{" + " ".join(f"{tcl_name(pin)} {tcl_name(value)}" for pin, value in inputs.items()) + "}")
        created.append((cell, master, name))
        new_nets[key] = result
        return result

    report = []
    rewired = []
    replaced = []

    # Return a net's loads other than antenna diodes
    def real_loads(net):
        return [(name, pin) for name, pin in database.loads.get(net, [])
                if not DIODE.match(database.instances[name][0])]

    def exclusive(net):
        return len(real_loads(net)) == 1 and net not in database.ports

    # Step back from a net through buffers that drive nothing else
    def behind_buffers(netlist, net, only_exclusive):
        while True:
            source = netlist.driver.get(net)
            if source is None or source[0] == "PORT":
                return net
            master, pins = netlist.instances[source[0]]
            if not BUFFER.match(master) or (only_exclusive and not exclusive(net)):
                return net
            net = netlist.resolve(pins["A"])

    # Make a database input pin compute a patched net's function
    # Where the pin's driver, behind buffers that drive only this path, is a
    # gate of the same kind as the patched one, only its differing inputs are
    # patched, so that the base's gate, buffers and places stay. Otherwise the
    # path's first buffer, or the pin itself, moves to a copied cone.
    def patch_input(inst, pin, new_net, target):
        db_net = database.instances[inst][1][pin]
        if database.net_value(db_net) == patched.net_value(new_net):
            return
        head = behind_buffers(database, db_net, True)
        new_head = behind_buffers(patched, patched.resolve(new_net), False)
        source = database.driver.get(head)
        new_source = patched.driver.get(new_head)
        if (exclusive(head) and source is not None and source[0] != "PORT" and not database.is_state(source[0])
                and new_source is not None and new_source[0] != "PORT" and not patched.is_state(new_source[0])
                and cell_function(database.instances[source[0]][0]) == cell_function(patched.instances[new_source[0]][0])
                and source[1] == new_source[1]):
            gate, new_gate = source[0], new_source[0]
            log(f"  {inst}/{pin}: keeping {gate} ({database.instances[gate][0]}), patching its inputs")
            for input_pin in database.inputs(gate):
                patch_input(gate, input_pin, patched.instances[new_gate][1][input_pin], target)
            return
        if exclusive(head):
            load, load_pin = real_loads(head)[0]
        else:
            load, load_pin = inst, pin
        net = build(new_head, target)
        commands.append(f"eco_connect {tcl_name(load)} {tcl_name(load_pin)} {tcl_name(net)}")
        rewired.append((load, load_pin, database.instances[load][1].get(load_pin), net))
    for key, kind_changed, pins in changes:
        old_name = database_state.get(key)
        if old_name is None:
            sys.exit(f"eco_patch: no database cell for {key}")
        new_name = patched_state[key]
        new_master, new_pins = patched.instances[new_name]
        old_master, old_pins = database.instances[old_name]
        target = places[old_name]
        if not kind_changed:
            for pin in pins:
                patch_input(old_name, pin, new_pins[pin], target)
            continue

        # Swap the cell: the scan version of the patched cell at the old drive
        scan = old_master.startswith("sky130_fd_sc_hd__s") and not master_is_plain(old_master)
        drive = re.search(r"_([0-9]+)$", old_master).group(1)
        function = cell_function(new_master).replace("sky130_fd_sc_hd__", "sky130_fd_sc_hd__s" if scan else "sky130_fd_sc_hd__")
        master = f"{function}_{drive}"
        connections = {}
        by_old_hash = {database.net_value(net): net for pin, net in old_pins.items()
                       if database.direction(old_master, pin) != "output"}
        for pin in patched.inputs(new_name):
            wanted = patched.net_value(new_pins[pin])
            connections[pin] = by_old_hash.get(wanted) or build(new_pins[pin], target)
        for pin, net in old_pins.items():
            if pin not in connections and (pin in ("SCD", "SCE") or database.direction(old_master, pin) == "output"):
                connections[pin] = net
        commands.append(f"eco_swap {tcl_name(old_name)} {tcl_name(new_name)} {master} "
                        + "{" + " ".join(f"{tcl_name(pin)} {tcl_name(net)}" for pin, net in sorted(connections.items())) + "}")
        replaced.append((old_name, old_master, new_name, master))

    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by flow/eco_patch.py from the base and patched netlists\n")
        for command in commands:
            handle.write(command + "\n")

    report.append(f"state elements compared: {len(patched_state)}, changed: {len(changes)}")
    for key, kind_changed, pins in changes:
        report.append(f"changed: {key} ({'cell swapped' if kind_changed else 'pins ' + ' '.join(pins)})")
    for old_name, old_master, new_name, master in replaced:
        report.append(f"swapped: {old_name} ({old_master}) by {new_name} ({master})")
    for name, pin, old_net, net in rewired:
        report.append(f"rewired: {name}/{pin} from {old_net} to {net}")
    for cell, master, source in created:
        report.append(f"added: {cell} {master} (patched netlist {source})")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    log(f"{len(created)} cells to add, {len(replaced)} to swap, {len(rewired)} pins to rewire; patch in {arguments.tcl}")


def master_is_plain(master):
    return re.match(r"sky130_fd_sc_hd__(sdlclkp|sdf|sedf|sdl)", master) is None


if __name__ == "__main__":
    main()
