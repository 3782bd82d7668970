#!/usr/bin/env python3
# Four-state RTL simulation in Icarus: no control output is unknown once both resets have acted

import argparse
import re
import subprocess
import sys
from pathlib import Path

# data outputs, left out of the check, and outputs checked only while their valid is high
DATA_OUTPUTS = {"ld_data", "evict_data", "scan_out"}
QUALIFIED_OUTPUTS = {"axi_rdata": "axi_rvalid"}

CLOCK_GATE_MODEL = """\
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

TESTBENCH = """\
`timescale 1ns/1ps
module x_check_tb;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic released = 0;
  logic finished = 0;
  integer cycle = 0;
  integer unknowns = 0;
  integer checks = 0;
  integer loads = 0;
  integer stores = 0;
  integer fill_beats = 0;
  integer evict_beats = 0;
  integer register_writes = 0;
  integer register_reads = 0;
  integer init_cycles = -1;

  logic         req_valid = 0;
  logic         req_write = 0;
  logic [39:0]  req_addr = '0;
  logic [127:0] req_wdata = '0;
  logic [15:0]  req_be = '0;
  logic         st_ready = 1;
  logic         ld_ready = 1;
  logic         fill_valid = 0;
  logic [39:8]  fill_addr = '0;
  logic [1:0]   fill_state = 2'b10;
  logic         fill_last = 0;
  logic [255:0] fill_data = '0;
  logic         evict_ready = 1;
  logic         axi_awvalid = 0;
  logic [11:0]  axi_awaddr = '0;
  logic [2:0]   axi_awprot = '0;
  logic         axi_wvalid = 0;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bready = 1;
  logic         axi_arvalid = 0;
  logic [11:0]  axi_araddr = '0;
  logic [2:0]   axi_arprot = '0;
  logic         axi_rready = 1;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;

@OUTPUTS@

  makalu_l1d dut (.*);

  // reg_clk is clk divided by two, rising edges aligned
  initial begin
    forever begin
      #5;
      clk = 1;
      reg_clk = 1;
      #5;
      clk = 0;
      #5;
      clk = 1;
      #5;
      clk = 0;
      reg_clk = 0;
    end
  end

  // resets low for two cycles of their own clocks
  initial begin
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1;
  end

  initial begin
    repeat (2) @(posedge reg_clk);
    #1;
    reg_rst_n = 1;
    released = 1;
  end

  // check just ahead of every clk edge
  always @(posedge clk) begin
    if (released && !finished) begin
      cycle = cycle + 1;
@CHECKS@
    end
  end

  // traffic counts at the edges
  always @(posedge clk) begin
    if (req_valid && req_ready && req_write)
      stores = stores + 1;
    if (req_valid && req_ready && !req_write)
      loads = loads + 1;
    if (fill_valid && fill_ready)
      fill_beats = fill_beats + 1;
    if (evict_valid && evict_ready)
      evict_beats = evict_beats + 1;
    if (released && init_cycles < 0 && req_ready)
      init_cycles = cycle;
  end

  always @(posedge reg_clk) begin
    if (axi_bvalid && axi_bready)
      register_writes = register_writes + 1;
    if (axi_rvalid && axi_rready)
      register_reads = register_reads + 1;
  end

  // requests to a few sets and tags, so that stores hit filled lines and fills evict
  initial begin
    wait (released);
    forever begin
      @(posedge clk);
      if (!req_valid || req_ready) begin
        #1;
        req_valid = $urandom_range(3) != 0;
        req_write = $urandom_range(1);
        req_addr = {14'($urandom_range(5)), 12'h0, 6'($urandom_range(1)), 2'b0,
                    2'($urandom_range(3)), 4'h0};
        req_wdata = {$urandom, $urandom, $urandom, $urandom};
        req_be = 16'($urandom);
      end
      #1;
      ld_ready = $urandom_range(7) != 0;
      st_ready = $urandom_range(7) != 0;
      evict_ready = $urandom_range(3) != 0;
    end
  end

  // fills of two beats with a gap, in states E and M
  initial begin
    wait (released);
    forever begin
      repeat ($urandom_range(20, 5)) @(posedge clk);
      #1;
      fill_addr = {14'($urandom_range(5)), 12'h0, 6'($urandom_range(1))};
      fill_state = $urandom_range(1) ? 2'b11 : 2'b10;
      for (int beat = 0; beat < 2; beat++) begin
        fill_valid = 1;
        fill_last = beat;
        fill_data = {8{$urandom}};
        do @(posedge clk); while (!fill_ready);
        #1;
        fill_valid = 0;
        repeat ($urandom_range(3)) @(posedge clk);
        #1;
      end
    end
  end

  // register writes and reads
  initial begin
    wait (released);
    forever begin
      repeat ($urandom_range(10, 2)) @(posedge reg_clk);
      #1;
      if ($urandom_range(2) == 0) begin
        axi_awvalid = 1;
        axi_wvalid = 1;
        axi_awaddr = $urandom_range(1) ? 12'h004 : 12'h100;
        axi_wdata = 32'($urandom_range(7));
        axi_wstrb = 4'hf;
        while (axi_awvalid || axi_wvalid) begin
          @(posedge reg_clk);
          if (axi_awready)
            axi_awvalid <= 0;
          if (axi_wready)
            axi_wvalid <= 0;
          #1;
        end
      end else begin
        axi_arvalid = 1;
        axi_araddr = 12'h004 * 12'($urandom_range(3)) + ($urandom_range(1) ? 12'h100 : 12'h000);
        do @(posedge reg_clk); while (!axi_arready);
        #1;
        axi_arvalid = 0;
      end
    end
  end

  initial begin
    wait (released);
    repeat (@CYCLES@) @(posedge clk);
    finished = 1;
    $display("SUMMARY cycles %0d checks %0d unknowns %0d init %0d loads %0d stores %0d fill_beats %0d evict_beats %0d register_writes %0d register_reads %0d",
             cycle, checks, unknowns, init_cycles, loads, stores, fill_beats, evict_beats,
             register_writes, register_reads);
    $finish;
  end
endmodule
"""

OUTPUT = re.compile(r"^\s*output\s+logic\s*(\[[^\]]+\])?\s*(\w+)", re.MULTILINE)


def top_outputs(source):
    header = source.split(");", 1)[0]
    return OUTPUT.findall(header)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=600)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # outputs of the top
    top = next(path for path in arguments.files if Path(path).stem == "makalu_l1d")
    outputs = top_outputs(Path(top).read_text())
    if not outputs:
        print(f"FAIL: no outputs found in {top}")
        return 1
    declarations = "\n".join(f"  logic {width + ' ' if width else ''}{name};"
                             for width, name in outputs)
    checks = []
    checked = []
    for width, name in outputs:
        if name in DATA_OUTPUTS:
            continue
        condition = f"(^{name}) === 1'bx"
        if name in QUALIFIED_OUTPUTS:
            condition = f"{QUALIFIED_OUTPUTS[name]} === 1'b1 && {condition}"
        checked.append(name)
        checks += [
            "      checks = checks + 1;",
            f"      if ({condition}) begin",
            "        unknowns = unknowns + 1;",
            f'        $display("UNKNOWN cycle %0d {name} %b", cycle, {name});',
            "      end",
        ]

    # testbench and the clock gate model
    testbench = work / "x_check_tb.sv"
    testbench.write_text(TESTBENCH.replace("@OUTPUTS@", declarations)
                         .replace("@CHECKS@", "\n".join(checks))
                         .replace("@CYCLES@", str(arguments.cycles)))
    clock_gate = work / "ICGx1_ASAP7_75t_R.sv"
    clock_gate.write_text(CLOCK_GATE_MODEL)

    # compile and run
    program = work / "x_check.vvp"
    command = ["iverilog", "-g2012", "-s", "x_check_tb", "-o", str(program), str(testbench),
               str(clock_gate)] + arguments.files + arguments.macros
    with open(work / "iverilog.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"FAIL: iverilog stopped, see {work / 'iverilog.log'}")
        return 1
    result = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True)
    (work / "vvp.log").write_text(result.stdout + result.stderr)

    summary = re.search(r"^SUMMARY (.*)$", result.stdout, re.MULTILINE)
    if not summary:
        print(f"FAIL: the simulation did not finish, see {work / 'vvp.log'}")
        return 1
    words = summary.group(1).split()
    figures = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    print(f"checked {len(checked)} outputs: {' '.join(checked)}")
    print("  ".join(f"{key} {value}" for key, value in figures.items()))

    # every finding, and traffic enough to mean something
    failures = []
    first = {}
    for line in result.stdout.splitlines():
        if line.startswith("UNKNOWN "):
            _, _, cycle, name, value = line.split()
            first.setdefault(name, (int(cycle), value))
    for name, (cycle, value) in sorted(first.items(), key=lambda item: item[1][0]):
        failures.append(f"{name} unknown from cycle {cycle} after reset ({value})")
    if figures["init"] < 0:
        failures.append("req_ready never rose after reset")
    for key in ("loads", "stores", "fill_beats", "register_writes", "register_reads"):
        if figures[key] == 0:
            failures.append(f"no traffic: {key} is 0")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: no control output unknown over {figures['cycles']} cycles after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
