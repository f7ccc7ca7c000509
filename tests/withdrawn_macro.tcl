# Withdrawn macro in a database
source flow/zunyite_imd/setup.tcl
foreach library [lsort [glob flow/lib/*.tcl]] { source $library }

# Link the case against the kit's own view of the withdrawn macro
read_lef $tech_lef
read_lef $cell_lef
read_lef $kit/sg13g2_sram/lef/$withdrawn_macro.lef
read_verilog tests/cases/withdrawn_macro.v
link_design withdrawn_bank

# Expect the flow's check to stop
if {[catch check_withdrawn_macro message]} {
    puts "test: stopped as expected: $message"
    exit 0
}
puts "test: FAIL, the database check passed a design with $withdrawn_macro"
exit 1
