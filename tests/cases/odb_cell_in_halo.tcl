# Move a tie cell 5 um above bank 0, inside its halo
set bank [lindex [find_banks] 0]
set cell [lindex [find_insts sg13g2_tiehi *] 0]
$cell setLocation [expr {[[$bank getBBox] xMin] + 100000}] [expr {[[$bank getBBox] yMax] + 5000}]
