#!/usr/bin/env python3
# Finds the nets of a routed netlist that carry named signals of the RTL, by random simulation
#
# The reference is the released RTL taken through the flow's generic synthesis with the named
# wires kept (flow/eco1_reference.tcl). Both netlists are evaluated one combinational step from
# the same random register states and inputs, registers matched by name, and a net of the routed
# netlist matches a signal when it equals the signal, or its complement, in every one of the
# random patterns. The ECO script then gates those nets.

import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import Netlist  # noqa: E402

PATTERNS = 1024
MASK = (1 << PATTERNS) - 1


# Liberty functions
def tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^']|[01]", text)


def parse(items):
    """Python expression for a Liberty function, with explicit parentheses."""
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            return f"(MASK ^ {primary()})"
        if item == "(":
            inner = either()
            take()
            result = f"({inner})"
        elif item == "1":
            result = "MASK"
        elif item == "0":
            result = "0"
        else:
            result = f"v['{item}']"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def both():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = f"({result} ^ {both()})"
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    return either()


def liberty_functions(paths):
    """cell -> {output pin: compiled function of the input values}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, cell_match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[cell_match.end(): end]
            outputs = {}
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                group = body[pin.end(): pin_end]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", group)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
                if direction and direction.group(1) == "output" and function:
                    code = parse(tokens(function.group(1)))
                    outputs[pin.group(1)] = eval(f"lambda v, MASK: {code}")
            cells[cell_match.group(1)] = outputs
    return cells


def macro_outputs(path):
    """instance -> read data nets, bit 0 first, from the concatenations of the netlist"""
    text = Path(path).read_text()
    outputs = {}
    for match in re.finditer(r"\bfakeram\w+\s+(\S+)\s*\((.*?)\);", text, re.S):
        data = re.search(r"\.rd_out\(\{(.*?)\}\)", match.group(2), re.S)
        nets = [net.strip() for net in data.group(1).split(",")]
        outputs[match.group(1).lstrip("\\")] = list(reversed(nets))
    return outputs


def flop_key(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance.lstrip("\\"))


class Reference:
    """The reference netlist: generic gates from Yosys's JSON, bits by number."""

    def __init__(self, path):
        module = json.load(open(path))["modules"]["makalu_l1d"]
        self.names = {}
        for name, entry in module["netnames"].items():
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int):
                    label = name if len(entry["bits"]) == 1 else f"{name}[{index + entry.get('offset', 0)}]"
                    self.names.setdefault(bit, []).append(label)
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.keys = {}

    def source_key(self, bit, sources):
        """The shared key of a register output or input port bit, if it is one."""
        return self.keys.get(bit)

    def pair_compares(self, sources):
        """Makes the two sides of each XOR between register outputs or inputs equal at times."""
        pairs = 0
        for cell in self.cells.values():
            if cell["type"] in ("$_XOR_", "$_XNOR_"):
                first = self.keys.get(cell["connections"]["A"][0])
                second = self.keys.get(cell["connections"]["B"][0])
                if first and second and first != second:
                    sources.pair(first, second)
                    pairs += 1
        return pairs

    def evaluate(self, sources):
        values = {}
        for name, port in self.ports.items():
            if port["direction"] != "input":
                continue
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                values[bit] = sources.port(label)
                self.keys[bit] = ("port", label)
        comb = []
        for cell_name, cell in self.cells.items():
            kind = cell["type"]
            if "DFF" in kind:
                bit = cell["connections"]["Q"][0]
                key = sources.register(self.names.get(bit, []), cell_name)
                values[bit] = sources.values[key]
                self.keys[bit] = key
            elif kind.startswith("$_"):
                comb.append(cell)
            else:
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(pin) == "output":
                        for index, bit in enumerate(bits):
                            values[bit] = sources.macro(cell_name, pin, index)
        values["0"] = 0
        values["1"] = MASK
        values["x"] = 0
        values["z"] = 0
        pending = comb
        while pending:
            waiting = []
            for cell in pending:
                pins = cell["connections"]
                inputs = [bit for pin, bits in pins.items() if pin != "Y" for bit in bits]
                if any(bit not in values for bit in inputs):
                    waiting.append(cell)
                    continue
                get = lambda pin: values[pins[pin][0]]  # noqa: E731
                kind = cell["type"]
                if kind == "$_AND_":
                    result = get("A") & get("B")
                elif kind == "$_OR_":
                    result = get("A") | get("B")
                elif kind == "$_XOR_":
                    result = get("A") ^ get("B")
                elif kind == "$_NOT_":
                    result = MASK ^ get("A")
                elif kind == "$_MUX_":
                    select = get("S")
                    result = (get("B") & select) | (get("A") & (MASK ^ select))
                else:
                    raise RuntimeError(f"reference cell type {kind} is not handled")
                values[pins["Y"][0]] = result
            if len(waiting) == len(pending):
                raise RuntimeError(f"{len(waiting)} reference cells in a loop or undriven")
            pending = waiting
        return values


class Sources:
    """Random values for registers, inputs and macro outputs, shared by name.

    Uniform values almost never make a 26-bit tag compare equal or a 16-bit enable field zero,
    so the patterns come in four kinds: uniform, sparse (a bit is 1 with probability 1/32),
    dense (1 with probability 31/32), and uniform with the two sides of every register
    compare made equal in a random half of the patterns."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.values = {}
        self.alias = {}
        quarter = PATTERNS // 4
        self.sparse_mask = ((1 << quarter) - 1) << quarter
        self.dense_mask = ((1 << quarter) - 1) << (2 * quarter)
        self.paired_mask = ((1 << quarter) - 1) << (3 * quarter)

    def fresh(self):
        value = self.random.getrandbits(PATTERNS)
        sparse = value
        for _ in range(4):
            sparse &= self.random.getrandbits(PATTERNS)
        dense = value
        for _ in range(4):
            dense |= self.random.getrandbits(PATTERNS)
        return ((value & ~(self.sparse_mask | self.dense_mask))
                | (sparse & self.sparse_mask) | (dense & self.dense_mask))

    def value(self, key):
        if key not in self.values:
            self.values[key] = self.fresh()
        return self.values[key]

    def pair(self, first, second):
        """In a random half of the paired patterns, second takes first's value."""
        mask = self.random.getrandbits(PATTERNS) & self.paired_mask
        self.values[second] = (self.values[second] & ~mask) | (self.values[first] & mask)

    def port(self, label):
        return self.value(("port", label))

    def register(self, names, cell_name):
        """The key of a register, all of whose names share one value."""
        keys = [("register", name) for name in names if not name.startswith("$")]
        if not keys:
            keys = [("cell", cell_name)]
        self.value(keys[0])
        for key in keys[1:]:
            self.alias[key] = keys[0]
        return keys[0]

    def lookup(self, key):
        return self.value(self.alias.get(key, key))

    def macro(self, cell_name, pin, index):
        return self.value(("macro", cell_name.lstrip("\\"), pin, index))


def evaluate_routed(netlist, macros, functions, sources):
    values = {"1'b0": 0, "1'b1": MASK}
    unmatched = []
    comb = []
    for name, (cell, pins) in netlist.instances.items():
        outputs = functions.get(cell)
        if cell.startswith("SDF") or cell.startswith("DFF"):
            key = ("register", flop_key(name))
            if key not in sources.values and key not in sources.alias:
                unmatched.append(name)
            values[pins["QN"]] = MASK ^ sources.lookup(key)
        elif cell.startswith("fakeram"):
            for bit, net in enumerate(macros[name.lstrip("\\")]):
                values[netlist.net(net)] = sources.macro(name, "rd_out", bit)
        elif outputs:
            comb.append((name, cell, pins, outputs))
    for name, (direction, high, low) in netlist.ports.items():
        if direction != "input":
            continue
        if high is None:
            values[netlist.net(name)] = sources.port(name)
        else:
            for bit in range(min(high, low), max(high, low) + 1):
                values[netlist.net(f"{name}[{bit}]")] = sources.port(f"{name}[{bit}]")
    # Clock gates and tie cells have no Liberty function, so what they drive is random too.
    driven = {pins[pin] for _, _, pins, outputs in comb for pin in outputs if pin in pins}
    for _, _, pins, outputs in comb:
        for pin, net in pins.items():
            if pin not in outputs and net not in values and net not in driven:
                values[net] = sources.value(("net", net))
    pending = comb
    while pending:
        waiting = []
        for entry in pending:
            name, cell, pins, outputs = entry
            inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
            if any(net not in values for net in inputs.values()):
                waiting.append(entry)
                continue
            known = {pin: values[net] for pin, net in inputs.items()}
            for pin, function in outputs.items():
                if pin in pins:
                    values[pins[pin]] = function(known, MASK)
        if len(waiting) == len(pending):
            raise RuntimeError(f"{len(waiting)} routed cells in a loop or undriven, first {waiting[0][0]}")
        pending = waiting
    return values, unmatched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist, from write_verilog")
    parser.add_argument("--reference", required=True, help="reference netlist, Yosys JSON")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--signal", nargs="+", required=True,
                        help="reference wires to find, or products of them such as a&b&~c")
    parser.add_argument("--tcl", required=True, help="Tcl file that names the nets found")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    functions = liberty_functions(arguments.liberty)
    reference = Reference(arguments.reference)
    netlist = Netlist(arguments.netlist)
    sources = Sources(arguments.seed)

    reference.evaluate(sources)
    pairs = reference.pair_compares(sources)
    print(f"{pairs} register compares paired")
    reference_values = reference.evaluate(sources)
    routed_values, unmatched = evaluate_routed(netlist, macro_outputs(arguments.netlist), functions, sources)
    if unmatched:
        print(f"{len(unmatched)} routed flops have no register of that name in the reference, "
              f"first {unmatched[:3]}")

    by_value = {}
    for net, value in routed_values.items():
        by_value.setdefault(value, []).append(net)

    status = 0
    lines = ["# generated by flow/eco1_locate.py: routed nets that carry reference signals"]
    bit_of = {}
    for bit, names in reference.names.items():
        for name in names:
            bit_of.setdefault(name, bit)
    for signal in arguments.signal:
        # a signal is a wire of the reference, or a product of wires such as a&b&~c
        value = MASK
        for term in signal.split("&"):
            name = term.lstrip("~")
            if name not in bit_of:
                print(f"FAIL: {name} is not a wire of the reference")
                status = 1
                value = None
                break
            term_value = reference_values[bit_of[name]]
            value &= (MASK ^ term_value) if term.startswith("~") else term_value
        if value is None:
            continue
        equal = by_value.get(value, [])
        inverse = by_value.get(MASK ^ value, [])
        print(f"{signal}: {len(equal)} equal {equal[:6]}, {len(inverse)} inverse {inverse[:6]}")
        if not equal and not inverse:
            status = 1
        lines.append(f"set {{eco_equal({signal})}} {{{' '.join(equal)}}}")
        lines.append(f"set {{eco_inverse({signal})}} {{{' '.join(inverse)}}}")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
