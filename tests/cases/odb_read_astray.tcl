# Move one read register to the east edge of the core
set flop [lindex [lsearch -all -inline -regexp [lmap inst [dict get [neighbor_read_cone] reads] { list [[$inst getMaster] getName] $inst }] {^sg13g2_sdf}] 0 1]
set core [[ord::get_db_block] getCoreArea]
$flop setLocation [expr {[$core xMax] - 50000}] [expr {([$core yMin] + [$core yMax]) / 2}]
