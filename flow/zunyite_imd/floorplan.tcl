# Zunyite-IMD floorplan

set block [ord::get_db_block]

# Measure the netlist with scan flops
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# Take the core fixed at RTL freeze, and compare this netlist with the 53% it was derived from
# A core derived from each synthesis would move the die with every later RTL change.
set core_area [expr {$core_width * $core_height}]
set expected [expr {($cell_area * $tree_and_repair + $macro_area) / $core_area}]

# Size the neighbor column: three bank pairs face to face, the context memory on top
set banks [find_banks]
set context_memory [find_inst $context_master u_nbr_store.u_ctx_mem.u_macro]
set mode_memory [find_inst $mode_master u_nbr_store.u_mode_mem.u_macro]
set input_buffer [find_inst $inbuf_master u_inbuf.u_ram.u_macro]
set bank_width [micron [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [micron [[[lindex $banks 0] getMaster] getHeight]]
set context_height [micron [[$context_memory getMaster] getHeight]]
set column_height [expr {6 * $bank_height + 4 * $channel + 2 * $pair_gap + $context_height}]
if {$column_height + 2 * $halo > $core_height} {
    error "floorplan: the neighbor column ($column_height um) does not fit a core $core_height um high"
}

# Report the outline against the utilization target
set derivation [join [list \
    "Outline" \
    [format "core: %.2f x %.2f um = %.0f um2, fixed at RTL freeze (aspect %.2f)" $core_width $core_height $core_area [expr {$core_width / $core_height}]] \
    [format "standard cells, scan flops swapped: %d cells, %.0f um2" $cell_count $cell_area] \
    [format "clock tree and repair allowance: x %.2f" $tree_and_repair] \
    [format "macros: %.0f um2" $macro_area] \
    [format "expected utilization: (%.0f x %.2f + %.0f) / %.0f = %.1f%%, target %.0f%%" $cell_area $tree_and_repair $macro_area $core_area [expr {100 * $expected}] [expr {100 * $utilization}]] \
    [format "neighbor column: %.2f um high, %.2f um free above and below" $column_height [expr {($core_height - $column_height) / 2}]]] "\n"]
puts $derivation
if {abs($expected - $utilization) > $utilization_tolerance} {
    error "floorplan: this netlist would fill the core to [format %.1f [expr {100 * $expected}]]%, not [expr {round(100 * $utilization)}]%"
}
set stream [open $report_dir/floorplan_derivation.txt w]
puts $stream $derivation
close $stream

# Create the die, rows and routing tracks, the core starting on a site
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_x1 [micron [$core xMax]]
set core_y1 [micron [$core yMax]]
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# Place the bank pairs bottom up, upper bank R0 and lower bank MX around each channel
set column_x [snap [expr {$core_x0 + $column_west}] $site_width]
set y [snap [expr {$core_y0 + ($core_height - $column_height) / 2}] 0.005]
foreach pair {2 1 0} {
    set lower [lindex $banks [expr {2 * $pair + 1}]]
    set upper [lindex $banks [expr {2 * $pair}]]
    place_macro -macro_name [$lower getName] -location [list $column_x $y] -orientation MX -exact
    set y [expr {$y + $bank_height + $channel}]
    place_macro -macro_name [$upper getName] -location [list $column_x $y] -orientation R0 -exact
    set y [expr {$y + $bank_height + ($pair ? $pair_gap : $channel)}]
}
place_macro -macro_name [$context_memory getName] -location [list $column_x $y] -orientation R0 -exact
set column_x1 [expr {$column_x + $bank_width}]

# Place the mode memory north beside the scheduler, pins facing south
set mode_x [snap [expr {$column_x1 + $mode_offset}] $site_width]
set mode_y [expr {$core_y1 - [micron [[$mode_memory getMaster] getHeight]]}]
place_macro -macro_name [$mode_memory getName] -location [list $mode_x $mode_y] -orientation R0 -exact
set mode_x1 [expr {$mode_x + [micron [[$mode_memory getMaster] getWidth]]}]

# Place the input buffer south of the lanes, pins facing north
set inbuf_x [snap [expr {$column_x1 + $inbuf_offset}] $site_width]
place_macro -macro_name [$input_buffer getName] -location [list $inbuf_x $core_y0] -orientation MX -exact

# Remove rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep cells a halo away from every macro
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max([micron [$box xMin]] - $halo, $core_x0)}] [expr {max([micron [$box yMin]] - $halo, $core_y0)}] \
        [expr {min([micron [$box xMax]] + $halo, $core_x1)}] [expr {min([micron [$box yMax]] + $halo, $core_y1)}]]
}

# Close the channel mouths beyond the span of the bank pins
set geometry [neighbor_geometry 0.0]
dict for {name boxes} [dict get $geometry mouth] {
    foreach box $boxes { create_blockage -region $box }
}

# Place the west pixel stream, the east streams and the north ports
set middle [expr {($core_y0 + $core_y1) / 2}]
place_edge_pins west [ports_matching pix_in_*] $middle 6.0 $pin_layer(side)
place_edge_pins east [ports_matching coef_out_*] [expr {$middle + 170.0}] 4.0 $pin_layer(side)
place_edge_pins east [ports_matching recon_out_*] [expr {$middle - 110.0}] 4.0 $pin_layer(side)
place_edge_pins north [ports_matching {scan_in* scan_out* scan_en test_mode}] \
    [expr {($column_x + $column_x1) / 2}] 8.0 $pin_layer(north)
place_edge_pins north [ports_matching {clk rst_n axi_clk axi_rst_n}] \
    [expr {($column_x1 + $mode_x) / 2}] 10.0 $pin_layer(north)
place_edge_pins north [ports_matching s_axi_*] [expr {($mode_x1 + $core_x1) / 2}] 4.0 $pin_layer(north)

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails and TopMetal1 straps, which are the block's supply pins
# Metal5 stays for east-west signals in the core and carries straps only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width(TopMetal1) -pitch $strap_pitch(TopMetal1) \
    -offset [expr {$strap_pitch(TopMetal1) / 4}] -spacing [expr {$strap_pitch(TopMetal1) / 2 - $strap_width(TopMetal1)}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross every SRAM's Metal4 supply pins with Metal5 straps
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name sram_[string map {. _} [$inst getName]]
    define_pdn_grid -name $name -macro -instances [list [$inst getName]] -voltage_domains CORE \
        -grid_over_boundary -halo [list $halo $halo $halo $halo]
    add_pdn_stripe -grid $name -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
        -spacing $sram_strap_spacing -offset 2.0
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}
pdngen
