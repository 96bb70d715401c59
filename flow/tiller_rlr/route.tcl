source flow/tiller_rlr/setup.tcl
source flow/tiller_rlr/clock_pair_views.tcl

set ::clock_tree_built 1
load_stage 5_1_global
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# DETAILED ROUTE
# Signals stay on Metal2 to Metal5; TopMetal1 and TopMetal2 carry only the
# grid. Antennas that the detailed wires still break get another round of
# diodes and a route of the touched nets, at most three times.
set diode_cell sg13g2_antennanp
set antenna_margin 20
set route_options [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $reports/5_route.drc.rpt -verbose 1]

# A call of the router that stops with faults left is followed by another,
# up to three: after the routed hold repair, one call left 774 shorts and
# spacing faults round the loop engine's state memory, where the next calls
# go on from.
proc route_until_clean {} {
    detailed_route {*}$::route_options
    for {set round 1} {$round <= 3} {incr round} {
        set channel [open [lindex $::route_options [expr {[lsearch $::route_options -output_drc] + 1}]]]
        set count [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
        if {$count == 0} break
        puts "5_route: $count faults left, routing again"
        detailed_route {*}$::route_options
    }
}

proc route_and_mend_antennas {} {
    route_until_clean
    for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
        repair_antennas $::diode_cell -iterations 5 -ratio_margin $::antenna_margin
        global_connect
        check_placement
        route_until_clean
    }
}

route_and_mend_antennas

# HOLD AFTER THE DETAILED ROUTE
# The routed clock wires move the memories' input hold against the global
# routes, so hold gets one more repair and the new buffers are routed.
set routed_hold_margin 0.08
global_route -start_incremental
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
global_connect
route_and_mend_antennas

# LOAD LIMITS ON EXTRACTED WIRES
# Detailed wires can load a driver past its limit where the global routes
# did not. The repair commands time on estimates, so the parasitics are
# read back from a file: a driver within a tenth of its load limit gets the
# next larger cell of its kind, and one past its slew limit that comes in
# no larger size gets a buffer beside it. The nets around the changed cells
# are routed again.
set load_limit 0.27
set load_buffer sg13g2_buf_4
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_route.loads.spef
read_spef $results/5_route.loads.spef
set_max_capacitance $load_limit [current_design]
with_output_to_variable loads { report_check_types -max_capacitance -violators }
with_output_to_variable slews { report_check_types -max_slew -violators }
file delete $results/5_route.loads.spef

set resized {}
foreach line [split $loads \n] {
    if {![string match *VIOLATED* $line]} continue
    set inst [$block findInst [file dirname [lindex $line 0]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {![regexp {^(sg13g2_\w+)_(\d+)$} [[$inst getMaster] getName] -> kind size]} continue
    foreach larger [list [expr {2 * $size}] [expr {4 * $size}] [expr {8 * $size}]] {
        if {[llength [get_lib_cells -quiet */${kind}_$larger]]} {
            lappend resized [$inst getName] ${kind}_$larger
            break
        }
    }
}

# Only a core cell's output counts here; the pads' own slew faces the board.
set buffered {}
foreach line [split $slews \n] {
    if {![string match *VIOLATED* $line]} continue
    set inst [$block findInst [file dirname [lindex $line 0]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} continue
    set term [$inst findITerm [file tail [lindex $line 0]]]
    if {$term eq "NULL" || ![$term isOutputSignal] || [$inst getName] in $resized} continue
    lappend buffered $term
}
puts "5_route: [expr {[llength $resized] / 2}] drivers made larger, [llength $buffered] buffered"

if {[llength $resized] || [llength $buffered]} {
    global_route -start_incremental
    foreach {name cell} $resized {
        replace_cell $name $cell
    }
    set count 0
    foreach term $buffered {
        lassign [[$term getInst] getLocation] x y
        insert_buffer -net [[$term getNet] getName] -buffer_cell $load_buffer \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name load_buffer_$count -net_name load_buffer_$count
        incr count
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    global_connect
    route_and_mend_antennas
}

check_antennas -report_file $reports/5_route.antenna.txt
global_connect

set channel [open $reports/5_route.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "5_route: $violations router violations left"

# The database goes out before extraction, which drops the router's patches.
save_stage 5_route
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_stage 5_route slow
puts [format "5_route: worst hold slack %.3f ns" [sta::worst_slack -min]]
