# Two neighbors of scan chain 2 swapped
read_db $::env(DATABASE)
set block [ord::get_db_block]

# look up flops 100 to 102 of chain 2 in the chain list
set stream [open $::env(CHAINS)]
set chain {}
set flops {}
while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> chain]} { continue }
    if {$chain eq "2"} { lappend flops [string trim $line] }
}
close $stream
set cells [lmap name [lrange $flops 100 102] { $block findInst $name }]
if {[llength $cells] != 3 || "NULL" in $cells} { error "case: chain 2 has no flops 100 to 102" }
lassign $cells first second third

# Reconnect the scan inputs so that the chain runs second, first, third.
set into_first [[$first findITerm SCD] getNet]
set into_second [[$second findITerm SCD] getNet]
set into_third [[$third findITerm SCD] getNet]
foreach {cell net} [list $second $into_first $first $into_third $third $into_second] {
    set pin [$cell findITerm SCD]
    $pin disconnect
    $pin connect $net
}
puts "case: swapped [$first getName] and [$second getName] in chain 2"
write_db $::env(DAMAGED)
