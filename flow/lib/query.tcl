# Design queries

# Database units to microns
proc micron {value} { return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}] }

# Round to a multiple of a step
proc snap {value step} { return [expr {round($value / $step) * $step}] }

# Instances of a master whose names match a pattern, sorted by name
proc find_insts {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $found] { lappend sorted [lindex $pair 1] }
    return $sorted
}

# The one instance of a master whose name matches a pattern
proc find_inst {master pattern} {
    set found [find_insts $master $pattern]
    if {[llength $found] != 1} {
        error "query: [llength $found] instances of $master match $pattern, expected one"
    }
    return [lindex $found 0]
}

# The six neighbor banks in bank order
proc find_banks {} {
    global bank_master
    set banks [find_insts $bank_master u_nbr_store.u_bank*.u_macro]
    if {[llength $banks] != 6} {
        error "query: found [llength $banks] neighbor banks, expected 6"
    }
    return $banks
}

# Flip-flops, scan or not
proc find_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# The input port that reaches a pin through buffers, inverters, delay cells and clock gates
proc port_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {gcp} $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Whether a flop is the first stage of a reset synchronizer: its D input comes straight from a
# reset port
proc is_sync_first_stage {inst} {
    global reset_ports
    set data [$inst findITerm D]
    if {$data eq "NULL"} { return 0 }
    return [expr {[port_source $data] in $reset_ports}]
}
