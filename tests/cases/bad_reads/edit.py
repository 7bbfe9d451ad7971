#!/usr/bin/env python3
"""Writes a copy of the delay buffer whose macro 0 is enabled in every cycle."""

import sys
from pathlib import Path

source = Path("rtl/ceq_delay_buffer.sv").read_text()
target = Path(sys.argv[1])
enable_line = "      .enable        (store_hit || read_hit),\n"
if source.count(enable_line) != 1:
    sys.exit("the macro enable was not found")
source = source.replace(enable_line, "      .enable        (store_hit || read_hit || m == 0),\n")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(source)
