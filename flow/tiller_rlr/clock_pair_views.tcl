# PAIR CLOCK INSERTION
# A pair's timing view gives its own clock insertion as the min and max
# clock tree path arcs on clk, which the tree builder balances against. The
# placed views carry none, so until the routed views exist the top reads
# stand-ins that move every arc of the view by the assumed insertion.
set assumed_pair_insertion 1.0

# Least and greatest value of the two arcs over their slew tables
proc view_insertion {lib} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set insertion {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\)\s*.\s*values\("([^"]*)"\)} $kind]
        if {![regexp $pattern $text -> values]} {
            error "$lib has no ${kind}_clock_tree_path arc on clk"
        }
        set values [split [string map {" " ""} $values] ,]
        lappend insertion [tcl::mathfunc::$kind {*}$values]
    }
    return $insertion
}

# Late insertion at the least slew of the view's table
proc pair_insertion_sharp {lib} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(\w+\)\s*.\s*values\("([^"]*)"\)} $text -> values]} {
        error "$lib has no max_clock_tree_path arc on clk"
    }
    return [lindex [split [string map {" " ""} $values] ,] 0]
}

# Clock-to-output and hold move later by the insertion and setup earlier,
# as they would behind the pair's own tree.
proc write_clocked_view {lib out insertion} {
    set shift [dict create rising_edge $insertion falling_edge $insertion \
        hold_rising $insertion setup_rising [expr {-$insertion}] \
        min_clock_tree_path $insertion max_clock_tree_path $insertion]
    set input [open $lib]
    set output [open $out w]
    set kind ""
    set table ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set kind ""
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
            set kind $type
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(} $line -> table]} {
        } elseif {[regexp {^\s*(rise_transition|fall_transition)\s*\(} $line]} {
            set table ""
        }
        if {$table ne "" && [dict exists $shift $kind] && [regexp {^\s*(values\(|")} $line]} {
            set delta [dict get $shift $kind]
            if {[string match *_clock_tree_path $kind]} {
                regsub -all {[-0-9.eE]+(?=")} $line [format %.5f $delta] line
                regsub -all {[-0-9.eE]+(?=,)} $line [format %.5f $delta] line
            } else {
                regsub -all {(-?[0-9]+\.?[0-9]*(?:[eE]-?[0-9]+)?)} $line "\[format %.5f \[expr {\\1 + $delta}\]\]" line
                set line [subst -nobackslashes -novariables $line]
            }
        }
        if {[regexp {\)\s*;\s*$} $line]} {
            set table ""
        }
        puts $output $line
    }
    close $input
    close $output
}

# VIEWS AS THE TOP READS THEM
# The pair's own where they carry an insertion, otherwise the stand-ins
# beside the level's results. Later stages source this too, so that they
# time the pairs as the tree was balanced.
set pair_insertion [view_insertion [pair_libs slow]]
if {[lindex $pair_insertion 1] > 0.0} {
    file delete -force $results/pair_views
} else {
    set pair_insertion [list $assumed_pair_insertion $assumed_pair_insertion]
    file mkdir $results/pair_views
    foreach corner {slow typ fast} {
        set view [pair_libs $corner]
        if {$view ne ""} {
            write_clocked_view $view $results/pair_views/track_pair_$corner.lib $assumed_pair_insertion
        }
    }
    proc pair_libs {corner} {
        return [glob -nocomplain $::results/pair_views/track_pair_$corner.lib]
    }
}
puts [format "Pair clock insertion %.3f to %.3f ns" {*}$pair_insertion]
