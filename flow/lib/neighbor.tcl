# Neighbor column geometry and read cone

# Boxes in microns around the placed neighbor column: each channel's select strip, its two
# mouths, and the read box against the column's east side level with channel 1
proc neighbor_geometry {read_area} {
    global halo mouth_margin read_region_width read_region_density row_height site_width
    set banks [find_banks]
    set column [[lindex $banks 0] getBBox]
    set column_x0 [micron [$column xMin]]
    set column_x1 [micron [$column xMax]]

    # Span of the bank pins along the channel
    set pin_x0 Inf
    set pin_x1 -Inf
    foreach mterm [[[lindex $banks 0] getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        set pin_x0 [expr {min($pin_x0, [micron [$box xMin]])}]
        set pin_x1 [expr {max($pin_x1, [micron [$box xMax]])}]
    }
    set span_x0 [expr {$column_x0 + $pin_x0 - $mouth_margin}]
    set span_x1 [expr {$column_x0 + $pin_x1 + $mouth_margin}]

    # Channels between the pin edges of each pair, and above bank 0 under the context memory
    set geometry [dict create]
    set context [find_inst $::context_master u_nbr_store.u_ctx_mem.u_macro]
    set edges [list 0 [lindex $banks 0] [lindex $banks 1] 1 [lindex $banks 2] [lindex $banks 3] \
        2 [lindex $banks 4] [lindex $banks 5] context $context [lindex $banks 0]]
    foreach {name upper lower} $edges {
        set bottom [expr {[micron [[$lower getBBox] yMax]] + $halo}]
        set top [expr {[micron [[$upper getBBox] yMin]] - $halo}]
        dict set geometry strip $name [list $span_x0 $bottom $span_x1 $top]
        dict set geometry mouth $name [list \
            [list [expr {$column_x0 - $halo}] $bottom $span_x0 $top] \
            [list $span_x1 $bottom [expr {$column_x1 + $halo}] $top]]
    }

    # Read box, at least as high as channel 1 and sized for its cells
    set top [micron [[[lindex $banks 2] getBBox] yMin]]
    set bottom [micron [[[lindex $banks 3] getBBox] yMax]]
    set channel [expr {$top - $bottom}]
    set middle [expr {($top + $bottom) / 2}]
    set height [expr {max($channel, $read_area / $read_region_density / $read_region_width)}]
    set y0 [snap [expr {$middle - $height / 2}] $row_height]
    set x0 [snap [expr {$column_x1 + $halo}] $site_width]
    dict set geometry read [list $x0 $y0 [expr {$x0 + $read_region_width}] [expr {$y0 + $height}]]
    return $geometry
}

# The cells from the banks' read data to the first registers: one pair's 2:1 select, then the
# cells that mix pairs (the 3:1 select) and the read registers
proc neighbor_read_cone {} {
    set banks [find_banks]
    array set reach {}
    array set reached {}
    foreach bank $banks index {0 1 2 3 4 5} {
        set pair [expr {$index / 2}]
        set nets {}
        foreach iterm [$bank getITerms] {
            if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isBlock]} continue
                    set name [$inst getName]
                    if {[info exists reach($name)] && $pair in $reach($name)} continue
                    set reached($name) $inst
                    lappend reach($name) $pair
                    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
            set nets $next
        }
    }

    set cone [dict create selects [dict create 0 {} 1 {} 2 {}] reads {} read_area 0.0]
    foreach name [lsort [array names reached]] {
        set inst $reached($name)
        set master [$inst getMaster]
        if {[llength $reach($name)] == 1 && ![regexp {^sg13g2_s?df} [$master getName]]} {
            dict set cone selects $reach($name) [concat [dict get $cone selects $reach($name)] [list $inst]]
        } else {
            dict lappend cone reads $inst
            dict set cone read_area [expr {[dict get $cone read_area]
                + [micron [$master getWidth]] * [micron [$master getHeight]]}]
        }
    }
    return $cone
}
