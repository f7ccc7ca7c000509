# Cut the core to its lower half, which makes the outline 4:1 and the cells twice as dense
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] > $middle} { odb::dbRow_destroy $row }
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $middle]
