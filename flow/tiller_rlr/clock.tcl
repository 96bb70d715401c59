source flow/tiller_rlr/setup.tcl
source flow/tiller_rlr/clock_pair_views.tcl

load_stage 3_place
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set root_net [pad_core_net clk]

# MEMORIES OFF THE TREE
# The tree builder would give the memories a tree of their own, clocked
# early, so they join the register tree once it is built.
set memory_clock_pins {}
set pairs {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "track_pair"} {
        lappend pairs $inst
    } elseif {[string match RM_IHPSG13_* $master]} {
        set term [$inst findITerm A_CLK]
        if {[$term getNet] eq $root_net} {
            $term disconnect
            lappend memory_clock_pins $term
        }
    }
}

# GATES AMONG THEIR REGISTERS
# The placer leaves a gate where its enable logic pulls it as much as where
# its registers are. Each gate goes to the median place of its registers,
# so that its branch starts among them: left where the placer put them,
# gates of fewer than 16 registers drove branches of up to 0.6 ns over
# 1 mm wires to eight registers.
#
# Some gated groups of the loop sequencer lie in two places, the strip west
# of the pair cluster and the cluster's centre: on the routed layout of the
# first gated top their branches spanned 1.0 to 2.0 mm, one branch net was
# routed 6.2 mm, and their registers were clocked 0.1 to 1.0 ns after every
# other group (flat skew 1.53 ns). A gate whose registers span more than
# split_span is therefore split by location: its registers are cut in two
# by a two-means division of their places, again while a part spans more
# than split_span, and each further part gets a copy of the gate with the
# same clock, enable and scan enable, at the part's median place. Each
# register keeps one gate with the same enable, so the function and the
# gate's enable as the registers' only enable are unchanged.
set gate_cell sg13g2_slgcp_1
set split_span 400.0
set split_least 4

proc place_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span_of {terms} {
    set xs {}
    set ys {}
    foreach term $terms {
        lassign [place_of [$term getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

# Two-means on the places, seeded at the two ends of the longer side
proc divide {terms} {
    set points {}
    foreach term $terms {
        lappend points [place_of [$term getInst]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set along_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set key [expr {$along_x ? 0 : 1}]
    set sorted [lsort -integer -index $key $points]
    set centres [list [lindex $sorted 0] [lindex $sorted end]]
    for {set pass 0} {$pass < 20} {incr pass} {
        set sides {}
        foreach point $points {
            set near {}
            foreach centre $centres {
                lappend near [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
            }
            lappend sides [expr {[lindex $near 1] < [lindex $near 0]}]
        }
        set moved {}
        foreach side {0 1} {
            set sx 0.0
            set sy 0.0
            set n 0
            foreach point $points which $sides {
                if {$which == $side} {
                    set sx [expr {$sx + [lindex $point 0]}]
                    set sy [expr {$sy + [lindex $point 1]}]
                    incr n
                }
            }
            lappend moved [expr {$n ? [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]] : [lindex $centres $side]}]
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    set parts {{} {}}
    foreach term $terms which $sides {
        lset parts $which [concat [lindex $parts $which] [list $term]]
    }
    return $parts
}

proc split_parts {terms} {
    if {[llength $terms] < 2 || [span_of $terms] <= $::split_span} {
        return [list $terms]
    }
    # A part of fewer than split_least registers is split off only when it
    # lies more than split_span from the rest: left on the gate of the rest,
    # three of the loop sequencer's carrier_step registers 800 um west of the
    # other eleven got a branch of five levels and were the latest group.
    set halves [divide $terms]
    if {![llength [lindex $halves 0]] || ![llength [lindex $halves 1]]} {
        return [list $terms]
    }
    lassign [lmap half $halves {median_place $half}] first second
    set apart [expr {(abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])) / $::dbu}]
    foreach half $halves {
        if {[llength $half] < $::split_least && $apart <= $::split_span} {
            return [list $terms]
        }
    }
    set parts {}
    foreach half $halves {
        lappend parts {*}[split_parts $half]
    }
    return $parts
}

proc median_place {terms} {
    set xs {}
    set ys {}
    foreach term $terms {
        lassign [place_of [$term getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set middle [expr {[llength $xs] / 2}]
    return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

proc put_at {inst place} {
    lassign $place x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set moved_gates 0
set split_gates 0
set gate_copies 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_cell} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            lappend loads $term
        }
    }
    if {![llength $loads]} continue
    set parts [split_parts $loads]
    if {[llength $parts] > 1} {
        incr split_gates
        set spans [lmap part $parts {format %.0f [span_of $part]}]
        puts [format "4_cts: %s, %d registers over %.0f um, split in %d parts (%s registers, spans %s um)" \
            [$inst getName] [llength $loads] [span_of $loads] [llength $parts] \
            [join [lmap part $parts {llength $part}] /] [join $spans /]]
        set number 0
        foreach part [lrange $parts 1 end] {
            incr number
            set name [$inst getName]_part$number
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] || [$term getNet] eq "NULL"} continue
                [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
            }
            set part_net [odb::dbNet_create $block ${name}_clock]
            $part_net setSigType CLOCK
            [$copy findITerm GCLK] connect $part_net
            foreach term $part {
                set pin [$term getMTerm]
                set load [$term getInst]
                $term disconnect
                [$load findITerm [$pin getName]] connect $part_net
            }
            put_at $copy [median_place $part]
            incr gate_copies
        }
        put_at $inst [median_place [lindex $parts 0]]
        incr moved_gates
        continue
    }
    put_at $inst [median_place $loads]
    incr moved_gates
}
global_connect
detailed_placement
puts "4_cts: $moved_gates clock gates moved among their registers, $split_gates split by location into $gate_copies more"

# TRUNK PATH
# North along the strip between the core's west edge and the cluster, then
# east through the cluster channel to its centre.
set cluster_x0 1e12
set cluster_y0 1e12
set cluster_x1 -1e12
set cluster_y1 -1e12
foreach pair $pairs {
    set box [$pair getBBox]
    set cluster_x0 [expr {min($cluster_x0, [$box xMin] / $dbu)}]
    set cluster_y0 [expr {min($cluster_y0, [$box yMin] / $dbu)}]
    set cluster_x1 [expr {max($cluster_x1, [$box xMax] / $dbu)}]
    set cluster_y1 [expr {max($cluster_y1, [$box yMax] / $dbu)}]
}
set centre_x [expr {($cluster_x0 + $cluster_x1) / 2.0}]
set centre_y [expr {($cluster_y0 + $cluster_y1) / 2.0}]
set core_x0 [expr {[[$block getCoreArea] xMin] / $dbu}]
set strip_x [expr {($core_x0 + $cluster_x0) / 2.0}]
lassign [[[$block findInst [signal_pad clk]] findITerm p2c] getAvgXY] found pad_x pad_y
set start_y [expr {$pad_y / $dbu}]

# The sample FIFO's fence holds the corner beside the pad, so the trunk
# starts at the north edge of a fence that covers the pad's row.
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        if {[$box xMin] / $dbu <= $strip_x && [$box xMax] / $dbu >= $strip_x
                && [$box yMin] / $dbu <= $start_y && [$box yMax] / $dbu >= $start_y} {
            set start_y [expr {[$box yMax] / $dbu}]
        }
    }
}
set trunk_path [list $strip_x $start_y $strip_x $centre_y $centre_x $centre_y]

proc path_length {path} {
    set length 0.0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

proc point_along {path distance} {
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $leg + 1e-6} {
            set share [expr {$leg > 0 ? $distance / $leg : 0.0}]
            return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        }
        set distance [expr {$distance - $leg}]
    }
    return [lrange $path end-1 end]
}

# TRUNK REPEATERS
# The first takes the clock from the pad, the last stands at the cluster
# centre and drives the tap that the tree starts from. Segments of at most
# 600 um keep the slew at each repeater near 60 ps, and none may be shorter
# than clock_buffer_distance.
set trunk_segment 600.0
set trunk_length [path_length $trunk_path]
set segments [expr {int(ceil($trunk_length / $trunk_segment))}]
set step [expr {$trunk_length / $segments}]
if {$step < $clock_buffer_distance} {
    error [format "trunk repeaters %.0f um apart, under %.0f um" $step $clock_buffer_distance]
}

# Each new buffer goes between the last one and the loads. A net never
# takes the name of an instance, since parasitics files would then name
# both alike and the timer could not tell them apart.
set trunk_buffers {}
set trunk_nets {}
for {set k 0} {$k <= $segments} {incr k} {
    set buffer [insert_buffer -net [$root_net getName] -buffer_cell $clock_root_buffer \
        -location [point_along $trunk_path [expr {$k * $step}]] \
        -buffer_name clock_trunk_$k -net_name clock_trunk_in_$k]
    set inst [$block findInst [get_name $buffer]]
    $inst rename clock_trunk_$k
    [[$inst findITerm A] getNet] rename clock_trunk_in_$k
    lappend trunk_buffers clock_trunk_$k
    lappend trunk_nets clock_trunk_in_$k
}
set tap_net [$root_net getName]
puts [format "Clock trunk: %.0f um, %d repeaters %.0f um apart, tap net %s" \
    $trunk_length [llength $trunk_buffers] $step $tap_net]

# Double width and spacing on Metal4 and Metal5
create_ndr -name clock_trunk -width {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1} \
    -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}
set_net_routing -layers Metal4-Metal5 [get_nets $trunk_nets]
set_dont_touch $trunk_buffers
set_dont_touch [get_nets $trunk_nets]

# GATED AND MUXED NETS
# Every net below the tap that a clock gate, mux or inverter drives gets a
# tree of its own, as do the sample and SPI clocks ahead of their muxes.
proc passes_clock {master} {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq "" || [$master isBlock]} {
        return 0
    }
    return [expr {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]}]
}

proc nets_below {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] || ![passes_clock [[$term getInst] getMaster]]} continue
        foreach out [[$term getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found [[$out getNet] getName] {*}[nets_below [$out getNet]]
            }
        }
    }
    return $found
}

set branch_nets [lsort -unique [concat [nets_below $root_net] \
    [[pad_core_net smp_clk] getName] [[pad_core_net spi_sclk] getName]]]

# CLOCK TREE
# The weakest buffer is left out, since its stages slowed most once global
# routes replaced the placement's wire estimates.
set tree_buffers [lsearch -all -inline -not $clock_buffers sg13g2_buf_2]

# The branches behind gates and muxes are built first, so that the tap's
# tree, built second, hangs each gate and mux early by the time behind it
# and each pair by the insertion of its view. Without -no_tree_balance the
# builder delays the whole tree by 0.6 ns for hold at a few crossings, which
# hold buffers mend for less. The skew bound leaves the rest of the 0.6 ns
# target to the derates and to routing. The branches behind the gates take no
# non-default rule: with double spacing on the root net of each of some 110
# gated branches, global routing overflowed by 23,000 to 26,000 tracks, and
# by 14,000 without it.
set tree_options [list -root_buf $clock_root_buffer -buf_list $tree_buffers \
    -sink_clustering_size 8 -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew 0.15 -apply_ndr root_only -no_tree_balance]
clock_tree_synthesis -clk_nets $branch_nets {*}[lreplace $tree_options end-2 end -apply_ndr none -no_tree_balance]
clock_tree_synthesis -clk_nets $tap_net {*}$tree_options

# GATED BRANCH ROOTS BESIDE THEIR GATES
# The builder does not always put a gated branch's first buffer near the
# gate: on one routed top the sample distributor's gate stood among its
# four registers and its branch's buf_16 163 um north of them, so that the
# gate (slgcp_1) drove 0.066 pF with 0.43 ns of slew and those registers
# were clocked 0.2 ns after any other.
# That group then set the target to which the global route stage delays
# every other group. Each gate sits at the median place of its registers,
# so a first buffer more than root_distance from its gate goes beside it.
set root_distance [expr {40.0 * $dbu}]
set roots_moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_cell} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] gate_x gate_y
    foreach term [$net getITerms] {
        set root [$term getInst]
        if {[$term isOutputSignal] || ![string match clkbuf_* [$root getName]]} continue
        lassign [$root getLocation] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > $root_distance} {
            $root setLocation $gate_x $gate_y
            incr roots_moved
        }
    }
}
puts "4_cts: $roots_moved gated branch roots moved beside their gates"

# MEMORIES ON THE REGISTER TREE
# Each memory's clock pin joins the leaf that clocks most of its read
# registers, so that the read path shares the most of its clock with them.
# Only ungated leaves with room under the fanout limit are taken.
set max_fanout 8
set read_depth 4

proc loads_of {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            lappend loads $term
        }
    }
    return $loads
}

proc library_cell {inst} {
    return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}

proc is_register {cell} {
    return [expr {$cell ne "" && [get_property $cell is_sequential] && ![get_property $cell is_clock_gate]}]
}

proc leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach term [loads_of $net] {
        set inst [$term getInst]
        set cell [library_cell $inst]
        if {$cell ne "" && [get_property $cell is_buffer]} {
            lappend leaves {*}[leaf_nets [[$inst findITerm X] getNet]]
        } elseif {[is_register $cell]} {
            set registers 1
        }
    }
    if {$registers} {
        lappend leaves $net
    }
    return $leaves
}

# Registers within a few gates of the memory's read data
proc read_registers {memory depth} {
    set nets {}
    foreach term [$memory getITerms] {
        if {[string match A_DOUT* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
        }
    }
    set registers {}
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach term [loads_of $net] {
                set inst [$term getInst]
                set cell [library_cell $inst]
                if {$cell eq "" || [[$inst getMaster] isBlock]} continue
                if {[is_register $cell]} {
                    lappend registers $inst
                } else {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets [lsort -unique $next]
    }
    return [lsort -unique $registers]
}

set leaves [leaf_nets [$block findNet $tap_net]]
set memory_leaves 0
foreach term $memory_clock_pins {
    set memory [$term getInst]
    set counts [dict create]
    foreach register [read_registers $memory $read_depth] {
        set clock_net [[$register findITerm CLK] getNet]
        if {$clock_net ne "NULL" && $clock_net in $leaves && [llength [loads_of $clock_net]] < $max_fanout} {
            dict incr counts [$clock_net getName]
        }
    }
    if {[dict size $counts]} {
        set chosen [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        $term connect [$block findNet $chosen]
        puts [format "%s/A_CLK on %s with %d of its read registers" [$memory getName] $chosen [dict get $counts $chosen]]
        continue
    }

    # Read registers behind a clock gate can't share the memory's leaf, since
    # the memory's clock must run free. It gets a leaf buffer of its own
    # beside the nearest ungated leaf's, fed from the net above it, so that
    # the long wire to the memory delays none of that leaf's registers. At
    # the memory's pin row the buffer crowded the wires into the macro. It is
    # the tree's strongest buffer, since the wire to the memory can be long:
    # a copy of the leaf's own (buf_4) drove 700 um to the state memory and
    # clocked it 0.2 ns after the latest register.
    lassign [$term getAvgXY] placed pin_x pin_y
    set chosen NULL
    set chosen_distance Inf
    foreach net $leaves {
        set driver [[$net getFirstOutput] getInst]
        set parent [[$driver findITerm A] getNet]
        if {$parent eq "NULL" || [llength [loads_of $parent]] >= $max_fanout} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $chosen_distance} {
            set chosen $driver
            set chosen_distance $distance
        }
    }
    if {$chosen eq "NULL"} {
        error "no leaf with room above it for the clock of [$memory getName]"
    }
    set name clock_memory_[incr memory_leaves]
    set buffer [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] $clock_root_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$chosen findITerm A] getNet]
    [$buffer findITerm X] connect $net
    $term connect $net
    $buffer setLocation {*}[$chosen getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "%s/A_CLK on its own leaf %s beside %s, %.1f um away, its read registers gated" [$memory getName] \
        $name [$chosen getName] [expr {$chosen_distance / $dbu}]]
}
global_connect
detailed_placement

# UPPER TREE LEVELS ON METAL4 AND METAL5
# Routed on the lower layers, the longer tree nets detoured round the
# memories and the pair channel and came out up to twice the estimate, so
# every net of the tap's tree that drives no register and spans more than
# 100 um stays on the two thick layers. The nets below the gates stay free:
# held on the thick layers too, they doubled the count of such nets, and
# detailed routing stalled on shorts on Metal4 and Metal5.
set upper_span [expr {100.0 * $dbu}]
set tap_tree_nets [dict create]
set pending [list [$block findNet $tap_net]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    dict set tap_tree_nets [$net getName] 1
    foreach term [loads_of $net] {
        set cell [library_cell [$term getInst]]
        if {$cell ne "" && [get_property $cell is_buffer]} {
            lappend pending [[[$term getInst] findITerm X] getNet]
        }
    }
}
set upper_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in $trunk_nets} continue
    if {![dict exists $tap_tree_nets [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] placed x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $upper_span} continue
    set drives_registers 0
    foreach term [loads_of $net] {
        if {[is_register [library_cell [$term getInst]]] || [[$term getInst] isBlock]} {
            set drives_registers 1
            break
        }
    }
    if {!$drives_registers} {
        lappend upper_nets [list [$net getName] [expr {$span / $dbu}]]
    }
}
# Held to the thick layers, a net whose pins lie on both sides of the
# channel between pair 2 and the survivor memory was routed round the
# memory: a leaf of 370 um span took 1.2 mm, 0.3 pF on a buf_8, and its
# gates' groups were clocked 0.3 ns after the rest. Each such net is also
# held to upper_stretch times its span plus upper_slack, which the routers
# take first and give way last on. The global routes of that top were the
# same with the hold; routing every net anew after the balance buffers, in
# the global route stage, is what took the detour out.
set upper_stretch 1.5
set upper_slack 100.0
foreach upper $upper_nets {
    lassign $upper name span
    set_net_routing -layers Metal4-Metal5 -max_length [expr {$upper_stretch * $span + $upper_slack}] [get_nets $name]
}
puts "4_cts: [llength $upper_nets] upper tree nets on Metal4 and Metal5"

# TIMING REPAIR
# The constraints are read again over the built tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# INPUT HOLD DELAYS
# The tester drives scan_en, scan_in and, in shift, the functional inputs
# at the clock edge, and the tree takes about 2.5 ns to the registers, so
# their paths need that much hold delay. It goes once into each pad's net,
# ahead of the input's buffers, instead of into every branch, with a margin
# that covers what the routed clock tree adds. test_mode is
# left out: it is held in both signed-off modes, and delayed it lengthens
# the flow's reset paths, which repair then restrings.
set delay_cell sg13g2_dlygate4sd3_1
set input_hold_margin 0.35
set delayed_inputs {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] smp_i[0] smp_i[1] smp_q[0] smp_q[1]
    spi_mosi spi_cs_n}

proc input_port_hold {port} {
    set worst Inf
    foreach corner $::corners {
        set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min -corner $corner] 0]
        if {$path ne ""} {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

foreach port $delayed_inputs {
    set net [pad_core_net $port]
    lassign [[[$block findInst [signal_pad $port]] findITerm p2c] getAvgXY] found pad_x pad_y
    set tag [string map {[ _ ] ""} $port]
    set delays 0
    while {[input_port_hold $port] < $input_hold_margin && $delays < 8} {
        insert_buffer -net [$net getName] -buffer_cell $delay_cell -location [list [expr {$pad_x / $dbu}] [expr {$pad_y / $dbu}]] \
            -buffer_name hold_${tag}_$delays -net_name ${tag}_delayed_$delays
        incr delays
        estimate_parasitics -placement
    }
    puts [format "4_cts: %d delay cells on %s, worst hold from it %.3f ns" $delays $port [input_port_hold $port]]
}
# No hold repair here: the estimated wires put the clock arrivals 0.1 to
# 0.3 ns from the routed ones, so hold is repaired on the global routes.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts slow
report_clock_latency -include_internal_latency > $reports/4_cts.latency.txt
save_stage 4_cts
