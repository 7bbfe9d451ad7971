# Bench plusargs of the changed design: one MARKER_ERROR report per
# transmission (marker rules of version 2) and ID version 3
ECO_PLUSARGS := +version=2 +id_version=3
