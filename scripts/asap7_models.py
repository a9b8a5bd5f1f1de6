# ============================================================================
# asap7_models.py: simulation models of the kit's standard cells
# ============================================================================

import glob
import os
import re
import subprocess
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
FLAVOURS = ("L", "R", "SL")

# Cells that read_liberty leaves out (the clock gate is a statetable) or
# models in a way that Verilator warns on
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

LOW_LATCH = """module {name} (CLK, D, Q);
  input  CLK;
  input  D;
  output Q;
  reg Q;
  always @(CLK or D)
    if (!CLK)
      Q <= D;
endmodule
"""

EMPTY = "module {name} ();\nendmodule\n"


def liberty_files():
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = glob.glob(str(PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise RuntimeError(f"Liberty for {group} {flavour} TT: {len(found)} files")
            files.append(found[0])
    return files


def physical_cells():
    names = set()
    for lef in glob.glob(str(PLATFORM / "lef" / "asap7sc7p5t_28_*_1x_*.lef")):
        for name in re.findall(r"^MACRO\s+(\S+)", Path(lef).read_text(), re.M):
            if re.match(r"(TAPCELL|FILLER|DECAP)", name):
                names.add(name)
    return sorted(names)


def build(folder):
    """Writes the cell models into folder once and returns their files."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    liberty_models = folder / "asap7_liberty.v"
    own_models = folder / "asap7_own.v"
    if not liberty_models.exists():
        reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files())
        drops = " ".join(f"delete DLLx1_ASAP7_75t_{flavour};" for flavour in FLAVOURS)
        script = f"{reads} {drops} write_verilog -noattr {liberty_models}.part"
        env = dict(os.environ, TMPDIR="/tmp")
        result = subprocess.run(["yosys", "-q", "-p", script], env=env, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"yosys read_liberty failed: {result.stderr.strip()[-400:]}")
        os.replace(f"{liberty_models}.part", liberty_models)

    text = []
    for flavour in FLAVOURS:
        for drive in ("x1", "x2", "x3", "x4", "x5", "x2p67DC", "x4DC", "x5p33DC", "x6p67DC", "x8DC"):
            text.append(CLOCK_GATE.format(name=f"ICG{drive}_ASAP7_75t_{flavour}"))
        text.append(LOW_LATCH.format(name=f"DLLx1_ASAP7_75t_{flavour}"))
    for name in physical_cells():
        text.append(EMPTY.format(name=name))
    own_models.write_text("".join(text))
    return [liberty_models, own_models]
