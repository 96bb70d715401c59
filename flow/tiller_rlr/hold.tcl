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

# Nets that a step below changed are routed again, with antenna diodes
# where the new routes need them.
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
proc route_changed_nets {} {
    global_connect
    route_until_clean
    for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
        repair_antennas $::diode_cell -iterations 5 -ratio_margin $::antenna_margin
        global_connect
        check_placement
        route_until_clean
    }
    check_antennas -report_file $::reports/5_3_hold.antenna.txt
    global_connect
}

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
    route_changed_nets
}

# HOLD CELLS TAKEN BACK
# The hold repair on the global routes works on estimated wires and both
# corners, and on the routed layout many of its chains hold more than they
# need: the state memory's data inputs, whose hold time at the fast corner
# is 0.40 ns, got two delay cells and three small buffers each, and still
# had 0.28 ns of hold in hand at sign-off (889 hold cells on the top, 660
# of them ahead of memory inputs). Each chain of hold cells, in which every
# cell drives only the next, gives back its cells of least delay, one by
# one, while the worst hold slack through the chain stays above
# hold_keep at this corner. Removing a cell only shortens its paths, so
# setup does not get worse; only the merged nets are routed again.
#
# A removed cell's nets merge into one that keeps the extracted wires of
# only one of them, so the delays read after a removal are not those of
# the layout: the cell after a merged net read 0.67 ns where the routed
# net gives 0.41 ns. Chains are therefore given back in rounds. In a round
# a chain gives back cells only if no chain that shares a path with it has
# done so in the same round; the rest wait for the next round, which starts
# from the merged nets routed and extracted again.
#
# The flow's extraction reads the clock tree's long wires early: on a scan
# enable path the capture clock arrived 0.114 ns later at sign-off's fast
# corner than here, while the data path from the pad read the same. A path
# from a chip input shares none of its clock path, so its hold reads that
# much too well here. While cells are given back, the inputs that the
# tester drives at the core clock's edge (earliest arrival 0.0 ns) arrive
# input_hold_early earlier, as in the late change's hold stage.
set hold_keep 0.08
set input_hold_early 0.12
set give_back_rounds 6
set edge_inputs [get_ports {scan_en scan_in[*] smp_i[*] smp_q[*] spi_cs_n spi_mosi}]

proc single_load {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} { lappend loads $term }
    }
    return [expr {[llength $loads] == 1 && ![llength [$net getBTerms]] ? [lindex $loads 0] : ""}]
}

proc is_hold_cell {inst} {
    if {$inst eq "NULL" || ![regexp {^hold[0-9]+$} [$inst getName]] || [$inst isDoNotTouch]} { return 0 }
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# Chains: runs of the repair's hold cells (not the inputs' delay cells of
# the tree stage), each cell's output the only load of the one
# before; a chain starts at a cell whose input is not driven by such a cell.
proc hold_chains {} {
    set chains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_hold_cell $inst]} continue
        set input_net [[$inst findITerm A] getNet]
        set driver [$input_net getFirstOutput]
        if {$driver ne "NULL" && [is_hold_cell [$driver getInst]] && [single_load $input_net] ne ""} continue
        set chain [list $inst]
        set current $inst
        while {1} {
            set load [single_load [[$current findITerm X] getNet]]
            if {$load eq "" || ![is_hold_cell [$load getInst]]} break
            set current [$load getInst]
            lappend chain $current
        }
        lappend chains $chain
    }
    return $chains
}

proc cell_delay {inst} {
    set name [$inst getName]
    set delays {}
    foreach edge {rise fall} {
        set in [get_property [get_pins $name/A] arrival_min_$edge]
        set out [get_property [get_pins $name/X] arrival_min_$edge]
        if {[string is double -strict $in] && [string is double -strict $out] && abs($in) < 1e6 && abs($out) < 1e6} {
            lappend delays [expr {$out - $in}]
        }
    }
    return [expr {[llength $delays] ? [tcl::mathfunc::max {*}$delays] : ""}]
}

# Every cell on a path through the chain: its first cell's fan-in and its
# last cell's fan-out.
proc chain_cone {chain} {
    set cells [get_fanin -to [get_pins [[lindex $chain 0] getName]/A] -flat -only_cells]
    lappend cells {*}[get_fanout -from [get_pins [[lindex $chain end] getName]/X] -flat -only_cells]
    return [lmap cell $cells {get_full_name $cell}]
}

set taken {}
set extracted [expr {$before_hold >= $routed_hold_margin}]
for {set round 1} {$round <= $give_back_rounds} {incr round} {
    if {!$extracted} {
        read_extraction 5_3_hold.round$round 0.88
    }
    set_input_delay -clock clk_core -min [expr {-$input_hold_early}] -add_delay $edge_inputs
    set chains [hold_chains]
    set shared [dict create]
    set waiting 0
    set round_taken {}
    global_route -start_incremental -allow_congestion
    foreach chain $chains {
        set waits 0
        foreach inst $chain {
            if {[dict exists $shared [$inst getName]]} { set waits 1 }
        }
        if {$waits} {
            incr waiting
            continue
        }
        set last [lindex $chain end]
        # One path comes for each path group; the least slack counts.
        set slacks {}
        foreach path [find_timing_paths -through [get_pins [$last getName]/X] -path_delay min -group_path_count 1] {
            set slack [get_property $path slack]
            if {[string is double -strict $slack]} { lappend slacks $slack }
        }
        if {![llength $slacks]} continue
        set room [expr {[tcl::mathfunc::min {*}$slacks] - $hold_keep}]
        set cells {}
        foreach inst $chain {
            set delay [cell_delay $inst]
            if {$delay ne ""} { lappend cells [list [$inst getName] $delay] }
        }
        set removed {}
        foreach entry [lsort -real -index 1 $cells] {
            lassign $entry name delay
            if {$delay > $room} break
            set room [expr {$room - $delay}]
            lappend removed $name
        }
        if {[llength $removed]} {
            foreach name [chain_cone $chain] { dict set shared $name 1 }
            remove_buffers {*}$removed
            lappend round_taken {*}$removed
        }
    }
    global_route -end_incremental -allow_congestion
    unset_input_delay -clock clk_core -min $edge_inputs
    set_input_delay -clock clk_core -min 0.0 -add_delay $edge_inputs
    puts "5_3_hold: round $round, [llength $chains] hold chains, [llength $round_taken] hold cells taken back, $waiting chains waiting"
    if {![llength $round_taken]} break
    lappend taken {*}$round_taken
    route_changed_nets
    set extracted 0
}
puts "5_3_hold: [llength $taken] hold cells taken back in all"

save_stage 5_3_hold

read_extraction 5_3_hold.after 0.88
puts [format "5_3_hold: after, worst hold slack %.3f ns at the fast corner" [sta::worst_slack -min]]
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/5_3_hold.after.txt
