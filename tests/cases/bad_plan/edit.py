"""Copy of the design plan whose register-class table lists the estimate
builder's difference_i as a control register, so that it differs from the
flow's table."""
import sys

source, target = "doc/plan.rst", sys.argv[1]
lines = open(source).read().split("\n")
start = lines.index("Register classes")
row = lines.index("   * - ``u_estimate_builder``", start)
datapath, control = row + 1, row + 3
if "``difference_i``, " not in lines[datapath]:
    sys.exit("the plan's estimate builder row has no difference_i")
lines[datapath] = lines[datapath].replace("``difference_i``, ", "")
lines[control] += ", ``difference_i``"
open(target, "w").write("\n".join(lines))
