# Flow checks that stop a stage

# Stop if the withdrawn SRAM is in the libraries or the netlist
proc check_withdrawn_macro {} {
    global withdrawn_macro
    set db [ord::get_db]
    foreach lib [$db getLibs] {
        if {[$lib findMaster $withdrawn_macro] ne "NULL"} {
            error "withdrawn_check: library [$lib getName] defines $withdrawn_macro"
        }
    }
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $withdrawn_macro} {
            error "withdrawn_check: instance [$inst getName] uses $withdrawn_macro"
        }
    }
    puts "withdrawn_check: no library or instance refers to $withdrawn_macro"
}

# Stop on an unconstrained endpoint, an unclocked register or a timing loop
proc check_constraints {} {
    global report_dir
    set log $report_dir/check_setup.log
    tee -file $log [list check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
        -loops -generated_clocks]
    set stream [open $log]
    set text [string trim [read $stream]]
    close $stream
    if {$text ne ""} {
        error "constraints: check_setup found problems, see $log"
    }
    puts "constraints: every endpoint is constrained and every register is clocked"
}

# Stop on a macro that is unplaced, turned, off grid, outside the core or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    set problems {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend problems "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            lappend problems "$name is [$inst getOrient], only R0 and MX keep its Metal4 supply pins across the Metal5 straps"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend problems "$name at ($x, $y) is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        lassign [lindex $macros $i] a ax0 ay0 ax1 ay1
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            lassign [lindex $macros $j] b bx0 by0 bx1 by1
            if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
                lappend problems "$a overlaps $b"
            }
        }
    }
    if {![llength $macros]} {
        lappend problems "the block has no macro"
    }
    foreach problem $problems { puts "macros: $problem" }
    if {[llength $problems]} {
        error "macros: [llength $problems] illegal macro placement(s)"
    }
    puts "macros: [llength $macros] macros fixed, R0 or MX, on grid, inside the core, apart"
}

# Stop on any supply pin that is not on its supply net, or a grid that leaves an instance unfed
proc check_supplies {} {
    global report_dir
    set block [ord::get_db_block]
    set problems 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                incr problems
            } elseif {[$net getSigType] ne $type} {
                puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
                incr problems
            }
        }
    }
    if {$problems} {
        error "supplies: $problems supply pin(s) unconnected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $report_dir/power_grid_$net.rpt} message]} {
            error "supplies: $net grid check failed: $message"
        }
    }
    puts "supplies: every supply pin is connected and both grids reach every instance"
}
