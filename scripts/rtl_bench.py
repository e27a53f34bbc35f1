"""Verilator build and runs of the plaice_tb testbench on an RTL tree of its own choosing, with bind modules."""

import glob
import hashlib
import io
import json
import os
import re
import shutil
import subprocess
import tarfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = json.loads((ROOT / "design.json").read_text())
PERIOD_PLUSARG = "+period_ns=8.695"
SEED_PLUSARG = "+verilator+seed+1"

PLATFORM_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "verilog"
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
CELL_MODELS = ROOT / "tests" / "models"

# Release 1.2's sign-off flags, except for the X handling. Under --x-assign unique, Verilator 5.046 draws
# every implicit X (an array read out of range, for example) from the seed, the scope and the number that
# the X gets within its module, so two RTL trees that differ in one module can draw different values with
# the same seed. Zeros in both builds keep the two comparable.
VERILATOR_FLAGS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc",
                   "--main", "--exe", "--prefix", "Vbench", "--top-module", DESIGN["bench"]["top"], "-o", "bench",
                   "--x-initial", "0", "--x-assign", "0", "--output-groups", "4", "--output-split-cfuncs", "1000"]


class BenchError(Exception):
    pass


def need_tool(name):
    if shutil.which(name) is None:
        raise BenchError(f"missing tool {name}")


def release_rtl(tag, target):
    """The rtl/ folder of a git tag, written under target."""
    if subprocess.run(["git", "-C", str(ROOT), "rev-parse", "-q", "--verify", f"refs/tags/{tag}"],
                      capture_output=True).returncode != 0:
        raise BenchError(f"git tag {tag} is missing")
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", tag, "rtl"], capture_output=True)
    if archive.returncode != 0:
        raise BenchError(f"git archive {tag} rtl failed: {archive.stderr.decode().strip()}")
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(target)
    return target / "rtl"


def snapshot_rtl(source, target):
    """A copy of an RTL folder, so that edits made to it during the runs do not reach the build."""
    source = Path(source)
    if not source.is_dir():
        raise BenchError(f"missing RTL folder {source}")
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    return target


def rtl_files(rtl):
    files = []
    for pattern in DESIGN["files"]:
        if not pattern.startswith("rtl/"):
            raise BenchError(f"design.json names {pattern} outside rtl/")
        matches = sorted(glob.glob(str(rtl / pattern[len("rtl/"):])))
        if not matches:
            raise BenchError(f"{pattern} matches nothing in {rtl}")
        files += [Path(match) for match in matches]
    return files


def kit_models(files):
    """Verilog models of the kit macros and cells that the RTL instantiates."""
    text = "".join(path.read_text() for path in files)
    text = re.sub(r"//.*", "", text)
    models = []
    masters = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", text, re.S)))
    if not masters:
        raise BenchError("no SRAM macro found in the RTL")
    for master in masters:
        # The platform's copy first, as release 1.2's sign-off took it
        for folder in (PLATFORM_MODELS, SRAM_MODELS):
            if (folder / f"{master}.v").is_file():
                models.append(folder / f"{master}.v")
                break
        else:
            raise BenchError(f"no Verilog model of {master} in {PLATFORM_MODELS} or {SRAM_MODELS}")
    if any("_1P_" in master for master in masters):
        models.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in master for master in masters):
        models.append(SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

    # The kit's cell models are written with UDPs, which Verilator cannot read
    for cell in sorted(set(re.findall(r"\b(sg13g2_\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", text, re.S))):
        if not (CELL_MODELS / f"{cell}.v").is_file():
            raise BenchError(f"no Verilator model of {cell} under {CELL_MODELS}")
        models.append(CELL_MODELS / f"{cell}.v")
    for model in models:
        if not model.is_file():
            raise BenchError(f"missing model {model}")
    return models


def bench_files():
    files = []
    for pattern in DESIGN["bench"]["files"]:
        matches = sorted(glob.glob(str(ROOT / pattern)))
        if not matches:
            raise BenchError(f"{pattern} matches nothing")
        files += [Path(match) for match in matches]
    return files


def build(rtl, binds, out, jobs=2):
    """Verilates and compiles the bench on the RTL under rtl, returns the simulator's path."""
    need_tool("verilator")
    need_tool("make")
    rtl = Path(rtl).resolve()
    files = rtl_files(rtl)
    sources = kit_models(files) + files + bench_files() + [Path(bind).resolve() for bind in binds]
    obj = out / "obj"
    includes = [f"-I{ROOT / 'tb'}"] + [f"-I{rtl / part}" for part in ("common", "engine", "top")] + [f"-I{ROOT}"]
    command = ["verilator"] + VERILATOR_FLAGS + ["--Mdir", str(obj)] + includes + [str(path) for path in sources]

    # The C++ build of the testbench takes about ten minutes, so a build whose command, tool version and
    # sources are unchanged is used again
    digest = hashlib.sha256(" ".join(command).encode())
    digest.update(subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.encode())
    for path in sources:
        digest.update(path.read_bytes())
    stamp = out / "build.sha256"
    if (obj / "bench").is_file() and stamp.is_file() and stamp.read_text().strip() == digest.hexdigest():
        return obj / "bench"
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    (out / "build.cmd").write_text(" ".join(command) + "\n")
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise BenchError(f"verilator failed on {rtl}, see {out / 'build.log'}")
    command = ["make", "-s", "-C", str(obj), "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1",
               "OBJCACHE="]
    with open(out / "compile.log", "w") as log:
        if subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise BenchError(f"the C++ build failed on {rtl}, see {out / 'compile.log'}")
    binary = obj / "bench"
    if not binary.is_file():
        raise BenchError(f"no simulator {binary}")
    stamp.write_text(digest.hexdigest() + "\n")
    return binary


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run(binary, plusargs, extra, log, timeout):
    """One run of the bench from the repository root, with the period plusarg last as sign-off gives it.
    Returns the return code and the verdict, which is BENCH PASS only if no BENCH FAIL line came before it."""
    command = ["prlimit", "--core=0", "--stack=1000000000", str(binary), SEED_PLUSARG] + list(extra) \
        + plusargs.split() + [PERIOD_PLUSARG]
    with open(log, "w") as handle:
        handle.write("# " + " ".join(command) + "\n")
        handle.flush()
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    verdicts = [line.strip() for line in Path(log).read_text(errors="replace").splitlines()
                if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    if not verdicts:
        return code, "no verdict"
    if verdicts[-1] == "BENCH PASS" and len(verdicts) > 1:
        return code, "BENCH FAIL before BENCH PASS"
    return code, verdicts[-1]
