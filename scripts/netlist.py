# Flat gate-level netlist as written by OpenROAD's write_verilog

import re
import subprocess
from pathlib import Path

STATEMENT_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
PORT = re.compile(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$")


def write_from_database(database, verilog, log):
    if not Path(database).exists():
        raise RuntimeError(f"no database at {database}")
    script = Path(verilog).with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {verilog}\n")
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_splash", "-exit", str(script)],
                                stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not Path(verilog).exists():
        raise RuntimeError(f"openroad could not write {verilog} from {database}, see {log}")


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.alias = {}
        text = Path(path).read_text()
        for statement in text.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            first = statement.split()[0]
            if first == "module" or first == "endmodule":
                continue
            if first in ("input", "output"):
                match = PORT.match(statement)
                if match:
                    direction, high, low, name = match.groups()
                    self.ports[name] = (direction, int(high) if high else None,
                                        int(low) if low else None)
                continue
            if first == "assign":
                left, right = statement[len("assign"):].split("=")
                self.alias[left.strip()] = right.strip()
                continue
            if first in STATEMENT_KEYWORDS:
                continue
            head, _, body = statement.partition("(")
            words = head.split()
            if len(words) != 2:
                continue
            cell, name = words
            pins = {pin: self.net(net) for pin, net in CONNECTION.findall("(" + body)}
            self.instances[name] = (cell, pins)

        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in ("Y", "QN", "Q", "GCLK") or pin.startswith("rd_out"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, name):
        name = name.strip()
        while name in self.alias:
            name = self.alias[name]
        return name

    def port_bit(self, name, bit):
        return self.net(f"{name}[{bit}]")

    def port_of(self, net):
        # an output port assigned from this net, if any
        for left, right in self.alias.items():
            if self.net(right) == net and left.split("[")[0] in self.ports:
                return left
        return None


def master(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def is_repeater(cell):
    return re.match(r"(BUF|INV|HB)", master(cell)) is not None


def is_inverter(cell):
    return master(cell).startswith("INV")


def is_scan_flop(cell):
    return master(cell).startswith("SDF")
