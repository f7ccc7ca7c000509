# Last ECO round
# The first two rounds time the nets that they change on placement estimates, which can run heavier
# than the routed wires. In R15 the mode memory's A_DIN[46] net was estimated at 0.125 pF and
# extracted at 0.086 pF, so the 0.04 ns of hold margin that repair asked for came out as 0.002 ns
# at the fast corner. This round reads the second round's extraction, resizes and swaps pins on
# paths short of the setup margin there, and puts a delay cell in front of each pin short of the
# hold margin.
set eco_input eco2
set eco_output eco3
set eco_last_round 1
source flow/stages/eco.tcl
