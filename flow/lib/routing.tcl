# Routing repairs

# Route in detail, then add diodes where nets still break the antenna ratio and route again
# Returns the number of nets over the ratio at the end. Fill is taken out while the diodes are
# placed and put back before each routing pass.
proc route_with_antenna_repair {drc_report antenna_report} {
    global antenna_diode fill_cells
    detailed_route -output_drc $drc_report -verbose 1
    set violations [check_antennas -report_file $antenna_report]
    for {set round 0} {$round < 2 && $violations} {incr round} {
        puts "routing: $violations nets over the antenna ratio, adding diodes"
        remove_fillers
        unset_dont_use $antenna_diode
        set held [hold_reads [read_masters]]
        repair_antennas $antenna_diode -iterations 3 -ratio_margin 10
        release_reads $held
        set_dont_use $antenna_diode
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $drc_report -verbose 1
        set violations [check_antennas -report_file $antenna_report]
    }
    puts "routing: $violations nets over the antenna ratio"
    return $violations
}
