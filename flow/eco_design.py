"""Design description of an ECO build, written from design.json."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--build", required=True, help="folder that holds the patched copies, as rtl/NAME.sv or tb/NAME.sv")
parser.add_argument("--patched", nargs="*", default=[], help="RTL and bench files that the change patches")
parser.add_argument("--plusargs", default="", help="added to every bench run")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)

bench = design["bench"]
for name in arguments.patched:
    if name not in design["files"] + bench["files"]:
        raise SystemExit(f"{name} is not a file of {arguments.design}")


def patched(names):
    return [f"{arguments.build}/{name}" if name in arguments.patched else name for name in names]


design["files"] = patched(design["files"])
bench["files"] = patched(bench["files"])

if arguments.plusargs:
    bench["plusargs"] = [f"{run} {arguments.plusargs}".strip() for run in bench["plusargs"]]

with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
