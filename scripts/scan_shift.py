#!/usr/bin/env python3
"""Scan shift simulation of a calvia_ppu gate-level netlist."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TESTBENCH = PROJECT / "tb" / "scan_shift_tb.sv"
MODELS = [PROJECT / "tb" / "models" / "ICGx1_ASAP7_75t_L.v",
          PROJECT / "tb" / "models" / "fakeram_256x128.v"]
LIBERTY_GROUPS = ["AO_{}_SS_nldm_211120.lib.gz", "INVBUF_{}_SS_nldm_220122.lib.gz",
                  "OA_{}_SS_nldm_211120.lib.gz", "SIMPLE_{}_SS_nldm_211120.lib.gz",
                  "SEQ_{}_SS_nldm_220123.lib"]
CHAINS = 16
TIME_LIMIT = 3600
MAX_CYCLES = 65536
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

# The flops' Liberty models, checked before they are trusted: scan flop
# capture in both modes, and the reset flop's asynchronous preset and clear.
CELL_CHECK = """\
`timescale 1ns/1ps
module cell_check;
  logic clk = 0, d = 0, se = 0, si = 0, resetn = 1, setn = 1;
  wire scan_qn, reset_qn;
  int errors = 0;
  SDFHx1_ASAP7_75t_L scan_flop (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(scan_qn));
  DFFASRHQNx1_ASAP7_75t_L reset_flop (.CLK(clk), .D(d), .RESETN(resetn), .SETN(setn), .QN(reset_qn));
  task automatic expect_value(input logic value, input logic expected, input string what);
    if (value !== expected) begin
      $display("CELL FAIL: %s gives %b, expected %b", what, value, expected);
      errors++;
    end
  endtask
  task automatic tick;
    #1 clk = 1;
    #1 clk = 0;
    #1;
  endtask
  initial begin
    d = 1; se = 0; si = 0; tick; expect_value(scan_qn, 0, "SDFH D=1 SE=0");
    d = 0; se = 0; si = 1; tick; expect_value(scan_qn, 1, "SDFH D=0 SE=0");
    d = 0; se = 1; si = 1; tick; expect_value(scan_qn, 0, "SDFH SI=1 SE=1");
    d = 1; se = 1; si = 0; tick; expect_value(scan_qn, 1, "SDFH SI=0 SE=1");
    d = 1; tick; expect_value(reset_qn, 0, "DFFASRHQN D=1");
    #1 resetn = 0; #1 expect_value(reset_qn, 1, "DFFASRHQN RESETN=0");
    d = 1; tick; expect_value(reset_qn, 1, "DFFASRHQN RESETN=0 with a clock");
    #1 resetn = 1; setn = 0; #1 expect_value(reset_qn, 0, "DFFASRHQN SETN=0");
    #1 setn = 1; d = 0; tick; expect_value(reset_qn, 1, "DFFASRHQN D=0");
    if (errors == 0) $display("CELL PASS");
    else $display("CELL FAIL");
    $finish;
  end
endmodule
"""


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, log, what):
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            fail(f"{what} ran longer than {TIME_LIMIT} s (log {log})")
    if status != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        fail(f"{what} failed with status {status} (log {log})")


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path} line {number} is not 'chain position instance'")
        chain, position = int(fields[0]), int(fields[1])
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            fail(f"{path} line {number}: chain {chain} position {position} out of order")
        flops.append(fields[2])
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return [chains[chain] for chain in range(CHAINS)]


# Cell models from the kit's Liberty.  Cells without a function (the clock
# gates among them) are left out and must come from the project's models.
def build_cell_models(outdir):
    liberty = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    commands = []
    for threshold in ["LVT", "RVT", "SLVT"]:
        for group in LIBERTY_GROUPS:
            path = liberty / ("asap7sc7p5t_" + group.format(threshold))
            if not path.is_file():
                fail(f"missing Liberty file {path}")
            commands.append(f"read_liberty -ignore_miss_func {path}")
    cells = outdir / "cells.v"
    commands.append(f"write_verilog -noattr {cells}")
    run(["yosys", "-q", "-p", "; ".join(commands)], outdir / "yosys.log", "yosys read_liberty")
    return cells


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE))
    return names


# Cells of the netlist without a model.  Those with no connections (taps,
# fillers) get an empty module, any other is an error.
def empty_cells(netlist, known, outdir):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(\)?)", re.MULTILINE)
    empty = set()
    connected = set()
    for match in instance.finditer(Path(netlist).read_text()):
        master = match.group(1)
        if master in KEYWORDS or master in known:
            continue
        (empty if match.group(3) else connected).add(master)
    if connected:
        fail(f"netlist cells without a simulation model: {' '.join(sorted(connected))}")
    path = outdir / "empty_cells.v"
    path.write_text("".join(f"module {master} ();\nendmodule\n" for master in sorted(empty)))
    return path, empty


def compile_and_run(simulator, top, sources, outdir, name, plusargs):
    start = time.monotonic()
    log = outdir / f"{name}_build.log"
    if simulator == "verilator":
        binary = outdir / f"{name}_obj" / name
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-j", "4", "--top-module", top, "--Mdir", str(binary.parent), "-o", name,
             "-CFLAGS", "-O1", *map(str, sources)], log, f"verilator build of {name}")
        # State that nothing sets starts random rather than zero
        command = [str(binary), "+verilator+rand+reset+2", "+verilator+seed+7", *plusargs]
    else:
        binary = outdir / f"{name}.vvp"
        run(["iverilog", "-g2012", "-s", top, "-o", str(binary), *map(str, sources)], log,
            f"iverilog build of {name}")
        command = ["vvp", "-n", str(binary), *plusargs]
    log = outdir / f"{name}.log"
    built = time.monotonic()
    run(command, log, f"{name} simulation")
    return Path(log).read_text(errors="replace"), built - start, time.monotonic() - built


# The chain's output as a delay of its input, for the failure message
def matching_length(inputs, outputs, bit, cycles):
    for length in range(cycles - 16):
        invert = length % 2
        if all(outputs[cycle][bit] == str(int(inputs[cycle - length][bit]) ^ invert)
               for cycle in range(length, cycles)):
            return length
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("outdir")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.chains, TESTBENCH, *MODELS]:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    tools = ["yosys"] + (["verilator"] if arguments.simulator == "verilator" else ["iverilog", "vvp"])
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the PATH")
    outdir = Path(arguments.outdir).resolve()
    outdir.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    lengths = [len(flops) for flops in chains]

    # Models
    cells = build_cell_models(outdir)
    known = defined_modules([cells, *MODELS])
    for master in ["SDFHx1_ASAP7_75t_L", "DFFASRHQNx1_ASAP7_75t_L", "ICGx1_ASAP7_75t_L"]:
        if master not in known:
            fail(f"no model of {master}")
    stubs, empty = empty_cells(arguments.netlist, known, outdir)
    check = outdir / "cell_check.sv"
    check.write_text(CELL_CHECK)
    log, _, _ = compile_and_run(arguments.simulator, "cell_check", [check, cells], outdir, "cell_check", [])
    if "CELL PASS" not in log or "CELL FAIL" in log:
        print("\n".join(line for line in log.splitlines() if "CELL" in line))
        fail("the flop models from Liberty do not behave as their cells")

    # Stimulus: enough words to fill the longest chain and then flush it
    cycles = 2 * max(lengths) + 64
    if cycles > MAX_CYCLES:
        fail(f"a chain of {max(lengths)} flops needs more than the testbench's {MAX_CYCLES} cycles")
    generator = random.Random(arguments.seed)
    inputs = ["".join(generator.choice("01") for _ in range(CHAINS)) for _ in range(cycles)]
    stimulus = outdir / "stimulus.mem"
    stimulus.write_text("\n".join(inputs) + "\n")
    response = outdir / "response.txt"
    if response.exists():
        response.unlink()
    sources = [TESTBENCH, cells, stubs, *MODELS, Path(arguments.netlist).resolve()]
    plusargs = [f"+stimulus={stimulus}", f"+response={response}", f"+cycles={cycles}"]
    log, build_seconds, run_seconds = compile_and_run(arguments.simulator, "scan_shift_tb", sources,
                                                      outdir, "scan_shift_tb", plusargs)
    if f"SHIFT DONE {cycles} cycles" not in log:
        fail(f"the simulation did not finish its {cycles} cycles (log {outdir / 'scan_shift_tb.log'})")
    outputs = response.read_text().split()
    if len(outputs) != cycles or any(len(word) != CHAINS for word in outputs):
        fail(f"{response} holds {len(outputs)} words, not {cycles} of {CHAINS} bits")

    # Words are written most significant bit first, so chain i is at
    # position 15 - i of both files.  Only Icarus can show an unknown bit;
    # Verilator gives random values to what the shift never set.
    failures = 0
    for chain, length in enumerate(lengths):
        bit = CHAINS - 1 - chain
        invert = length % 2
        wrong = []
        unknown = []
        for cycle in range(length, cycles):
            received = outputs[cycle][bit]
            expected = str(int(inputs[cycle - length][bit]) ^ invert)
            if received not in "01":
                unknown.append(cycle)
            elif received != expected:
                wrong.append(cycle)
        compared = cycles - length
        label = f"chain {chain:2d}: {length} flops"
        if unknown:
            first = unknown[0]
            print(f"{label}, FAIL: scan_out[{chain}] is {outputs[first][bit]} at shift cycle {first}, "
                  f"{len(unknown)} of {compared} bits unknown")
            failures += 1
        elif wrong:
            first = wrong[0]
            received = outputs[first][bit]
            actual = matching_length(inputs, outputs, bit, cycles)
            found = (f"the output matches a chain of {actual} flops" if actual is not None
                     else "the output matches no chain length")
            print(f"{label}, FAIL: scan_out[{chain}] is {received} at shift cycle {first} "
                  f"(scan_in word {first - length}), expected {1 - int(received)}, "
                  f"{len(wrong)} of {compared} bits wrong, {found}")
            failures += 1
        else:
            print(f"{label}, {compared} bits compared, {'inverting' if invert else 'non-inverting'}, pass")

    summary = (f"{CHAINS} chains, {sum(lengths)} flops, {cycles} shift cycles, "
               f"{arguments.simulator} build {build_seconds:.0f} s and run {run_seconds:.2f} s, "
               f"{len(empty)} cell types without logic")
    if failures:
        fail(f"{failures} of {CHAINS} chains wrong; {summary}")
    print(f"SCAN SHIFT PASS: {summary}")


if __name__ == "__main__":
    main()
