#!/usr/bin/env python3
# ============================================================================
# check_four_state.py: no unknown control output after reset
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import asap7_models

ROOT = Path(__file__).resolve().parent.parent
CONTROLS = ["lkp_ready", "ins_ready", "dec_valid", "dec_miss", "exp_valid",
            "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
            "s_axil_arready", "s_axil_rvalid", "s_axil_rresp", "scan_out"]
RESET_CYCLES = 8
RUN_CYCLES = 800

# Register accesses after reset: (write, address, data, strobes)
ACCESSES = [(0, 0x000, 0, 0), (1, 0x004, 0x3, 0xF), (0, 0x008, 0, 0), (1, 0x020, 0x12345678, 0x5),
            (0, 0x020, 0, 0), (0, 0xFFC, 0, 0), (1, 0x008, 0x1, 0xF), (0, 0x100, 0, 0), (0, 0x104, 0, 0)]

TESTBENCH = """`timescale 1ns/1ps
module four_state_tb;
  logic clk = 1'b1;
  logic aclk = 1'b1;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = 'x;
  wire  [3:0]   scan_out;

  logic         lkp_valid = 1'b0;
  wire          lkp_ready;
  logic [119:0] lkp_key = 'x;
  logic [15:0]  lkp_tag = 'x;

  logic         ins_valid = 1'b0;
  wire          ins_ready;
  logic         ins_op = 'x;
  logic [119:0] ins_key = 'x;
  logic [11:0]  ins_queue = 'x;

  wire          dec_valid;
  wire          dec_miss;
  wire  [11:0]  dec_queue;
  wire  [15:0]  dec_tag;

  logic         drn_valid = 1'b0;
  logic [11:0]  drn_queue = 'x;
  logic [15:0]  drn_index = 'x;

  wire          exp_valid;
  logic         exp_ready = 1'b0;
  wire  [63:0]  exp_data;

  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [11:0]  s_axil_awaddr = 'x;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata = 'x;
  logic [3:0]   s_axil_wstrb = 'x;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  logic [11:0]  s_axil_araddr = 'x;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;

  batzen_fst dut (.*);

  // Clocks
  // aclk rises with every other rising edge of clk, in the same time step
  initial begin
    forever begin
      #0.5 clk = 1'b0;
      #0.5 clk = 1'b1;
      aclk = ~aclk;
    end
  end

  // Resets
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    repeat (@RESET@) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
  end

  // Lookups, inserts, drain reports and expiry readiness
  always @(posedge clk) begin
    if (rst_n) begin
      if (!lkp_valid || lkp_ready) begin
        lkp_valid <= 1'b0;
        lkp_key   <= 'x;
        lkp_tag   <= 'x;
        if (($urandom % 2) == 0) begin
          lkp_valid <= 1'b1;
          lkp_key   <= {$urandom, $urandom, $urandom, $urandom};
          lkp_tag   <= $urandom;
        end
      end
      if (!ins_valid || ins_ready) begin
        ins_valid <= 1'b0;
        ins_op    <= 'x;
        ins_key   <= 'x;
        ins_queue <= 'x;
        if (($urandom % 4) == 0) begin
          ins_valid <= 1'b1;
          ins_op    <= $urandom;
          ins_key   <= {$urandom, $urandom, $urandom, $urandom};
          ins_queue <= $urandom;
        end
      end
      drn_valid <= 1'b0;
      drn_queue <= 'x;
      drn_index <= 'x;
      if (($urandom % 8) == 0) begin
        drn_valid <= 1'b1;
        drn_queue <= $urandom;
        drn_index <= $urandom;
      end
      exp_ready <= ($urandom % 2) == 0;
    end
  end

  // Register accesses
  localparam int ACCESS_COUNT = @COUNT@;
  logic [48:0] accesses [ACCESS_COUNT] = '{@LIST@};
  int access = 0;
  int state = 0;
  always @(posedge aclk) begin
    if (aresetn && access < ACCESS_COUNT) begin
      case (state)
        0: begin
          if (accesses[access][48]) begin
            s_axil_awvalid <= 1'b1;
            s_axil_awaddr  <= accesses[access][43:32];
            s_axil_wvalid  <= 1'b1;
            s_axil_wdata   <= accesses[access][31:0];
            s_axil_wstrb   <= accesses[access][47:44];
            state <= 1;
          end else begin
            s_axil_arvalid <= 1'b1;
            s_axil_araddr  <= accesses[access][43:32];
            state <= 3;
          end
        end
        1: begin
          if (s_axil_awvalid && s_axil_awready) begin
            s_axil_awvalid <= 1'b0;
            s_axil_awaddr  <= 'x;
          end
          if (s_axil_wvalid && s_axil_wready) begin
            s_axil_wvalid <= 1'b0;
            s_axil_wdata  <= 'x;
            s_axil_wstrb  <= 'x;
          end
          if ((!s_axil_awvalid || s_axil_awready) && (!s_axil_wvalid || s_axil_wready)) begin
            state <= 2;
          end
        end
        2: begin
          if (s_axil_bvalid) begin
            access <= access + 1;
            state <= 0;
          end
        end
        3: begin
          if (s_axil_arready) begin
            s_axil_arvalid <= 1'b0;
            s_axil_araddr  <= 'x;
            state <= 4;
          end
        end
        4: begin
          if (s_axil_rvalid) begin
            access <= access + 1;
            state <= 0;
          end
        end
      endcase
    end
  end

  // Traffic seen, for the record
  int lookups = 0;
  int inserts = 0;
  int decisions = 0;
  always @(posedge clk) begin
    lookups   <= lookups + (lkp_valid === 1'b1 && lkp_ready === 1'b1);
    inserts   <= inserts + (ins_valid === 1'b1 && ins_ready === 1'b1);
    decisions <= decisions + (dec_valid === 1'b1);
  end

  // Checks from the end of the shortest reset on
  always @(negedge clk) begin
    if (cycle >= @RESET@) begin
@CHECKS@
    end
    if (cycle == @RESET@ + @RUN@) begin
      $display("DONE %0d %0d %0d %0d %0d", cycle, access, lookups, inserts, decisions);
      $finish;
    end
  end
endmodule
"""


def fail(message):
    print(f"FAIL     check-four-state: {message}")
    sys.exit(2)


# Packages go first, batzen_pkg ahead of the levels' own
def rtl_sources():
    files = []
    for level in ("common", "bank", "frontend", "top"):
        files += sorted((ROOT / "rtl" / level).glob("*.sv"))
    packages = [path for path in files if path.name.endswith("_pkg.sv")]
    packages.sort(key=lambda path: path.name != "batzen_pkg.sv")
    units = [path for path in files if path not in packages]
    return packages + units + sorted((ROOT / "models").glob("fakeram_*.v"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", action="append", help="design sources in place of the RTL")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    sources = [Path(path) for path in args.source] if args.source else rtl_sources()
    for path in sources:
        if not path.is_file():
            fail(f"source {path} not found")

    # Testbench
    checks = "\n".join(f'      if ($isunknown({name})) $display("X %0d {name} %b", cycle, {name});'
                       for name in CONTROLS)
    entries = ", ".join(f"49'h{(write << 48) | (strobes << 44) | (address << 32) | data:013x}"
                        for write, address, data, strobes in ACCESSES)
    text = TESTBENCH
    for key, value in (("CHECKS", checks), ("COUNT", len(ACCESSES)), ("LIST", entries),
                       ("RESET", RESET_CYCLES), ("RUN", RUN_CYCLES)):
        text = text.replace(f"@{key}@", str(value))
    (work / "four_state_tb.sv").write_text(text)
    models = asap7_models.build(ROOT / "build" / "checks" / "cells")

    # Build and run
    compile_log = work / "compile.log"
    build = subprocess.run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(work / "four_state.vvp"),
                            str(work / "four_state_tb.sv"), str(models[1]), *map(str, sources)],
                           capture_output=True, text=True)
    compile_log.write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        first = (build.stderr.strip().splitlines() or ["no message"])[0]
        fail(f"Icarus cannot build the design ({first}), see {compile_log}")
    run = subprocess.run(["vvp", "-n", str(work / "four_state.vvp")], capture_output=True, text=True, timeout=1200)
    (work / "sim.log").write_text(run.stdout + run.stderr)
    done = re.search(r"^DONE (\d+) (\d+) (\d+) (\d+) (\d+)$", run.stdout, re.M)
    if run.returncode != 0 or not done:
        fail(f"simulation did not finish, see {work / 'sim.log'}")

    # One line per control output
    unknown = {}
    for cycle, name, value in re.findall(r"^X (\d+) (\S+) (\S+)$", run.stdout, re.M):
        unknown.setdefault(name, []).append((int(cycle), value))
    failures = 0
    for name in CONTROLS:
        if name not in unknown:
            print(f"{'PASS':8} {name:24} known in every cycle from {RESET_CYCLES}")
            continue
        failures += 1
        first, value = unknown[name][0]
        print(f"{'FAIL':8} {name:24} unknown in {len(unknown[name])} cycles, first {first} ({value})")
    accesses = int(done.group(2))
    verdict = "PASS" if accesses == len(ACCESSES) else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict:8} {'register_accesses':24} {accesses} of {len(ACCESSES)} completed")
    print(f"{'INFO':8} {'traffic':24} {done.group(3)} lookups and {done.group(4)} inserts accepted, "
          f"{done.group(5)} decisions")
    print(f"check-four-state: {'PASS' if failures == 0 else 'FAIL'} ({len(sources)} sources, "
          f"{int(done.group(1))} cycles)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, subprocess.SubprocessError) as error:
        fail(str(error))
