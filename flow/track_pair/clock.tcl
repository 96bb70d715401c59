source flow/track_pair/setup.tcl

load_stage 3_place
set block [ord::get_db_block]

# CODE MEMORY CLOCK
# The tree builder would put the memory on a short branch of its own and
# clock it well ahead of the registers that feed and capture it. Its clock
# pin is left off the clock net while the tree is built, and then joins a
# leaf of the register tree beside it.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $code_memory} {
        set memory $inst
    }
}
set memory_clock [$memory findITerm A_CLK]
$memory_clock disconnect

# CLOCK TREE
# Leaves of at most eight sinks, the kit's fanout limit. The tree is built
# of buffers. An inverter stage is faster at the slow corner (about 0.1 ns
# against 0.17 ns), but with some 40 group gates on the root net the builder
# found no inverter tree that reached the root, and a mixed list came out
# 0.04 ns later than buffers alone. The distance between repeaters exceeds
# half the outline's diagonal, so the tree's own levels do the repeating.
# CTS_ARGS adds the router's own bound on skew.
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_cluster_diameter 150
set clock_buffer_distance 600
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
    set tree_options $::env(CTS_ARGS)
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size 8 -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -apply_ndr root_only {*}$tree_options
report_cts -out_file $reports/4_cts.tree.txt

# MEMORY LEAF
# The nearest leaf net of the ungated register tree with room under the
# fanout limit takes the memory's clock pin.
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

proc behind_gate {net} {
    while {[set driver [driver_of $net]] ne "NULL"} {
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
            return 1
        }
        set net NULL
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set net [$term getNet]
            }
        }
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

lassign [$memory_clock getAvgXY] placed pin_x pin_y
set leaf NULL
set leaf_distance Inf
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getMaster] getName] ni $clock_buffers} {
        continue
    }
    set registers 0
    foreach term [$net getITerms] {
        if {[[[$term getInst] getMaster] isSequential] && [[$term getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$registers == 0 || [behind_gate $net]} {
        continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
    }
}
if {$leaf eq "NULL"} {
    error "no leaf of the register tree has room for the code memory's clock"
}
$memory_clock connect $leaf
puts "4_cts: the code memory's clock joins [$leaf getName], [format %.1f [ord::dbu_to_microns $leaf_distance]] um from its driver"

# CONSTRAINTS ON THE BUILT TREE
# Sourced again with the tree built, the port budgets count from the mean
# register arrival instead of the ideal edge.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Setup and hold at both corners. The flow's constraints leave scan_en free,
# so the shift paths get their hold repair here too. The hold margin covers
# the code memory's input hold at the fast corner.
set setup_margin 0.1
set hold_margin 0.1
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect

# LEGAL PLACEMENT
detailed_placement
check_stage

# REPORTS
# Insertion from the clock pin to every register and to the memory's clock
# pin, at the slow corner.
estimate_parasitics -placement
report_stage 4_cts slow
report_clock_skew -corner slow -digits 3 > $reports/4_cts.skew.txt
report_clock_latency -corner slow -include_internal_latency -digits 3 >> $reports/4_cts.skew.txt
report_insertion 4_cts slow

save_stage 4_cts
