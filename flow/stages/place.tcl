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

# Give every tie load its own tie cell
foreach tie [list $tie_hi $tie_lo] {
    lassign $tie cell port
    repair_tie_fanout -max_fanout $tie_fanout [get_lib_pins */$cell/$port]
}

# Anchor the neighbor read cone before global placement
# Each pair's 2:1 select is held in its channel under its bank pins, and the 3:1 select and read
# registers in the read box, while the rest is placed around them behind temporary blockages.
set cone [neighbor_read_cone]
set geometry [neighbor_geometry [dict get $cone read_area]]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepouts {}
dict for {pair cells} [dict get $cone selects] {
    lassign [dict get $geometry strip $pair] x0 y0 x1 y1
    foreach inst $cells {
        set x [expr {$x1 - 10.0}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {[[[$driver getInst] getMaster] isBlock]} { set x [micron [[$driver getBBox] xMin]] }
            }
        }
        $inst setLocation [expr {round($x * $dbu)}] [expr {round(($y0 + $y1) / 2 * $dbu)}]
        $inst setPlacementStatus FIRM
    }
    lappend keepouts [odb::dbBlockage_create $block {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]]
}
lassign [dict get $geometry read] x0 y0 x1 y1
foreach inst [dict get $cone reads] {
    $inst setLocation [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round(($y0 + $y1) / 2 * $dbu)}]
    $inst setPlacementStatus FIRM
}
lappend keepouts [odb::dbBlockage_create $block {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]]

# Place globally
global_placement -density $place_density -pad_left 1 -pad_right 1

# Fence the read cone in its channels and read box for legalization and repair
foreach blockage $keepouts { odb::dbBlockage_destroy $blockage }
proc fence {name box cells} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $inst setPlacementStatus PLACED
        $group addInst $inst
    }
    puts "place: $name fences [llength $cells] cells in $box"
}
dict for {pair cells} [dict get $cone selects] {
    fence select_pair$pair [dict get $geometry strip $pair] $cells
}
fence read_select [dict get $geometry read] [dict get $cone reads]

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

# Repair wires and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Repair setup on the placed netlist
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes 5
detailed_placement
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
    -group_path_count 5 -fields {slew cap fanout} -digits 3]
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
