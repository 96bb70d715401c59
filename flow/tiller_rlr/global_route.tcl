source flow/tiller_rlr/setup.tcl
source flow/tiller_rlr/clock_pair_views.tcl

set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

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

# REPAIR ON GLOBAL ROUTES
# One round. The detailed wires come out longer than the global routes:
# extracted, long logic paths such as the add-compare-select loop lost up to
# 0.3 ns against them, so setup keeps that much in hand, and the limits of
# slew and load a quarter. Hold keeps its margin for the SRAMs' inputs at
# the fast corner.
set routed_setup_margin 0.3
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

estimate_parasitics -global_routing
report_stage 5_1_global slow
puts [format "5_1_global: worst hold slack %.3f ns" [sta::worst_slack -min]]
save_stage 5_1_global
