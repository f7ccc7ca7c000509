# Move a tie cell into the west mouth of channel 1
set box [lindex [dict get [neighbor_geometry 0.0] mouth 1] 0]
set cell [lindex [find_insts sg13g2_tielo *] 0]
$cell setLocation [expr {round(([lindex $box 0] + 1.0) * 1000)}] [expr {round(([lindex $box 1] + 1.0) * 1000)}]
