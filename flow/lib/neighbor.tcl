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

# The channel strip whose x range holds a point and whose middle lies nearest to it in y, as
# {name distance middle}, or an empty list
proc nearest_strip {geometry x y} {
    set nearest {}
    dict for {name strip} [dict get $geometry strip] {
        lassign $strip x0 y0 x1 y1
        set distance [expr {abs(($y0 + $y1) / 2 - $y)}]
        if {$x >= $x0 && $x <= $x1 && (![llength $nearest] || $distance < [lindex $nearest 1])} {
            set nearest [list $name $distance [expr {($y0 + $y1) / 2}]]
        }
    }
    return $nearest
}

# The cells from the banks' read data to the first registers: one pair's 2:1 select, then the
# cells that mix pairs (the 3:1 select) and the read registers. Buffers are passed through and
# listed apart, since repair places them along the wires. Antenna diodes are no part of the cone.
proc neighbor_read_cone {} {
    set banks [find_banks]
    array set reach {}
    array set reached {}
    array set buffers {}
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
                    set master [[$inst getMaster] getName]
                    if {$master eq $::antenna_diode} continue
                    if {[info exists reach($name)] && $pair in $reach($name)} continue
                    lappend reach($name) $pair
                    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                        set buffers($name) $inst
                    } else {
                        set reached($name) $inst
                    }
                    if {[regexp {^sg13g2_s?df} $master]} continue
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
            set nets $next
        }
    }

    set cone [dict create selects [dict create 0 {} 1 {} 2 {}] reads {} read_area 0.0]
    dict set cone buffers [lmap name [lsort [array names buffers]] { set buffers($name) }]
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

# Fence the read cone: the read registers and 3:1 select in the read box, each channel's cells
# in the channel. Cells that repair drops onto the banks or their halos join no fence, so that
# legalization moves them out of the column.
proc fence_neighbor_column {geometry cone} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set boxes [dict get $geometry strip]
    dict set boxes read [dict get $geometry read]
    dict for {name box} $boxes {
        if {[$block findRegion neighbor_$name] ne "NULL"} continue
        set region [odb::dbRegion_create $block neighbor_$name]
        odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
        $region setRegionType INCLUSIVE
        odb::dbGroup_create $region neighbor_$name
    }

    foreach inst [dict get $cone reads] { [$block findGroup neighbor_read] addInst $inst }
    puts "place: [llength [dict get $cone reads]] cells join the read box's fence"
}

# Legalize, with every cell that lies in a channel joining that channel's fence first
# A cell that repair drops onto the column or its halos joins the nearest channel with room too. Left
# outside every fence, such a cell was moved out of the column, and a hold buffer between a
# context memory input and its channel buffer ended 90 um north of the memory, where it drove
# the pin with 1.5 ns of slew (R10).
proc legalize_placement {} {
    global max_displacement halo
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set strips {}
    foreach region [$block getRegions] {
        if {![string match neighbor_* [$region getName]] || [$region getName] eq "neighbor_read"} continue
        lappend strips [list [lindex [$region getBoundaries] 0] [$block findGroup [$region getName]]]
    }
    set column {Inf Inf -Inf -Inf}
    foreach macro [concat [find_banks] [list [find_inst $::context_master u_nbr_store.u_ctx_mem.u_macro]]] {
        set box [$macro getBBox]
        set column [list [expr {min([lindex $column 0], [$box xMin])}] [expr {min([lindex $column 1], [$box yMin])}] \
            [expr {max([lindex $column 2], [$box xMax])}] [expr {max([lindex $column 3], [$box yMax])}]]
    }
    set margin [expr {round($halo * $dbu)}]

    # Measure each channel's rows and the width of the cells in its fence
    set room [dict create]
    foreach strip $strips {
        lassign $strip box group
        set rows 0
        foreach row [$block getRows] {
            set bounds [$row getBBox]
            if {[$bounds yMin] < [$box yMin] || [$bounds yMax] > [$box yMax]} continue
            set rows [expr {$rows + max(0, min([$bounds xMax], [$box xMax]) - max([$bounds xMin], [$box xMin]))}]
        }
        set used 0
        foreach inst [$group getInsts] { set used [expr {$used + [[$inst getMaster] getWidth]}] }
        dict set room [$group getName] [expr {int($rows * $::channel_fill) - $used}]
    }
    lassign $column column_x0 column_y0 column_x1 column_y1
    set added 0
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
        lassign [$inst getLocation] x y
        set nearest ""
        foreach strip $strips {
            lassign $strip box group
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set nearest $strip
                break
            }
        }
        if {$nearest ne ""} {
            [lindex $nearest 1] addInst $inst
            dict incr room [[lindex $nearest 1] getName] [expr {-[[$inst getMaster] getWidth]}]
            incr added
            continue
        }
        if {$x < $column_x0 - $margin || $x >= $column_x1 + $margin || $y < $column_y0 - $margin || $y >= $column_y1 + $margin} continue
        set distance Inf
        set width [[$inst getMaster] getWidth]
        foreach strip $strips {
            set box [lindex $strip 0]
            if {[dict get $room [[lindex $strip 1] getName]] < $width} continue
            set gap [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$gap < $distance} {
                set distance $gap
                set nearest $strip
            }
        }
        if {$nearest eq ""} continue
        set box [lindex $nearest 0]
        $inst setLocation [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}] [expr {([$box yMin] + [$box yMax]) / 2}]
        [lindex $nearest 1] addInst $inst
        dict incr room [[lindex $nearest 1] getName] [expr {-$width}]
        incr moved
    }
    puts "legalize: $added cells join their channel's fence, $moved cells move from the column into a channel"
    detailed_placement -max_displacement $max_displacement
}

# Dissolve the placement fences
# The legalizer keeps every cell out of a fence that is not its own, so a diode or an ECO buffer
# for a gate in a channel or in the read box was moved up to 420 um away, or found no site at all
# (DPL-0036 in R11). Once the design is routed globally the fences have done their work.
proc dissolve_fences {} {
    set block [ord::get_db_block]
    set count 0
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
        incr count
    }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
    puts "placement: $count fences dissolved"
}

# The read box's cells and their masters
proc read_masters {} {
    set masters [dict create]
    foreach inst [dict get [neighbor_read_cone] reads] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    return $masters
}

# Hold the read box's cells in place, except those that repair resized
# The fences are gone once global routing is done, and the legalization around repair's buffers
# and antenna diodes pushed a read register from the box's bottom row two rows down in R13.
proc hold_reads {masters} {
    set block [ord::get_db_block]
    set held {}
    dict for {name master} $masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    puts "placement: [llength $held] of [dict size $masters] read box cells held"
    return $held
}

proc release_reads {held} {
    foreach inst $held { $inst setPlacementStatus PLACED }
}
