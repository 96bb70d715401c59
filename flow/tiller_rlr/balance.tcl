# CLOCK GROUPS BALANCED ON THE GLOBAL ROUTES
# Sourced by the global route stage after its first route, with the global
# routes' wire estimates loaded.
#
# The tree builder hangs each gate early by the tree behind it, but not by
# the gate's own delay, and it hung the branches west of the pair cluster
# one level deeper than those east of it. On the global routes of the
# first tree with gates split by location, the registers' late arrivals lay
# between 2.66 and 3.18 ns, the bulk between 2.70 and 2.90; the latest were
# the west groups of the loop sequencer and single registers with a gate
# copy of their own, which the builder hangs at the registers' level. The
# placement's wire estimates put the same groups within 0.24 ns of each
# other, so the balance is made here, on the global routes. Moving the late
# gates up the tree found no net with room under the fanout limit but the
# tap's root, whose longer wire then delayed the whole tree by 0.19 ns, so
# the early groups are delayed instead: each gate, and each leaf buffer of
# the tap's tree that clocks registers directly, whose registers' latest
# arrival lies more than balance_spread before the latest group's gets
# clock buffers ahead of its clock pin, one for each balance_step of the
# difference, at most two.
set balance_spread 0.20
set balance_most 3
set balance_step 0.13
set balance_buffer sg13g2_buf_4
set balance_gate_cell sg13g2_slgcp_1

proc balance_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            lappend loads $term
        }
    }
    return $loads
}

proc balance_cell {inst} {
    return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}

proc balance_is_buffer {inst} {
    set cell [balance_cell $inst]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# The registers and memory clock pins below a net, through buffers
proc balance_sinks {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach term [balance_loads $net] {
            set inst [$term getInst]
            if {[balance_is_buffer $inst]} {
                lappend pending [[$inst findITerm X] getNet]
                continue
            }
            set cell [balance_cell $inst]
            if {[$inst isBlock] || ($cell ne "" && [get_property $cell is_sequential]
                    && ![get_property $cell is_clock_gate])} {
                lappend found $term
            }
        }
    }
    return $found
}

# The tap tree's nets whose buffers clock registers directly
proc balance_leaves {net} {
    set leaves {}
    set direct 0
    foreach term [balance_loads $net] {
        set inst [$term getInst]
        if {[balance_is_buffer $inst]} {
            lappend leaves {*}[balance_leaves [[$inst findITerm X] getNet]]
        } elseif {![$inst isBlock]} {
            set cell [balance_cell $inst]
            if {$cell ne "" && [get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
                set direct 1
            }
        }
    }
    if {$direct} {
        lappend leaves $net
    }
    return $leaves
}

proc balance_arrival {term} {
    set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
    if {$pin eq ""} { return "" }
    set value [get_property $pin arrival_max_rise]
    return [expr {[string is double -strict $value] ? $value : ""}]
}

# Each group: its entry pin (a gate's clock pin, or a leaf buffer's input)
# and the net below it
proc balance_groups {} {
    set block [ord::get_db_block]
    set groups {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::balance_gate_cell} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend groups [list [$inst findITerm CLK] $net]
        }
    }
    foreach net [balance_leaves [pad_core_net clk]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        lappend groups [list [[$driver getInst] findITerm A] $net]
    }
    return $groups
}

proc balance_latest {group} {
    set values {}
    foreach term [balance_sinks [lindex $group 1]] {
        set value [balance_arrival $term]
        if {$value ne ""} { lappend values $value }
    }
    return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
}

proc balance_clock_groups {stage} {
    set block [ord::get_db_block]
    set latest [dict create]
    foreach group [balance_groups] {
        set value [balance_latest $group]
        if {$value ne ""} { dict set latest $group $value }
    }
    set group_max [tcl::mathfunc::max {*}[dict values $latest]]
    set group_min [tcl::mathfunc::min {*}[dict values $latest]]
    set count 0
    set delayed 0
    dict for {group value} $latest {
        set steps [expr {min($::balance_most, int(ceil(($group_max - $::balance_spread - $value) / $::balance_step)))}]
        if {$steps <= 0} continue
        set term [lindex $group 0]
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        lassign [$term getAvgXY] placed x y
        for {set k 0} {$k < $steps} {incr k} {
            set name clock_balance_[incr count]
            set buffer [insert_buffer -net [[$term getNet] getName] -load_pins $pin -buffer_cell $::balance_buffer \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $name -net_name ${name}_net]
            set inst [$block findInst [get_name $buffer]]
            [[$inst findITerm X] getNet] setSigType CLOCK
            [[$inst findITerm A] getNet] setSigType CLOCK
        }
        incr delayed
    }
    set ::balance_target $group_max
    set last [lindex [lsort -real -stride 2 -index 1 -decreasing $latest] 0]
    puts [format "%s: %d clock groups, latest arrivals %.3f to %.3f ns (%s), %d delayed by %d buffers" \
        $stage [dict size $latest] $group_min $group_max [[[lindex $last 0] getInst] getName] $delayed $count]
}

# A balance buffer at the far end of a long clock wire takes that wire's
# slew, and delays its group by twice balance_step or more: on one top the
# buffers on a leaf whose route had to go round the survivor memory put
# three groups up to 0.13 ns after the latest group that they were balanced
# to. Once the new buffers are routed, each group later than that target by
# more than balance_over gives back the buffer next to its clock pin.
set balance_over 0.02

proc balance_trim {stage} {
    set block [ord::get_db_block]
    set names {}
    foreach group [balance_groups] {
        set value [balance_latest $group]
        if {$value eq "" || $value <= $::balance_target + $::balance_over} continue
        set driver [[[lindex $group 0] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set name [[$driver getInst] getName]
        if {[string match clock_balance_* $name]} {
            lappend names $name
        }
    }
    set names [lsort -unique $names]
    if {[llength $names]} {
        foreach name $names {
            if {[$block findInst $name] eq "NULL"} {
                error "balance buffer $name is not in the design"
            }
        }
        remove_buffers {*}$names
    }
    puts [format "%s: %d balance buffers taken back from groups later than %.3f ns" \
        $stage [llength $names] [expr {$::balance_target + $::balance_over}]]
}

# BALANCE ON THE EXTRACTED ROUTES
# The balance and its trim are judged on the global routes. On the
# extracted detailed routes of one closed top about twenty balanced groups
# ended 0.03 to 0.15 ns after the latest group that has no balance buffer,
# and the latest of them set the flat insertion. The routed repair stage
# gives back the buffer next to the clock pin of each balanced group that
# ends more than balance_over_routed after the latest group without one.
set balance_over_routed 0.03

# The balance buffers to give back, on the parasitics loaded
proc balance_routed_overshoot {stage} {
    set balanced [dict create]
    set free_max ""
    set free_name ""
    foreach group [balance_groups] {
        set value [balance_latest $group]
        if {$value eq ""} continue
        set driver [[[lindex $group 0] getNet] getFirstOutput]
        set name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
        if {[string match clock_balance_* $name]} {
            dict set balanced $name $value
        } elseif {$free_max eq "" || $value > $free_max} {
            set free_max $value
            set free_name [[[lindex $group 0] getInst] getName]
        }
    }
    if {$free_max eq ""} {
        error "$stage: no clock group without a balance buffer"
    }
    set names {}
    set worst $free_max
    dict for {name value} $balanced {
        set worst [expr {max($worst, $value)}]
        if {$value > $free_max + $::balance_over_routed} {
            lappend names $name
        }
    }
    puts [format "%s: latest group without a balance buffer %.3f ns (%s), latest balanced %.3f ns; %d of %d balance buffers given back" \
        $stage $free_max $free_name $worst [llength $names] [dict size $balanced]]
    return [lsort $names]
}
