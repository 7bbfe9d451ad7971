#!/usr/bin/env python3
"""Writes a copy of the memory test's synthesis statistic with its controller ten times its size."""

import json
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
stat = json.loads(text[text.index("{"):])
controllers = [name for name in stat["modules"] if name.lstrip("\\").startswith("ceq_mbist$")]
if len(controllers) != 1:
    sys.exit(f"expected one controller module, found {len(controllers)}")
module = stat["modules"][controllers[0]]
module["area"] *= 10
for cell_type in module["num_cells_by_type"]:
    module["num_cells_by_type"][cell_type] *= 10
target = Path(sys.argv[2])
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(json.dumps(stat))
