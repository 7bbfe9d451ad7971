#!/usr/bin/env python3
"""Every bench run again, with each delay-buffer word read at most once per pass."""

import argparse
import json
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# The bench's SRAM models, which the sign-off command's bench uses too: the
# memory-test phases of the runs inject their faults through them.
MODELS = Path("tb/models")
BUILD_SECONDS = 900
RUN_SECONDS = 300


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=OTHER",
                        help="simulate OTHER in place of the design file FILE")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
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
    files = list(design["files"])
    for replacement in args.replace:
        original, other = replacement.split("=", 1)
        if original not in files:
            item(False, f"sources: {original} is not a design file")
            return close()
        files[files.index(original)] = other
    bench = design["bench"]
    models = ["tb/kit_cells.sv"]
    models += [str(MODELS / f"{macro}.v") for macro in design["macros"]]
    sources = models + files + bench["files"] + ["tb/ceq_reads_tb.sv"]
    missing = [path for path in sources if not Path(path).is_file()]
    if missing:
        item(False, f"sources: missing {missing}")
        return close()

    # Same build as the bench's, with the counting top above it
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "--top-module", "ceq_reads_tb", "--Mdir", str(work / "obj"),
               "-o", "reads", "-j", str(args.jobs)] + sources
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
        run_command = [str(work / "obj" / "reads")] + plusargs.split() + [f"+period_ns={period}"]
        try:
            result = subprocess.run(run_command, capture_output=True, text=True, timeout=RUN_SECONDS)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output = f"timed out after {RUN_SECONDS} s\n"
        (work / f"{name}.log").write_text(output)
        return name, output

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, bench["plusargs"]))

    for name, output in results:
        lines = output.splitlines()
        reads = [line for line in lines if line.startswith("READS ")]
        counts = [line for line in lines if line.startswith("delay buffer reads:")]
        bench_failures = [line for line in lines if line.startswith("BENCH FAIL")]
        if "BENCH PASS" not in lines or bench_failures:
            item(False, f"{name}: bench did not pass, see {work / (name + '.log')}")
        elif not reads or reads[-1] != "READS PASS":
            first = next((line for line in reads if line != "READS PASS"), "no closing READS line")
            item(False, f"{name}: {first[len('READS FAIL: '):] if first.startswith('READS FAIL: ') else first}")
        else:
            item(True, f"{name}: {counts[-1][len('delay buffer reads: '):] if counts else ''}")
    return close()


if __name__ == "__main__":
    sys.exit(main())
