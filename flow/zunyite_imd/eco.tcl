# Zunyite-IMD timing ECO on the routed block

set block [ord::get_db_block]

# Time the wires as extracted after routing, or after the first round
# Extraction here would drop the router's patches from the database that this stage writes.
if {![info exists eco_input]} {
    set eco_input route
    set eco_output eco
}
read_corner_spefs $build_dir/$eco_input

# Estimate the nets that repair changes from their placement, and keep the extracted values of the
# rest. Without a source the changed nets were timed on wire-load models (EST-0027): in R14 the
# second round read +0.026 ns after its pin swaps and the extraction after it -0.032 ns. A buffer
# inserted on the worst path made it read -0.154 ns instead of -0.079 ns, its driver still loaded
# by the old extracted wire; with placement as the source the endpoint read +0.495 ns.
est::set_parasitics_src placement
puts "eco: before repair, wires of $eco_input"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# End the last round early when the extracted wires already meet both margins
if {![info exists eco_last_round]} { set eco_last_round 0 }
if {$eco_last_round && [worst_slack -min] >= $eco_hold_margin && [worst_slack -max] >= $eco_setup_margin} {
    puts "eco: the wires of $eco_input meet the setup and hold margins, nothing to repair"
    return
}

# Note each cell's master and place, to find what the repair touched
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Remove the chains of buffers that repair strings on paths short of the setup margin
# Repair sometimes threads a short side branch through a row of sg13g2_buf_1 cells of fanout one.
# In R18 the route stage and the first round left 13 of them in series within 25 um, between an
# XOR of lane 4's cost adder and its load, 1.3 ns of delay on an endpoint 0.05 ns short. Each
# chain whose driver and load lie within the reach is removed, so that the net that fed it reaches
# the load directly, and its wire is routed again.
proc remove_buffer_chains {margin min_length reach} {
    set chains [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 10 \
                          -unique_paths_to_endpoint -slack_max $margin -sort_by_slack] {
        set run {}
        foreach pin [concat [[$path_end path] pins] [list {}]] {
            set inst {}
            if {$pin ne {} && [get_property $pin direction] eq "output"} {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL"} continue
                set inst [$iterm getInst]
                set loads [lmap load [[$iterm getNet] getITerms] { if {[$load isInputSignal]} { set load } else continue }]
                if {![string match rebuffer* [$inst getName]] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
                    || [llength $loads] != 1} { set inst {} }
            } elseif {$pin ne {}} {
                continue
            }
            if {$inst ne {}} {
                lappend run $inst
                continue
            }
            if {[llength $run] >= $min_length} { dict set chains [[lindex $run 0] getName] $run }
            set run {}
        }
    }
    set names {}
    set feeds {}
    dict for {first chain} $chains {
        set feed [[[lindex $chain 0] findITerm A] getNet]
        set driver [lindex [lmap iterm [$feed getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }] 0]
        set output [[lindex $chain end] findITerm X]
        set load [lindex [lmap iterm [[$output getNet] getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }] 0]
        if {$driver eq ""} continue
        lassign [$driver getLocation] x0 y0
        lassign [$load getLocation] x1 y1
        if {[micron [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] > $reach} continue
        foreach inst $chain { lappend names [$inst getName] }
        lappend feeds $feed
        foreach net [concat [list $feed] [lmap inst $chain { [$inst findITerm X] getNet }]] {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    if {[llength $names]} { remove_buffers {*}$names }
    puts "eco: [llength $names] buffers removed from [llength $feeds] chains of $min_length or more within $reach um"
}

# Clock port registers behind a clock gate from an earlier net of their gated tree when the
# extracted tree clocks them late
# The clock tree stage moves only free registers on port paths, and placement decides which
# registers end the scan chains. In R18 the head of chain 6 and the tail of chain 5 were context
# memory data registers behind u_gate_ctx_din, clocked 0.645 ns after the mean, past sign-off's
# 0.5 ns window for port registers. Each such register moves to the nearest net of its gated tree
# whose driver is no later than the given lateness after the mean, and both nets are routed again.
# A net three levels up, moved to in R20, ran over the context memory and left nine shorts
# with its Metal5 straps, so the nearest net is taken rather than the earliest.
proc retap_late_port_registers {ports window lateness fanout_limit} {
    set flops {}
    foreach inst [find_flops] {
        if {[port_source [$inst findITerm CLK]] eq "clk"} { lappend flops $inst }
    }
    set total 0.0
    foreach inst $flops { set total [expr {$total + [pin_arrival [$inst findITerm CLK]]}] }
    set mean [expr {$total / [llength $flops]}]
    set moved 0
    foreach inst [port_cone [ports_matching $ports]] {
        if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        set arrival [pin_arrival $clock]
        if {[port_source $clock] ne "clk" || $arrival - $mean <= $window} continue

        # Walk up to the clock gate, then collect the gated tree below it
        set old_net [$clock getNet]
        set net $old_net
        set root ""
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver [net_driver $net]
            if {$driver eq ""} break
            set master [[[$driver getInst] getMaster] getName]
            if {[regexp {gcp} $master]} { set root $net; break }
            if {![regexp {^sg13g2_buf} $master]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$root eq ""} continue
        lassign [$inst getLocation] x y
        set target ""
        set distance Inf
        set nets [list $root]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
                if {$net ne $old_net && [llength $loads] < $fanout_limit
                    && [pin_arrival [net_driver $net]] - $mean <= $lateness} {
                    foreach iterm [concat $loads [list [net_driver $net]]] {
                        lassign [[$iterm getInst] getLocation] pin_x pin_y
                        set reach [micron [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
                        if {$reach < $distance} { set distance $reach; set target $net }
                    }
                }
                foreach iterm $loads {
                    if {[regexp {^sg13g2_buf} [[[$iterm getInst] getMaster] getName]]} {
                        lappend next [[[$iterm getInst] findITerm X] getNet]
                    }
                }
            }
            set nets $next
        }
        if {$target eq ""} {
            puts [format "eco: port register %s clocked %.3f ns after the mean, no earlier net of its gated tree" \
                [$inst getName] [expr {$arrival - $mean}]]
            continue
        }
        foreach net [list $old_net $target] {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        $clock disconnect
        $clock connect $target
        puts [format "eco: port register %s clocked %.3f ns after the mean, moved from %s to %s, %.1f um away" \
            [$inst getName] [expr {$arrival - $mean}] [$old_net getName] [$target getName] $distance]
        incr moved
    }
    puts [format "eco: %d port registers behind clock gates moved, mean clock %.3f ns" $moved $mean]
}

# The output pin that drives a net, or an empty string
proc net_driver {net} {
    return [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
}

# Slow-corner arrival at a database pin
proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

if {!$eco_last_round} {
    retap_late_port_registers $eco_port_registers $port_clock_window $eco_port_lateness 8
}

# Remove the chains ahead of incremental global routing, which stops on a net that loses a buffer
# while it runs (GRT-0703)
remove_buffer_chains $eco_setup_margin $eco_chain_length $eco_chain_reach

# Repair slew, capacitance, setup and hold on the extracted wires
remove_fillers
global_route -start_incremental
if {!$eco_last_round} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes 5 -repair_tns 100
}

# Buffer the weak drivers that repair leaves on missing paths
# Repair cannot rebuffer on extracted wires (RSZ-0075), so a cell that has no larger size keeps a
# long wire. In R14 the kit's only NAND4, a sg13g2_nand4_1, drove 296 um to its load (91 fF,
# 1.65 ns of slew, 1.41 ns of delay) on the worst path to residual[98], and neither round could
# mend it; every other stage of that path had less than 0.36 ns of slew. A buffer placed beside
# such a driver takes the wire.
proc buffer_weak_drivers {prefix margin max_slew buffer_cell} {
    set found {}
    set nets [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $margin -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} continue
            set slew [get_property $pin slew_max]
            if {$slew <= $max_slew} continue
            dict set nets [$net getName] 1
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            lappend found [list [get_full_name $pin] [[$inst getMaster] getName] $slew \
                               [get_nets -of_objects $pin] [micron $x] [micron $y]]
        }
    }
    # Names are given, since insert_buffer crashed making its own on this database
    set index 0
    foreach item $found {
        lassign $item pin master slew net x y
        insert_buffer -buffer_cell $buffer_cell -net $net -location [list $x $y] \
            -buffer_name ${prefix}_weak_$index -net_name ${prefix}_weak_net_$index
        incr index
        puts "eco: $pin ($master) drove [format %.3f $slew] ns of slew, buffered beside it"
    }
    puts "eco: [llength $found] weak drivers buffered"
}
if {!$eco_last_round} {
    buffer_weak_drivers $eco_output $eco_setup_margin $eco_weak_slew $eco_weak_buffer
    report_worst_slack -max -digits 3
}
if {!$eco_last_round} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5

    # Repair the capacitance and slew that the hold buffers' new wires add
    # In R12 one read register's output ended at 301.5 fF after this stage (limit 300).
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}

# Resize and swap pins on the paths that the extracted wires leave short of the setup margin
# A new buffer's wires would be timed on estimates again. In trial T12 one pin swap at the 3:1
# select took bank_rd_q[16] from +0.058 ns to +0.152 ns as extracted after the round.
if {$eco_last_round} {
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes 5 -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal
    report_worst_slack -max -digits 3
}

# Put a delay cell in front of each pin that the extracted wires leave short of the hold margin
# Repair times a net on its placement estimate once it has tried a move there. In trial T11 the
# mode memory's A_DIN[46] then read +0.040 ns where its extracted wire gave +0.002 ns, and repair
# stopped without a buffer. A delay cell beside the pin adds its own delay
# and a short wire, whatever the estimate. Ports and pins without the setup room for it are listed.
if {$eco_last_round} {
    set short {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $eco_hold_margin -sort_by_slack] {
        lappend short [list [$path_end pin] [expr {[$path_end slack] * 1e9}]]
    }
    set index 0
    foreach item $short {
        lassign $item pin hold
        set name [get_full_name $pin]
        set setup [get_property $pin slack_max]
        if {[$pin is_top_level_port] || $setup < $eco_hold_setup_room} {
            puts [format "eco: %s at %+.3f ns of hold and %.3f ns of setup is left as it is" $name $hold $setup]
            continue
        }
        set box [[sta::sta_to_db_pin $pin] getBBox]
        insert_buffer -buffer_cell $eco_hold_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
            -location [list [micron [$box xCenter]] [micron [$box yCenter]]] \
            -buffer_name ${eco_output}_hold_$index -net_name ${eco_output}_hold_net_$index
        puts [format "eco: %s at %+.3f ns of hold gets a %s" $name $hold $eco_hold_cell]
        incr index
    }
    puts "eco: $index delay cells in front of pins short of hold"
}

# Legalize new and resized cells around the untouched ones
# The untouched cells are locked for the legalizer, so that their routing stays valid. Buffers
# that repair drops onto a bank may have to leave the column, hence the placement stage's reach.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Tear up the wires of every net on a new, resized or moved cell
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
puts "eco: $touched cells new, resized or moved"
global_route -end_incremental

# Fill the rows again
filler_placement $fill_cells
global_connect

# Route the torn nets, with diodes where they break the antenna ratio
set violations [route_with_antenna_repair $report_dir/eco_drc.rpt $report_dir/eco_antenna.rpt]
puts "eco: $violations nets over the antenna ratio after routing"

puts "eco: after repair, new wires estimated"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
