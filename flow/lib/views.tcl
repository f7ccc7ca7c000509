# Timing views and parasitic estimates

# Read both corners' Liberty for the cells and the released SRAMs
proc read_timing_views {} {
    global cell_lib sram_dir sram_corner sram_masters
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner $cell_lib($corner)
        foreach master $sram_masters {
            read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
        }
    }
}

# Set wire parasitics for estimates before extraction
# The values are the OpenROAD flow's correlation for this kit.
proc set_wire_estimates {} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
    set_layer_rc -via Via1 -resistance 2.0E-3
    set_layer_rc -via Via2 -resistance 2.0E-3
    set_layer_rc -via Via3 -resistance 2.0E-3
    set_layer_rc -via Via4 -resistance 2.0E-3
    set_layer_rc -via TopVia1 -resistance 0.4E-3
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# Extract the routed wires with the kit's pattern rules
proc extract_wires {} {
    global rcx_rules
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner X
    }
    extract_parasitics -ext_model_file $rcx_rules
}

# Open a stage's starting database with views, estimates, the functional constraints and the
# flow's scan constraints
proc open_stage {odb} {
    global threads func_sdc scan_sdc
    set_thread_count $threads
    read_db $odb
    read_timing_views
    set_wire_estimates
    read_constraints $func_sdc
    read_constraints $scan_sdc
}

# Read an SDC and stop on any object that it names but that does not exist
proc read_constraints {sdc} {
    global report_dir
    set log $report_dir/[file rootname [file tail $sdc]].read.log
    tee -file $log [list read_sdc $sdc]
    set stream [open $log]
    set text [read $stream]
    close $stream
    set misses [regexp -all -inline -line {^.*(not found|matched no|no .* match).*$} $text]
    if {[llength $misses]} {
        foreach line $misses { puts "constraints: $line" }
        error "constraints: $sdc names [llength $misses] object(s) that do not exist"
    }
    puts "constraints: read $sdc"
}
