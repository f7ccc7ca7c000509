# Cut chain 3 by disconnecting the scan input of one of its flops
set net [[[ord::get_db_block] findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set head [$iterm getInst] }
}
set next [[$head findITerm Q] getNet]
foreach iterm [$next getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm disconnect; break }
}
