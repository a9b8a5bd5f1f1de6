#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py: shift simulation through every scan chain
# ============================================================================

import argparse
import random
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import asap7_models

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 4
WINDOW = 96
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def fail(message):
    print(f"FAIL     check-scan-shift: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def read_modules(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            name, _, body = match.groups()
            masters = Counter(m for m, _ in INSTANCE.findall(body) if m not in KEYWORDS)
            modules[name] = {"body": body, "masters": masters}
    return modules


def count_cells(modules, name, pattern):
    total = 0
    for master, count in modules[name]["masters"].items():
        if master in modules:
            total += count * count_cells(modules, master, pattern)
        elif re.match(pattern, master):
            total += count
    return total


def ports(module):
    found = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              module["body"], re.M):
        for name in names.split(","):
            found.append((direction, width or "", name.strip()))
    return found


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(top, port_list, cycles):
    declarations = []
    connections = []
    for direction, width, name in port_list:
        if name in ("clk", "aclk"):
            connections.append(f".{name}(clk)")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            declarations.append(f"  wire {width} {name};")
            connections.append(f".{name}({name})")
        else:
            value = "'1" if name in ("rst_n", "aresetn") else "'0"
            declarations.append(f"  logic {width} {name} = {value};")
            connections.append(f".{name}({name})")
    joined = ",\n    ".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clk = 1'b0;
  logic [3:0] pattern [{cycles}];
  logic [3:0] scan_in = '0;
  wire  [3:0] scan_out;
{chr(10).join(declarations)}

  {top} dut (
    {joined}
  );

  always #5 clk = ~clk;

  initial begin
    $readmemb("pattern.mem", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge clk);
      @(negedge clk);
      $display("S %0d %b", cycle, scan_out);
    end
    $finish;
  end
endmodule
"""


# ----------------------------------------------------------------------------
# Chain length
# ----------------------------------------------------------------------------

# Each SDFH flop inverts, so a chain of d flops gives out[c] = in[c-d+1] ^ (d & 1)
def chain_length(bits_in, bits_out):
    cycles = len(bits_out)
    start = cycles - WINDOW
    window = "".join(bits_out[start:])
    flipped = window.translate(str.maketrans("01", "10"))
    stream = "".join(bits_in)
    found = []
    for polarity, target in ((0, window), (1, flipped)):
        position = stream.find(target)
        while position >= 0:
            length = start - position + 1
            if length >= 1:
                found.append((length, polarity))
            position = stream.find(target, position + 1)
    for length, polarity in sorted(found):
        if all(bits_out[c] == str(int(bits_in[c - length + 1]) ^ polarity) for c in range(length - 1, cycles)):
            return length, polarity
    return None, None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--balance", type=int, default=2)
    args = parser.parse_args()

    for path in args.netlist:
        if not Path(path).is_file():
            fail(f"netlist {path} not found")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    modules = read_modules(args.netlist)
    if args.top not in modules:
        fail(f"module {args.top} not in the netlists")
    scan_flops = count_cells(modules, args.top, r"SDFH")
    plain_flops = count_cells(modules, args.top, r"(DFF|SDFL)")
    port_list = ports(modules[args.top])
    names = {name for _, _, name in port_list}
    if not {"scan_en", "scan_in", "scan_out"} <= names:
        fail(f"{args.top} lacks scan ports")
    verdict = "PASS" if plain_flops == 0 else "FAIL"
    print(f"{verdict:8} {'flops':24} {scan_flops} scan flops, {plain_flops} without scan ({args.top})")

    # Pattern and testbench
    cycles = scan_flops + 2 * WINDOW
    generator = random.Random(1)
    pattern = [[str(generator.getrandbits(1)) for _ in range(CHAINS)] for _ in range(cycles)]
    (work / "pattern.mem").write_text("".join("".join(reversed(row)) + "\n" for row in pattern))
    (work / "scan_shift_tb.sv").write_text(testbench(args.top, port_list, cycles))

    # Build and run
    models = asap7_models.build(ROOT / "build" / "checks" / "cells")
    sources = [work / "scan_shift_tb.sv", *models, *sorted((ROOT / "models").glob("fakeram_*.v")), *args.netlist]
    started = time.time()
    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "--top-module", "scan_shift_tb", "--build-jobs", "2", "-CFLAGS", "-O1",
                            "--x-assign", "fast", "--x-initial", "fast",
                            "-Mdir", str(work / "obj"), "-o", "scan_shift_sim", *map(str, sources)],
                           capture_output=True, text=True)
    if build.returncode != 0:
        (work / "build.log").write_text(build.stdout + build.stderr)
        fail(f"Verilator build failed, see {work / 'build.log'}")
    run = subprocess.run([str(work / "obj" / "scan_shift_sim")], cwd=work, capture_output=True, text=True)
    (work / "sim.log").write_text(run.stdout + run.stderr)
    lines = re.findall(r"^S (\d+) ([01xz]{4})$", run.stdout, re.M)
    if run.returncode != 0 or len(lines) != cycles:
        fail(f"simulation gave {len(lines)} of {cycles} cycles, see {work / 'sim.log'}")
    outputs = [bits[::-1] for _, bits in lines]

    # Judge every chain
    failures = 0 if plain_flops == 0 else 1
    lengths = []
    for k in range(CHAINS):
        bits_in = [row[k] for row in pattern]
        bits_out = [row[k] for row in outputs]
        length, polarity = chain_length(bits_in, bits_out)
        if length is None:
            stuck = set(bits_out[-WINDOW:])
            print(f"{'FAIL':8} {f'chain_{k}':24} no pattern at scan_out[{k}] (last values {''.join(sorted(stuck))})")
            failures += 1
            continue
        verdict = "PASS" if polarity == length % 2 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict:8} {f'chain_{k}':24} {length} flops, {'inverted' if polarity else 'true'} at scan_out[{k}]")
        lengths.append(length)

    total = sum(lengths)
    verdict = "PASS" if len(lengths) == CHAINS and total == scan_flops else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict:8} {'chain_total':24} {total} of {scan_flops} scan flops shifted")
    if args.balance < 0:
        print(f"{'INFO':8} {'chain_balance':24} lengths {' '.join(map(str, lengths))} (not judged)")
    elif lengths:
        spread = max(lengths) - min(lengths)
        verdict = "PASS" if len(lengths) == CHAINS and spread <= args.balance else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict:8} {'chain_balance':24} lengths {' '.join(map(str, lengths))} (spread at most {args.balance})")

    print(f"check-scan-shift: {'PASS' if failures == 0 else 'FAIL'} ({args.top}, {cycles} cycles, "
          f"{time.time() - started:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, subprocess.SubprocessError) as error:
        fail(str(error))
