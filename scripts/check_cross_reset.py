#!/usr/bin/env python3
# Usage: scripts/check_cross_reset.py NETLIST [--top NAME] [--liberty FILE ...]
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

# registers read by the other clock domain, with width and own clock
# None of them, and no flop or latch that reaches their D pins or the enable of
# a clock gate on their clock, may be cleared asynchronously. A source clocked
# by the other domain is allowed only when it is itself on this list.
CROSSING = {
    "u_csr.ring_test": (1, "cfg_clk"),
    "u_csr.ring_address": (13, "cfg_clk"),
    "u_csr.ring_wdata_lo": (32, "cfg_clk"),
    "u_csr.ring_wdata_hi": (32, "cfg_clk"),
    "u_csr.request_valid": (1, "cfg_clk"),
    "u_csr.request_seq": (1, "cfg_clk"),
    "u_csr.request_write": (1, "cfg_clk"),
    "u_csr.request_index": (6, "cfg_clk"),
    "u_csr_core.response_valid": (1, "core_clk"),
    "u_csr_core.response_seq": (1, "core_clk"),
    "u_csr_core.response_error": (1, "core_clk"),
    "u_csr_core.response_data": (64, "core_clk"),
    "u_csr_core.core_ring_idle": (1, "core_clk"),
}

SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
YOSYS_TIMEOUT = 3600


def fail(message):
    print(f"cross-reset: FAIL, {message}")
    sys.exit(1)


# liberty reader
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,\n]')


def liberty_tokens(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def liberty_group(tokens, position):
    attributes = {}
    children = []
    while position < len(tokens):
        name = tokens[position]
        position += 1
        if name == "}":
            return attributes, children, position
        if name in (";", "\n"):
            continue
        while position < len(tokens) and tokens[position] == "\n":
            position += 1
        if position >= len(tokens):
            break
        mark = tokens[position]
        if mark == ":":
            value = []
            position += 1
            # the SRAM library leaves out some semicolons, so a simple
            # attribute also ends at the line end
            while position < len(tokens) and tokens[position] not in (";", "}", "\n"):
                value.append(tokens[position])
                position += 1
            attributes[name] = " ".join(value).strip('"')
        elif mark == "(":
            arguments = []
            position += 1
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] not in (",", "\n"):
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            while position < len(tokens) and tokens[position] == "\n":
                position += 1
            if position < len(tokens) and tokens[position] == "{":
                inner, grandchildren, position = liberty_group(tokens, position + 1)
                children.append((name, arguments, inner, grandchildren))
        else:
            raise ValueError(f"unexpected token {mark!r} after {name!r}")
    return attributes, children, position


def read_cells(path):
    _, top, _ = liberty_group(liberty_tokens(path), 0)
    cells = {}
    for kind, arguments, _, children in top:
        if kind != "library":
            continue
        for group, names, attributes, body in children:
            if group == "cell" and names:
                cells[names[0]] = (attributes, body)
    if not cells:
        raise ValueError("no cells")
    return cells


# boolean functions of the liberty
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            position += 1
        else:
            node = ("const", token == "1") if token in ("0", "1") else ("var", token)
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            node = ("not", node)
        return node

    def product():
        nonlocal position
        node = primary()
        while position < len(tokens) and (tokens[position] in ("*", "&", "!", "(")
                                          or re.match(r"[A-Za-z_01]", tokens[position])):
            if tokens[position] in ("*", "&"):
                position += 1
            node = ("and", node, primary())
        return node

    def exclusive():
        nonlocal position
        node = product()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            node = ("xor", node, product())
        return node

    def expression():
        nonlocal position
        node = exclusive()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            node = ("or", node, exclusive())
        return node

    if not tokens:
        raise ValueError("empty function")
    tree = expression()
    if position != len(tokens):
        raise ValueError(f"function not parsed: {text}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


def evaluate(tree, values):
    operator = tree[0]
    if operator == "const":
        return tree[1]
    if operator == "var":
        return values[tree[1]]
    if operator == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[operator]


# cell classes
class CellType:
    def __init__(self, name, attributes, body):
        self.name = name
        self.kind = "comb"
        self.clock_pins = set()
        self.async_pins = {}
        self.enable_pins = set()
        self.functions = {}
        pins = {}
        for group, names, pin_attributes, pin_body in body:
            if group in ("pin", "bus"):
                for pin in names:
                    pins[pin.split("[")[0]] = pin_attributes
                    for inner, inner_names, inner_attributes, _ in pin_body:
                        if inner == "pin":
                            for inner_name in inner_names:
                                pins.setdefault(inner_name.split("[")[0], inner_attributes)
        self.outputs = {pin for pin, values in pins.items() if values.get("direction") == "output"}
        storage = [(group, attrs) for group, _, attrs, _ in body if group in ("ff", "latch")]
        if "clock_gating_integrated_cell" in attributes:
            self.kind = "gate"
            for pin, values in pins.items():
                if values.get("clock_gate_clock_pin") == "true":
                    self.clock_pins.add(pin)
                if values.get("clock_gate_enable_pin") == "true" or values.get("clock_gate_test_pin") == "true":
                    self.enable_pins.add(pin)
            if not self.clock_pins or not self.enable_pins:
                raise ValueError(f"clock gate {name} without clock or enable pin")
        elif storage:
            group, attrs = storage[0]
            self.kind = "flop" if group == "ff" else "latch"
            clock = attrs.get("clocked_on" if group == "ff" else "enable")
            if not clock:
                raise ValueError(f"{name}: {group} without a clock")
            self.clock_pins = variables(parse_function(clock))
            for key in ("clear", "preset"):
                if key in attrs:
                    tree = parse_function(attrs[key])
                    for pin in variables(tree):
                        self.async_pins[pin] = tree
        elif self.outputs:
            for pin in self.outputs:
                function = pins[pin].get("function")
                if function:
                    self.functions[pin] = parse_function(function)
            if len(self.functions) < len(self.outputs):
                self.kind = "macro"
                self.clock_pins = {pin for pin, values in pins.items() if values.get("clock") == "true"}
            elif all(tree[0] == "const" for tree in self.functions.values()):
                self.kind = "tie"
        else:
            self.kind = "none"


def ranges(numbers):
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ",".join(str(low) if low == high else f"{low}-{high}" for low, high in spans)


# netlist through yosys
def load_netlist(netlist, liberty_files, top):
    if shutil.which("yosys") is None:
        fail("yosys not found")
    script = [f"read_liberty -lib {path}" for path in liberty_files]
    script += [f"read_verilog {netlist}", f"hierarchy -check -top {top}", "setattr -mod -unset keep_hierarchy",
               "flatten -noscopeinfo",
               f"select {top}", "write_json -selected"]
    try:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True,
                                text=True, timeout=YOSYS_TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"yosys did not finish in {YOSYS_TIMEOUT} s")
    if result.returncode != 0:
        print("\n".join(result.stderr.strip().splitlines()[-10:]))
        fail(f"yosys could not read {netlist}")
    try:
        design = json.loads(result.stdout)
    except json.JSONDecodeError as error:
        fail(f"yosys wrote no design ({error})")
    if top not in design.get("modules", {}):
        fail(f"no module {top} in {netlist}")
    return design["modules"][top]


# register names from flop instances
def register_bit(cell_name):
    base = cell_name.split("$_", 1)[0] if not cell_name.startswith("$") else cell_name
    match = re.fullmatch(r"(.+?)\[(\d+)\]", base)
    if match:
        return match.group(1), int(match.group(2))
    return base, 0


class Design:
    def __init__(self, module, types):
        self.types = types
        self.cells = module["cells"]
        self.driver = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and not isinstance(bit, str):
                    self.claim(bit, ("port", name, index))
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind not in types:
                fail(f"cell {name} of unknown type {kind}")
            directions = cell.get("port_directions")
            if not directions:
                fail(f"no pin directions for {name} ({kind})")
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    fail(f"no direction for pin {pin} of {name} ({kind})")
                if directions[pin] == "output":
                    for bit in bits:
                        if not isinstance(bit, str):
                            self.claim(bit, ("cell", name, pin))
        self.net_names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    if bit not in self.net_names or len(label) < len(self.net_names[bit]):
                        self.net_names[bit] = label
        self.constants = {}
        self.clock_memo = {}

    def claim(self, bit, source):
        if bit in self.driver:
            fail(f"net {bit} has two drivers, {self.driver[bit][1]} and {source[1]}")
        self.driver[bit] = source

    def kind(self, cell_name):
        return self.types[self.cells[cell_name]["type"]]

    def pin_bits(self, cell_name, pins):
        connections = self.cells[cell_name]["connections"]
        return [bit for pin in pins for bit in connections.get(pin, [])]

    def inputs(self, cell_name):
        cell = self.cells[cell_name]
        return [pin for pin, direction in cell["port_directions"].items() if direction == "input"]

    # constant value of a net, through tie cells and logic
    def constant(self, bit, depth=0):
        if isinstance(bit, str):
            return {"0": False, "1": True}.get(bit)
        if bit in self.constants:
            return self.constants[bit]
        self.constants[bit] = None
        value = None
        source = self.driver.get(bit)
        if source and source[0] == "cell" and depth < 64:
            cell_type = self.kind(source[1])
            tree = cell_type.functions.get(source[2])
            if cell_type.kind in ("comb", "tie") and tree is not None:
                values = {}
                for pin in variables(tree):
                    bits = self.pin_bits(source[1], [pin])
                    values[pin] = self.constant(bits[0], depth + 1) if len(bits) == 1 else None
                if None not in values.values():
                    value = evaluate(tree, values)
        self.constants[bit] = value
        return value

    # flops, latches, macros and ports that reach a set of nets
    def cone(self, bits):
        sources = set()
        seen = set()
        pending = [bit for bit in bits if not isinstance(bit, str)]
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                sources.add(("undriven", self.net_names.get(bit, str(bit))))
            elif source[0] == "port":
                sources.add(("port", source[1]))
            else:
                cell_type = self.kind(source[1])
                if cell_type.kind in ("flop", "latch", "macro"):
                    sources.add(("cell", source[1]))
                elif cell_type.kind in ("comb", "gate"):
                    pending += [b for b in self.pin_bits(source[1], self.inputs(source[1]))
                                if not isinstance(b, str)]
        return sources

    # clock roots and the clock gates on the way to a clock pin
    def clock(self, bit):
        if isinstance(bit, str):
            return frozenset({"constant"}), frozenset()
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        self.clock_memo[bit] = (frozenset(), frozenset())
        source = self.driver.get(bit)
        roots, gates = set(), set()
        if source is None:
            roots.add("undriven")
        elif source[0] == "port":
            roots.add(source[1])
        else:
            name = source[1]
            cell_type = self.kind(name)
            if cell_type.kind == "gate":
                gates.add(name)
                upstream = self.pin_bits(name, cell_type.clock_pins)
            elif cell_type.kind == "comb":
                upstream = self.pin_bits(name, self.inputs(name))
            elif cell_type.kind == "tie":
                upstream = []
                roots.add("constant")
            else:
                upstream = []
                roots.add(f"generated by {name}")
            for upper in upstream:
                upper_roots, upper_gates = self.clock(upper)
                roots |= upper_roots
                gates |= upper_gates
        self.clock_memo[bit] = (frozenset(roots), frozenset(gates))
        return self.clock_memo[bit]

    def domain(self, cell_name):
        roots = set()
        for bit in self.pin_bits(cell_name, self.kind(cell_name).clock_pins):
            roots |= self.clock(bit)[0]
        roots.discard("constant")
        return "+".join(sorted(roots)) or "none"

    def clock_gates(self, cell_name):
        gates = set()
        for bit in self.pin_bits(cell_name, self.kind(cell_name).clock_pins):
            gates |= self.clock(bit)[1]
        return gates

    # pins of a cell that clear or set it while not tied off
    def live_clears(self, cell_name):
        live = []
        for pin, tree in self.kind(cell_name).async_pins.items():
            values = {}
            for name in variables(tree):
                bits = self.pin_bits(cell_name, [name])
                values[name] = self.constant(bits[0]) if len(bits) == 1 else None
            if None in values.values() or evaluate(tree, values):
                live.append(pin)
        return sorted(live)

    def clear_origin(self, cell_name, pins):
        names = set()
        for kind, name in self.cone(self.pin_bits(cell_name, pins)):
            names.add(register_bit(name)[0] if kind == "cell" else name)
        return ", ".join(sorted(names)) or "a constant"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="lohr_ddp")
    parser.add_argument("--liberty", action="append")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        fail(f"{arguments.netlist} not found")
    liberty_files = arguments.liberty
    if not liberty_files:
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            fail("PDK_ROOT is not set")
        libraries = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
        liberty_files = [os.path.join(libraries, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
                         os.path.join(libraries, "sg13g2_sram", "lib", f"{SRAM}_typ_1p20V_25C.lib")]
    types = {}
    for path in liberty_files:
        if not os.path.isfile(path):
            fail(f"{path} not found")
        try:
            for name, (attributes, body) in read_cells(path).items():
                types[name] = CellType(name, attributes, body)
        except (ValueError, IndexError) as error:
            fail(f"{path} not read ({error})")

    design = Design(load_netlist(arguments.netlist, liberty_files, arguments.top), types)
    storage = [name for name in design.cells if design.kind(name).kind in ("flop", "latch")]
    if not storage:
        fail("no flop in the netlist")
    print(f"netlist: {arguments.netlist}, {len(design.cells)} cells, {len(storage)} flops and latches")

    # flop bits of each listed register
    found = defaultdict(dict)
    for name in storage:
        register, bit = register_bit(name)
        if register in CROSSING:
            if bit in found[register]:
                fail(f"{register}[{bit}] is held by {found[register][bit]} and {name}")
            found[register][bit] = name

    offences = 0
    for register, (width, clock) in CROSSING.items():
        bits = found.get(register, {})
        problems = []
        missing = sorted(set(range(width)) - set(bits))
        extra = sorted(set(bits) - set(range(width)))
        if missing:
            problems.append(f"bits {ranges(missing)} not found")
        if extra:
            problems.append(f"bits {ranges(extra)} beyond the width")

        # own clock and clear
        for bit, name in sorted(bits.items()):
            if design.kind(name).kind != "flop":
                problems.append(f"bit {bit} is a {design.kind(name).kind} ({design.cells[name]['type']})")
            domain = design.domain(name)
            if domain != clock:
                problems.append(f"bit {bit} clocked by {domain}, not {clock}")
            live = design.live_clears(name)
            if live:
                problems.append(f"bit {bit} cleared asynchronously on {'/'.join(live)} "
                                f"from {design.clear_origin(name, live)}")

        # sources through D and through clock gate enables
        routes = defaultdict(set)
        for bit, name in sorted(bits.items()):
            cell_type = design.kind(name)
            data_pins = [pin for pin in design.inputs(name)
                         if pin not in cell_type.clock_pins and pin not in cell_type.async_pins]
            for source in design.cone(design.pin_bits(name, data_pins)):
                routes[source].add("D")
            for gate in design.clock_gates(name):
                enable = design.pin_bits(gate, design.kind(gate).enable_pins)
                for source in design.cone(enable):
                    routes[source].add(f"enable of {gate}")
            for clock_bit in design.pin_bits(name, cell_type.clock_pins):
                for root in design.clock(clock_bit)[0]:
                    if root.startswith("generated by "):
                        routes[("cell", root.split(" ", 2)[2])].add("clock")

        flops = sum(1 for kind, name in routes if kind == "cell" and design.kind(name).kind != "macro")
        macros = sum(1 for kind, name in routes if kind == "cell" and design.kind(name).kind == "macro")
        ports = sum(1 for kind, _ in routes if kind == "port")
        offending = defaultdict(lambda: defaultdict(set))
        for source in routes:
            kind, name = source
            via = ", ".join(sorted(routes[source]))
            if kind == "undriven":
                offending[("undriven net", name, "")][via].add(name)
                continue
            if kind != "cell":
                continue
            source_register = register_bit(name)[0]
            live = design.live_clears(name)
            if live:
                reason = f"cleared asynchronously on {'/'.join(live)} from {design.clear_origin(name, live)}"
                offending[("async clear", source_register, reason)][via].add(name)
            source_domain = design.domain(name)
            if source_domain != clock and source_register not in CROSSING:
                offending[("crossing", source_register, f"clocked by {source_domain}")][via].add(name)

        verdict = "FAIL" if problems or offending else "clean"
        print(f"{register:27} {clock:8} bits {len(bits):2}/{width:<2}  source flops {flops:3}  "
              f"macros {macros}  ports {ports:2}  {verdict}")
        for problem in problems:
            print(f"  {register}: {problem}")
        for (kind, source_register, reason), vias in sorted(offending.items()):
            for via, names in sorted(vias.items()):
                detail = f", {reason}" if reason else ""
                print(f"  {kind}: {source_register} ({len(names)} flops{detail}) -> {via} -> {register}")
        offences += len(problems) + sum(len(vias) for vias in offending.values())

    if offences:
        fail(f"{offences} offences")
    total = sum(width for width, _ in CROSSING.values())
    print(f"cross-reset: PASS, {len(CROSSING)} registers, {total} flops")


if __name__ == "__main__":
    main()
