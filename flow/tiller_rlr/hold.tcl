source flow/tiller_rlr/setup.tcl
source flow/tiller_rlr/clock_pair_views.tcl

# ROUTED HOLD AT THE FAST CORNER
# The routed setup repair routes its nets again, and the last hold repair
# ran on the global routes of the route stage: on the extracted wires a few
# memory inputs missed hold at the fast corner by up to 0.03 ns (the
# deinterleaver's bit mask, whose memory is clocked 0.16 ns after the mask
# registers). Hold is mended here on the routed layout, the fast corner
# alone loaded as sign-off reads it, on the flow's constraints, which leave
# scan_en free and so time the shift paths too. Only ends within the margin
# get delay cells, and only the nets round them are routed again.
set corners {fast}
set ::clock_tree_built 1
load_stage 5_2_repair
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source flow/tiller_rlr/extraction.tcl

read_extraction 5_3_hold.before 0.88
set before_hold [sta::worst_slack -min]
puts [format "5_3_hold: before, worst hold slack %.3f ns at the fast corner" $before_hold]
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/5_3_hold.before.txt

set routed_hold_margin 0.03
if {$before_hold < $routed_hold_margin} {
    set cells_before [llength [$block getInsts]]
    # The global routes of the loop engine's north side overflow (up to 160%
    # near the integrator and magnitude registers) from the first route on,
    # and the detailed router closes them; without -allow_congestion the
    # incremental update after repair stopped there (GRT-0232).
    global_route -start_incremental -allow_congestion
    repair_timing -hold -hold_margin $routed_hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental -allow_congestion
    global_connect
    puts "5_3_hold: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

    set diode_cell sg13g2_antennanp
    set antenna_margin 20
    set ::route_options [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $reports/5_3_hold.drc.rpt -verbose 1]
    proc route_until_clean {} {
        detailed_route {*}$::route_options
        for {set round 1} {$round <= 3} {incr round} {
            set channel [open [lindex $::route_options [expr {[lsearch $::route_options -output_drc] + 1}]]]
            set count [regexp -all -line {^\s*violation type:} [read $channel]]
            close $channel
            if {$count == 0} break
            detailed_route {*}$::route_options
        }
    }
    route_until_clean
    for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
        repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
        global_connect
        check_placement
        route_until_clean
    }
    check_antennas -report_file $reports/5_3_hold.antenna.txt
    global_connect
}

save_stage 5_3_hold

read_extraction 5_3_hold.after 0.88
puts [format "5_3_hold: after, worst hold slack %.3f ns at the fast corner" [sta::worst_slack -min]]
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/5_3_hold.after.txt
