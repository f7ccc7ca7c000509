# Zunyite-IMD timing ECO on the routed block

set block [ord::get_db_block]

# Time the wires as extracted after routing, or after the first round
# Extraction here would drop the router's patches from the database that this stage writes.
if {![info exists eco_input]} {
    set eco_input route
    set eco_output eco
}
read_corner_spefs $build_dir/$eco_input
puts "eco: before repair, wires of $eco_input"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note each cell's master and place, to find what the repair touched
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, capacitance, setup and hold on the extracted wires
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 5 -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5

# Repair the capacitance and slew that the hold buffers' new wires add
# In R12 one read register's output ended at 301.5 fF after this stage (limit 300).
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# Legalize new and resized cells around the untouched ones
# The untouched cells are locked for the legalizer, so that their routing stays valid. Buffers
# that repair drops onto a bank may have to leave the column, hence the placement stage's reach.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Tear up the wires of every net on a new, resized or moved cell
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
puts "eco: $touched cells new, resized or moved"
global_route -end_incremental

# Fill the rows again
filler_placement $fill_cells
global_connect

# Route the torn nets, with diodes where they break the antenna ratio
set violations [route_with_antenna_repair $report_dir/eco_drc.rpt $report_dir/eco_antenna.rpt]
puts "eco: $violations nets over the antenna ratio after routing"

puts "eco: after repair, new wires estimated"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
