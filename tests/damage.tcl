# Damaged copy of a database
source flow/zunyite_imd/setup.tcl
foreach library [lsort [glob flow/lib/*.tcl]] { source $library }
read_db $::env(STAGE_INPUT)
puts "damage: applying $::env(CASE)"
source $::env(CASE)
write_db $::env(STAGE_OUTPUT)
