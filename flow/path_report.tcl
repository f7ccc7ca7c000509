# Scan enable and clear path report
source flow/zunyite_imd/setup.tcl
foreach library [lsort [glob flow/lib/*.tcl]] { source $library }

# Open the final block at one corner with its extracted wires, as sign-off times it
set corner $::env(CORNER)
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads
file mkdir $report_dir
read_db $build_dir/final.odb
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
}
if {$corner eq "typ"} {
    read_spef -corner typ $build_dir/views/$design.spef
} else {
    read_spef -corner $corner $build_dir/views_$corner.$corner.spef
}
set ::clock_tree_built 1
set report $report_dir/path_report.$corner.rpt
tee -file $report -quiet [list puts "Scan enable and clear paths of $build_dir/final.odb at $corner"]

# Time scan_en into every scan flop and clock gate in shift mode
read_constraints $shift_sdc
set scan_enable [get_ports scan_en]
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set gate_enables [get_pins -of_objects $gates -filter "lib_pin_name == SCE"]
set scan_enables [get_pins -hierarchical */SCE]
tee -file $report -append -quiet [list puts "scan_en reaches [llength $scan_enables] scan enables, [llength $gate_enables] of them clock gates"]
foreach delay {max min} {
    tee -file $report -append -quiet [list report_checks -path_delay $delay -from $scan_enable -to $scan_enables \
        -digits 3 -format end -group_path_count 1]
    tee -file $report -append -quiet [list report_checks -path_delay $delay -from $scan_enable -to $gate_enables \
        -digits 3 -format end -group_path_count 1]
}
tee -file $report -append -quiet [list report_checks -path_delay max -from $scan_enable -to $scan_enables -digits 3]

# Time the clear paths into the other clock in functional mode
read_constraints $func_sdc
set clear_pins [get_pins -hierarchical */RESET_B]
set register_outputs [get_pins -hierarchical */Q]
foreach {sync clock} {u_rst_sync_axi clk u_rst_sync_core axi_clk} {
    tee -file $report -append -quiet [list puts "Clear paths from $sync into $clock"]
    foreach delay {max min} {
        tee -file $report -append -quiet [list report_checks -path_delay $delay -from [get_cells $sync.second_stage*] \
            -through $clear_pins -through $register_outputs -to [get_clocks $clock] -digits 3 -format end]
    }
}
puts "path_report: wrote $report"
