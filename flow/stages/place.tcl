# Placement stage
source flow/zunyite_imd/setup.tcl
foreach library [lsort [glob flow/lib/*.tcl]] { source $library }
set func_sdc $::env(FUNC_SDC)
file mkdir $report_dir

# Open the floorplan and hold it to the plan before placing
open_stage $::env(STAGE_INPUT)
check_withdrawn_macro
check_macros
check_supplies
check_constraints
set_dont_use $layout_dont_use
set block [ord::get_db_block]

# Pack cells into the legal sites of the rows inside a box, in the order of their target x
proc pack_cells {box targets} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set rows {}
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMin] >= $y0 && [$bounds yMax] <= $y1 && [$bounds xMax] > $x0 && [$bounds xMin] < $x1} {
            lappend rows [list $row [expr {max($x0, [$bounds xMin])}] [expr {min($x1, [$bounds xMax])}]]
        }
    }
    if {![llength $rows]} { error "place: no row inside $box" }
    set site [[[lindex $rows 0 0] getSite] getWidth]
    set index 0
    set free {}
    foreach entry $rows { lappend free [lindex $entry 2] }
    foreach entry [lsort -real -decreasing -index 1 $targets] {
        lassign $entry inst target
        set width [[$inst getMaster] getWidth]
        set placed 0
        for {set tries 0} {$tries < [llength $rows] && !$placed} {incr tries} {
            lassign [lindex $rows $index] row row_x0 row_x1
            set origin [lindex [$row getOrigin] 0]
            set x [expr {min([lindex $free $index] - $width, round($target * $dbu))}]
            if {$x < $row_x0} { set x [expr {[lindex $free $index] - $width}] }
            set x [expr {$origin + int(floor(($x - $origin) / double($site))) * $site}]
            if {$x >= $row_x0} {
                $inst setOrient [$row getOrient]
                $inst setLocation $x [lindex [$row getOrigin] 1]
                lset free $index $x
                set placed 1
            }
            set index [expr {($index + 1) % [llength $rows]}]
        }
        if {!$placed} { error "place: [$inst getName] does not fit in $box" }
    }
}

# Place globally
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven
write_db $build_dir/place_global.odb

# Share tie cells between nearby loads
# The floorplan gives every tie load a cell of its own, about 6,200 of them, and they take the
# sites that diodes and repair buffers need beside the packed cells, in the channels most of all,
# where every bank's mask and test pins are tied. Loads within one square of the sharing distance
# now share a cell, up to the tie fanout, and a macro's pins share only among themselves.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bin [expr {round($tie_share_distance * $dbu)}]
set shared 0
foreach tie [list $tie_hi $tie_lo] {
    lassign $tie cell port
    set bins [dict create]
    foreach inst [find_insts $cell *] {
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        set owner [expr {[[[$load getInst] getMaster] isBlock] ? [[$load getInst] getName] : ""}]
        set box [$load getBBox]
        dict lappend bins [list $owner [expr {[$box xCenter] / $bin}] [expr {[$box yCenter] / $bin}]] $inst
    }
    dict for {key insts} $bins {
        for {set first 0} {$first < [llength $insts]} {incr first $tie_fanout} {
            set net [[[lindex $insts $first] findITerm $port] getNet]
            foreach inst [lrange $insts [expr {$first + 1}] [expr {$first + $tie_fanout - 1}]] {
                set old [[$inst findITerm $port] getNet]
                foreach iterm [$old getITerms] {
                    if {![$iterm isInputSignal]} continue
                    $iterm disconnect
                    $iterm connect $net
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $old
                incr shared
            }
        }
    }
}
puts "place: $shared tie cells removed, their loads share a nearby tie cell"

# Move the pixel port's first registers and its ready logic beside the west pins, and fence them
# The pins face the bank column, and global placement pulls these cells east of it, so that every
# port path would cross the column. Each cell keeps its rank in y and spreads across the box, and
# legalization then finds the sites. The box ends on a row edge, or the legalizer finds no site for
# some cells (DPL-0017), and it holds no other cells.
set port_cells [port_cone [ports_matching {pix_in_*}]]
set port_area 0.0
foreach inst $port_cells {
    set port_area [expr {$port_area + [micron [[$inst getMaster] getWidth]] * [micron [[$inst getMaster] getHeight]]}]
}
set core [$block getCoreArea]
set column [[lindex [find_banks] 0] getBBox]
set port_x0 [micron [$core xMin]]
set port_x1 [snap [expr {[micron [$column xMin]] - $halo}] $site_width]
set port_height [expr {max($port_region_height, $port_area / $port_region_density / ($port_x1 - $port_x0))}]
set port_y0 [snap [expr {([micron [$core yMin]] + [micron [$core yMax]] - $port_height) / 2}] $row_height]
set port_height [snap $port_height $row_height]
set port_box [list $port_x0 $port_y0 $port_x1 [expr {$port_y0 + $port_height}]]
set ranked [lsort -integer -index 1 [lmap inst $port_cells { list $inst [lindex [$inst getLocation] 1] }]]
set count [llength $ranked]
set columns [expr {int(($port_x1 - $port_x0 - 10.0) / 10.0)}]
set index 0
foreach entry $ranked {
    set inst [lindex $entry 0]
    set x [expr {$port_x0 + 2.0 + 10.0 * ($index % $columns)}]
    set y [expr {$port_y0 + $port_height * ($index + 0.5) / $count}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr index
}
set region [odb::dbRegion_create $block pixel_port]
odb::dbBox_create $region {*}[lmap value $port_box { expr {round($value * $dbu)} }]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region pixel_port]
foreach inst $port_cells { $group addInst $inst }
puts [format "place: %d pixel port cells, %.0f um2, moved into %s" $count $port_area $port_box]

# Pack each pair's 2:1 select into its channel under the bank pins that feed it
# Every cell of a bit's select takes the x of the bank pins in its fan-in, so the bit turns east
# only once. Detailed placement then legalizes around the packed cells, and the halo and mouth
# blockages keep them between the banks.
set cone [neighbor_read_cone]
set geometry [neighbor_geometry [dict get $cone read_area]]

# Remove the buffers that timing-driven placement left on the cone's old wires, before packing
# A cell behind such a buffer found no packed driver and took the channel mouth as its target: in
# R12, 31 cells of pair 2's select sat far east of the pins that feed them, and the
# 2:1 select's weak output drove that wire (0.61 ns on the worst bank 5 read path).
# RSZ-0026 counts every buffer that the resizer removed in this session, timing-driven placement's
# included, so the count printed below is taken from the database.
set stale [lmap inst [dict get $cone buffers] { $inst getName }]
if {[llength $stale]} { remove_buffers {*}$stale }
set left [llength [lmap name $stale { if {[$block findInst $name] ne "NULL"} { set name } else continue }]]
puts "place: removed [expr {[llength $stale] - $left}] of [llength $stale] buffers from the read cone"

# Pack each pair's select, every cell at the mean x of its drivers
dict for {pair cells} [dict get $cone selects] {
    lassign [dict get $geometry strip $pair] x0 y0 x1 y1
    set target [dict create]
    for {set pass 0} {$pass < 8} {incr pass} {
        foreach inst $cells {
            if {[dict exists $target $inst]} continue
            set found {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach driver [[$iterm getNet] getITerms] {
                    if {![$driver isOutputSignal]} continue
                    if {[[[$driver getInst] getMaster] isBlock]} {
                        lappend found [micron [[$driver getBBox] xMin]]
                    } elseif {[dict exists $target [$driver getInst]]} {
                        lappend found [dict get $target [$driver getInst]]
                    }
                }
            }
            if {[llength $found]} { dict set target $inst [expr {[tcl::mathop::+ {*}$found] / [llength $found]}] }
        }
    }
    pack_cells [dict get $geometry strip $pair] \
        [lmap inst $cells { list $inst [expr {[dict exists $target $inst] ? [dict get $target $inst] : $x1 - 20.0}] }]
    set unplaced [expr {[llength $cells] - [dict size $target]}]
    puts "place: [llength $cells] cells of pair $pair's 2:1 select in [dict get $geometry strip $pair], $unplaced without a driver in the cone"
}

# Drive each select output that leaves its channel from a strong buffer beside it
set read_cells [dict get $cone reads]
set index 0
dict for {pair cells} [dict get $cone selects] {
    foreach inst $cells {
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            set leaves 0
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] in $read_cells} { set leaves 1 }
            }
            if {!$leaves} continue
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $channel_driver -net [get_nets [$net getName]] \
                -location [list [micron $x] [micron $y]] \
                -buffer_name neighbor_drive_$index -net_name neighbor_drive_net_$index
            incr index
        }
    }
}
puts "place: $index channel outputs get a $channel_driver"

# Pack the read registers and then the 3:1 select tightly into the read box
set reads [lsort -command {apply {{a b} { expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]} }}} \
    [dict get $cone reads]]
pack_cells [dict get $geometry read] [lmap inst $reads { list $inst [lindex [dict get $geometry read] 2] }]
puts "place: [llength [dict get $cone reads]] read-register and 3:1 select cells in [dict get $geometry read]"
fence_neighbor_column $geometry $cone

# Drive each pair's 2:1 selects from its own select register in the channel
# The selects of a pair spread 780 um along its channel. The register is placed at their middle
# and a buffer above each group of selects drives them, so the select net is sized for the wire
# that it gets rather than left to repair on estimated wires (one register buffered for all three
# channels by a chain of sg13g2_buf_1 took 4.7 ns in R10).
set registers [lmap inst [find_flops] {
    if {[string match $select_register_pattern [$inst getName]]} { set inst } else continue
}]
if {![llength $registers]} { error "place: no pair select register matches $select_register_pattern" }
set index 0
foreach register $registers {
    set output [$register findITerm Q]
    set buffers {}
    set nets [list [$output getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
                lappend buffers [$inst getName]
                lappend next [[$inst findITerm X] getNet]
            }
        }
        set nets $next
    }
    if {[llength $buffers]} { remove_buffers {*}$buffers }

    # Move a load that global placement left outside the channels, such as the inverter for the
    # other half of the selects, to the middle of the channel cells that it drives
    foreach iterm [[$output getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $inst eq $register} continue
        set box [$iterm getBBox]
        if {[llength [nearest_strip $geometry [micron [$box xCenter]] [micron [$box yCenter]]]]} continue
        set found {}
        foreach driven [$inst getITerms] {
            if {![$driven isOutputSignal] || [$driven getNet] eq "NULL"} continue
            foreach load [[$driven getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set load_box [$load getBBox]
                set x [micron [$load_box xCenter]]
                lappend found [list $x [nearest_strip $geometry $x [micron [$load_box yCenter]]]]
            }
        }
        set names [lsort -unique [lmap load $found { lindex $load 1 0 }]]
        if {[llength $names] != 1 || [lindex $names 0] eq ""} continue
        set x [expr {[tcl::mathop::+ {*}[lmap load $found { lindex $load 0 }]] / [llength $found]}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round([lindex $found 0 1 2] * $dbu)}]
        [$block findGroup neighbor_[lindex $names 0]] addInst $inst
        puts "place: [$inst getName] on [$register getName] moved to channel [lindex $names 0] at x $x"
    }

    set strips [dict create]
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $register} continue
        set box [$iterm getBBox]
        set nearest [nearest_strip $geometry [micron [$box xCenter]] [micron [$box yCenter]]]
        if {![llength $nearest] || [lindex $nearest 1] > $channel} {
            error "place: [[$iterm getInst] getName] on [$register getName] lies in no channel"
        }
        dict lappend strips [lindex $nearest 0] [list $iterm [micron [$box xCenter]] [lindex $nearest 2]]
    }
    dict for {strip loads} $strips {
        set loads [lsort -real -index 1 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $select_group} {
            set group [lrange $loads $first [expr {$first + $select_group - 1}]]
            set x [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}]
            set name select_drive_$index
            set buffer [insert_buffer -buffer_cell $channel_input_buffer -net [get_nets [[$output getNet] getName]] \
                -load_pins [lmap load $group { get_pins [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName] }] \
                -location [list $x [lindex $group 0 2]] -buffer_name $name -net_name ${name}_net]
            [$block findGroup neighbor_$strip] addInst [$block findInst [get_full_name $buffer]]
            incr index
        }
    }
    if {[dict size $strips] == 1} {
        set loads [lindex [dict values $strips] 0]
        set x [expr {([lindex $loads 0 1] + [lindex $loads end 1]) / 2}]
        $register setLocation [expr {round($x * $dbu)}] [expr {round([lindex $loads 0 2] * $dbu)}]
        [$block findGroup neighbor_[lindex [dict keys $strips] 0]] addInst $register
    }
    puts "place: [$register getName] drives [dict size $strips] channel, new buffers so far $index, in place of [llength $buffers] old buffers"
}

# Move each tie cell that drives only pins of one macro into the channel that those pins face
# Global placement leaves these cells beside the column, so that their wires run in through the
# channel mouths and need antenna diodes, which then find no site in the full channel.
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie} [[$inst getMaster] getName]]} continue
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
    }
    set macros [lsort -unique [lmap load $loads { [$load getInst] getName }]]
    if {[llength $macros] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
    set x 0.0
    set y 0.0
    foreach load $loads {
        set box [$load getBBox]
        set x [expr {$x + [micron [$box xCenter]] / [llength $loads]}]
        set y [expr {$y + [micron [$box yCenter]] / [llength $loads]}]
    }
    set nearest [nearest_strip $geometry $x $y]
    if {![llength $nearest] || [lindex $nearest 1] > $channel} continue
    $inst setLocation [expr {round($x * $dbu)}] [expr {round([lindex $nearest 2] * $dbu)}]
    [$block findGroup neighbor_[lindex $nearest 0]] addInst $inst
    incr moved
}
puts "place: $moved macro tie cells moved into their channels"

# Drive the pins that each channel's macros share from a buffer in that channel
# An address or write-data net reaches all three bank channels, and its pins lie up to 780 um
# inside them. Left to repair, the net is buffered at the channel mouths, and its routed wires
# along the channels gave the SRAM pins up to 2.7 ns of slew. A buffer above the pins keeps each
# channel's stub short, and repair then sizes only the trunk to the channels.
set macros [concat [find_banks] [list [find_inst $context_master u_nbr_store.u_ctx_mem.u_macro]]]
set loads [dict create]
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} continue
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq "" || [regexp {^sg13g2_tie} [[$driver getMaster] getName]]} continue
        set box [$iterm getBBox]
        set nearest [nearest_strip $geometry [micron [$box xCenter]] [micron [$box yCenter]]]
        if {![llength $nearest] || [lindex $nearest 1] > $channel} continue
        dict lappend loads [list [$net getName] [lindex $nearest 0] [lindex $nearest 2]] $iterm
    }
}
set index 0
dict for {key pins} $loads {
    lassign $key net_name strip middle
    set x 0.0
    foreach iterm $pins { set x [expr {$x + [micron [[$iterm getBBox] xCenter]] / [llength $pins]}] }
    set name channel_input_$index
    set buffer [insert_buffer -buffer_cell $channel_input_buffer -net [get_nets $net_name] \
        -load_pins [lmap iterm $pins { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }] \
        -location [list $x $middle] -buffer_name $name -net_name ${name}_net]
    [$block findGroup neighbor_$strip] addInst [$block findInst [get_full_name $buffer]]
    incr index
}
puts "place: $index macro input nets get a $channel_input_buffer in each channel they reach"

# Drive the mode memory's inputs from buffers just below its pins
# The memory has no channel, and a hold buffer that repair left on a long wire gave its write
# data 1.0 ns of slew in R10. One buffer for each group of nearby pins keeps that wire short.
set mode_memory [find_inst $mode_master u_nbr_store.u_mode_mem.u_macro]
set below [expr {[micron [[$mode_memory getBBox] yMin]] - $halo - $row_height}]
set index 0
foreach iterm [$mode_memory getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} continue
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
    if {$driver eq "" || [regexp {^sg13g2_tie} [[$driver getMaster] getName]]} continue
    set pins [lmap other [$net getITerms] {
        if {[$other isInputSignal] && [$other getInst] eq $mode_memory} { set other } else continue
    }]
    if {[lindex $pins 0] ne $iterm} continue
    set name mode_input_$index
    insert_buffer -buffer_cell $channel_input_buffer -net [get_nets [$net getName]] \
        -load_pins [lmap pin $pins { get_pins [$mode_memory getName]/[[$pin getMTerm] getName] }] \
        -location [list [micron [[$iterm getBBox] xCenter]] $below] -buffer_name $name -net_name ${name}_net
    incr index
}
puts "place: $index mode memory input nets get a $channel_input_buffer below the pins"

# Drive each context memory output from a strong buffer in its channel
set context [find_inst $context_master u_nbr_store.u_ctx_mem.u_macro]
set index 0
foreach iterm [$context getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    set nearest [nearest_strip $geometry [micron [$box xCenter]] [micron [$box yCenter]]]
    set name context_output_$index
    set buffer [insert_buffer -buffer_cell $channel_driver -net [get_nets [[$iterm getNet] getName]] \
        -location [list [micron [$box xCenter]] [lindex $nearest 2]] -buffer_name $name -net_name ${name}_net]
    [$block findGroup neighbor_[lindex $nearest 0]] addInst [$block findInst [get_full_name $buffer]]
    incr index
}
puts "place: $index context memory outputs get a $channel_driver in their channel"

# Sort the flops into chains by clock
set chains [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} { dict set chains $chain {} }
set core_flops {}
set axi_flops {}
foreach inst [find_flops] {
    set clock [port_source [$inst findITerm CLK]]
    switch $clock {
        clk { lappend core_flops $inst }
        axi_clk { lappend axi_flops $inst }
        default { error "scan: [$inst getName] is clocked from '$clock', not clk or axi_clk" }
    }
}

# Order flops along a serpentine through horizontal bands
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}
set band [expr {round($scan_band * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set ordered [serpentine $core_flops $band]
set core_chains [expr {$scan_chains - 1}]
set length [expr {int(ceil([llength $ordered] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    dict set chains $chain [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
dict set chains $scan_axi_chain [serpentine $axi_flops $band]

# Stitch each chain from scan_in to scan_out, never ending on a synchronizer's first stage
set listing {}
dict for {chain flops} $chains {
    if {![llength $flops]} { error "scan: chain $chain is empty" }
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0 && [is_sync_first_stage [lindex $flops $index]]} {incr index -1} {}
    if {$index < 0} { error "scan: chain $chain holds only synchronizer first stages" }
    if {$index != $last} {
        set tail [lindex $flops $index]
        set flops [lreplace $flops $index $index [lindex $flops $last]]
        set flops [lreplace $flops $last $last $tail]
    }
    set source [[$block findBTerm scan_in\[$chain\]] getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block scan_in\[$chain\]]
        [$block findBTerm scan_in\[$chain\]] connect $source
    }
    foreach inst $flops {
        set input [$inst findITerm SCD]
        $input disconnect
        $input connect $source
        set source [[$inst findITerm Q] getNet]
    }
    set output [$block findBTerm scan_out\[$chain\]]
    set old [$output getNet]
    $output disconnect
    $output connect $source
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {!$loads} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
    set clock [expr {$chain == $scan_axi_chain ? "axi_clk" : "clk"}]
    lappend listing [list $chain $clock [llength $flops] [lmap inst $flops { $inst getName }]]
    puts "scan: chain $chain on $clock, [llength $flops] flops, ends at [[lindex $flops end] getName]"
}

# Write the chain list
set stream [open $report_dir/scan_chains.txt w]
puts $stream "# Scan chains, stitched by placement: chain clock length, then the flops from scan_in to scan_out"
foreach entry $listing {
    lassign $entry chain clock count names
    puts $stream "chain $chain $clock $count"
    foreach name $names { puts $stream "  $name" }
}
close $stream

# Buffer every port that switches, and keep the pixel port's buffers in its fence
# buffer_ports skips inputs that the constraints hold by case analysis (test_mode), so each input
# still without a buffer of its own gets one here.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[lindex $loads 0] getMaster] getName]]} continue
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
        -location [list [micron [$box xCenter]] [micron [$box yCenter]]] \
        -buffer_name port_buffer_$buffered -net_name port_buffer_net_$buffered
    puts "place: [$bterm getName] buffered by hand"
    incr buffered
}
foreach port [ports_matching {pix_in_*}] {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] { [$block findGroup pixel_port] addInst [$iterm getInst] }
}

# Repair wires and legalize
estimate_parasitics -placement
repair_design
legalize_placement
check_placement -verbose

# Repair setup on the placed netlist
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes 5
legalize_placement
check_placement -verbose
check_constraints

# Report timing at the slow corner
estimate_parasitics -placement
set stream [open $report_dir/place_timing.rpt w]
close $stream
tee -file $report_dir/place_timing.rpt -append [list report_tns -digits 3]
tee -file $report_dir/place_timing.rpt -append [list report_wns -digits 3]
tee -file $report_dir/place_timing.rpt -append [list report_worst_slack -max -digits 3]
tee -file $report_dir/place_timing.rpt -append [list report_checks -path_delay max -corner slow \
    -fields {slew cap fanout} -digits 3]
tee -file $report_dir/place_timing.rpt -append [list report_checks -path_delay max -corner slow \
    -group_path_count 20 -format end -digits 3]
tee -file $report_dir/place_timing.rpt -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]

# Report every bank-to-read-register path
set rows {}
foreach bank [find_banks] index {0 1 2 3 4 5} {
    foreach pin [get_pins -of_objects [get_cells [$bank getName]] -filter "direction == output"] {
        set paths [find_timing_paths -through $pin -path_delay max -corner slow]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        lappend rows [list $index [get_full_name $pin] [get_full_name [get_property $path endpoint]] \
            [get_property $path slack]]
    }
}
set rows [lsort -real -index 3 $rows]
set stream [open $report_dir/neighbor_read_paths.rpt w]
puts $stream [format "%-5s %-40s %-45s %8s" bank "from" "to" "slack"]
foreach row $rows {
    lassign $row index from to slack
    puts $stream [format "%-5d %-40s %-45s %8.3f" $index $from $to $slack]
}
close $stream
foreach index {0 1 2 3 4 5} {
    set row [lsearch -inline -index 0 $rows $index]
    if {$row eq ""} { error "timing: bank $index reaches no read register" }
    tee -file $report_dir/neighbor_read_paths.rpt -append [list report_checks -through [get_pins [lindex $row 1]] \
        -path_delay max -corner slow -fields {slew cap fanout} -digits 3]
}
puts "timing: worst neighbor read slack [format %.3f [lindex $rows 0 3]] ns at [lindex $rows 0 1]"

write_db $::env(STAGE_OUTPUT)
