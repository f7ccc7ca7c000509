# Floorplan and scan check
source flow/zunyite_imd/setup.tcl
foreach library [lsort [glob flow/lib/*.tcl]] { source $library }
if {[info exists ::env(FLOORPLAN_SETTINGS)]} { source $::env(FLOORPLAN_SETTINGS) }
set_thread_count $threads
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "check_floorplan: pass $name: $detail"
    } else {
        puts "check_floorplan: FAIL $name: $detail"
        incr failures
    }
}

proc inside {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    return [expr {$x0 >= $bx0 - 0.001 && $y0 >= $by0 - 0.001 && $x1 <= $bx1 + 0.001 && $y1 <= $by1 + 0.001}]
}

proc overlaps {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    return [expr {$x0 < $bx1 - 0.001 && $bx0 < $x1 - 0.001 && $y0 < $by1 - 0.001 && $by0 < $y1 - 0.001}]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

# Check the settings against the plan
result settings [expr {$utilization == 0.53 && $aspect_ratio == 2.0 && $halo >= 20.0 && $channel == 60.0
    && [lindex $signal_layers end] eq "Metal5" && $scan_chains == 8 && $scan_axi_chain == 7 && $threads <= 8}] \
    "utilization $utilization, aspect $aspect_ratio, halo $halo um, channel $channel um, signals $signal_layers, $scan_chains chains, $threads threads"

# Check the outline: a 2:1 rectangle, long side west to east
set die [$block getDieArea]
set core [$block getCoreArea]
set core_box [list [micron [$core xMin]] [micron [$core yMin]] [micron [$core xMax]] [micron [$core yMax]]]
set core_width [expr {[micron [$core dx]]}]
set core_height [expr {[micron [$core dy]]}]
set ratio [expr {$core_width / $core_height}]
result outline [expr {abs($ratio - 2.0) < 0.01}] [format "core %.2f x %.2f um, ratio %.3f" $core_width $core_height $ratio]

# Measure utilization as standard cells and macros over the core, fill left out
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_SPACER"} {
        continue
    } elseif {[$master getType] eq "CORE" || [string match CORE_* [$master getType]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
# Before the clock tree, add the outline's allowance for the tree and repair to the cells
set allowance $tree_and_repair
foreach inst $cells {
    if {[string match clkbuf_* [$inst getName]]} { set allowance 1.0; break }
}
set used [expr {($cell_area * $allowance + $macro_area) / ($core_width * $core_height)}]
result utilization [expr {abs($used - $utilization) <= $utilization_tolerance}] \
    [format "(%.0f x %.2f + %.0f) / %.0f um2 = %.1f%%, target %.0f%%" \
        $cell_area $allowance $macro_area [expr {$core_width * $core_height}] [expr {100 * $used}] [expr {100 * $utilization}]]

# Check the macros: the bank column, the context memory on top, the mode memory and the input buffer
set banks [find_banks]
set context_memory [find_inst $context_master u_nbr_store.u_ctx_mem.u_macro]
set mode_memory [find_inst $mode_master u_nbr_store.u_mode_mem.u_macro]
set input_buffer [find_inst $inbuf_master u_inbuf.u_ram.u_macro]
set problems {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX}} { lappend problems "[$inst getName] is [$inst getOrient]" }
    if {![inside $core_box {*}[box_of $inst]]} { lappend problems "[$inst getName] leaves the core" }
}
foreach pair {0 1 2} {
    set upper [lindex $banks [expr {2 * $pair}]]
    set lower [lindex $banks [expr {2 * $pair + 1}]]
    if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} {
        lappend problems "pair $pair is [$upper getOrient] over [$lower getOrient], not R0 over MX"
    }
    lassign [box_of $upper] ux0 uy0
    lassign [box_of $lower] lx0 ly0 lx1 ly1
    if {abs($ux0 - $lx0) > 0.001} { lappend problems "pair $pair pins are not at the same x" }
    if {abs($uy0 - $ly1 - $channel) > 0.01} {
        lappend problems [format "pair %d channel is %.2f um, not %.0f" $pair [expr {$uy0 - $ly1}] $channel]
    }
}
for {set index 1} {$index < 6} {incr index} {
    if {[lindex [box_of [lindex $banks $index]] 1] >= [lindex [box_of [lindex $banks [expr {$index - 1}]]] 1]} {
        lappend problems "bank $index is not below bank [expr {$index - 1}]"
    }
}
lassign [box_of $context_memory] cx0 cy0
lassign [box_of [lindex $banks 0]] bx0 by0 bx1 by1
if {[$context_memory getOrient] ne "R0" || abs($cy0 - $by1 - $channel) > 0.01 || abs($cx0 - $bx0) > 0.001} {
    lappend problems "the context memory is not R0 on top of bank 0 across a $channel um channel"
}
if {[$input_buffer getOrient] ne "MX"} { lappend problems "the input buffer's pins do not face north" }
if {[$mode_memory getOrient] ne "R0"} { lappend problems "the mode memory's pins do not face south" }
if {$bx1 >= ([micron [$core xMin]] + [micron [$core xMax]]) / 2} { lappend problems "the bank column is not west of centre" }
result macros [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] macros, banks R0 over MX in pairs, context memory on top, input buffer MX"}]

# Check keep-outs: halos, channel mouths, selects in their channels, read cone in the read box
set cone [neighbor_read_cone]
set geometry [neighbor_geometry [dict get $cone read_area]]
set halo_boxes {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend halo_boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set mouths [concat {*}[dict values [dict get $geometry mouth]]]
set in_halo 0
set in_mouth 0
foreach inst $cells {
    set box [box_of $inst]
    foreach keepout $halo_boxes { if {[overlaps $keepout {*}$box]} { incr in_halo; break } }
    foreach keepout $mouths { if {[overlaps $keepout {*}$box]} { incr in_mouth; break } }
}
result halos [expr {$in_halo == 0}] "$in_halo cells within $halo um of a macro"
result mouths [expr {$in_mouth == 0}] "$in_mouth cells in the channel mouths"
set astray 0
set count 0
dict for {pair selects} [dict get $cone selects] {
    foreach inst $selects {
        incr count
        if {![inside [dict get $geometry strip $pair] {*}[box_of $inst]]} { incr astray }
    }
}
result selects [expr {$count > 0 && $astray == 0}] "$astray of $count 2:1 select cells outside their channel"
# Repair upsizes cells packed against the read box's edge, which can push them a site past it, so
# the box is taken one row wider on every side
set astray 0
lassign [dict get $geometry read] x0 y0 x1 y1
set read_box [list [expr {$x0 - $row_height}] [expr {$y0 - $row_height}] [expr {$x1 + $row_height}] [expr {$y1 + $row_height}]]
foreach inst [dict get $cone reads] {
    if {![inside $read_box {*}[box_of $inst]]} { incr astray }
}
result read_registers [expr {[llength [dict get $cone reads]] > 0 && $astray == 0}] \
    [format "%d of %d read-register and 3:1 select cells outside the read box (%.1f %.1f %.1f %.1f) level with channel 1" \
        $astray [llength [dict get $cone reads]] {*}[dict get $geometry read]]

# Check pin sides and layers
set problems {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} { lappend problems "$name has a pin on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    if {[string match pix_in_* $name]} {
        set side west
    } elseif {[string match coef_out_* $name] || [string match recon_out_* $name]} {
        set side east
    } else {
        set side north
    }
    if {![llength $pins]} { lappend problems "$name has no pin"; continue }
    foreach pin $pins {
        set box [$pin getBBox]
        set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
            [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
        if {$found ne $side} { lappend problems "$name is on the $found edge, not $side" }
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { lappend problems "$name is on $layer" }
        }
    }
}
result pins [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "pixel pins west, stream pins east, the rest north, signals on Metal2 to Metal5, supplies on TopMetal1"}]

# Check routing layers: no signal wire above Metal5 and nothing on TopMetal2
set problems {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                    lappend problems "[$net getName] has a TopMetal2 strap"
                    break
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] in {TopMetal1 TopMetal2}} {
            lappend problems "[$net getName] routes on [$layer getName]"
            break
        }
    }
}
result layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "signals stay on Metal1 to Metal5, the grid ends on TopMetal1"}]

# Trace every chain from scan_in to scan_out through any repair buffers
proc next_scan_inputs {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[next_scan_inputs [$output getNet]] }
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set next {}
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
        if {![llength $next]} { return 0 }
        set net [lindex $next 0]
        if {[llength $next] > 1} {
            foreach candidate $next { if {[reaches_port $candidate $port]} { return 1 } }
            return 0
        }
    }
    return 0
}
set problems {}
set chained [dict create]
set listing {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set expected [expr {$chain == $scan_axi_chain ? "axi_clk" : "clk"}]
    set flops {}
    while {1} {
        set next [next_scan_inputs $net]
        if {[llength $next] != 1} break
        set inst [lindex $next 0]
        if {[dict exists $chained [$inst getName]]} { lappend problems "chain $chain loops at [$inst getName]"; break }
        dict set chained [$inst getName] $chain
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
        if {[port_source [$inst findITerm CLK]] ne $expected} {
            lappend problems "chain $chain holds [$inst getName] on [port_source [$inst findITerm CLK]], not $expected"
        }
    }
    if {![reaches_port $net scan_out\[$chain\]]} {
        lappend problems "chain $chain stops after [llength $flops] flops and does not reach scan_out\[$chain\]"
    }
    if {[llength $flops] && [is_sync_first_stage [lindex $flops end]]} {
        lappend problems "chain $chain ends on the synchronizer first stage [[lindex $flops end] getName]"
    }
    lappend listing "chain $chain $expected [llength $flops]"
}
set flops [find_flops]
set missing [expr {[llength $flops] - [dict size $chained]}]
if {$missing} { lappend problems "$missing flops are in no chain" }
foreach inst $flops {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} { lappend problems "[$inst getName] is no scan flop"; break }
}
result chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "[join $listing {, }], every flop a scan flop in one chain"}]

if {$failures} {
    puts "check_floorplan: FAIL, $failures check(s)"
    exit 1
}
puts "check_floorplan: PASS"
