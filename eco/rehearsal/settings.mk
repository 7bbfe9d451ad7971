# Bench plusargs of the changed design
ECO_PLUSARGS := +version=2
