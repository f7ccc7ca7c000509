# Move one cell of pair 1's 2:1 select out of its channel, to the middle of the core
set select [lindex [dict get [neighbor_read_cone] selects 1] 0]
set core [[ord::get_db_block] getCoreArea]
$select setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
