# Port placement

# Port names that match any of the patterns, in bus order
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return [lsort -dictionary $names]
}

# Place ports in order along one edge, centred on a coordinate in microns
proc place_edge_pins {edge ports center pitch layer} {
    set die [[ord::get_db_block] getDieArea]
    set track [expr {$edge eq "north" ? 0.48 : 0.42}]
    set first [expr {$center - ([llength $ports] - 1) * $pitch / 2.0}]
    set index 0
    foreach port $ports {
        set along [expr {round(($first + $index * $pitch) / $track) * $track}]
        switch $edge {
            north { set location [list $along [expr {[$die yMax] / 1000.0}]]; set size {0.3 1.0} }
            south { set location [list $along [expr {[$die yMin] / 1000.0}]]; set size {0.3 1.0} }
            west  { set location [list [expr {[$die xMin] / 1000.0}] $along]; set size {1.0 0.3} }
            east  { set location [list [expr {[$die xMax] / 1000.0}] $along]; set size {1.0 0.3} }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts "pins: [llength $ports] on the $edge edge around $center um"
}

# Cells between ports and their first registers, the registers included: forward from inputs,
# backward from outputs
proc port_cone {ports} {
    set block [ord::get_db_block]
    array set cone {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set nets [list $net]
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isBlock] || [info exists cone([$inst getName])]} continue
                    set cone([$inst getName]) $inst
                    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
                    foreach other [$inst getITerms] {
                        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
                        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend next [$other getNet] }
                    }
                }
            }
            set nets $next
        }
    }
    return [lmap name [lsort [array names cone]] { set cone($name) }]
}
