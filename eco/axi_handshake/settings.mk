# The patched bench expects ID version 3 and withdraws accesses by the AXI
# reset on its own, so it needs no plusargs
ECO_PLUSARGS :=
