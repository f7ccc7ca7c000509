# Hand-off timing view and parasitics of one corner
source flow/zunyite_imd/setup.tcl
foreach library [lsort [glob flow/lib/*.tcl]] { source $library }

# Load one corner only, since with several loaded the fast view would get the slow delays
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set_thread_count $threads
read_db $::env(STAGE_INPUT)
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# Drop the ports' driving cell, which the model would otherwise count into every arc
set_drive 0 [all_inputs]

# Extract the routed wires and write the parasitics once, since the kit has one set of rules
# The slow and fast models take the capacitance scaled as sign-off scales it.
extract_wires
if {$corner eq "typ"} {
    write_spef $view_dir/$design.spef
} else {
    write_corner_spefs $build_dir/views_$corner
    read_spef -corner $corner $build_dir/views_$corner.$corner.spef
}

# Write the block's timing model for the chip's timing
write_timing_model -library_name ${design}_$corner $view_dir/$design.$corner.lib
puts "views: wrote $view_dir/$design.$corner.lib"
