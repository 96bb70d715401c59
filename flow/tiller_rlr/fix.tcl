source flow/tiller_rlr/setup.tcl
source flow/tiller_rlr/clock_pair_views.tcl

# LAST ROUTED FIXES AT THE SLOW CORNER
# After the setup and hold repairs, sign-off's timing group still found on
# a routed layout one setup miss (-0.076 ns, the loop sequencer's step to a
# multiplier operand, read +0.053 ns by the setup repair's own extraction),
# one memory data input over the memory's slew limit (0.72 ns for 0.595)
# and one driver 1.3 fF over 300 fF. This stage mends such ends on the
# extracted wires: setup with more in hand than the setup repair keeps,
# every driver over its load limit with a larger cell, and every pin over
# its slew limit, the memories' inputs included, with a larger driver or a
# buffer in front of the pin. Only the nets round the changed cells are
# routed again. The slow corner alone is loaded, on the functional
# constraints, as in the setup repair.
set ::env(SIGNOFF_MODE) func
set corners {slow}
set ::clock_tree_built 1
load_stage 5_3_hold
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source flow/tiller_rlr/extraction.tcl

# Sign-off's slow corner scales the nominal capacitance by 1.12, and so
# does this scan. Scanned on wires 16% heavier (scale 1.3), the limits took
# 14 drivers and 6 buffers, whose routes then moved a setup path of the
# loop sequencer to -0.216 ns and another memory input over its slew limit,
# so the first scan stays on sign-off's scale. The routes of this stage's
# own buffers then put a memory input (0.68 ns for 0.595) and a buffer's
# load (301 fF for 300) over their limits, unseen until sign-off: the
# limits are scanned again on the routed result, a little heavier (1.18),
# and mended in rounds of their own.
set limit_scan_scale 1.12
set limit_round_scale 1.18
set limit_rounds 3

set fix_setup_margin 0.2
set slew_buffer sg13g2_buf_8

# A larger cell of the same kind, or none
proc larger_cell {inst} {
    if {![regexp {^(sg13g2_\w+)_(\d+)$} [[$inst getMaster] getName] -> kind size]} { return "" }
    foreach larger [list [expr {2 * $size}] [expr {4 * $size}] [expr {8 * $size}]] {
        if {[llength [get_lib_cells -quiet */${kind}_$larger]]} { return ${kind}_$larger }
    }
    return ""
}

proc net_driver {term} {
    foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return ""
}

# The load and slew ends on the present extraction: drivers to make larger,
# and nets to buffer where the driver has no larger cell or the end is a
# memory's input, whose slew comes from the wire more than from the driver.
# The buffer stands beside the driver and drives the whole net: put beside
# the failing pin, it left the driver on the long wire, and three rounds
# strung three buffers towards a memory input while an and-or cell with no
# larger size drove 0.5 mm to the first at 2.55 ns of slew. Pads' pins,
# whose loads the SDC gives, and drivers that are not standard cells are
# left; a fixed register that drove 324 fF for 300 had been left too, and
# now gets a buffer.
proc limit_ends {} {
    set block [ord::get_db_block]
    with_output_to_variable loads { report_check_types -max_capacitance -violators }
    with_output_to_variable slews { report_check_types -max_slew -violators }
    set resized [dict create]
    set buffered [dict create]
    foreach line [concat [split $loads \n] [split $slews \n]] {
        if {![string match *VIOLATED* $line]} continue
        set pin [lindex $line 0]
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} continue
        set term [$inst findITerm [file tail $pin]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        set driver [expr {[$term isOutputSignal] ? $inst : [net_driver $term]}]
        if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] getType] ne "CORE"} continue
        if {[[$term getNet] getSigType] ne "SIGNAL"} continue
        set net [[$term getNet] getName]
        set cell [larger_cell $driver]
        # A fixed or locked driver (the state memory's read registers stand
        # fixed at its pins, the tree's cells locked) keeps its cell.
        if {[$driver getPlacementStatus] ne "PLACED"} {
            set cell ""
        }
        if {[$term isInputSignal] && [[$inst getMaster] isBlock] || $cell eq ""} {
            dict set buffered $net [$driver getName]
        } elseif {![dict exists $buffered $net]} {
            dict set resized [$driver getName] $cell
        }
    }
    dict for {net name} $buffered {
        dict unset resized $name
    }
    return [list $resized $buffered]
}

proc mend_limits {resized buffered tag} {
    set block [ord::get_db_block]
    dict for {name cell} $resized {
        replace_cell $name $cell
    }
    set count 0
    dict for {net name} $buffered {
        set driver [$block findInst $name]
        set box [$driver getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        insert_buffer -net $net -buffer_cell $::slew_buffer \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${tag}_$count -net_name ${tag}_$count
        incr count
    }
}

read_extraction 5_4_fix.scan $limit_scan_scale
lassign [limit_ends] resized buffered

read_extraction 5_4_fix.before
puts [format "5_4_fix: before, func worst setup slack %.3f ns" [sta::worst_slack -max]]
puts "5_4_fix: [dict size $resized] drivers to make larger, [dict size $buffered] nets to buffer"

# Long nets on the paths within 0.4 ns of failing: where a weak logic cell
# (drive 1 or 2) drives more than 0.12 pF, as the multiplier operand's
# select did (an and2_2 into 0.29 pF, 1.04 ns, and an a21oi_2 into 0.19 pF,
# 0.94 ns), a strong buffer goes beside the driver's pin and drives the net.
# Setup repair had taken back its own steps on these (RSZ-9930), and this
# extraction read that path 0.39 ns better than sign-off's timer, so the
# paths are taken with that much in hand.
set long_net_cap 0.12
set long_net_slack 0.4
set path_buffer sg13g2_buf_8
set long_nets [dict create]
foreach end [find_timing_paths -path_delay max -slack_max $long_net_slack -group_path_count 100 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
        if {![regexp {_[12]$} [[$inst getMaster] getName]]} continue
        set term [$inst findITerm [get_property $pin lib_pin_name]]
        if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "SIGNAL"} continue
        if {[get_property [get_nets -of_objects $pin] capacitance] < $long_net_cap} continue
        dict set long_nets [[$term getNet] getName] $term
    }
}
puts "5_4_fix: [dict size $long_nets] long nets on failing paths to buffer at their drivers"

# LONG ROUTES
# The sign-off command's extraction reads the resistance of the longest
# routes 1.5 to 3.2 times this flow's: a buf_16's net of 3.8 mm round pair 2
# read 6.9 kohm and 3.3 ns of slew at its far loads there (limit 2.5 ns),
# 2.2 kohm and 1.1 ns here, and nets of 2.9 to 3.1 mm read 1.8 to 2.4 ns
# there. The wire's delay grows with the square of its length, so each
# signal net with more than long_route_length of routed wire gets a buffer
# for its loads more than long_route_reach from the driver, at their median
# place, which halves the longest unbuffered run.
set long_route_length 2800.0
set long_route_reach 800.0
set long_route_buffer sg13g2_buf_8
set dbu [expr {double([$block getDefUnits])}]
set far_loads [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[[$net getWire] getLength] / $dbu < $long_route_length} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] placed driver_x driver_y
    set far {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [$term getAvgXY] placed x y
        if {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu > $long_route_reach} {
            lappend far $term
        }
    }
    if {[llength $far]} {
        dict set far_loads [$net getName] $far
    }
}
puts "5_4_fix: [dict size $far_loads] long routes to buffer at their far loads"

global_route -start_incremental -allow_congestion
set count 0
dict for {name term} $long_nets {
    lassign [$term getAvgXY] placed x y
    insert_buffer -net $name -buffer_cell $path_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name path_buffer_$count -net_name path_buffer_$count
    incr count
}
set_opt_config -close_reachable 0 -area_per_period 20
repair_timing -setup -setup_margin $fix_setup_margin -skip_pin_swap
mend_limits $resized $buffered slew_buffer
set count 0
dict for {name terms} $far_loads {
    set xs {}
    set ys {}
    set pins {}
    foreach term $terms {
        lassign [$term getAvgXY] placed x y
        lappend xs $x
        lappend ys $y
        lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    }
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    insert_buffer -net $name -load_pins $pins -buffer_cell $long_route_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name long_route_$count -net_name long_route_$count
    incr count
}
detailed_placement
check_placement
global_route -end_incremental -allow_congestion
global_connect

set diode_cell sg13g2_antennanp
set antenna_margin 20
set ::route_options [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $reports/5_4_fix.drc.rpt -verbose 1]
proc route_until_clean {} {
    detailed_route {*}$::route_options
    for {set round 1} {$round <= 3} {incr round} {
        set channel [open [lindex $::route_options [expr {[lsearch $::route_options -output_drc] + 1}]]]
        set count [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
        if {$count == 0} break
        puts "5_4_fix: $count faults left, routing again"
        detailed_route {*}$::route_options
    }
}
proc route_and_repair_antennas {} {
    route_until_clean
    for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
        repair_antennas $::diode_cell -iterations 5 -ratio_margin $::antenna_margin
        global_connect
        check_placement
        route_until_clean
    }
}
route_and_repair_antennas

# LIMIT ROUNDS ON THE ROUTED RESULT
for {set round 1} {$round <= $limit_rounds} {incr round} {
    read_extraction 5_4_fix.round $limit_round_scale
    lassign [limit_ends] resized buffered
    puts "5_4_fix: limit round $round, [dict size $resized] drivers to make larger, [dict size $buffered] nets to buffer"
    if {![dict size $resized] && ![dict size $buffered]} break
    global_route -start_incremental -allow_congestion
    mend_limits $resized $buffered limit_buffer_$round
    detailed_placement
    check_placement
    global_route -end_incremental -allow_congestion
    global_connect
    route_and_repair_antennas
}
check_antennas -report_file $reports/5_4_fix.antenna.txt
global_connect

save_stage 5_4_fix

read_extraction 5_4_fix.after
puts [format "5_4_fix: after, func worst setup slack %.3f ns" [sta::worst_slack -max]]
report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 > $reports/5_4_fix.after.txt
report_check_types -max_capacitance -max_slew -violators > $reports/5_4_fix.limits.txt
