source flow/tiller_rlr/setup.tcl
source flow/tiller_rlr/clock_pair_views.tcl
source flow/tiller_rlr_eco/common.tcl

# ROUTED REPAIR IN THE FUNCTIONAL MODE
# As the closed layout's repair stage: setup and hold on the functional
# constraints at the slow corner alone, on the extracted wires as sign-off
# reads them. Only the new cells and the nets that the change touched may
# change, and only their nets are routed again.
set ::env(SIGNOFF_MODE) func
set corners {slow}
set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set closed [read_closed_cells $::env(ECO_START)/6_final.def]

# Every capacitance 12% above the nominal rules, and no wire on the ports'
# own nets between the bond pads and the pad cells, whose load the SDC gives.
set slow_capacitance 1.12

proc read_extraction {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $::results/$name.nominal.spef
    set adjusted $::results/$name.spef
    write_spef $nominal

    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] { dict set ports [$bterm getName] 1 }
    set in [open $nominal]
    set out [open $adjusted w]
    set names [dict create]
    set section ""
    set skip 0
    while {[gets $in line] >= 0} {
        set first [lindex [split $line] 0]
        if {$first eq "*NAME_MAP" || $first eq "*PORTS"} {
            set section $first
        } elseif {$first eq "*D_NET"} {
            set section net
            set net [lindex $line 1]
            if {[dict exists $names $net]} { set net [dict get $names $net] }
            set skip [dict exists $ports $net]
            if {!$skip} {
                set line "*D_NET [lindex $line 1] [expr {[lindex $line 2] * $::slow_capacitance}]"
            }
        } elseif {$first eq "*CAP" || $first eq "*RES" || $first eq "*CONN"} {
            set section [expr {$first eq "*CAP" ? "cap" : "net"}]
        } elseif {$section eq "*NAME_MAP" && [string match {\**} $first] && [llength $line] == 2} {
            dict set names $first [lindex $line 1]
        } elseif {$section eq "cap" && [string is integer -strict $first]} {
            set line [lreplace $line end end [expr {[lindex $line end] * $::slow_capacitance}]]
        }
        if {!$skip} { puts $out $line }
        if {$first eq "*END"} { set skip 0 }
    }
    close $in
    close $out
    read_spef $adjusted
    file delete $nominal $adjusted
}

read_extraction 5_2_repair.before
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]
puts [format "5_2_repair: before, func worst setup slack %.3f ns, hold %.3f ns" $before_setup $before_hold]
report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 > $reports/5_2_repair.before.txt
report_checks -corner slow -path_delay min -group_path_count 5 -digits 3 >> $reports/5_2_repair.before.txt

set routed_setup_margin 0.1
# Hold binds at the fast corner, which this session does not load: on an
# earlier gated top, the scan enable's paths into the change's new flops
# read +0.09 ns at the slow corner and -0.01 ns at the fast one, so hold
# keeps 0.15 ns here.
set routed_hold_margin 0.15
if {$before_setup < $routed_setup_margin || $before_hold < $routed_hold_margin} {
    global_route -start_incremental
    hold_closed 1
    repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $routed_hold_margin
    hold_closed 0
    legalize_new
    check_placement
    clear_touched_wires
    global_route -end_incremental
    global_connect
    set violations [route_and_mend_antennas $reports/5_2_repair.drc.rpt]
    check_antennas -report_file $reports/5_2_repair.antenna.txt
    global_connect
    puts "5_2_repair: $violations router violations left"
}
name_new_cells
report_changes $reports/5_2_repair.changes.txt

save_stage 5_2_repair

# TIMING AFTER THE REPAIR
read_extraction 5_2_repair.after
puts [format "5_2_repair: after, func worst setup slack %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 > $reports/5_2_repair.after.txt
report_checks -corner slow -path_delay min -group_path_count 5 -digits 3 >> $reports/5_2_repair.after.txt
