# Cut chain 3 by disconnecting the scan input of the flop after its head
# The scan input port reaches the head through its port buffer.
set net [[[ord::get_db_block] findBTerm {scan_in[3]}] getNet]
set head ""
for {set depth 0} {$depth < 8 && $head eq ""} {incr depth} {
    set after ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set head $inst
        } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            set after [[$inst findITerm X] getNet]
        }
    }
    if {$head eq ""} { set net $after }
}
set next [[$head findITerm Q] getNet]
foreach iterm [$next getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm disconnect; break }
}
