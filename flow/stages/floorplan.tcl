# Floorplan stage
source flow/zunyite_imd/setup.tcl
foreach library [lsort [glob flow/lib/*.tcl]] { source $library }
set func_sdc $::env(FUNC_SDC)
set_thread_count $threads
file mkdir $report_dir

# Read the kit, the released SRAMs and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef $sram_dir/lef/$master.lef }
read_timing_views
read_verilog $::env(STAGE_INPUT)
link_design $design
check_withdrawn_macro
set_wire_estimates

# Remove the buffers that synthesis added
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { lappend buffers [$inst getName] }
}
if {[llength $buffers]} { remove_buffers {*}$buffers }
puts "floorplan: removed [llength $buffers] synthesis buffers"

# Swap every flop for its scan flop, enabled by scan_en
# Each scan input loops back from its own output until placement stitches the chains.
set scan_enable [$block findBTerm scan_en]
if {[$scan_enable getNet] eq "NULL"} { $scan_enable connect [odb::dbNet_create $block scan_en] }
set scan_enable [$scan_enable getNet]
set swapped 0
foreach inst [find_flops] {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $scan_flops $master]
    if {$index % 2} continue
    if {$index < 0} { error "scan: no scan flop replaces $master ([$inst getName])" }
    set name [$inst getName]
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $scan_flops [expr {$index + 1}]]] $name.scan]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet] }
    }
    [$copy findITerm SCE] connect $scan_enable
    set output [$copy findITerm Q]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block $name.q] }
    [$copy findITerm SCD] connect [$output getNet]
    odb::dbInst_destroy $inst
    $copy rename $name
    incr swapped
}
puts "scan: swapped $swapped flops for scan flops"

# Give every tie load its own tie cell, so that the outline counts them
# They stay unplaced until global placement.
foreach tie [list $tie_hi $tie_lo] {
    lassign $tie cell port
    repair_tie_fanout -max_fanout $tie_fanout [get_lib_pins */$cell/$port]
    foreach inst [find_insts $cell *] { $inst setPlacementStatus NONE }
}

# Check the constraints on the scan netlist
read_constraints $func_sdc
read_constraints $scan_sdc
check_constraints

# Floorplan, pins and power grid
source flow/zunyite_imd/floorplan.tcl
check_macros
check_supplies
write_db $::env(STAGE_OUTPUT)
