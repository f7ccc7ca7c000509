# Disconnect the ground pin of the first flop
set flop [lindex [find_flops] 0]
[$flop findITerm VSS] disconnect
