#!/usr/bin/env python3
"""Writes a views folder with one spoiled file, beside links to the good views."""

import re
import sys
from pathlib import Path

fault, good, bad = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
bad.mkdir(parents=True, exist_ok=True)
spoiled = "ceq.lef" if fault in ("antenna", "clock", "obstruction") else "ceq_func.sdc"
for name in ["ceq.v", "ceq_slow.spef", "ceq_fast.spef", "ceq_func.sdc", "ceq_shift.sdc", "ceq.lef"]:
    link = bad / name
    if link.is_symlink() or link.exists():
        link.unlink()
    if name != spoiled:
        link.symlink_to((good / name).resolve())

text = (good / spoiled).read_text()
if spoiled == "ceq_func.sdc":
    lines = text.splitlines(keepends=True)
    first_delay = next(index for index, line in enumerate(lines) if line.startswith("set_input_delay"))
    if fault == "source":
        lines.insert(first_delay, "source /opt/signoff/sdc.tcl\n")
    elif fault == "port":
        lines.insert(first_delay, "set_load 0.0100 [get_ports {out_spare}]\n")
    elif fault == "unconstrained":
        kept = [line for line in lines if not (line.startswith("set_output_delay") and "{out_data[0]}" in line)]
        if len(kept) != len(lines) - 2:
            sys.exit("the two output delays of out_data[0] were not found")
        lines = kept
    else:
        sys.exit(f"unknown fault {fault}")
    text = "".join(lines)
elif fault == "antenna":
    text, count = re.subn(r"(\n  PIN in_valid\n(?:    .*\n)*?)      ANTENNAGATEAREA \S+ ;\n", r"\1", text)
    if count != 1:
        sys.exit("the gate area of in_valid was not found")
elif fault == "clock":
    text, count = re.subn(r"(\n  PIN clk_core\n(?:    .*\n)*?    USE )CLOCK ;", r"\1SIGNAL ;", text)
    if count != 1:
        sys.exit("the clock use of clk_core was not found")
elif fault == "obstruction":
    text, count = re.subn(r"(\n  OBS\n(?:    .*\n)*?    LAYER Metal2 ;\n\s+RECT\s+\S+ )\S+", r"\g<1>10.71", text)
    if count != 1:
        sys.exit("the Metal2 obstruction was not found")
(bad / spoiled).write_text(text)
