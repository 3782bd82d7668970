#!/usr/bin/env python3
# Scan shift through every chain of a netlist, simulated in Icarus with the kit's cell models

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

from netlist import Netlist, is_inverter, is_repeater, is_scan_flop, write_from_database

CHAINS = 16
SHIFT_PERIOD_NS = 10
EXTRA_CYCLES = 128
CHAIN_CLOCKS = {chain: "clk" for chain in range(15)} | {15: "reg_clk"}


def follow(netlist, net):
    """SI pins and scan_out ports reached from a net through repeaters, with inversions."""
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = netlist.port_of(net)
        if port is not None and port.startswith("scan_out"):
            reached.append(("port", port, inversions))
        for name, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[name]
            if is_scan_flop(cell) and pin == "SI":
                reached.append(("flop", name, inversions))
            elif is_repeater(cell) and "Y" in pins:
                pending.append((pins["Y"], inversions + is_inverter(cell)))
    return reached


def trace_chain(netlist, chain):
    """Flops of one chain from scan_in to scan_out, the inversions on the way, or the break."""
    flops = []
    inversions = 0
    net = netlist.port_bit("scan_in", chain)
    while True:
        reached = follow(netlist, net)
        where = flops[-1] if flops else f"scan_in[{chain}]"
        if not reached:
            return flops, inversions, f"breaks after {len(flops)} flops, at {where}"
        if len(reached) > 1:
            names = ", ".join(item[1] for item in reached[:4])
            return flops, inversions, f"forks after {len(flops)} flops, at {where}, into {names}"
        kind, name, steps = reached[0]
        inversions += steps
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return flops, inversions, f"ends on {name} after {len(flops)} flops"
            return flops, inversions, None
        if name in flops:
            return flops, inversions, f"loops back to {name}"
        flops.append(name)
        inversions += 1
        net = netlist.instances[name][1]["QN"]


def clock_of(netlist, flop):
    """Clock port behind a flop's clock pin, through clock gates and repeaters."""
    net = netlist.instances[flop][1]["CLK"]
    for _ in range(100):
        if net in netlist.ports:
            return net
        if net not in netlist.drivers:
            return f"undriven net {net}"
        name, pin = netlist.drivers[net]
        cell, pins = netlist.instances[name]
        if pin == "GCLK":
            net = pins["CLK"]
        elif is_repeater(cell):
            net = pins["A"]
        else:
            return f"{cell} {name}"
    return "no port within 100 stages"


def write_cell_models(source, work):
    # Run-time copy of the kit's models with a 50 ps clock-to-QN, so that a flop late on the
    # zero-delay clock tree never takes the new value of the flop before it.
    models = []
    for path in sorted(Path(source).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        text = text.replace("buf (QN, int_fwire_IQN);", "buf #(0.05) (QN, int_fwire_IQN);")
        copy = work / path.name
        copy.write_text(text)
        models.append(copy)
    empty = Path(source) / "empty.v"
    if empty.exists():
        models.append(empty)
    return models


def write_testbench(netlist, path, stimulus_file, response_file, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, high, low) in sorted(netlist.ports.items()):
        width = "" if high is None else f"[{high}:{low}] "
        if direction == "input":
            lines.append(f"  reg {width}{name};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    half = SHIFT_PERIOD_NS / 2
    lines += [
        "  reg [15:0] stimulus [0:%d];" % (cycles - 1),
        "  integer cycle;",
        "  integer responses;",
        "",
        "  makalu_l1d dut (%s);" % ", ".join(connections),
        "",
        f"  always #{half} clk = ~clk;",
        f"  always #{half} reg_clk = ~reg_clk;",
        "",
        "  initial begin",
    ]
    for name, (direction, high, low) in sorted(netlist.ports.items()):
        if direction == "input" and name not in ("clk", "reg_clk", "scan_en", "scan_in"):
            lines.append(f"    {name} = 0;")
    lines += [
        "    clk = 0;",
        "    reg_clk = 0;",
        "    scan_en = 1;",
        "    rst_n = 1;",
        "    reg_rst_n = 1;",
        f'    $readmemb("{stimulus_file}", stimulus);',
        f'    responses = $fopen("{response_file}", "w");',
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        f"      #{half * 0.4};",
        "      scan_in = stimulus[cycle];",
        '      $fdisplay(responses, "%b", scan_out);',
        "      @(posedge clk);",
        "    end",
        "    $fclose(responses);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def delay_seen(source, output):
    """The shift delay at which an output stream repeats a source stream, if any."""
    for delay in range(len(source) - 64):
        if output[delay:] == source[:len(source) - delay]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--odb")
    parser.add_argument("--work", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--cells", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    # netlist
    verilog = arguments.netlist
    if arguments.odb:
        verilog = work / "netlist.v"
        try:
            write_from_database(arguments.odb, verilog, work / "write_verilog.log")
        except RuntimeError as error:
            print(f"FAIL: {error}")
            return 1
    if not Path(verilog).exists():
        print(f"FAIL: no netlist at {verilog}")
        return 1
    netlist = Netlist(verilog)
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        print(f"FAIL: {verilog} has no scan_in or scan_out port")
        return 1

    # chains from the netlist
    chains = {}
    on_chain = {}
    for chain in range(CHAINS):
        flops, inversions, fault = trace_chain(netlist, chain)
        clocks = sorted({clock_of(netlist, flop) for flop in flops})
        chains[chain] = (flops, inversions % 2, fault, clocks)
        if fault:
            failures.append(f"chain {chain} {fault}")
        elif clocks != [CHAIN_CLOCKS[chain]]:
            failures.append(f"chain {chain} is clocked by {', '.join(clocks)}, "
                            f"expected {CHAIN_CLOCKS[chain]}")
        for flop in flops:
            if flop in on_chain:
                failures.append(f"{flop} is on chains {on_chain[flop]} and {chain}")
            on_chain[flop] = chain

    scan_flops = [name for name, (cell, _) in netlist.instances.items() if is_scan_flop(cell)]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")

    # simulation copies
    longest = max(len(flops) for flops, _, _, _ in chains.values())
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(20261219)
    stimulus = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    stimulus_file = work / "stimulus.txt"
    stimulus_file.write_text("".join(
        "".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n"
        for bits in stimulus))
    response_file = work / "response.txt"
    if response_file.exists():
        response_file.unlink()

    # Every cell is simulated as its RVT flavor, because the kit ships models of that flavor
    # only, and the flavors differ only in timing.
    simulation_netlist = work / "simulation_netlist.v"
    simulation_netlist.write_text(
        re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", Path(verilog).read_text()))
    models = write_cell_models(arguments.cells, work)
    testbench = work / "scan_shift_tb.v"
    write_testbench(netlist, testbench, stimulus_file, response_file, cycles)

    # compile and run
    program = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(program), str(testbench),
               str(simulation_netlist)] + [str(path) for path in models] + arguments.macros
    with open(work / "iverilog.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"FAIL: iverilog stopped, see {work / 'iverilog.log'}")
        return 1
    with open(work / "vvp.log", "w") as log:
        subprocess.run(["vvp", "-n", str(program)], stdout=log, stderr=subprocess.STDOUT)
    if not response_file.exists():
        print(f"FAIL: the simulation wrote no responses, see {work / 'vvp.log'}")
        return 1
    responses = response_file.read_text().split()
    if len(responses) != cycles:
        print(f"FAIL: {len(responses)} responses for {cycles} shift cycles")
        return 1

    # compare each chain's output with its input, delayed by its length
    print(f"{'chain':>5}  {'clock':8} {'flops':>6}  {'polarity':10} shift")
    for chain in range(CHAINS):
        flops, polarity, fault, clocks = chains[chain]
        inputs = [bits[chain] for bits in stimulus]
        outputs = [word[CHAINS - 1 - chain] for word in responses]
        length = len(flops)
        if fault:
            result = "never repeats any scan_in"
            for source in range(CHAINS):
                stream = "".join(str(bits[source]) for bits in stimulus)
                inverted = stream.translate(str.maketrans("01", "10"))
                for sign, text in ((0, stream), (1, inverted)):
                    delay = delay_seen(text, "".join(outputs))
                    if delay is not None:
                        result = (f"repeats scan_in[{source}] after {delay} cycles"
                                  f"{', inverted' if sign else ''}")
            failures.append(f"chain {chain}: scan_out[{chain}] {result}")
            print(f"{chain:>5}  {'-':8} {length:>6}  {'-':10} broken")
            continue
        wrong = sum(outputs[k] != str(inputs[k - length] ^ polarity) for k in range(length, cycles))
        unknown = sum(bit not in "01" for bit in outputs[length:])
        if wrong:
            failures.append(f"chain {chain}: {wrong} of {cycles - length} bits wrong at "
                            f"scan_out[{chain}] ({unknown} unknown)")
        print(f"{chain:>5}  {','.join(clocks):8} {length:>6}  "
              f"{'inverting' if polarity else 'true':10} {'ok' if not wrong else 'FAILED'}")
    print(f"{len(on_chain)} of {len(scan_flops)} scan flops on chains, "
          f"{cycles} shift cycles at {SHIFT_PERIOD_NS} ns")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: scan shift through all 16 chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
