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

# Capacitance scale of sign-off's extraction at each corner
set capacitance_scale {slow 1.12 fast 0.88}

# Set wire parasitics for estimates before extraction
# The values are fitted to the extraction of run R10's routed block. Layer
# capacitance is the nominal figure, scaled by 1.12 at the slow corner and 0.88 at the fast corner
# as sign-off's extraction is. Metal5 carries about twice the capacitance of the earlier figure.
# Vias cost 20 ohm each (4 ohm for TopVia1), and the placement figures include the vias per um of
# an average routed net, since estimates before routing place no vias.
proc set_wire_estimates {} {
    foreach {corner scale} $::capacitance_scale {
        set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
        set_layer_rc -corner $corner -layer Metal2 -resistance 4.36E-04 -capacitance [expr {1.538E-04 * $scale}]
        set_layer_rc -corner $corner -layer Metal3 -resistance 4.41E-04 -capacitance [expr {1.772E-04 * $scale}]
        set_layer_rc -corner $corner -layer Metal4 -resistance 4.35E-04 -capacitance [expr {1.481E-04 * $scale}]
        set_layer_rc -corner $corner -layer Metal5 -resistance 4.40E-04 -capacitance [expr {1.740E-04 * $scale}]
        foreach via {Via1 Via2 Via3 Via4} {
            set_layer_rc -corner $corner -via $via -resistance 2.0E-2
        }
        set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-3
        set_wire_rc -corner $corner -signal -resistance 1.82E-03 -capacitance [expr {1.704E-04 * $scale}]
        set_wire_rc -corner $corner -clock -resistance 1.89E-03 -capacitance [expr {1.568E-04 * $scale}]
    }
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

# Write the extracted wires, and a copy for each corner with the capacitance scaled as sign-off
# scales it
proc write_corner_spefs {base} {
    write_spef $base.spef
    set stream [open $base.spef]
    set text [read $stream]
    close $stream
    foreach {corner scale} $::capacitance_scale {
        set stream [open $base.$corner.spef w]
        puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $stream
    }
}

# Read the extracted wires for each corner
proc read_corner_spefs {base} {
    foreach {corner scale} $::capacitance_scale {
        read_spef -corner $corner $base.$corner.spef
    }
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
