#!/usr/bin/env python3
"""Writes a views folder whose func SDC has one fault, beside links to the good netlist and SPEF."""

import sys
from pathlib import Path

fault, good, bad = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
bad.mkdir(parents=True, exist_ok=True)
for name in ["ceq.v", "ceq_slow.spef", "ceq_fast.spef", "ceq_shift.sdc"]:
    link = bad / name
    if link.is_symlink() or link.exists():
        link.unlink()
    link.symlink_to((good / name).resolve())

lines = (good / "ceq_func.sdc").read_text().splitlines(keepends=True)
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
(bad / "ceq_func.sdc").write_text("".join(lines))
