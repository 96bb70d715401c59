source flow/tiller_rlr/setup.tcl
source flow/tiller_rlr/clock_pair_views.tcl

set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# BUFFERS AT THE PAIRS' OUTPUTS
# A pair's output drivers are sized for the short load that its constraints
# give, but repair hung the top's long nets on them: pair 1's bus_ack drove
# 0.26 pF with a slew of 1.6 ns, and its read data reached the arbiter 0.2
# ns late. Each pair output whose net spans more than 60 um gets a buffer
# beside its pin, which then drives the net. The scan outputs keep their
# chains as recorded.
set pin_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set pin_buffer_span 60.0
set pin_buffers 0
proc term_span {net} {
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] placed x y
        if {!$placed} continue
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} { return 0.0 }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}
foreach pair [$block getInsts] {
    if {[[$pair getMaster] getName] ne "track_pair"} continue
    set box [$pair getBBox]
    foreach term [$pair getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        if {[string match scan_out* [[$term getMTerm] getName]]} continue
        if {[term_span $net] <= $pin_buffer_span} continue
        set pin [$term getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
        # just outside the edge that the pin lies on
        set edges [list [expr {abs($y - [$box yMax] / $dbu)}] [list $x [expr {[$box yMax] / $dbu + 3.0}]] \
            [expr {abs($y - [$box yMin] / $dbu)}] [list $x [expr {[$box yMin] / $dbu - 6.0}]] \
            [expr {abs($x - [$box xMax] / $dbu)}] [list [expr {[$box xMax] / $dbu + 3.0}] $y] \
            [expr {abs($x - [$box xMin] / $dbu)}] [list [expr {[$box xMin] / $dbu - 6.0}] $y]]
        set spot [lindex [lsort -real -stride 2 -index 0 $edges] 1]
        set buffer [odb::dbInst_create $block $pin_buffer_master pair_out_buffer_$pin_buffers]
        set out_net [odb::dbNet_create $block pair_out_net_$pin_buffers]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal] || [$load getInst] eq $pair} continue
            $load disconnect
            $load connect $out_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out_net
        lassign $spot bx by
        $buffer setLocation [expr {int($bx * $dbu)}] [expr {int($by * $dbu)}]
        $buffer setPlacementStatus PLACED
        incr pin_buffers
    }
}
detailed_placement
puts "5_1_global: $pin_buffers buffers at the pairs' outputs"

# BOUNDARY DIODES
# The router sees a pair only through its abstract, so a top wire that
# enters or leaves a pair can break the antenna rule unseen. Every pair
# input gets a diode just outside the pin, and every gate that a pair
# output drives gets one beside it.
set diode_cell sg13g2_antennanp
set diode_master [[ord::get_db] findMaster $diode_cell]
set diode_gap 2.0
set diodes 0

proc add_diode {net x y} {
    set diode [odb::dbInst_create $::block $::diode_master boundary_diode_[incr ::diodes]]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
}

# A point just outside the macro's edge that is nearest the pin
proc beside_pin {term} {
    set box [[$term getInst] getBBox]
    set pin [$term getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gap [expr {$::diode_gap * $::dbu}]
    set width [$::diode_master getWidth]
    set height [$::diode_master getHeight]
    set sides [list \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap - $width}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap - $height}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
    return [lindex [lsort -real -stride 2 -index 0 $sides] 1]
}

foreach pair [$block getInsts] {
    if {[[$pair getMaster] getName] ne "track_pair"} continue
    foreach term [$pair getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
        if {[$term isInputSignal]} {
            add_diode $net {*}[beside_pin $term]
        } elseif {[$term isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                if {[[$load getInst] isBlock]} {
                    add_diode $net {*}[beside_pin $load]
                } else {
                    add_diode $net {*}[[$load getInst] getLocation]
                }
            }
        }
    }
}
global_connect
detailed_placement
check_placement
puts "5_1_global: $diodes diodes at the pairs' edges"

# GLOBAL ROUTE
global_route -congestion_report_file $reports/5_1_global.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_global_before slow
puts [format "5_1_global: worst hold slack %.3f ns before repair" [sta::worst_slack -min]]

# CLOCK GROUPS BALANCED
# The nets are routed anew after each change, not incrementally: routed
# incrementally round the first routes, a leaf net that the new buffers
# had changed went round the survivor memory (855 um beyond its pins' box)
# and put its gates' groups 0.3 ns after the rest.
source flow/tiller_rlr/balance.tcl
balance_clock_groups 5_1_global
detailed_placement
global_route -congestion_report_file $reports/5_1_global.congestion.rpt
estimate_parasitics -global_routing
balance_trim 5_1_global
global_route -congestion_report_file $reports/5_1_global.congestion.rpt
estimate_parasitics -global_routing

# WEAK TREE BUFFERS ON LONG WIRES
# Sizing for area after the tree leaves many single-register leaves on
# buf_1, which serves them; one such leaf drove 57 fF across the channel
# below the survivor memory at 0.37 ns of slew (sign-off's limit at the
# typical corner is 150 ps, about 0.26 ns at the slow one). Each clock tree
# buffer weaker than buf_4 whose loads see more than weak_clock_slew on the
# global routes becomes a buf_4.
set weak_clock_slew 0.22
set weak_clock_cells {sg13g2_buf_1 sg13g2_buf_2}
set weak_resized {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $weak_clock_cells} continue
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach term [[$out getNet] getITerms] {
        if {[$term isOutputSignal]} continue
        set value [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slew_max_rise]
        if {[string is double -strict $value]} {
            set worst [expr {max($worst, $value)}]
        }
    }
    if {$worst > $weak_clock_slew} {
        lappend weak_resized [$inst getName]
    }
}
foreach name $weak_resized {
    replace_cell $name sg13g2_buf_4
}
puts "5_1_global: [llength $weak_resized] weak clock tree buffers made buf_4"
if {[llength $weak_resized]} {
    detailed_placement
    global_route -congestion_report_file $reports/5_1_global.congestion.rpt
    estimate_parasitics -global_routing
}

# REPAIR ON GLOBAL ROUTES
# One round. The detailed wires come out longer than the global routes:
# extracted, long logic paths such as the add-compare-select loop lost up to
# 0.3 ns against them, so setup keeps that much in hand, and the limits of
# slew and load a quarter. Hold keeps its margin for the SRAMs' inputs at
# the fast corner.
set routed_setup_margin 0.45

# CLOCK CELLS STAY
# The first global route takes the tree's nets straight, but where the
# legalizer after repair moved a tree buffer, its net was routed again
# round the full channel: the root net of the tap's tree went round the
# south row (4.6 mm for a span of 1.9 mm) and made the loop engine's half of
# the tree 0.7 ns late at the slow corner. The cells that drive clock nets
# are locked from here on.
set locked_clock_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            incr locked_clock_cells
        }
    }
}
puts "5_1_global: $locked_clock_cells clock cells locked"

# The flow's constraints leave scan_en free, and its paths miss by more than
# repair can mend: without -close_reachable, repair stopped there and left
# the loop sequencer's adders 0.2 ns short on these routes and 1 ns short
# once extracted. The price of area is raised for the same reason
# (RSZ-9933: steps that gained less than they cost were taken back).
set_opt_config -close_reachable 1 -area_per_period 20
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_global.congestion.rpt
global_connect
check_placement

# ANTENNAS
# Diodes on the global routes, with a margin under the kit's ratios for the
# detours that detailed routing adds. The reset trees are freed for them.
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && ![string match clock_trunk_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
set antenna_margin 20
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
global_connect
check_placement

# The clock nets whose routes stray furthest from their pins' box
set strays {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![llength [$net getGuides]]} continue
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] placed x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set reach [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    lappend strays [list [$net getName] $span [expr {$reach - $span}]]
}
foreach stray [lrange [lsort -real -decreasing -index 2 $strays] 0 4] {
    puts [format "5_1_global: clock net %s spans %.0f um, its route %.0f um beyond" {*}$stray]
}

estimate_parasitics -global_routing
report_stage 5_1_global slow
puts [format "5_1_global: worst hold slack %.3f ns" [sta::worst_slack -min]]
save_stage 5_1_global
