"""Copy of the flow's register-class table in which the stream input's
control register taken has no class and a register name that the RTL does
not have stands in its place."""
import sys

source, target = "flow/register_groups.tcl", sys.argv[1]
text = open(source).read()
if " taken}" not in text:
    sys.exit("the stream input's control list does not end with taken")
text = text.replace(" taken}", " token}", 1)
open(target, "w").write(text)
