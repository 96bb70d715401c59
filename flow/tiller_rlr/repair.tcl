source flow/tiller_rlr/setup.tcl
source flow/tiller_rlr/clock_pair_views.tcl

# ROUTED REPAIR IN THE FUNCTIONAL MODE
# The flow's own constraints leave scan_en and test_mode free, so that their
# paths read against the functional clocks; after the routed hold repair
# these miss by more than any real path and hide it. Setup is mended here on
# the functional constraints, by cell sizes first, on the extracted wires of
# the routed layout, and only the nets round the changed cells are routed
# again.
# Only the slow corner is loaded, as sign-off reads one corner at a time:
# with both, the forwarded SPI clock took the slow insertion at the fast
# corner too and read 2 ns late.
set ::env(SIGNOFF_MODE) func
set corners {slow}
set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source flow/tiller_rlr/extraction.tcl

read_extraction 5_2_repair.before
set before_setup [sta::worst_slack -max]
puts [format "5_2_repair: before, func worst setup slack %.3f ns" $before_setup]
report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 > $reports/5_2_repair.before.txt

# Balanced clock groups that end late on the extracted routes give back a
# balance buffer (balance.tcl), ahead of the repair, which then times them.
source flow/tiller_rlr/balance.tcl
set given_back [balance_routed_overshoot 5_2_repair]

set routed_setup_margin 0.1
set changed 0
if {[llength $given_back] || $before_setup < $routed_setup_margin} {
    set cells_before [llength [$block getInsts]]
    set masters_before [dict create]
    foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }

    # The global routes of the loop engine's north side overflow (up to 160%
    # near the integrator and magnitude registers) from the first route on,
    # and the detailed router closes them; without -allow_congestion the
    # incremental update after repair stopped there (GRT-0232).
    global_route -start_incremental -allow_congestion
    if {[llength $given_back]} {
        # The surviving net of each buffer is routed anew from its pins.
        set touched {}
        foreach name $given_back {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "balance buffer $name is not in the design"
            }
            lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]
        }
        remove_buffers {*}$given_back
        foreach name $given_back {
            if {[$block findInst $name] ne "NULL"} {
                error "balance buffer $name was not removed"
            }
        }
        foreach name $touched {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    # The global route stage's setting does not carry over: on routed wires,
    # repair that went on past the worst end ended worse than it began.
    set_opt_config -close_reachable 0 -area_per_period 20
    if {$before_setup < $routed_setup_margin || [sta::worst_slack -max] < $routed_setup_margin} {
        repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap
    }
    detailed_placement
    check_placement
    global_route -end_incremental -allow_congestion
    global_connect

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            incr changed
        }
    }
    puts "5_2_repair: $changed cells added or resized, [expr {[llength [$block getInsts]] - $cells_before}] added"

    # The same detailed route and antenna rounds as the route stage; another
    # call of the router clears what one call leaves along the memories' pins.
    set diode_cell sg13g2_antennanp
    set antenna_margin 20
    set ::route_options [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $reports/5_2_repair.drc.rpt -verbose 1]
    set route_options $::route_options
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
    check_antennas -report_file $reports/5_2_repair.antenna.txt
    global_connect
}

save_stage 5_2_repair

# TIMING AFTER THE REPAIR
read_extraction 5_2_repair.after
puts [format "5_2_repair: after, func worst setup slack %.3f ns" [sta::worst_slack -max]]
report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 > $reports/5_2_repair.after.txt
