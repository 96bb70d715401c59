proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

# SETTINGS
# The router passes no arguments to a script, so these come from the
# environment.
set database [setting CLOCK_REPORT_DB]                  ;# the top's, or the pair's in a pair run
set insertion_limit [setting INSERTION_LIMIT 3.5]
set skew_limit [setting SKEW_LIMIT 0.6]
set level [setting CLOCK_REPORT_LEVEL top]               ;# pair: measure inside a pair database
set ::SIGNOFF_MODE [setting CLOCK_REPORT_MODE func]      ;# shift: the scan clock on the same pad
set clock_name [dict get {func clk_core shift clk_scan} $::SIGNOFF_MODE]
set script [file normalize [info script]]

# VIEWS AND PARASITICS
# The slow corner alone. A routed database is extracted unless a SPEF is
# given; otherwise the global routes or the placement give estimates.
set libs [concat [setting CELL_LIB_SLOW] [setting SRAM_LIB_SLOW]]
if {$level eq "top"} {
    set pair_lib [setting CLOCK_REPORT_PAIR_LIB]
    lappend libs [setting IO_LIB_SLOW] $pair_lib
    set sdc constraints/tiller_rlr.sdc
} else {
    set sdc constraints/track_pair.sdc
}
foreach lib $libs {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
read_sdc $sdc
set_propagated_clock [all_clocks]
source [setting WIRE_RC]

set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
    if {[llength [$net getGuides]]} {
        set guided 1
    }
}
set spef [setting CLOCK_REPORT_SPEF none]
if {$spef ne "none"} {
    read_spef $spef
    set parasitics "from $spef"
} elseif {$routed} {
    extract_parasitics -for_timing -ext_model_file [setting RCX_RULES]
    set parasitics "extracted"
} elseif {$guided} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# CLOCK NETWORK
# Sinks are found from the clk port through the pad, buffers, inverters,
# muxes and clock gates. Each flop, latch and macro pin that the clock
# reaches in the mode is one.
proc liberty_cell {master} {
    return [lindex [get_lib_cells -quiet */[$master getName]] 0]
}

proc passes_clock {master} {
    set cell [liberty_cell $master]
    if {$cell eq "" || [$master isBlock]} {
        return 0
    }
    return [expr {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]}]
}

# Loads of a net, the pads' bidirectional pins included
proc loads_of {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] ne "OUTPUT" && [liberty_cell [[$term getInst] getMaster]] ne ""} {
            lappend loads $term
        }
    }
    return $loads
}

proc output_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
        }
    }
    return $nets
}

# Each sink comes with the parity of the inverters ahead of it.
proc clock_sinks {net {inverted 0}} {
    set sinks {}
    foreach term [loads_of $net] {
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[passes_clock $master]} {
            set parity [expr {($inverted + [get_property [liberty_cell $master] is_inverter]) % 2}]
            foreach out [output_nets $inst] {
                lappend sinks {*}[clock_sinks $out $parity]
            }
        } else {
            lappend sinks [list $term $inverted]
        }
    }
    return $sinks
}

# The last pin that every sink's clock passes: the trunk's end.
proc common_point {net} {
    set pin ""
    while {1} {
        set loads [loads_of $net]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        set outs [output_nets $inst]
        if {![passes_clock [$inst getMaster]] || [llength $outs] != 1} break
        set net [lindex $outs 0]
        set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
    }
    return [list $pin $net]
}

proc term_pin {term} {
    return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
}

proc clocked_by {pin name} {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq $name} {
            return 1
        }
    }
    return 0
}

# The rising clock edge at a pin, early and late in ns; behind an odd
# count of inverters it arrives as a falling one.
proc arrivals {pin {inverted 0}} {
    set edge [expr {$inverted ? "fall" : "rise"}]
    return [list [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge]]
}

set clock_net [[$block findBTerm clk] getNet]
lassign [common_point $clock_net] common_pin common_net
set sinks {}
foreach sink [clock_sinks $common_net] {
    lassign $sink term inverted
    set pin [term_pin $term]
    if {[clocked_by $pin $clock_name]} {
        lappend sinks $term $pin $inverted
    }
}
if {![llength $sinks]} {
    error "no sink of $clock_name found in $database"
}

# PAIR RUN
# Early, late and nominal range over the pair's own sinks, for the top's
# run that called it.
if {$level eq "pair"} {
    set figures [list 1e9 -1e9 1e9 -1e9]
    foreach {term pin inverted} $sinks {
        lassign [arrivals $pin $inverted] early late
        set nominal [expr {($early + $late) / 2.0}]
        lassign $figures early_min late_max nominal_min nominal_max
        set figures [list [expr {min($early_min, $early)}] [expr {max($late_max, $late)}] \
            [expr {min($nominal_min, $nominal)}] [expr {max($nominal_max, $nominal)}]]
    }
    puts "PAIR INSERTION [join [lmap value $figures {format %.4f $value}]] [expr {[llength $sinks] / 3}]"
    exit 0
}

# PAIR INSERTION
# The view's clock tree path arcs on clk, rise tables over the input slew,
# or the pair's own tree where its database is given.
proc view_arcs {lib} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set arcs [dict create]
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]*)"\)} $kind]
        if {![regexp $pattern $text -> template values]} {
            error "$lib has no ${kind}_clock_tree_path arc on clk"
        }
        set index {}
        set pattern [format {lu_table_template\(%s\)\s*.\s*variable_1[^;]*;\s*index_1\("([^"]*)"\)} $template]
        if {[regexp $pattern $text -> points]} {
            set index [split [string map {" " ""} $points] ,]
        }
        dict set arcs $kind [list $index [split [string map {" " ""} $values] ,]]
    }
    return $arcs
}

proc table_at {table x} {
    lassign $table index values
    if {[llength $values] == 1 || $x <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set k 1} {$k < [llength $index]} {incr k} {
        if {$x <= [lindex $index $k] || $k == [llength $index] - 1} {
            set x0 [lindex $index [expr {$k - 1}]]
            set x1 [lindex $index $k]
            set y0 [lindex $values [expr {$k - 1}]]
            set y1 [lindex $values $k]
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
        }
    }
}

# The pair's database is measured by a second run of the router on this
# script, since one session holds one database.
set pair_database [setting CLOCK_REPORT_PAIR_DB none]
if {$pair_database ne "none"} {
    set measure [exec env CLOCK_REPORT_LEVEL=pair CLOCK_REPORT_DB=$pair_database \
        CLOCK_REPORT_SPEF=[setting CLOCK_REPORT_PAIR_SPEF none] \
        [info nameofexecutable] -no_init -no_splash -exit $script 2>@1]
    if {![regexp {PAIR INSERTION (\S+) (\S+) (\S+) (\S+) (\d+)} $measure -> early late low high pair_sinks]} {
        error "no insertion measured in $pair_database:\n$measure"
    }
    set pair_arcs [dict create min [list {} $early] max [list {} $late]]
    set pair_spread [list $low $high]
    set pair_source "own tree in $pair_database ($pair_sinks sinks)"
} else {
    set pair_arcs [view_arcs $pair_lib]
    set pair_spread {}
    set pair_source "clock tree path arcs of $pair_lib"
}

# GROUPS
proc group_of {term} {
    set master [[$term getInst] getMaster]
    if {[$master getName] eq "track_pair"} {
        return pair_pins
    }
    if {[$master isBlock]} {
        return srams
    }
    if {[string match sg13g2_dl* [$master getName]]} {
        return latches
    }
    return flops
}

set stats [dict create]
proc add {group early late nominal_min nominal_max} {
    if {![dict exists $::stats $group]} {
        dict set ::stats $group [list 0 1e9 -1e9 1e9 -1e9]
    }
    lassign [dict get $::stats $group] count min max low high
    dict set ::stats $group [list [incr count] [expr {min($min, $early)}] [expr {max($max, $late)}] \
        [expr {min($low, $nominal_min)}] [expr {max($high, $nominal_max)}]]
}

# The clock gate nearest ahead of a sink, or "ungated": the latest and
# earliest sinks are listed with it.
proc clock_gate_of {term} {
    set net [$term getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
            if {[[$other getMTerm] getIoType] eq "OUTPUT"} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        set cell [liberty_cell [$driver getMaster]]
        if {$cell ne "" && [get_property $cell is_clock_gate]} {
            return [$driver getName]
        }
        set input ""
        foreach other [$driver getITerms] {
            set io [[$other getMTerm] getIoType]
            if {$io ne "OUTPUT" && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
                set input $other
                break
            }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    return ungated
}

# A pair's sinks lie behind its pin by the early and late insertion at the
# pin's slew. Their nominal spread is the pair's own where it was measured.
set pair_figures {}
set sink_arrivals {}
foreach {term pin inverted} $sinks {
    lassign [arrivals $pin $inverted] early late
    set nominal [expr {($early + $late) / 2.0}]
    set group [group_of $term]
    add $group $early $late $nominal $nominal
    if {$group ne "pair_pins"} {
        lappend sink_arrivals [list [get_full_name $pin] $early $late [clock_gate_of $term]]
    }
    if {$group eq "pair_pins"} {
        set inside_early [table_at [dict get $pair_arcs min] [get_property $pin slew_min_rise]]
        set inside_late [table_at [dict get $pair_arcs max] [get_property $pin slew_max_rise]]
        lassign [expr {[llength $pair_spread] ? $pair_spread : [list $inside_early $inside_late]}] low high
        add pair_flat [expr {$early + $inside_early}] [expr {$late + $inside_late}] \
            [expr {$nominal + $low}] [expr {$nominal + $high}]
        lappend pair_figures [format "%.3f-%.3f" $inside_early $inside_late]
    }
}

# FLAT FIGURES
# Insertion is the latest late arrival. Skew is that less the earliest
# early arrival, with the derates' spread on the trunk, which every sink
# shares, taken back.
set earliest 1e9
set latest -1e9
set nominal_min 1e9
set nominal_max -1e9
dict for {group values} $stats {
    if {$group eq "pair_pins"} continue
    lassign $values count min max low high
    set earliest [expr {min($earliest, $min)}]
    set latest [expr {max($latest, $max)}]
    set nominal_min [expr {min($nominal_min, $low)}]
    set nominal_max [expr {max($nominal_max, $high)}]
}
lassign [arrivals $common_pin] common_early common_late
set skew [expr {$latest - $earliest - ($common_late - $common_early)}]

puts "Clock $clock_name from the clk pad in $database, slow corner, parasitics $parasitics"
puts "Pair insertion $pair_figures ns, by the $pair_source"
puts [format "%-10s %6s %9s %9s %9s %9s" group sinks early_min late_max nom_min nom_max]
foreach group {flops latches srams pair_pins pair_flat} {
    if {![dict exists $stats $group]} continue
    lassign [dict get $stats $group] count min max low high
    puts [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f" $group $count $min $max $low $high]
}
puts [format "Trunk end %s at %.3f to %.3f ns" [get_full_name $common_pin] $common_early $common_late]
puts [format "Insertion %.3f ns (limit %.3f), skew %.3f ns (limit %.3f), nominal skew %.3f ns" \
    $latest $insertion_limit $skew $skew_limit [expr {$nominal_max - $nominal_min}]]

set listed [setting CLOCK_REPORT_LISTED 8]
puts "Latest sinks (late arrival, ns, and the clock gate ahead):"
foreach entry [lrange [lsort -real -decreasing -index 2 $sink_arrivals] 0 [expr {$listed - 1}]] {
    lassign $entry name early late gate
    puts [format "  late  %7.3f  %s  (%s)" $late $name $gate]
}
puts "Earliest sinks (early arrival, ns, and the clock gate ahead):"
foreach entry [lrange [lsort -real -increasing -index 1 $sink_arrivals] 0 [expr {$listed - 1}]] {
    lassign $entry name early late gate
    puts [format "  early %7.3f  %s  (%s)" $early $name $gate]
}

set failed 0
if {$latest > $insertion_limit} {
    puts "FAIL insertion"
    set failed 1
}
if {$skew > $skew_limit} {
    puts "FAIL skew"
    set failed 1
}
if {!$failed} {
    puts "PASS"
}
exit $failed
