#!/usr/bin/env python3
"""The bench's ID and AXI-reset runs on a TAPS build's RTL, with cases written for its tap count."""

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODELS = Path("tb/models")
CASES = Path("model/make_cases.py")
BUILD_SECONDS = 900
RUN_SECONDS = 300

# The bench numbers history bank b as macro b, and has four of them
HISTORY_MACROS = 4

ID_CODE = 0xCE01
ID_READ = re.compile(r"^4000[0-9A-F]{4}([0-9A-F]{8})([0-9A-F]{8})$")
WITHDRAWN = re.compile(r"^writes withdrawn by the AXI reset before their handshake: (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--files", nargs="+", required=True, help="the build's RTL, as its synthesis reads it")
    parser.add_argument("--bench", required=True, help="the patched bench")
    parser.add_argument("--taps", type=int, required=True)
    parser.add_argument("--id-version", type=int, required=True)
    parser.add_argument("--root", required=True, help="folder that the runs start in, which gets tests/cases")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    root = Path(args.root).resolve()
    passed = 0
    failed = 0

    def item(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    def close():
        print(f"{passed} passed, {failed} failed")
        return 0 if failed == 0 else 1

    design = json.loads(Path(args.design).read_text())
    models = ["tb/kit_cells.sv"] + [str(MODELS / f"{macro}.v") for macro in design["macros"]]
    sources = models + args.files + [args.bench]
    missing = [path for path in sources if not Path(path).is_file()]
    if missing:
        item(False, f"sources: missing {missing}")
        return close()

    # Runs that read ID after a reset
    entries = design["bench"]["plusargs"]
    axi_runs = [entry for entry in entries if "+test=reset_axi" in entry.split()]
    register_runs = [entry for entry in entries if "+case=registers" in entry.split()]
    if not axi_runs or not register_runs:
        item(False, f"runs: {args.design} lacks a reset_axi or a registers run")
        return close()
    runs = [missing_banks_dropped(entry, args.taps) for entry in axi_runs + register_runs]

    # Cases for the build's tap count
    cases = root / "tests" / "cases"
    result = subprocess.run([sys.executable, str(CASES), str(cases), "--taps", str(args.taps)],
                            capture_output=True, text=True)
    (work / "cases.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        item(False, f"cases: {CASES} failed, see {work / 'cases.log'}")
        return close()

    # The registers case's ID reads hold [31:16] and the TAPS field
    wanted = (ID_CODE << 16) | (args.id_version << 8) | args.taps
    stimulus = cases / "registers" / "stimulus.hex"
    reads = [ID_READ.match(line) for line in stimulus.read_text().splitlines()] if stimulus.is_file() else []
    reads = [(int(match[1], 16), int(match[2], 16)) for match in reads if match]
    if not reads or any(mask & 0xFFFF00FF != 0xFFFF00FF or (value ^ wanted) & 0xFFFF00FF for value, mask in reads):
        item(False, f"cases: the registers case's ID reads {[f'{value:08x}/{mask:08x}' for value, mask in reads]} do not hold {wanted:08x} under ffff00ff")
        return close()

    # The sign-off bench's Verilator options. The C++ is built at -O0, since
    # the generated code takes about 9 minutes at -O1 and under 2 at -O0.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["bench"]["top"], "--Mdir", str(work / "obj"), "-o", "bench",
               "-j", "4", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0"] + [str(Path(path).resolve()) for path in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_SECONDS)
        output = result.stdout + result.stderr
        built = result.returncode == 0
    except subprocess.TimeoutExpired:
        output = f"timed out after {BUILD_SECONDS} s\n"
        built = False
    (work / "build.log").write_text(" ".join(command) + "\n" + output)
    if not built:
        item(False, f"build: verilator failed, see {work / 'build.log'}")
        return close()

    period = design["clocks"][0]["period_ns"]

    def run(plusargs):
        name = ",".join(argument.lstrip("+") for argument in plusargs.split())
        run_command = [str(work / "obj" / "bench"), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
        try:
            result = subprocess.run(run_command, capture_output=True, text=True, timeout=RUN_SECONDS, cwd=root)
            output = result.stdout + result.stderr
            if result.returncode != 0:
                output += f"exit status {result.returncode}\n"
        except subprocess.TimeoutExpired:
            output = f"timed out after {RUN_SECONDS} s\n"
        (work / f"{name}.log").write_text(" ".join(run_command) + "\n" + output)
        return name, plusargs, output

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, runs))

    for name, plusargs, output in results:
        lines = [line for line in output.splitlines() if line and not line.startswith("- ")]
        failures = [line for line in lines if line.startswith("BENCH FAIL")]
        header = next((line for line in lines if line.startswith("run: ")), "")
        withdrawn = [int(match[1]) for match in map(WITHDRAWN.match, lines) if match]
        if failures or not lines or lines[-1] != "BENCH PASS":
            item(False, f"{name}: {len(failures)} BENCH FAIL lines" if failures else f"{name}: no closing BENCH PASS: {lines[-1] if lines else 'no output'}")
            for line in failures:
                print(f"  {line}")
        elif not header.endswith(f", ID version {args.id_version}"):
            item(False, f"{name}: the bench expects another ID version: {header or 'no run line'}")
        elif "+test=reset_axi" in plusargs.split() and not (withdrawn and withdrawn[-1] > 0):
            item(False, f"{name}: no write withdrawn by the AXI reset was checked")
        elif "+test=reset_axi" in plusargs.split():
            item(True, f"{name}: ID reads {wanted >> 8:06x}xx after each AXI reset, {withdrawn[-1]} withdrawn writes not performed")
        else:
            item(True, f"{name}: ID reads {wanted >> 16:04x}xx{wanted & 0xFF:02x} after reset")
    return close()


def missing_banks_dropped(plusargs, taps):
    """Drops the faults of history banks that a build with fewer taps lacks."""
    kept = []
    for argument in plusargs.split():
        if argument.startswith("+fault="):
            entries = [entry for entry in argument[len("+fault="):].split(",")
                       if not taps <= int(entry.split(":")[0]) < HISTORY_MACROS]
            if not entries:
                continue
            argument = "+fault=" + ",".join(entries)
        kept.append(argument)
    return " ".join(kept)


if __name__ == "__main__":
    sys.exit(main())
