# Wire estimates against extraction
source flow/zunyite_imd/setup.tcl
foreach library [lsort [glob flow/lib/*.tcl]] { source $library }

set threads 4
set report_dir $::env(OUT_DIR)/reports
file mkdir $report_dir
set ::clock_tree_built 1
set_thread_count $threads
read_db $::env(ODB)
read_timing_views
set_wire_estimates
read_constraints $func_sdc
set_cmd_units -capacitance fF

proc lines {file} {
    set stream [open $file]
    set text [string trim [read $stream]]
    close $stream
    return [split $text "\n"]
}
proc escaped {name} { string map {[ \\[ ] \\]} $name }

set endpoints [lmap line [lines $::env(WORK_DIR)/endpoints.tsv] { lindex [split $line "\t"] 1 }]
set long_nets [lines $::env(WORK_DIR)/long_nets.txt]
set out [open $::env(OUT_DIR)/compare.tsv w]

# Record worst slack per endpoint and the data nets on its path
proc record_paths {mode} {
    global endpoints out path_nets
    foreach endpoint $endpoints {
        set ends [find_timing_paths -to [get_pins [escaped $endpoint]] -path_delay max -corner slow -group_path_count 1]
        set path_end [lindex $ends 0]
        set slack [format %.3f [expr {[$path_end slack] * 1e9}]]
        set pins [lreverse [[$path_end path] pins]]
        set start [get_full_name [get_property $path_end startpoint]]
        set index [lsearch -exact [lmap pin $pins { get_full_name $pin }] $start]
        foreach pin [lrange $pins $index end] {
            if {[get_property $pin direction] ne "output"} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} { lappend path_nets($endpoint) [get_full_name $net] }
        }
        puts $out "path\t$mode\t$endpoint\t$slack\t$start"
    }
}

# Record wire and total capacitance of a net at the slow corner
proc record_net {mode name} {
    global out
    sta::redirect_string_begin
    report_net -digits 4 -corner slow [escaped $name]
    set report [sta::redirect_string_end]
    if {![regexp {Wire capacitance: (?:\S+-)?(\S+)} $report -> wire] || ![regexp {Total capacitance: (?:\S+-)?(\S+)} $report -> total]} {
        puts "compare: no capacitance for $name: $report"
        return
    }
    puts $out "net\t$mode\t$name\t$wire\t$total"
}

# Record pin spread of a net
proc record_spread {name} {
    global out
    set net [[ord::get_db_block] findNet [escaped $name]]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        if {$ok} { lappend xs $x; lappend ys $y }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
    puts $out "hpwl\t$name\t$hpwl\t[llength $xs]"
}

# Time the extracted wires first to collect the path nets
puts "compare: extracted"
read_spef $::env(SPEF)
record_paths extracted
set nets $long_nets
foreach endpoint $endpoints { lappend nets {*}$path_nets($endpoint) }
set nets [lsort -unique $nets]
foreach endpoint $endpoints { puts $out "pathnets\t$endpoint\t[join [lsort -unique $path_nets($endpoint)] { }]" }
foreach name $nets { record_net extracted $name; record_spread $name }

# Time the placement estimate
puts "compare: placement estimate"
estimate_parasitics -placement
record_paths placement
foreach name $nets { record_net placement $name }

# Time the estimate from the stored global-route guides
puts "compare: global-route estimate"
estimate_parasitics -global_routing
record_paths global_route
foreach name $nets { record_net global_route $name }

close $out
puts "compare: wrote $::env(OUT_DIR)/compare.tsv"
