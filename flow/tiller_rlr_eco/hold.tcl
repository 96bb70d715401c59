source flow/tiller_rlr/setup.tcl
source flow/tiller_rlr/clock_pair_views.tcl
source flow/tiller_rlr_eco/common.tcl

# ROUTED HOLD AT THE FAST CORNER
# The change's repairs so far read hold on the global routes with both
# corners loaded, and on the extracted wires at the slow corner alone. With
# both corners in one session the fast corner's clock arrivals take part of
# the slow corner's, and on one closed top the scan enable's paths into the
# new tail registers missed hold at sign-off's fast corner in shift mode by
# 0.026 ns, while the slow corner read +0.167 ns. Hold is mended here as in
# the closed layout's hold stage: the fast corner alone loaded, on the
# flow's constraints, which leave scan_en free and so time the shift paths
# too, on the extracted wires. Only new cells and the nets that the change
# touched may change, and only the nets that this repair changes are routed
# again.
set corners {fast}
set ::clock_tree_built 1
load_stage 5_2_repair
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set closed [read_closed_cells $::env(ECO_START)/6_final.def]

source flow/tiller_rlr/extraction.tcl

read_extraction 5_3_hold.before 0.88
puts [format "5_3_hold: before, worst hold slack %.3f ns at the fast corner" [sta::worst_slack -min]]
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/5_3_hold.before.txt

# The flow's extraction reads the clock tree's long wires early: on the
# scan enable's path into the new tail registers the capture clock arrived
# 0.114 ns later at sign-off's fast corner than here (1.306 against 1.192
# ns), while the data path from the pad read the same. A path from a chip
# input shares none of its clock path, so its hold reads that much too
# well here. For this session's repair only, the inputs that the tester
# holds at the clock edge (scan_en and scan_in, whose earliest arrival is
# 0.0 ns) arrive input_hold_early earlier.
set routed_hold_margin 0.03
set input_hold_early 0.12
set_input_delay -clock clk_core -min [expr {-$input_hold_early}] [get_ports {scan_en scan_in[*]}]
set before_hold [sta::worst_slack -min]
puts [format "5_3_hold: with the inputs %.2f ns early, worst hold slack %.3f ns" $input_hold_early $before_hold]
if {$before_hold < $routed_hold_margin} {
    set cells_before [llength [$block getInsts]]
    global_route -start_incremental
    hold_closed 1
    repair_timing -hold -hold_margin $routed_hold_margin
    hold_closed 0
    legalize_new
    check_placement
    # Only the nets that the repair changed lose their wires (the repair
    # takes them off); routed anew, every touched net of the change took
    # another route and one read path lost 0.48 ns.
    global_route -end_incremental
    global_connect
    puts "5_3_hold: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
    set violations [route_and_mend_antennas $reports/5_3_hold.drc.rpt]
    check_antennas -report_file $reports/5_3_hold.antenna.txt
    global_connect
    puts "5_3_hold: $violations router violations left"
}
name_new_cells
report_changes $reports/5_3_hold.changes.txt
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_en scan_in[*]}]

save_stage 5_3_hold

read_extraction 5_3_hold.after 0.88
puts [format "5_3_hold: after, worst hold slack %.3f ns at the fast corner" [sta::worst_slack -min]]
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/5_3_hold.after.txt
