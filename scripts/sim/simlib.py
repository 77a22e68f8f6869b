# ===========================================================================
# simlib.py : results, tool runs and builds of the simulation checks
# ===========================================================================

import os
import pathlib
import re
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
SIM_DIR = ROOT / "scripts" / "sim"
MACRO_MODELS = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_2048x39"]
VERILATOR_WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTITOP"]


class Report:
    """PASS, FAIL and NOTE lines, printed as they come and kept in a file."""

    def __init__(self, name, path):
        self.name = name
        self.path = pathlib.Path(path)
        self.lines = []
        self.failures = 0
        self.started = time.time()

    def line(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def check(self, passed, text):
        self.line(f"{'PASS' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1
        return passed

    def fail(self, text):
        return self.check(False, text)

    def note(self, text):
        self.line(f"NOTE  {text}")

    def table(self, title, header, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        self.line("")
        self.line(title)
        self.line("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
        self.line("  ".join("-" * width for width in widths))
        for row in rows:
            self.line("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        self.line("")

    def finish(self):
        verdict = "PASS" if self.failures == 0 else "FAIL"
        self.line(f"{self.name}: {verdict}, {self.failures} failed, {time.time() - self.started:.0f} s")
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.write_text("\n".join(self.lines) + "\n")
        sys.exit(0 if self.failures == 0 else 1)

    def stop(self, text):
        self.fail(text)
        self.finish()


def require(report, paths):
    missing = [str(path) for path in paths if not pathlib.Path(path).is_file()]
    if missing:
        report.stop(f"inputs missing: {', '.join(missing)}")


def run(report, what, command, log, timeout, cwd=None):
    """Runs a tool, keeps its output in log, and fails on a crash or time-out."""
    log = pathlib.Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    started = time.time()
    with open(log, "w") as output:
        output.write(" ".join(str(part) for part in command) + "\n")
        output.flush()
        try:
            process = subprocess.Popen([str(part) for part in command], stdout=output, stderr=subprocess.STDOUT,
                                       cwd=cwd, start_new_session=True)
        except OSError as error:
            report.stop(f"{what} could not start: {error}")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The tool's children (compilers, make) go with it
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            report.stop(f"{what} timed out after {timeout} s (log {log})")
    if returncode != 0:
        report.stop(f"{what} exited with {returncode} (log {log})")
    report.note(f"{what}: {time.time() - started:.0f} s")
    return log.read_text(errors="replace")


def kit_paths():
    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    platform = flow_home / "platforms" / "asap7"
    stdcell = platform / "verilog" / "stdcell"
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    return stdcell, lefs


def macro_models():
    return [ROOT / "tb" / "macros" / f"{name}.sv" for name in MACRO_MODELS]


def cell_models(report, netlists, out, timeout=120):
    stdcell, lefs = kit_paths()
    require(report, lefs + [stdcell / "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"])
    command = [sys.executable, SIM_DIR / "cell_models.py", "--kit", stdcell, "--out", out]
    for lef in lefs:
        command += ["--lef", lef]
    for name in MACRO_MODELS:
        command += ["--extern", name]
    run(report, "cell models", command + list(netlists), pathlib.Path(out).with_suffix(".log"), timeout)


def verilator_build(report, top, sources, work, threads, timeout, parameters=None):
    work = pathlib.Path(work)
    objects = work / "obj"
    settings = [f"-G{name}={value}" for name, value in (parameters or {}).items()]
    command = ["verilator", "--binary", "--timing", "--top-module", top, "-j", threads,
               "--x-assign", "unique", "--x-initial", "unique", "--Mdir", objects, *settings,
               *VERILATOR_WARNINGS, *[pathlib.Path(source).resolve() for source in sources]]
    run(report, f"Verilator build of {top}", command, work / "build.log", timeout)
    binary = objects / f"V{top}"
    if not binary.is_file():
        report.stop(f"Verilator left no {binary}")
    return binary


def chain_count():
    """Scan chains of pht_top, as the package sizes them."""
    return (package_value("SHARD_COUNT") * package_value("SHARD_SCAN_CHAINS")
            + package_value("HUB_SCAN_CHAINS"))


def package_value(name):
    text = (ROOT / "rtl" / "pht_pkg.sv").read_text()
    match = re.search(rf"\b{name}\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit(f"{name} is not in rtl/pht_pkg.sv")
    return int(match.group(1))
