source flow/tiller_rlr/setup.tcl
source flow/tiller_rlr/clock_pair_views.tcl
source flow/scan.tcl
source flow/tiller_rlr_eco/common.tcl
source $::env(ECO_HOOKS)

# The closed routed layout that the change starts from
set start $::env(ECO_START)
set ::clock_tree_built 1
read_db $start/6_final.odb
read_top_libraries
read_constraints
set_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# CLOSED STATE
# Fill goes, so that new cells find room; the final stage lays it anew.
remove_fillers
set closed [dict create]
foreach inst [$block getInsts] {
    dict set closed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# SPLIT CLOCK GATES
# The closed layout split the gates whose registers lie far apart into
# copies named <gate>_partN, with the gate's clock, enable and test enable
# (see the clock tree stage). The new netlist holds only the gates of
# synthesis, so the update takes each copy for a duplicate and hangs its
# branch on the original gate: on the first try the magnitude gate then
# drove four branches over 2 mm (slew 3.5 ns) and setup missed by 1.26 ns.
# Each copy is put back as it was, with its branch.
#
# The closed layout also shared each gate's enable and test enable among its
# copies through repair buffers. The new netlist has no copies, so the update
# removes the buffers that serve only copies; on the second try seven copies
# then hung on the magnitude gate's own enable net (slew 2.593 ns for 2.507)
# and two reset-to-enable paths missed setup by 0.047 ns. The buffers from
# each copy's enable and test enable back to the first net that no buffer
# drives are recorded with their nets, and those that the update removed
# come back on their closed places.
proc is_plain_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}
set copy_buffers [dict create]
proc record_copy_buffers {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} return
        set buffer [$driver getInst]
        if {![is_plain_buffer $buffer]} return
        set name [$buffer getName]
        set input [[$buffer findITerm A] getNet]
        if {$input eq "NULL"} return
        if {![dict exists $::copy_buffers $name]} {
            dict set ::copy_buffers $name [list [[$buffer getMaster] getName] [$buffer getLocation] \
                [$buffer getOrient] [$input getName] [$net getName]]
        }
        set net $input
    }
}

# The net of that name with its driver; a recorded buffer that the update
# removed is created again, after the nets ahead of it. NULL when the net
# has no driver and none can be put back.
set restored_buffers {}
proc restore_buffered_net {net_name} {
    set net [$::block findNet $net_name]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} { return $net }
    set driver_name ""
    dict for {name entry} $::copy_buffers {
        if {[lindex $entry 4] eq $net_name} {
            set driver_name $name
            break
        }
    }
    if {$driver_name eq "" || [$::block findInst $driver_name] ne "NULL"} { return NULL }
    lassign [dict get $::copy_buffers $driver_name] master location orient input output
    set source [restore_buffered_net $input]
    if {$source eq "NULL"} { return NULL }
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $net_name] }
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] $driver_name]
    $buffer setOrient $orient
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    foreach changed [list $source $net] {
        if {[$changed getWire] ne "NULL"} { odb::dbWire_destroy [$changed getWire] }
    }
    lappend ::restored_buffers $driver_name
    return $net
}

set split_gates {}
foreach inst [$block getInsts] {
    if {![regexp {^(.*)_part\d+$} [$inst getName] -> base]} continue
    if {[$block findInst $base] eq "NULL"} continue
    set pins [dict create]
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
            dict set pins [[$term getMTerm] getName] [[$term getNet] getName]
            if {[[$term getMTerm] getName] in {GATE SCE}} {
                record_copy_buffers [$term getNet]
            }
        }
    }
    set loads {}
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$term isOutputSignal]} {
            lappend loads [list [[$term getInst] getName] [[$term getMTerm] getName]]
        }
    }
    lappend split_gates [list [$inst getName] $base [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] $pins $loads]
}

# Each closed net's driver and its place, for the new cells that take a
# removed driver's net over.
set closed_drivers [dict create]
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            dict set closed_drivers [[$term getNet] getName] [list [$inst getName] [$inst getLocation]]
        }
    }
}

# NETLIST
global_route -start_incremental
set changed_nets [eco_take_netlist $results/eco_target.v]

set restored 0
foreach entry $split_gates {
    lassign $entry name base master location orient pins loads
    if {[$block findInst $name] ne "NULL"} continue
    set original [$block findInst $base]
    if {$original eq "NULL"} { error "clock: gate $base of copy $name is gone" }
    set copy [odb::dbInst_create $block [$db findMaster $master] $name]
    $copy setOrient $orient
    $copy setLocation {*}$location
    $copy setPlacementStatus PLACED
    # Each pin goes back on its closed net, whose buffers share the
    # enable's and the scan enable's loads, with those buffers; an enable
    # net that cannot be put back is replaced by the original gate's.
    dict for {pin net_name} $pins {
        if {$pin in {GATE SCE}} {
            set net [restore_buffered_net $net_name]
        } else {
            set net [$block findNet $net_name]
        }
        if {$net eq "NULL" || ($pin in {GATE SCE} && [$net getFirstOutput] eq "NULL")} {
            if {$pin in {GATE SCE}} {
                set net [[$original findITerm $pin] getNet]
                puts "clock: $name/$pin on the original gate's net [$net getName]"
            } else {
                set net [odb::dbNet_create $block $net_name]
                if {$pin in {CLK GCLK}} { $net setSigType CLOCK }
            }
        }
        if {$net eq "NULL"} { error "clock: no net for $name/$pin" }
        [$copy findITerm $pin] connect $net
    }
    set branch [[$copy findITerm GCLK] getNet]
    foreach load $loads {
        lassign $load load_name pin
        set inst [$block findInst $load_name]
        if {$inst eq "NULL"} continue
        set term [$inst findITerm $pin]
        if {[$term getNet] ne $branch} {
            $term disconnect
            $term connect $branch
        }
    }
    # The update moved these nets' pins twice: they are routed anew.
    foreach net [list [[$original findITerm GCLK] getNet] $branch [[$copy findITerm CLK] getNet]] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    incr restored
}
puts "clock: [llength $split_gates] split gate copies, $restored put back after the update"
puts "clock: [dict size $copy_buffers] buffers on the copies' enables, [llength $restored_buffers] put back: $restored_buffers"

proc distance {a b} {
    lassign [center_of $a] ax ay
    lassign [center_of $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $closed $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $closed $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
set removed {}
dict for {name state} $closed {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
puts "eco: $changed_nets nets changed, [llength $added] cells added, [llength $removed] removed, [llength $resized] resized"

# UNITS OF THE NEW CELLS
# A new gate belongs to the extractor when every register that it reaches
# is the extractor's, and to the register bank's read path when it reaches
# a register of the bank and no register but the bank's and the extractor's.
# The rest, such as the reset logic that the update rebuilt ahead of the
# core's reset tree (taken for the read path on the second try, which put
# it into the extractor's region, 0.1 ns late), is placed by its pins.
proc reached_registers {inst} {
    set found {}
    set seen [dict create [$inst getName] 1]
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach term [$current getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            foreach load [[$term getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set next [$load getInst]
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                if {![is_register $next] && [[$next getMaster] getType] eq "CORE"} {
                    lappend queue $next
                } else {
                    lappend found [$next getName]
                }
            }
        }
    }
    return $found
}

set units [dict create extractor {} read {} other {}]
foreach inst $added {
    set name [$inst getName]
    if {[is_register $inst]} {
        set unit [expr {[string match u_core.u_rlm_extractor.* $name] ? "extractor" : "other"}]
    } else {
        set reached [reached_registers $inst]
        set ours [lsearch -all -inline $reached u_core.u_rlm_extractor.*]
        set bank [lsearch -all -inline $reached u_core.u_reg_bank.*]
        if {[llength $reached] && [llength $ours] == [llength $reached]} {
            set unit extractor
        } elseif {[llength $bank] && [llength $ours] + [llength $bank] == [llength $reached]} {
            set unit read
        } else {
            set unit other
        }
    }
    dict lappend units $unit $inst
}
dict for {unit cells} $units {
    puts "eco: [llength $cells] new cells of unit $unit"
}

# New gates are named by their unit; registers keep the names of synthesis.
set count 0
dict for {unit cells} $units {
    set prefix [dict get {extractor u_core.u_rlm_extractor.eco_ read u_core.u_reg_bank.eco_ other eco_} $unit]
    foreach inst $cells {
        if {![is_register $inst]} {
            $inst rename $prefix[incr count]
        }
    }
}

# EXTRACTOR REGION
# The new cells of the extractor and of the read path join the extractor's
# region between the deinterleaver memories: the rows round the register
# bank are too full on the routed layout. Each starts at the mean place of
# the pins that it connects to, within the region, so that the legalizer
# has little to do.
set region [$block findRegion extractor_region]
set group [$block findGroup extractor_region]
set box [lindex [$region getBoundaries] 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x0 [expr {[$box xMin] + $row_height}]
set y0 [expr {[$box yMin] + $row_height}]
set x1 [expr {[$box xMax] - 2 * $row_height}]
set y1 [expr {[$box yMax] - 2 * $row_height}]

proc pin_mean {inst} {
    set x 0.0
    set y 0.0
    set pins 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [[$other getInst] getLocation] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr pins
        }
    }
    if {!$pins} { return [$inst getLocation] }
    return [list [expr {round($x / $pins)}] [expr {round($y / $pins)}]]
}

set extractor_cells [concat [dict get $units extractor] [dict get $units read]]
foreach inst $extractor_cells {
    $group addInst $inst
    $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# TAPS OF THE NEW CELLS
# The update takes a new gate's input from any copy of the signal in the
# closed buffer trees. It took the sample FIFO read reset's new OR gate
# input from a copy 900 um west of the reset tree that the gate drives, and
# the repair then strung 40 buffers along the reset path (-1.13 ns). Each
# new gate takes each input from the copy nearest to it in the same
# buffer tree, among copies with room under the fanout limit of 8; clock,
# scan and test pins keep theirs. The other new cells start at the place of
# the removed cell whose net they take over, and move to the mean place of
# their pins as the extractor's do, without a region.
proc buffer_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![dict exists $::closed [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return NULL
    }
    return $inst
}

proc buffer_copies {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [buffer_driver $net]
        if {$driver eq "NULL"} break
        set net [[$driver findITerm A] getNet]
    }
    set copies [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach term [$current getITerms] {
            if {[$term isOutputSignal] || [[$term getMTerm] getName] ne "A"} continue
            set inst [$term getInst]
            if {![dict exists $::closed [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend copies $out
                lappend queue $out
            }
        }
    }
    return $copies
}

proc driver_distance {net inst} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 1e12 }
    return [distance [$driver getInst] $inst]
}

set retapped 0
proc retap {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] || [$term getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$term getMTerm] getName] in {CLK SCE SCD SE}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK SCAN}} continue
        if {[dict exists $::closed_nets [$net getName]] == 0} continue
        set best $net
        set best_distance [driver_distance $net $inst]
        foreach copy [buffer_copies $net] {
            if {$copy eq $net || [llength [loads_of_net $copy]] >= 8} continue
            set d [driver_distance $copy $inst]
            if {$d < $best_distance - 100 * $::dbu} {
                set best $copy
                set best_distance $d
            }
        }
        if {$best ne $net} {
            puts [format "eco: %s/%s from %s (%.0f um) to %s (%.0f um)" [$inst getName] [[$term getMTerm] getName] \
                [$net getName] [expr {[driver_distance $net $inst] / $::dbu}] [$best getName] [expr {$best_distance / $::dbu}]]
            $term disconnect
            $term connect $best
            incr ::retapped
        }
    }
}

proc loads_of_net {net} {
    return [lmap term [$net getITerms] { if {[$term isOutputSignal]} continue; set term }]
}

set closed_nets [dict create]
dict for {net_name driver} $closed_drivers { dict set closed_nets $net_name 1 }

set other_cells {}
foreach inst [dict get $units other] {
    if {![is_register $inst]} { lappend other_cells $inst }
}
foreach inst $other_cells {
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set name [[$term getNet] getName]
        if {[dict exists $closed_drivers $name]} {
            lassign [dict get $closed_drivers $name] driver location
            if {[$block findInst $driver] eq "NULL"} {
                $inst setLocation {*}$location
                puts "eco: [$inst getName] starts at the place of the removed $driver"
            }
        }
    }
}

for {set round 0} {$round < 4} {incr round} {
    foreach inst $extractor_cells {
        if {![is_register $inst]} { retap $inst }
        lassign [pin_mean $inst] x y
        $inst setLocation [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]
    }
    foreach inst $other_cells {
        retap $inst
        $inst setLocation {*}[pin_mean $inst]
    }
}
puts "eco: $retapped inputs of new cells moved to a nearer copy of their signal"

# CLOCKS OF THE NEW REGISTERS
# The update hangs new registers on the leaves of the closed tree, which
# are full. Those behind one of the extractor's gates, old or new, come off
# them and get leaves of their own once they are placed; the others, new
# gates included, move to a leaf with room.
set gate [$block findInst u_core.u_rlm_extractor.u_clock_gate.u_cell]
set gate_net [[$gate findITerm GCLK] getNet]
set extractor_gates [dict create]
foreach inst [$block getInsts] {
    if {[string match u_core.u_rlm_extractor.*.u_cell [$inst getName]]
            && [[$inst getMaster] getName] eq [[$gate getMaster] getName]} {
        dict set extractor_gates [[[$inst findITerm GCLK] getNet] getName] $inst
    }
}

proc clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc is_clock_gate {inst} {
    return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

set gated_sinks {}
set sinks_by_gate [dict create]
set other_sinks {}
set new_gates {}
foreach inst $added {
    if {![is_register $inst]} continue
    if {[is_clock_gate $inst]} {
        lappend new_gates $inst
        continue
    }
    set term [$inst findITerm CLK]
    set root [clock_root [$term getNet]]
    if {[dict exists $extractor_gates [$root getName]]} {
        $term disconnect
        lappend gated_sinks $inst
        dict lappend sinks_by_gate [$root getName] $inst
    } else {
        lappend other_sinks $inst
    }
}
puts "eco: [llength $gated_sinks] new sinks behind [dict size $sinks_by_gate] of the extractor's gates, [llength $other_sinks] on other clocks, [llength $new_gates] new clock gates"

# LEGAL PLACES
set spots [dict create]
foreach inst $added { dict set spots [$inst getName] [$inst getLocation] }
legalize_new
check_placement
set far 0
set far_cell ""
foreach inst $added {
    lassign [dict get $spots [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    set moved [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$moved > $far} {
        set far $moved
        set far_cell "[$inst getName] from ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    }
}
puts [format "eco: new cells legalized, at most %.1f um from their first places (%s)" [expr {double($far) / $dbu}] $far_cell]

# CLOCK LEAVES
# The new sinks behind the extractor's gate get leaf buffers of their own,
# eight sinks at most, and a level of branch buffers above them on the net
# that feeds the gate's existing branches, so that they pass as many stages
# as the old extractor registers. Sinks and leaves are grouped by halving
# the set across its longer side.
set fanout_limit 8

proc split_by_place {items groups} {
    if {$groups <= 1} { return [list $items] }
    set xs [lmap item $items { lindex [center_of $item] 0 }]
    set ys [lmap item $items { lindex [center_of $item] 1 }]
    set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index 0 [lmap item $items { list [lindex [center_of $item] $index] $item }]] { lindex $entry 1 }]
    set first_groups [expr {$groups / 2}]
    set cut [expr {int(round(double([llength $items]) * $first_groups / $groups))}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
        [split_by_place [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

proc mean_center {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [center_of $inst] cx cy
        incr x $cx
        incr y $cy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The branch net is the first net below a gate that feeds several buffers;
# the new leaves copy the masters of the message gate's tree. A new gate's
# registers hang on leaves below a branch buffer on its own output.
proc loads_of {net} {
    return [lmap term [$net getITerms] { if {[$term isOutputSignal]} continue; set term }]
}

proc branch_below {net} {
    while {[llength [set loads [loads_of $net]]] == 1} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

set message_branch [branch_below $gate_net]
set first_branch [[lindex [loads_of $message_branch] 0] getInst]
set branch_master [$first_branch getMaster]
set leaf_master [[[lindex [loads_of [[$first_branch findITerm X] getNet]] 0] getInst] getMaster]

proc add_clock_buffer {master name input loads} {
    set buffer [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    if {$input ne ""} {
        [$buffer findITerm A] connect $input
    }
    [$buffer findITerm X] connect $net
    foreach load $loads {
        [$load findITerm [expr {[$load findITerm CLK] ne "NULL" ? "CLK" : "A"}]] connect $net
    }
    lassign [mean_center $loads] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    $::group addInst $buffer
    return $buffer
}

# The registers below a gate, through its tree's buffers, and the buffer
# levels from its output to the first of them.
proc gate_registers {gate} {
    set found {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [loads_of $net] {
            set inst [$term getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[is_register $inst] && ![is_clock_gate $inst]} {
                lappend found $inst
            }
        }
    }
    return $found
}

proc gate_depth {gate} {
    set net [[$gate findITerm GCLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set loads [loads_of $net]
        if {![llength $loads]} { return $depth }
        set inst [[lindex $loads 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $depth }
        set net [[$inst findITerm X] getNet]
    }
    return $depth
}

# NEW CLOCK GATES
# The update hangs a new gate on some leaf of the closed tree; on the
# second try of release 1.2 the tail gate sat eight levels below the
# extractor's branch, and its registers came 0.8 ns after the others
# (flat skew 1.73 ns). A new gate of the extractor hangs on the clock net
# of the closed gate whose registers lie nearest to its own, as long as that
# net has room, and its registers get as many buffer levels as that gate's.
set gate_levels [dict create]
foreach gate $new_gates {
    set name [[[$gate findITerm GCLK] getNet] getName]
    if {![dict exists $sinks_by_gate $name]} {
        error "clock: new gate [$gate getName] has no new registers"
    }
    set center [mean_center [dict get $sinks_by_gate $name]]
    set best ""
    dict for {gclk sibling} $extractor_gates {
        if {![dict exists $closed [$sibling getName]]} continue
        set clock_net [[$sibling findITerm CLK] getNet]
        if {[llength [loads_of $clock_net]] >= $fanout_limit} continue
        set registers [gate_registers $sibling]
        if {![llength $registers]} continue
        lassign [mean_center $registers] x y
        set gap [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
        if {$best eq "" || $gap < $best_gap} {
            set best $sibling
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "clock: no closed gate with room beside [$gate getName]" }
    set term [$gate findITerm CLK]
    set clock_net [[$best findITerm CLK] getNet]
    $term disconnect
    $term connect $clock_net
    dict set gate_levels $name [gate_depth $best]
    puts [format "clock: new gate %s on %s beside %s, whose registers lie %.0f um from its own, %d levels below it" \
        [$gate getName] [$clock_net getName] [$best getName] [expr {$best_gap / $dbu}] [gate_depth $best]]
}

set leaves {}
set branches {}
set roots {}
dict for {net_name sinks} $sinks_by_gate {
    if {[dict exists $gate_levels $net_name]} {
        # A new gate: leaves, branches and root buffers down from its output
        set levels [dict get $gate_levels $net_name]
        set gate_leaves {}
        set leaf_count [expr {([llength $sinks] + $fanout_limit - 1) / $fanout_limit}]
        foreach members [split_by_place $sinks $leaf_count] {
            set name u_core.u_rlm_extractor.eco_clock_leaf_[llength $leaves]
            set leaf [add_clock_buffer $leaf_master $name "" $members]
            lappend leaves $leaf
            lappend gate_leaves $leaf
        }
        set level $gate_leaves
        for {set depth 1} {$depth < max(2, $levels)} {incr depth} {
            set count [expr {([llength $level] + $fanout_limit - 1) / $fanout_limit}]
            set above {}
            foreach members [split_by_place $level $count] {
                set name u_core.u_rlm_extractor.eco_clock_branch_[expr {[llength $branches] + [llength $roots]}]
                set buffer [add_clock_buffer $branch_master $name "" $members]
                lappend above $buffer
                lappend roots $buffer
            }
            set level $above
        }
        set gate_net [$block findNet $net_name]
        $gate_net setSigType CLOCK
        foreach buffer $level {
            [$buffer findITerm A] connect $gate_net
        }
        puts "clock: [llength $sinks] sinks on [llength $gate_leaves] leaf buffers, [expr {max(2, $levels)}] levels below the new gate's [$gate_net getName]"
        continue
    }
    # A few new sinks join the gate's own leaves where those have room, at
    # the depth of its registers: on the second try of release 1.2 the page
    # count's third bit got a branch and a leaf of its own below the page
    # gate's only leaf and came 0.1 ns after every other register.
    set owner [dict get $extractor_gates $net_name]
    set room [dict create]
    foreach register [gate_registers $owner] {
        set leaf_net [[$register findITerm CLK] getNet]
        dict set room [$leaf_net getName] [expr {$fanout_limit - [llength [loads_of $leaf_net]]}]
    }
    set free 0
    dict for {leaf_name count} $room { incr free $count }
    if {[llength $sinks] <= $fanout_limit && [llength $sinks] <= $free} {
        foreach sink $sinks {
            set best ""
            dict for {leaf_name count} $room {
                if {$count <= 0} continue
                set leaf_net [$block findNet $leaf_name]
                set gap [distance [[$leaf_net getFirstOutput] getInst] $sink]
                if {$best eq "" || $gap < $best_gap} {
                    set best $leaf_name
                    set best_gap $gap
                }
            }
            [$sink findITerm CLK] connect [$block findNet $best]
            dict incr room $best -1
            puts [format "clock: %s on %s, a leaf of %s, %.0f um from its buffer" [$sink getName] $best \
                [$owner getName] [expr {$best_gap / $dbu}]]
        }
        continue
    }
    set branch_net [branch_below [$block findNet $net_name]]
    set branch_loads [llength [loads_of $branch_net]]
    set leaf_count [expr {([llength $sinks] + $fanout_limit - 1) / $fanout_limit}]
    set branch_count [expr {($leaf_count + $fanout_limit - 1) / $fanout_limit}]
    if {$branch_loads + $branch_count > $fanout_limit} {
        error "clock: [$branch_net getName] has $branch_loads loads, no room for $branch_count branches"
    }
    set gate_leaves {}
    foreach members [split_by_place $sinks $leaf_count] {
        set name u_core.u_rlm_extractor.eco_clock_leaf_[llength $leaves]
        set leaf [add_clock_buffer $leaf_master $name "" $members]
        lappend leaves $leaf
        lappend gate_leaves $leaf
    }
    foreach members [split_by_place $gate_leaves $branch_count] {
        set name u_core.u_rlm_extractor.eco_clock_branch_[expr {[llength $branches] + [llength $roots]}]
        lappend branches [add_clock_buffer $branch_master $name $branch_net $members]
    }
    puts "clock: [llength $sinks] sinks on [llength $gate_leaves] leaf buffers below [$branch_net getName]"
}
set branches [concat $branches $roots]
puts "clock: [llength $leaves] leaf buffers ([$leaf_master getName]) and [llength $branches] branch buffers ([$branch_master getName])"

# The sinks on ungated clocks go to the nearest leaf of their tree that has
# room and clocks flops; a net that clocks only a gate lies a gate's latency
# above the leaves (on the second try of release 1.2, 0.43 ns early).
foreach flop $other_sinks {
    set term [$flop findITerm CLK]
    set root [clock_root [$term getNet]]
    set best ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq [$term getNet]} continue
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads >= $fanout_limit || $loads < 1} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        set has_register 0
        foreach other [$net getITerms] {
            if {![$other isOutputSignal] && [is_register [$other getInst]] && ![is_clock_gate [$other getInst]]} {
                set has_register 1
            }
        }
        if {!$has_register || [clock_root $net] ne $root} continue
        set gap [distance $driver $flop]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "clock: no leaf with room for [$flop getName]" }
    $term disconnect
    $term connect $best
    puts [format "clock: %s on %s, %.0f um from its buffer" [$flop getName] [$best getName] [expr {$best_gap / $dbu}]]
}
legalize_new

# SCAN
# The new flops join the closed chains by place, on the core clock's tree
# as the flops beside them, so no lockup latch is needed: sar[20] just
# behind sar[21], and the extractor's new registers split by place between
# chain 3, behind one of the extractor's own flops, and chain 2, behind its
# nearest flop, so that both chains grow alike.
set chains [read_chain_record $start/scan_chains.txt]

# A flop's tree: the clock mux on its clock path, if any, and the parity of
# the inverters on it.
proc clock_tree_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    set inverted 0
    set branch core
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} break
        if {[string match *mux2* $master]} {
            set branch [$driver getName]
            set net [[$driver findITerm A0] getNet]
        } elseif {[string match *inv* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$driver findITerm A] getNet]
        } else {
            set input [$driver findITerm A]
            if {$input eq "NULL"} { set input [$driver findITerm CLK] }
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    return "$branch/$inverted"
}

# Puts flops into a chain behind a member; the member's old successor, or
# the scan output pad, takes the last new flop.
proc insert_after {chain member flops} {
    set entry [dict get $::chains $chain]
    set members [dict get $entry members]
    set index [lsearch -exact $members $member]
    if {$index < 0} { error "scan: $member is not on chain $chain" }
    if {$index + 1 < [llength $members]} {
        set successor [scan_input_of $::block [lindex $members [expr {$index + 1}]]]
    } else {
        set successor [[$::block findInst [signal_pad [dict get $entry scan_out]]] findITerm c2p]
    }
    set net [$successor getNet]
    $successor disconnect
    foreach flop $flops {
        [$flop findITerm SCD] connect $net
        set net [net_of_output $::block $flop Q]
    }
    $successor connect $net
    set names [lmap flop $flops { $flop getName }]
    dict set entry members [linsert $members [expr {$index + 1}] {*}$names]
    dict incr entry length [llength $flops]
    dict incr entry cycles [llength $flops]
    dict set ::chains $chain $entry
}

proc chain_of {member} {
    dict for {chain entry} $::chains {
        if {[lsearch -exact [dict get $entry members] $member] >= 0} { return $chain }
    }
    error "scan: $member is on no chain"
}

set sar21 [$block findInst {u_core.u_symbol_path.u_page_check.sar\[21\]$_DFFE_PP0P_}]
set sar20 [$block findInst {u_core.u_symbol_path.u_page_check.sar\[20\]$_DFFE_PP0P_}]
if {$sar21 eq "NULL" || $sar20 eq "NULL"} { error "scan: no sar\[20\] or sar\[21\] register" }
insert_after [chain_of [$sar21 getName]] [$sar21 getName] [list $sar20]

set by_x [lsort -integer -index 0 [lmap flop $gated_sinks { list [lindex [center_of $flop] 0] $flop }]]
set west_count [expr {([llength $by_x] + 1) / 2}]
set parts [list \
    2 [lmap entry [lrange $by_x 0 [expr {$west_count - 1}]] { lindex $entry 1 }] \
    3 [lmap entry [lrange $by_x $west_count end] { lindex $entry 1 }]]
set core_tree [clock_tree_of $sar21]
foreach {chain part} $parts {
    set xs [lmap flop $part { lindex [center_of $flop] 0 }]
    set order [serpentine $part [tcl::mathfunc::min {*}$xs] [expr {[tcl::mathfunc::max {*}$xs] + 1}] 1]
    set best ""
    foreach member [dict get $chains $chain members] {
        set candidate [$block findInst $member]
        if {$candidate eq "NULL" || [[$candidate getMaster] getName] ni $scan_masters} continue
        if {$chain == 3 && ![string match u_core.u_rlm_extractor.* $member]} continue
        if {[is_first_synchronizer_stage $candidate] || [clock_tree_of $candidate] ne $core_tree} continue
        set gap [distance $candidate [lindex $order 0]]
        if {$best eq "" || $gap < $best_gap} {
            set best $candidate
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "scan: no flop of the core tree on chain $chain" }
    insert_after $chain [$best getName] $order
    puts [format "scan: %d new flops on chain %d behind %s, %.0f um away" [llength $order] $chain [$best getName] [expr {$best_gap / $dbu}]]
}
# Any other new scan flop (such as the extractor's long_form register, on
# the core clock without a gate) goes behind the nearest flop of its own
# clock tree on chain 3, so that no scan input stays open.
set stitched_names [concat [list [$sar20 getName]] [lmap flop $gated_sinks { $flop getName }]]
foreach flop $added {
    if {![is_register $flop] || [[$flop getMaster] getName] ni $scan_masters} continue
    if {[$flop getName] in $stitched_names} continue
    set tree [clock_tree_of $flop]
    set best ""
    foreach member [dict get $chains 3 members] {
        set candidate [$block findInst $member]
        if {$candidate eq "NULL" || [[$candidate getMaster] getName] ni $scan_masters} continue
        if {[is_first_synchronizer_stage $candidate] || [clock_tree_of $candidate] ne $tree} continue
        set gap [distance $candidate $flop]
        if {$best eq "" || $gap < $best_gap} {
            set best $candidate
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "scan: no flop of [$flop getName]'s clock tree on chain 3" }
    insert_after 3 [$best getName] [list $flop]
    lappend stitched_names [$flop getName]
    puts [format "scan: %s on chain 3 behind %s, %.0f um away" [$flop getName] [$best getName] [expr {$best_gap / $dbu}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && [[$inst findITerm SCD] getNet] eq "NULL"} {
        error "scan: [$inst getName] has an open scan input"
    }
}
dict for {chain entry} $chains {
    puts "scan: chain $chain, [dict get $entry length] flops, [dict get $entry cycles] shift cycles"
}
write_chain_record $chains $results/scan_chains.txt

# LIMITS
# Fanout, slew and load are repaired on the nets that the change touched.
estimate_parasitics -placement
hold_closed 1
repair_design
hold_closed 0
legalize_new

# GLOBAL ROUTES
clear_touched_wires
global_route -end_incremental -congestion_report_file $reports/5_eco.congestion.rpt
puts "eco: [dict size $rerouted] nets to route"

# REPAIR ON GLOBAL ROUTES
# New paths only: setup with room for the detailed wires, and hold with the
# closed flow's margin for the memories' inputs.
set routed_setup_margin 0.3
estimate_parasitics -global_routing
report_stage 5_eco_global_before slow
global_route -start_incremental
hold_closed 1
repair_timing -setup -setup_margin $routed_setup_margin

# BUFFER STRINGS ON FAILING PATHS
# The limit repair buffers the nets ahead of reset pins every 50 to 100 um
# against coupling from switching neighbours. On the rebuilt reset logic's
# route from the core reset's synchronizer to the decoder's reset tree it
# strung 15 to 17 buffers, and the setup repair after it left that path
# 0.83 ns short on one closed layout and met it on another. The new buffers
# on paths that still fail come out, and setup is repaired again from the
# unbuffered nets.
set strung {}
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [dict exists $closed $name] || $name in $strung} continue
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend strung $name
        }
    }
}
puts "eco: [llength $strung] new buffers on failing paths taken out"
if {[llength $strung]} {
    remove_buffers {*}$strung
    repair_timing -setup -setup_margin $routed_setup_margin
}
repair_timing -hold -hold_margin $hold_margin
hold_closed 0
legalize_new
clear_touched_wires
global_route -end_incremental -congestion_report_file $reports/5_eco.congestion.rpt
global_connect
estimate_parasitics -global_routing
report_stage 5_eco_global slow
puts [format "eco: worst hold slack %.3f ns on global routes" [sta::worst_slack -min]]

# DETAILED ROUTE
set violations [route_and_mend_antennas $reports/5_route.drc.rpt]
check_antennas -report_file $reports/5_route.antenna.txt
global_connect
puts "eco: $violations router violations left"

# CHANGES
name_new_cells
report_changes $reports/5_route.changes.txt
puts "eco: [dict size $rerouted] nets routed anew"

# The database goes out before extraction, which drops the router's patches.
save_stage 5_route

# Late clock arrival at the slow corner of the extractor's registers, old
# and new, on the detailed wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
proc late_arrivals {flops} {
    set values [lmap flop $flops { get_property [get_pins [$flop getName]/CLK] arrival_max_rise }]
    return [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set old_sinks {}
foreach inst [$block getInsts] {
    if {[string match u_core.u_rlm_extractor.*_DFF* [$inst getName]] && [lsearch -exact $gated_sinks $inst] < 0} {
        lappend old_sinks $inst
    }
}
puts "clock: extractor registers of the closed layout [late_arrivals $old_sinks], new ones [late_arrivals $gated_sinks]"
report_stage 5_route slow
puts [format "eco: worst hold slack %.3f ns" [sta::worst_slack -min]]
