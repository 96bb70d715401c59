source flow/tiller_rlr/setup.tcl

load_stage 2_floorplan
set block [ord::get_db_block]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# MEMORY READ REGISTERS
# A read leaves about 1.1 ns at the slow corner for the wire and the capture
# register, and the placer and repair pull the register toward the logic
# that it feeds. Each register that takes read data within a few gates, and
# the gates between, goes in front of its data pin, is legalized there and
# then held in place.
set read_depth 4
set pin_offset 8.0

proc read_cone {net depth} {
    set found {}
    if {$depth == 0} {
        return $found
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$cell eq ""} continue
        if {[get_property $cell is_sequential]} {
            lappend found $inst
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set below [read_cone [$out getNet] [expr {$depth - 1}]]
                if {[llength $below]} {
                    lappend found $inst {*}$below
                }
            }
        }
    }
    return $found
}

set read_cells {}
foreach memory [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$memory getMaster] getName]]} continue
    set box [$memory getBBox]
    set offset [ord::microns_to_dbu $pin_offset]
    set below [expr {[$memory getOrient] in {R0 MY}}]
    set y [expr {$below ? [$box yMin] - $offset : [$box yMax] + $offset}]
    foreach term [$memory getITerms] {
        if {![string match A_DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
        lassign [$term getAvgXY] found x
        foreach inst [lsort -unique [read_cone [$term getNet] $read_depth]] {
            $inst setLocation $x $y
            lappend read_cells $inst
        }
    }
}
detailed_placement
foreach inst $read_cells {
    $inst setPlacementStatus FIRM
}
puts "3_place: [llength $read_cells] read registers and gates held at their memories' data pins"

# SCAN CHAINS
# Stitched by the places that the first global placement gave the flops.
source flow/tiller_rlr/stitch.tcl
# The lockup latches and their ties are new instances, so their supply pins join the grid here.
global_connect

# TIES AND DESIGN RULES
# The pads drive and load every port, so ports get no buffers of their own.
# scan_en reaches every scan flop and pair, and gets its buffer tree here.
estimate_parasitics -placement
repair_tie_fanout -separation 2
repair_design

# RESET TREES
# The synchronized resets reach nearly every register, and repair strings
# their buffers into chains that cross the die twice. Each reset net with
# more than reset_tree_sinks register pins is rebuilt as a balanced tree by
# the clock tree builder, under a clock that exists only for the build.
# Leaves take six pins, so that the diodes and repairs that come later stay
# under the fanout limit of eight. The tree's nets are kept as built until
# the antenna repair on the global routes: left free, repair strung slew
# buffers between the tree's levels to shield them from their neighbours.
set reset_tree_sinks 16
set reset_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}

proc buffer_cone {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell ne "" && [get_property $cell is_buffer]} {
            lappend found $inst {*}[buffer_cone [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

proc reset_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell eq "" || ![get_property $cell is_buffer]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

set reset_counts [dict create]
foreach inst [$block getInsts] {
    set term [$inst findITerm RESET_B]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set root [reset_root [$term getNet]]
    if {$root eq "NULL" || [string match *tie* [[[$root getInst] getMaster] getName]]} continue
    dict incr reset_counts "[[$root getInst] getName] [[$root getMTerm] getName]"
}
dict for {root count} $reset_counts {
    if {$count <= $reset_tree_sinks} continue
    lassign $root name pin
    set driver [[$block findInst $name] findITerm $pin]
    set buffers [lmap inst [buffer_cone [$driver getNet]] { $inst getName }]
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    set net [$driver getNet]
    create_clock -name reset_tree -period 10 [get_pins $name/$pin]
    clock_tree_synthesis -clk_nets [$net getName] -root_buf sg13g2_buf_16 -buf_list $reset_buffers \
        -sink_clustering_size 6 -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none
    delete_clock [get_clocks reset_tree]
    set tree_buffers [buffer_cone $net]
    set tree [concat $net [lmap inst $tree_buffers { [$inst findITerm X] getNet }]]
    foreach tree_net $tree {
        $tree_net setSigType SIGNAL
        $tree_net setDoNotTouch 1
    }
    puts [format "3_place: reset tree from %s, %d register pins, %d buffers in place of %d" \
        $name $count [expr {[llength $tree] - 1}] [llength $buffers]]
}
# The builder leaves every clock propagated, and the core clock has no tree yet.
unset_propagated_clock [all_clocks]

# SETUP
# Clocks are still ideal here.
repair_timing -setup -setup_margin $setup_margin

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place slow
save_stage 3_place
