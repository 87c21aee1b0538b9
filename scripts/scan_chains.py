#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist for the scan shift testbench."""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")

# Chain k runs from scan_in[k] to scan_out[k]. A scan flop is one stage from
# SI to QN and inverts; a lockup latch passes D to Q within the same cycle.
# Buffers and inverters are followed from A to Y, and an instance of a module
# in the netlists (the slice under the top) from its scan_in[j] to its
# scan_out[j], with that module's chain j.
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67|CKBUFx\w*)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.S | re.X)

PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


def tokens_of(text, path):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind in ("comment", "space"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected '{value}'")
        if kind == "escaped":
            # An escaped name that is also a plain name is the same name
            kind = "name"
            if PLAIN_NAME.match(value[1:]):
                value = value[1:]
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        """Bits of a whole signal, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError(f"{self.path}: the file ends early")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: '{expected}' expected, found '{value}' "
                               f"(token {self.position})")
        self.position += 1
        return value

    def skip_to(self, value):
        while self.take() != value:
            pass

    def modules(self):
        result = {}
        while self.peek()[0] is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                result[module.name] = module
            elif word in ("primitive", "`timescale", "`celldefine"):
                raise NetlistError(f"{self.path}: '{word}' is not expected in a gate netlist")
        return result

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.skip_to(")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    self.declaration(module, word, ")")
                    break
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, word, ";")
                self.take(";")
            elif word == "assign":
                self.take()
                self.assignment(module)
            elif word in ("parameter", "localparam", "defparam", "specify"):
                raise NetlistError(f"{self.path}: '{word}' in module {module.name} is not read")
            else:
                self.instance(module)

    def declaration(self, module, kind, end):
        signal_range = None
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        if self.peek()[1] == "[":
            signal_range = self.range()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if signal_range is not None:
                module.ranges[name] = signal_range
            if self.peek()[1] != ",":
                break
            self.take(",")
            # Inside an ANSI port list a new direction starts a new declaration
            if self.peek()[1] in ("input", "output", "inout"):
                self.declaration(module, self.take(), end)
                return

    def expression(self, module):
        """Bits of an expression, most significant first; constants as 0, 1 or x."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits_of(name)

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = ([right[0]] * len(left) if len(right) == 1 else right)[-len(left):]
            module.assigns.extend(zip(left, right))
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
        while True:
            name = self.take()
            self.take("(")
            pins = {}
            while self.peek()[1] != ")":
                if self.peek()[1] == ",":
                    self.take()
                    continue
                if self.peek()[1] != ".":
                    raise NetlistError(f"{self.path}: instance {name} of {cell} connects by position")
                self.take(".")
                pin = self.take()
                self.take("(")
                bits = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
                pins[pin] = bits
            self.take(")")
            module.instances.append((cell, name, pins))
            if self.take() == ";":
                return


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [str(int(text) >> shift & 1) for shift in range(31, -1, -1)]
    size, rest = text.split("'")
    base = rest[1].lower() if rest[0] in "sS" else rest[0].lower()
    digits = rest[2:] if rest[0] in "sS" else rest[1:]
    width_of_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if width_of_digit is None:
        bits = [str(int(digits) >> shift & 1) for shift in range(int(size or 32) - 1, -1, -1)]
        return bits
    bits = []
    for digit in digits:
        if digit.lower() in "xz?":
            bits.extend(["x"] * width_of_digit)
        else:
            bits.extend(format(int(digit, 16), f"0{width_of_digit}b"))
    width = int(size) if size else len(bits)
    return (["0"] * width + bits)[-width:]


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"can't read {path}: {error.strerror}")
        for name, module in Parser(tokens_of(text, path), path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    return modules


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inverts = 0
        self.cells = 0
        self.latches = 0
        self.stages = []


def trace(module, modules, traced, failures):
    """Chains of one module, with the chains of the modules it instantiates."""
    label = module.name
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        failures.append(f"{label}: no scan_in or scan_out bus")
        return None
    count = len(module.bits_of("scan_in"))
    if len(module.bits_of("scan_out")) != count:
        failures.append(f"{label}: scan_in and scan_out differ in width")
        return None

    # Nets joined by assign statements are one net
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in module.assigns:
        first, second = find(left), find(right)
        if first != second:
            parent[first] = second

    loads = {}
    outputs = {}
    scan_flops = []
    enables = {}
    inverter_names = set()
    blocks = {}
    for cell, name, pins in module.instances:
        def pin_net(pin):
            bits = pins.get(pin) or []
            return find(bits[0]) if len(bits) == 1 else None

        if SCAN_FLOP.match(cell):
            scan_flops.append(name)
            enables[name] = pin_net("SE")
            outputs[name] = pin_net("QN")
            if pin_net("SI"):
                loads.setdefault(pin_net("SI"), []).append(("flop", name))
        elif LATCH.match(cell):
            outputs[name] = pin_net("Q")
            if pin_net("D"):
                loads.setdefault(pin_net("D"), []).append(("latch", name))
        elif BUFFER.match(cell) or INVERTER.match(cell):
            kind = "buffer" if BUFFER.match(cell) else "inverter"
            if kind == "inverter":
                inverter_names.add(name)
            outputs[name] = pin_net("Y")
            if pin_net("A"):
                loads.setdefault(pin_net("A"), []).append((kind, name))
        elif cell in modules:
            if cell not in traced:
                traced[cell] = trace(modules[cell], modules, traced, failures)
            inner = traced[cell]
            if inner is None:
                failures.append(f"{label}: {name} is a {cell}, whose chains are broken")
                continue
            ports = {}
            for pin, bits in pins.items():
                for bit, net in zip(modules[cell].bits_of(pin), bits):
                    ports[bit] = find(net)
            if len(pins.get("scan_in", [])) != len(inner) or len(pins.get("scan_out", [])) != len(inner):
                failures.append(f"{label}: {name} ({cell}) has its scan ports only partly connected")
                continue
            blocks[name] = (cell, inner)
            for chain in inner:
                loads.setdefault(ports[f"scan_in[{chain.index}]"], []).append(("block", (name, chain.index)))
                outputs[(name, chain.index)] = ports[f"scan_out[{chain.index}]"]

    port_of = {}
    for bit in module.bits_of("scan_out"):
        port_of.setdefault(find(bit), []).append(bit)

    def reached(net, inverts):
        """Chain elements and scan outputs that a net reaches through buffers and inverters."""
        elements, ports, pending, seen = [], [], [(net, inverts, 0)], set()
        while pending:
            current, parity, cells = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            ports.extend((bit, parity, cells) for bit in port_of.get(current, []))
            for kind, name in loads.get(current, []):
                if kind in ("buffer", "inverter"):
                    if outputs[name] is not None:
                        pending.append((outputs[name], parity ^ (kind == "inverter"), cells + 1))
                else:
                    elements.append((kind, name, parity, cells))
        return elements, ports

    # The shift enable of every scan flop, back through buffers to scan_en
    driver = {outputs[name]: name for kind_list in loads.values() for kind, name in kind_list
              if kind in ("buffer", "inverter") and outputs[name] is not None}
    input_of = {name: net for net, kind_list in loads.items() for kind, name in kind_list
                if kind in ("buffer", "inverter")}
    scan_enable = find("scan_en")
    off_enable = []
    for name, enable in enables.items():
        inverted = False
        for _ in range(64):
            if enable is None or enable == scan_enable or enable not in driver:
                break
            inverted ^= inverter_names.__contains__(driver[enable])
            enable = input_of[driver[enable]]
        if enable != scan_enable or inverted:
            off_enable.append(name)
    if off_enable:
        failures.append(f"{label}: {len(off_enable)} scan flops take SE from elsewhere than scan_en, "
                        f"such as {off_enable[0]}")

    chains = []
    used = {}
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        net = find(f"scan_in[{index}]")
        inverts = 0
        while True:
            elements, ports = reached(net, inverts)
            if len(elements) > 1:
                names = ", ".join(str(element[1]) for element in elements[:4])
                failures.append(f"{label}: chain {index} forks after {chain.length} stages into {names}")
                break
            if ports and elements:
                failures.append(f"{label}: chain {index} reaches {ports[0][0]} after {chain.length} stages "
                                f"and goes on to {elements[0][1]}")
                break
            if ports:
                bit, inverts, cells = ports[0]
                chain.cells += cells
                if bit != f"scan_out[{index}]" or len(ports) > 1:
                    failures.append(f"{label}: chain {index} ends at {', '.join(port for port, _ in ports)}")
                break
            if not elements:
                failures.append(f"{label}: chain {index} breaks after {chain.length} stages, at net {net}")
                break
            kind, name, inverts, cells = elements[0]
            chain.cells += cells
            if name in used:
                failures.append(f"{label}: chain {index} runs into {name}, which chain {used[name]} "
                                f"already holds")
                break
            used[name] = index
            if kind == "flop":
                chain.length += 1
                inverts ^= 1
                chain.stages.append(name)
            elif kind == "latch":
                chain.latches += 1
            elif kind == "block":
                inner = blocks[name[0]][1][name[1]]
                chain.length += inner.length
                chain.cells += inner.cells
                chain.latches += inner.latches
                inverts ^= inner.inverts
                chain.stages.append(f"{name[0]}:{name[1]}")
            net = outputs[name]
            if net is None:
                failures.append(f"{label}: chain {index} stops at {name}, whose output is open")
                break
        chain.inverts = inverts
        if chain.length == 0:
            failures.append(f"{label}: chain {index} holds no scan flop")

    left_over = [name for name in scan_flops if name not in used]
    if left_over:
        failures.append(f"{label}: {len(left_over)} of {len(scan_flops)} scan flops are on no chain, "
                        f"such as {left_over[0]}")
    for name, (cell, inner) in blocks.items():
        for chain in inner:
            if (name, chain.index) not in used:
                failures.append(f"{label}: chain {chain.index} of {name} ({cell}) is on no chain")

    print(f"{label}: {len(scan_flops)} scan flops of its own, {len(blocks)} instances with chains")
    for chain in chains:
        first = chain.stages[0] if chain.stages else "-"
        last = chain.stages[-1] if chain.stages else "-"
        print(f"  chain {chain.index}: {chain.length} stages, {'inverting' if chain.inverts else 'not inverting'}, "
              f"{chain.cells} buffers and inverters, {chain.latches} lockup latches, from {first} to {last}")
    return chains


def write_include(path, top, netlists, chains):
    lengths = ", ".join(str(chain.length) for chain in chains)
    inverts = ", ".join(f"1'b{chain.inverts}" for chain in chains)
    with open(path, "w") as handle:
        handle.write(f"// Scan chains of {top}, written by scripts/scan_chains.py from {' '.join(netlists)}\n")
        handle.write(f"localparam int SCAN_CHAINS = {len(chains)};\n")
        handle.write(f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit SCAN_INVERTS [SCAN_CHAINS] = '{{{inverts}}};\n")


def self_test():
    """The small two-level netlist traces as built, and its faulty copy fails."""
    problems = []
    failures = []
    modules = read_netlists([os.path.join(CASES, "scan_chains_small.v")])
    chains = trace(modules["top"], modules, {}, failures)
    found = [(chain.length, chain.inverts, chain.latches) for chain in chains or []]
    if failures or found != [(6, 0, 1), (3, 1, 0)]:
        problems.append(f"good netlist: chains {found}, failures {failures}")

    failures = []
    modules = read_netlists([os.path.join(CASES, "scan_chains_small_bad.v")])
    trace(modules["top"], modules, {}, failures)
    expected = ["chain 0 forks after 1 stages", "take SE from elsewhere than scan_en, such as c1",
                "1 of 3 scan flops are on no chain, such as c0", "chain 0 of \\g_slice[1].u_slice (leaf) is on no chain"]
    for failure in failures:
        print(f"  expected failure: {failure}")
    missed = [text for text in expected if not any(text in failure for failure in failures)]
    if missed:
        problems.append(f"bad netlist: not caught {missed}")

    for problem in problems:
        print(f"scan_chains self-test: {problem}")
    print(f"scan_chains self-test: {2 - len(problems)} passed, {len(problems)} failed")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="*", help="gate netlists; the top's own and those of its blocks")
    parser.add_argument("--top", help="module whose chains are traced")
    parser.add_argument("--include", help="SystemVerilog include written for the testbench")
    parser.add_argument("--self-test", action="store_true", help="run on the small netlists in tests/cases")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.netlists or not args.top:
        parser.error("netlists and --top are needed")

    try:
        modules = read_netlists(args.netlists)
    except NetlistError as error:
        print(f"SCAN FAIL: {error}")
        return 1
    if args.top not in modules:
        print(f"SCAN FAIL: no module {args.top} in {' '.join(args.netlists)}")
        return 1

    failures = []
    chains = trace(modules[args.top], modules, {}, failures)
    for failure in failures:
        print(f"SCAN FAIL: {failure}")
    if failures or chains is None:
        return 1
    if args.include:
        write_include(args.include, args.top, args.netlists, chains)
    print(f"SCAN PASS: {len(chains)} chains of {min(c.length for c in chains)} to "
          f"{max(c.length for c in chains)} stages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
