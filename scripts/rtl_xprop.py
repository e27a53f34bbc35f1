#!/usr/bin/env python3
"""Four-state reset check of the plaice_top RTL in Icarus, with the kit's SRAM and cell models."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
BENCH = ROOT / "tests" / "xprop" / "xprop_tb.sv"

SRAM_LIBERTY = KIT / "sg13g2_sram" / "lib"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"


def fail(message):
    print(f"xprop: FAIL: {message}")
    sys.exit(1)


def rtl_files():
    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(str(ROOT / pattern)))
        if not matches:
            fail(f"design.json names {pattern}, which matches nothing")
        files += [Path(match) for match in matches]
    return files


def elaborate(files, out):
    """Icarus 13 parses neither package imports in a module header nor unpacked array parameters, so the RTL
    is elaborated by read_slang, as for synthesis, and simulated as Yosys writes it: registers, muxes and
    operators, with the kit cells and SRAMs left as instances."""
    masters = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\s+u_macro", "".join(path.read_text() for path in files))))
    if not masters:
        fail("no SRAM macro found in the RTL")
    target = out / "plaice_top_rtl.v"
    script = [f"read_liberty -lib {CELL_LIBERTY}"]
    script += [f"read_liberty -lib {SRAM_LIBERTY}/{master}_typ_1p20V_25C.lib" for master in masters]
    script += [f"read_slang --top plaice_top --keep-hierarchy {' '.join(str(path) for path in files)}",
               "hierarchy -check -top plaice_top", "proc", "bwmuxmap", "opt_clean", f"write_verilog -noattr {target}"]
    with open(out / "elaborate.log", "w") as log:
        if subprocess.run(["yosys", "-p", "; ".join(script)], stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"yosys could not elaborate the RTL, see {out / 'elaborate.log'}")
    return target, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--skip-core-reset", action="store_true", help="bad stimulus: core_rst_n never pulses low")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")

    elaborated, masters = elaborate(rtl_files(), args.out)
    sources = [elaborated]
    models = [SRAM_MODELS / f"{master}.v" for master in masters]
    models += [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               CELL_MODELS / "sg13g2_stdcell.v", CELL_MODELS / "sg13g2_udp.v"]
    for model in models + [BENCH]:
        if not model.is_file():
            fail(f"missing file {model}")

    binary = args.out / "xprop.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xprop_tb", "-o", str(binary),
               str(BENCH)] + [str(path) for path in sources + models]
    with open(args.out / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"iverilog failed, see {args.out / 'build.log'}")
    plusargs = ["+skip_core_reset"] if args.skip_core_reset else []
    with open(args.out / "run.log", "w") as log:
        subprocess.run(["vvp", "-n", str(binary)] + plusargs, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    lines = (args.out / "run.log").read_text().splitlines()
    failures = [line for line in lines if "FAIL" in line]
    passed = [line for line in lines if line.startswith("XPROP PASS")]
    for line in (failures[:10] if failures else passed):
        print(f"xprop: {line}")
    if failures or not passed:
        print("xprop: FAIL")
        return 1
    print("xprop: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
