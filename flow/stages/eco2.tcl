# Second ECO round
# The first round repairs on extracted wires, but the buffers and diodes that it adds are timed on
# wire-load estimates until the block is extracted again. In trial T6b it left setup at -0.006 ns
# and hold at -0.016 ns, so a second round repairs on its extraction.
set eco_input eco
set eco_output eco2
source flow/stages/eco.tcl
