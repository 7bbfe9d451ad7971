#!/usr/bin/env python3
"""Writes a copy of the AXI slave whose write response valid has no reset."""

import sys
from pathlib import Path

source = Path(sys.argv[2] if len(sys.argv) > 2 else "rtl/ceq_axi_slave.sv").read_text().splitlines(keepends=True)
target = Path(sys.argv[1])
reset_line = "      s_axi_bvalid <= 1'b0;\n"
if reset_line not in source:
    sys.exit("the reset of s_axi_bvalid was not found")
source.remove(reset_line)
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("".join(source))
