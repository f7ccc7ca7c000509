# Synthesis stage
yosys -import
source flow/zunyite_imd/setup.tcl
set rtl $::env(RTL_FILES)
set netlist $build_dir/synth.v
file mkdir $report_dir

# Read the kit cells and the released SRAMs as black boxes
read_liberty -lib $cell_lib(slow)
foreach view [lsort [glob $sram_dir/lib/*_$sram_corner(slow).lib]] {
    read_liberty -lib $view
}

# Elaborate the RTL
read_slang -D SYNTHESIS --threads $threads --keep-hierarchy --ignore-assertions \
    --top $design -G MODE_LANES=$mode_lanes {*}$rtl
setattr -unset init
hierarchy -check -top $design

# Map generic logic, keeping the hierarchy
synth -top $design -run :fine
synth -top $design -run fine:check -noabc
chformal -remove
delete t:\$print

# Name every flop after its RTL register
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map flops and logic to the slow library
set dont_use_args {}
foreach cell $synth_dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
setundef -zero
set constraints $build_dir/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $abc_driver"
puts $stream "set_load $abc_load_ff"
close $stream
abc -script $abc_script -liberty $cell_lib(slow) {*}$dont_use_args -constr $constraints -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo

# Report cells by module before flattening
check -assert -mapped
tee -q -o $report_dir/synth_stat.json stat -json -liberty $cell_lib(slow)
tee -o $report_dir/synth_stat.txt stat -liberty $cell_lib(slow)

# Flatten for layout
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
check -assert -mapped
tee -o $report_dir/synth_flat_stat.txt stat -liberty $cell_lib(slow)
write_verilog -noattr -noexpr -nohex -nodec $netlist
