# Finishing stage
source flow/zunyite_imd/setup.tcl
foreach library [lsort [glob flow/lib/*.tcl]] { source $library }
set func_sdc $::env(FUNC_SDC)
file mkdir $report_dir

set ::clock_tree_built 1
open_stage $::env(STAGE_INPUT)
set_dont_use $layout_dont_use

# Check the filled rows, the supplies and the macros
check_placement -verbose
check_supplies
check_macros

# Write the hand-off views before extraction, which drops the router's patches
write_db $::env(STAGE_OUTPUT)
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef

# Report timing on the extracted wires at both corners
# The extracted values are read back for each corner, since the timer otherwise annotates one,
# with the capacitance scaled as sign-off scales it
extract_wires
write_corner_spefs $build_dir/final
read_corner_spefs $build_dir/final
set report $report_dir/final_timing.rpt
tee -file $report -quiet [list report_tns -digits 3]
tee -file $report -append -quiet [list report_wns -digits 3]
tee -file $report -append [list report_worst_slack -max -digits 3]
tee -file $report -append [list report_worst_slack -min -digits 3]
tee -file $report -append -quiet [list report_checks -path_delay max -corner slow -group_path_count 3 -digits 3]
tee -file $report -append -quiet [list report_checks -path_delay min -corner fast -group_path_count 3 -digits 3]
tee -file $report -append -quiet [list report_check_types -max_slew -max_capacitance -max_fanout -violators]

# Report the static drop on each supply
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -error_file $report_dir/ir_$net.rpt
}

# Stream out the GDS with the cells' and SRAMs' layouts
set env(DEF) $build_dir/final.def
set env(GDS) $build_dir/final.gds
set env(LEFS) [concat $tech_lef $cell_lef [lmap master $sram_masters { file normalize $sram_dir/lef/$master.lef }]]
set env(GDS_FILES) [concat $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    [lmap master $sram_masters { string cat $kit/sg13g2_sram/gds/$master.gds }]]
set env(LAYER_MAP) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
exec klayout -zz -r flow/stages/gds.py >@ stdout 2>@ stderr
