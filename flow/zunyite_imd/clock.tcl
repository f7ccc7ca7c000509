# Zunyite-IMD clock tree

# Slow-corner clock arrival at a pin of the database
proc clock_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Mean slow-corner clock arrival over a list of flops
proc mean_flop_arrival {flops} {
    set total 0.0
    foreach inst $flops { set total [expr {$total + [clock_arrival [$inst findITerm CLK]]}] }
    return [expr {$total / [llength $flops]}]
}

# Nets of a tree below a root net and ahead of any clock gate, each with its driving buffer
proc ungated_tree_nets {root} {
    set block [ord::get_db_block]
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
                set output [$inst findITerm X]
                lappend found [list [$output getNet] $output]
                lappend next [$output getNet]
            }
        }
        set nets $next
    }
    return $found
}

# The clock gate whose output reaches a clock pin through buffers, or an empty string
proc clock_gate_above {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[regexp {gcp} [[$driver getMaster] getName]]} { return $driver }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# Take the SRAM clock pins off the clock net
# The tree builder would put them on one tree with the clock gates and leave that tree unbalanced
# against the free flops, so they are hung on the built register tree instead.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getName] ne "clk"} { error "clock: [$inst getName] is clocked from [[$iterm getNet] getName]" }
        $iterm disconnect
        lappend sram_clock_pins $iterm
    }
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins taken off clk"

# Take the pair select registers off the clock net as well
# Each sits in the middle of its pair's channel, between the banks. The tree builder clustered two
# of them with registers on both sides of the column, on one net that ran from x = 63 to 984 um,
# and left 419 ps of clock slew at them and 0.70 ns of lateness at a scan chain's first register
# on the same net (R12). They are clocked below from their bank pair's buffer, with the banks'
# lead, which the select path gains; their data inputs have met setup with it since R13.
set select_clock_pins {}
foreach inst [find_flops] {
    if {![string match $select_register_pattern [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk"} {
        error "clock: [$inst getName] is not clocked from clk"
    }
    $iterm disconnect
    lappend select_clock_pins $iterm
}
if {[llength $select_clock_pins] != 3} { error "clock: [llength $select_clock_pins] pair select registers, expected 3" }

# Build both trees
# Clock gates count as macro sinks, so they get the same cluster limits as the flops. Dummy loads
# are left out, because the tree builder finds no LEF master for its inverter here (CTS-0118).
# Clock wires keep the flow's estimate, which every later stage uses until extraction, so that
# the tree is balanced and hold is repaired on the same figures.
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0] \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size $cts_cluster_size -macro_clustering_max_diameter $cts_gate_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Drive each clock gate's output from a strong buffer beside the gate when its loads lie far away
# Global placement keeps a gate beside its enable logic, and the tree builder roots the gated tree
# at the gate's registers. The gate's own output then drove the wire between them, and one context
# gate in u_nbr_store took 1.07 ns with 1.16 ns of slew on the global routes of trial T4 (R12).
proc drive_clock_gates {} {
    global cts_gate_reach cts_split_buffer
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set driven 0
    foreach inst [$block getInsts] {
        if {![regexp {gcp} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        lassign [$inst getLocation] gate_x gate_y
        set far 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            lassign [[$load getInst] getLocation] x y
            if {abs($x - $gate_x) + abs($y - $gate_y) > $cts_gate_reach * $dbu} { set far 1 }
        }
        if {!$far} continue
        set buffer [insert_buffer -buffer_cell $cts_split_buffer -net [get_nets [$net getName]] \
            -location [list [micron $gate_x] [micron $gate_y]] -buffer_name clock_gate_drive \
            -net_name clock_gate_drive_net]
        [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
        incr driven
    }
    estimate_parasitics -placement
    puts "clock: $driven clock gates with far loads drive them through a $cts_split_buffer"
}
drive_clock_gates

# Split clock nets that drive more than eight pins, or whose far registers see a slow edge
# The tree builder leaves up to 32 leaf buffers on the first buffer behind a clock gate, and it
# stops dividing a gated branch at eight sinks however far apart they are, while several branches
# in u_nbr_store run along the whole bank column. One leaf drove registers 650 um away in R08,
# where the routed clock slew reached 336 ps at typical. Each group of nearby pins on such a net
# gets a buffer of its own, and the new nets are visited again until every clock net drives eight
# pins.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set split 0
set nets [lmap net [$block getNets] { if {[$net getSigType] eq "CLOCK"} { set net } else continue }]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads {}
        set slow 0
        set leaf 1
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            if {![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
                continue
            }
            if {[get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max] > $cts_leaf_slew} { set slow 1 }
            if {$driver ne ""} {
                lassign [$driver getLocation] dx dy
                lassign [[$iterm getInst] getLocation] x y
                if {abs($x - $dx) + abs($y - $dy) > $cts_leaf_reach * $dbu} { set slow 1 }
            }
        }
        if {[llength $loads] <= $cts_cluster_size && !($leaf && $slow && [llength $loads] >= 2)} continue
        set span [expr {$leaf ? $cts_leaf_span : Inf}]
        set sorted [lsort -command {apply {{a b} {
            lassign [[$a getInst] getLocation] ax ay
            lassign [[$b getInst] getLocation] bx by
            expr {$ay == $by ? $ax - $bx : $ay - $by}
        }}} $loads]
        set groups {}
        set group {}
        foreach iterm $sorted {
            lassign [[$iterm getInst] getLocation] x y
            if {[llength $group]} {
                lassign [[[lindex $group 0] getInst] getLocation] x0 y0
                if {[llength $group] >= $cts_cluster_size || abs($x - $x0) + abs($y - $y0) > $span * $dbu} {
                    lappend groups $group
                    set group {}
                }
            }
            lappend group $iterm
        }
        lappend groups $group
        foreach group $groups {
            set x 0.0
            set y 0.0
            foreach iterm $group {
                lassign [[$iterm getInst] getLocation] ix iy
                set x [expr {$x + $ix / double($dbu) / [llength $group]}]
                set y [expr {$y + $iy / double($dbu) / [llength $group]}]
            }
            set pins [lmap iterm $group { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
            set buffer [insert_buffer -buffer_cell [expr {$leaf ? $cts_leaf_buffer : $cts_split_buffer}] \
                -net [get_nets [$net getName]] -load_pins $pins \
                -location [list $x $y] -buffer_name clock_leaf_$split -net_name clock_leaf_net_$split]
            [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
            incr split
        }
        if {[llength $groups] > $cts_cluster_size} {
            if {!$leaf} { error "clock: [$net getName] still drives [llength $groups] buffers" }
            lappend next $net
        }
    }
    estimate_parasitics -placement
    set nets $next
}
puts "clock: $split buffers split clock nets"

# Delay the branches of early clock gates to the mean arrival of clk
# The tree builder balances gated branches against each other only coarsely. After routing, the
# lane and quantizer gates clocked their registers up to 0.34 ns before the mean of clk (R09),
# which cost the lanes' sums most of that in setup. Delay cells ahead of each early gate's clock
# pin close the gap. Late branches are left as they are.
set gated [dict create]
set clocked {}
foreach inst [find_flops] {
    if {[port_source [$inst findITerm CLK]] ne "clk"} continue
    lappend clocked $inst
    set gate [clock_gate_above [$inst findITerm CLK]]
    if {$gate ne ""} { dict lappend gated [$gate getName] $inst }
}
set target [mean_flop_arrival $clocked]
set delays 0
for {set round 0} {$round < 8} {incr round} {
    set inserted 0
    dict for {name flops} $gated {
        set gap [expr {$target - [mean_flop_arrival $flops]}]
        if {$gap < $gate_balance_tolerance} continue
        set gate [$block findInst $name]
        lassign [$gate getLocation] x y
        set length [expr {$gap > 0.6 ? "long" : "short"}]
        set buffer [insert_buffer -buffer_cell $axi_delay_cells($length) \
            -net [get_nets [[[$gate findITerm CLK] getNet] getName]] -load_pins [get_pins $name/CLK] \
            -location [list [micron $x] [micron $y]] -buffer_name gate_delay_$delays -net_name gate_delay_net_$delays]
        [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
        incr delays
        incr inserted
    }
    if {!$inserted} break
    estimate_parasitics -placement
}
puts [format "clock: %d delay cells ahead of clock gates, toward %.3f ns" $delays $target]

# Report the latency of each gated branch against the free registers
set free_flops {}
foreach inst $clocked {
    if {[clock_gate_above [$inst findITerm CLK]] eq ""} { lappend free_flops $inst }
}
set stream [open $report_dir/gate_latency.rpt w]
puts $stream [format "%-60s %6s %9s %9s" "branch (placement estimate, slow corner)" flops "mean, ns" "gap, ns"]
puts $stream [format "%-60s %6d %9.3f %9.3f" "free registers" [llength $free_flops] [mean_flop_arrival $free_flops] 0.0]
dict for {name flops} $gated {
    set mean [mean_flop_arrival $flops]
    puts $stream [format "%-60s %6d %9.3f %9.3f" $name [llength $flops] $mean [expr {$mean - [mean_flop_arrival $free_flops]}]]
}
close $stream

# Sort the flops by clock
set core_flops {}
set config_flops {}
foreach inst [find_flops] {
    if {[string match $select_register_pattern [$inst getName]]} continue
    if {[port_source [$inst findITerm CLK]] eq "axi_clk"} { lappend config_flops $inst } else { lappend core_flops $inst }
}
set core_latency [mean_flop_arrival $core_flops]

# Target each SRAM clock: the banks lead their read registers, the others take the mean
set read_flops {}
foreach inst [dict get [neighbor_read_cone] reads] {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} { lappend read_flops $inst }
}
set read_latency [mean_flop_arrival $read_flops]
puts [format "clock: clk mean %.3f ns, %d bank read registers %.3f ns" $core_latency [llength $read_flops] $read_latency]

# Find the leaf buffers that clock the pixel port's registers, and their delay to the registers
# The fence lies at the far west end of the register tree, where the clock came 0.51 ns after the
# mean in R08, past sign-off's window for port registers (0.5 ns with macros). These leaf buffers
# are hung below from a tap that meets the mean, like the SRAMs.
set port_leaves [dict create]
set port_flops {}
foreach inst [port_cone [ports_matching {pix_in_*}]] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    lappend port_flops $inst
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { dict set port_leaves [[$iterm getInst] getName] [$iterm getInst] }
    }
}
set leaf_inputs 0.0
dict for {name inst} $port_leaves {
    set leaf_inputs [expr {$leaf_inputs + [clock_arrival [$inst findITerm A]] / [dict size $port_leaves]}]
}
set port_leaf_delay [expr {[mean_flop_arrival $port_flops] - $leaf_inputs}]
puts [format "clock: %d pixel port registers at %.3f ns on %d leaf buffers" [llength $port_flops] \
    [mean_flop_arrival $port_flops] [dict size $port_leaves]]

# Find the leaf buffers of scan chain heads that the tree clocks late
# The tree builder fed a leaf west of the column from a net east of it, so the head of chain 1 was
# clocked 0.70 ns after the mean in R12 and missed hold by 2 ps behind scan_in[1]. Such a leaf is
# hung from a tap of its own, like the pixel port's.
set head_leaves [dict create]
foreach inst [port_cone [ports_matching {scan_in*}]] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {[clock_gate_above $clock] ne "" || [clock_arrival $clock] - $core_latency < $port_clock_window} continue
    foreach iterm [[$clock getNet] getITerms] {
        set leaf [$iterm getInst]
        if {![$iterm isOutputSignal] || ![regexp {^sg13g2_buf} [[$leaf getMaster] getName]]} continue
        if {[dict exists $port_leaves [$leaf getName]]} continue
        dict set head_leaves [$leaf getName] [expr {[clock_arrival $clock] - [clock_arrival [$leaf findITerm A]]}]
        puts [format "clock: chain head %s at %.3f ns, %.3f after the mean, on %s" [$inst getName] \
            [clock_arrival $clock] [expr {[clock_arrival $clock] - $core_latency}] [$leaf getName]]
    }
}

# Hang the SRAM clock pins and the pixel port's leaf buffers from buffers on the register tree
# That is the tree of the free flops, which the tree builder roots at clk_regs. Each bank pair gets
# a buffer in its channel, between the two clock pins. One buffer for all six banks, with its net
# run around the column to the three channels, gave the banks 0.47 ns of clock slew and a clock
# 0.45 ns after the read registers' where 0.3 ns before was set (R09). The other SRAMs get a
# buffer each, in the channel that their pins face.
set taps {}
foreach tap [ungated_tree_nets [$block findNet clk_regs]] {
    set driver [[[lindex $tap 1] getInst] getName]
    if {![dict exists $port_leaves $driver] && ![dict exists $head_leaves $driver]} { lappend taps $tap }
}
set groups [dict create]
set banks [find_banks]
foreach iterm $sram_clock_pins {
    set inst [$iterm getInst]
    set bank [lsearch $banks $inst]
    set group [expr {$bank >= 0 ? "bank_pair_[expr {$bank / 2}]" : [$inst getName]}]
    dict lappend groups $group $iterm
}
dict for {name inst} $port_leaves {
    set input [$inst findITerm A]
    $input disconnect
    dict lappend groups pixel_port $input
}
dict for {name delay} $head_leaves {
    set input [[$block findInst $name] findITerm A]
    $input disconnect
    dict lappend groups chain_head_$name $input
}
set hung {}
set index 0
dict for {group pins} $groups {
    set cell [expr {[string match bank_pair_* $group] ? $bank_clock_buffer : $sram_clock_buffer}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] hung_clock_buffer_$index]
    set net [odb::dbNet_create $block hung_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach iterm $pins {
        $iterm connect $net
        set x [expr {$x + [[$iterm getBBox] xMin] / [llength $pins]}]
        set y [expr {$y + [[$iterm getBBox] yMin] / [llength $pins]}]
    }

    # Move a single macro's buffer off the macro into the channel that its pins face
    if {![string match bank_pair_* $group] && [[[[lindex $pins 0] getInst] getMaster] isBlock]} {
        set macro [[[lindex $pins 0] getInst] getBBox]
        if {$y - [$macro yMin] < [$macro yMax] - $y} {
            set y [expr {[$macro yMin] - round(($halo + $row_height) * $dbu)}]
        } else {
            set y [expr {[$macro yMax] + round($halo * $dbu)}]
        }
    }
    set spot ""
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        if {$x < [[$row getBBox] xMin] || $x >= [[$row getBBox] xMax]} continue
        if {$spot eq "" || abs($row_y - $y) < abs([lindex $spot 1] - $y)} {
            set site [[$row getSite] getWidth]
            set spot [list [expr {$row_x + (($x - $row_x) / $site) * $site}] $row_y [$row getOrient]]
        }
    }
    $buffer setOrient [lindex $spot 2]
    $buffer setLocation [lindex $spot 0] [lindex $spot 1]
    $buffer setPlacementStatus PLACED

    # Feed the hung buffer from a buffer that will sit beside its tap's driver
    # A hung buffer's wire on an upper tree net delayed every register below that net: in trial T6
    # the pixel port's hung buffer put a scan chain head 0.29 ns later, and in a first version of
    # trial T6b a chain head's own wire put the banks below it 0.18 ns later. The tap then carries
    # one pin and a short wire.
    set tap_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] hung_clock_tap_$index]
    set tap_net [odb::dbNet_create $block hung_clock_tap_net_$index]
    $tap_net setSigType CLOCK
    [$tap_buffer findITerm X] connect $tap_net
    [$buffer findITerm A] connect $tap_net
    $tap_buffer setOrient [lindex $spot 2]
    $tap_buffer setLocation [lindex $spot 0] [lindex $spot 1]
    $tap_buffer setPlacementStatus PLACED

    switch -glob $group {
        bank_pair_* { set target [expr {$read_latency - $bank_clock_lead}] }
        pixel_port { set target [expr {$core_latency - $port_leaf_delay}] }
        chain_head_* { set target [expr {$core_latency - [dict get $head_leaves [string range $group 11 end]]}] }
        default { set target $core_latency }
    }
    lappend hung [dict create group $group pins $pins buffer $buffer tap $tap_buffer target $target hang 0.4]
    incr index
}

# Clock each pair select register from the nearest bank pair's buffer, which lies in its channel
foreach iterm $select_clock_pins {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    set distance Inf
    foreach entry $hung {
        if {![string match bank_pair_* [dict get $entry group]]} continue
        lassign [[dict get $entry buffer] getLocation] buffer_x buffer_y
        set reach [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($dbu)}]
        if {$reach < $distance} {
            set distance $reach
            set nearest [dict get $entry buffer]
        }
    }
    $iterm connect [[$nearest findITerm X] getNet]
    puts [format "clock: %s on %s, %.0f um away" [[$iterm getInst] getName] [$nearest getName] $distance]
}

# Hang each buffer from the tap that clocks its pins nearest their target
# The taps are ranked by their own arrival plus a guess of the hung buffer's delay and by distance,
# and the three best are each tried and timed. The guess then takes the delay measured on them, and
# the three best untried taps of a second ranking are tried too. A tap that clocks the pins late
# counts three times as much as one that is early by as much, since an early buffer is delayed to
# its target below and a late one cannot be mended. Each tap net takes one hung buffer at most, so
# that no tree net gets much extra load.
proc hung_arrival {entry} {
    set arrival 0.0
    foreach pin [dict get $entry pins] {
        set arrival [expr {$arrival + [clock_arrival $pin] / [llength [dict get $entry pins]]}]
    }
    return $arrival
}
foreach entry $hung {
    set tap_buffer [dict get $entry tap]
    set input [$tap_buffer findITerm A]
    lassign [[dict get $entry buffer] getLocation] buffer_x buffer_y
    set free {}
    foreach tap $taps {
        lassign $tap tap_net driver
        set distance Inf
        set taken [expr {[llength [$tap_net getITerms]] > $cts_cluster_size}]
        foreach load [$tap_net getITerms] {
            if {[string match hung_clock_* [[$load getInst] getName]]} { set taken 1; break }
            lassign [[$load getInst] getLocation] x y
            set distance [expr {min($distance, (abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu))}]
        }
        if {!$taken} { lappend free [list $tap_net [clock_arrival $driver] $distance [$driver getInst]] }
    }
    set hang [dict get $entry hang]
    set tried {}
    set best ""
    set best_score Inf
    for {set pass 0} {$pass < 2} {incr pass} {
        set ranked {}
        foreach tap $free {
            lassign $tap tap_net arrival distance
            if {$tap_net in $tried} continue
            set miss [expr {$arrival + $hang - [dict get $entry target]}]
            lappend ranked [list $tap [expr {($miss > 0 ? 3 * $miss : -$miss) + $distance * 0.0005}]]
        }
        set hangs {}
        foreach candidate [lrange [lsort -real -index 1 $ranked] 0 2] {
            lassign [lindex $candidate 0] tap_net arrival distance driver
            lappend tried $tap_net
            if {[$input getNet] ne "NULL"} { $input disconnect }
            $input connect $tap_net
            $tap_buffer setOrient [$driver getOrient]
            $tap_buffer setLocation {*}[$driver getLocation]
            estimate_parasitics -placement
            set reached [hung_arrival $entry]
            lappend hangs [expr {$reached - $arrival}]
            set miss [expr {$reached - [dict get $entry target]}]
            set score [expr {$miss > 0 ? 3 * $miss : -$miss}]
            if {$score < $best_score} {
                set best_score $score
                set best [list $tap_net $driver]
            }
        }
        if {[llength $hangs]} { set hang [expr {[tcl::mathop::+ {*}$hangs] / [llength $hangs]}] }
    }
    lassign $best tap_net driver
    $input disconnect
    $input connect $tap_net
    $tap_buffer setOrient [$driver getOrient]
    $tap_buffer setLocation {*}[$driver getLocation]
}
estimate_parasitics -placement

# Delay the hung buffers that clock their pins early
set padded 0
for {set round 0} {$round < 12} {incr round} {
    set inserted 0
    foreach entry $hung {
        set gap [expr {[dict get $entry target] - [hung_arrival $entry]}]
        if {$gap < $sram_clock_tolerance} continue
        set buffer [dict get $entry buffer]
        lassign [$buffer getLocation] x y
        set length [expr {$gap > 0.6 ? "long" : "short"}]
        set delay [insert_buffer -buffer_cell $axi_delay_cells($length) -net [get_nets [[[$buffer findITerm A] getNet] getName]] \
            -load_pins [get_pins [$buffer getName]/A] -location [list [micron $x] [micron $y]] \
            -buffer_name hung_clock_delay_$padded -net_name hung_clock_delay_net_$padded]
        [[[$block findInst [get_full_name $delay]] findITerm X] getNet] setSigType CLOCK
        incr padded
        incr inserted
    }
    if {!$inserted} break
    estimate_parasitics -placement
}
puts "clock: $padded delay cells ahead of hung buffers"
foreach entry $hung {
    foreach pin [dict get $entry pins] {
        puts [format "clock: %s/%s at %.3f ns for %.3f, from %s" [[$pin getInst] getName] [[$pin getMTerm] getName] \
            [clock_arrival $pin] [dict get $entry target] [[[[dict get $entry tap] findITerm A] getNet] getName]]
    }
}

# Delay the read registers' gate until every bank leads them by the set lead
# No tap lets a bank buffer reach its target where the channel lies far from the early tree nets:
# banks came up to 0.26 ns late at trial T6's tree, and led their read registers by as little as
# 0.04 ns. The paths that the read registers launch have met setup with the later branch since R13.
set read_gate [clock_gate_above [[lindex $read_flops 0] findITerm CLK]]
foreach inst $read_flops {
    if {[clock_gate_above [$inst findITerm CLK]] ne $read_gate} { error "clock: [$inst getName] is not behind [$read_gate getName]" }
}
set bank_latest 0.0
foreach entry $hung {
    if {[string match bank_pair_* [dict get $entry group]]} { set bank_latest [expr {max($bank_latest, [hung_arrival $entry])}] }
}
set read_delays 0
for {set round 0} {$round < 12} {incr round} {
    set gap [expr {$bank_latest + $bank_clock_lead - [mean_flop_arrival $read_flops]}]
    if {$gap < $sram_clock_tolerance / 2} break
    lassign [$read_gate getLocation] x y
    set length [expr {$gap > 0.6 ? "long" : "short"}]
    set delay [insert_buffer -buffer_cell $axi_delay_cells($length) \
        -net [get_nets [[[$read_gate findITerm CLK] getNet] getName]] -load_pins [get_pins [$read_gate getName]/CLK] \
        -location [list [micron $x] [micron $y]] -buffer_name read_gate_delay_$read_delays -net_name read_gate_delay_net_$read_delays]
    [[[$block findInst [get_full_name $delay]] findITerm X] getNet] setSigType CLOCK
    incr read_delays
    estimate_parasitics -placement
}
puts [format "clock: %d delay cells ahead of %s, read registers at %.3f ns, latest bank at %.3f" \
    $read_delays [$read_gate getName] [mean_flop_arrival $read_flops] $bank_latest]

# Delay axi_clk ahead of its tree to the mean arrival of clk
# The two clocks are timed as synchronous, so their registers must be clocked together.
set root [lindex [ungated_tree_nets [[$block findBTerm axi_clk] getNet]] 0 1]
lassign [[$root getInst] getLocation] root_x root_y
set gap [expr {$core_latency - [mean_flop_arrival $config_flops]}]
array set step {long 0.6 short 0.1}
set index 0
while {$gap > $step(short) / 2 && $index < 40} {
    set length [expr {$gap > $step(long) ? "long" : "short"}]
    insert_buffer -buffer_cell $axi_delay_cells($length) -net [get_nets [[[$block findBTerm axi_clk] getNet] getName]] \
        -location [list [micron $root_x] [micron $root_y]] \
        -buffer_name axi_clk_delay_$index -net_name axi_clk_delay_net_$index
    estimate_parasitics -placement
    set left [expr {$core_latency - [mean_flop_arrival $config_flops]}]
    set step($length) [expr {$gap - $left}]
    set gap $left
    incr index
}
puts [format "clock: axi_clk mean %.3f ns against clk %.3f ns after %d delay cells" \
    [mean_flop_arrival $config_flops] $core_latency $index]
global_connect

# Reread the constraints so that port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $func_sdc
read_constraints $scan_sdc
check_constraints

# Legalize the tree and repair slew, capacitance and timing against it
legalize_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes 5
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

# Repair the slew of the delay cells that hold repair put on long wires
repair_design
legalize_placement

# Drive the gates again whose tree roots legalization moved away, as out of a full channel
drive_clock_gates
legalize_placement
check_placement -verbose
