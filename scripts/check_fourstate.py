#!/usr/bin/env python3
"""Four-state simulation of the RTL in Icarus: no control output unknown after reset."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
]
SRAM_CORE = KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
RUN_SECONDS = 600

RESULT_LINE = re.compile(r"^(PASS|FAIL) ")
CLOSING_LINE = re.compile(r"^(\d+) passed, (\d+) failed$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--case", default="tests/cases/short", help="case folder whose stimulus is played")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=OTHER",
                        help="simulate OTHER in place of the design file FILE")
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
    models = [str(path) for path in CELL_MODELS + [SRAM_CORE]]
    models += [str(KIT / "sg13g2_sram" / "verilog" / f"{macro}.v") for macro in design["macros"]]
    missing = [path for path in files + models if not Path(path).is_file()]
    if missing:
        item(False, f"sources: missing {missing}")
        return close()

    # The SRAM models take their plain functional form with FUNCTIONAL. The
    # collars' assertions are for Verilator, and iverilog cannot compile them.
    binary = work / "fourstate.vvp"
    command = ["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-s", "fourstate_tb", "-o", str(binary),
               "tb/fourstate_tb.sv"] + files + models
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        item(False, f"compile: iverilog failed, see {work / 'compile.log'}")
        return close()

    try:
        result = subprocess.run(["vvp", "-n", str(binary), f"+case={args.case}"], capture_output=True,
                                text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = f"timed out after {RUN_SECONDS} s\n"
    (work / "simulation.log").write_text(output)

    closing = None
    for line in output.splitlines():
        if RESULT_LINE.match(line):
            item(line.startswith("PASS"), line[5:])
        elif CLOSING_LINE.match(line):
            closing = line
    if closing is None:
        item(False, f"simulation: no closing line, see {work / 'simulation.log'}")
    return close()


if __name__ == "__main__":
    sys.exit(main())
