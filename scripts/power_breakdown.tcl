proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "missing or empty input $path"
    }
    return $path
}

# SETTINGS
# OpenROAD passes no arguments to a script, so these come from the
# environment. A pair run writes its figures for the chip runs to read.
set design [setting POWER_NAME]
set level [setting POWER_LEVEL top]                  ;# pair: the partition on its own
set database [input_file [setting POWER_DEF]]
set run [setting POWER_RUN]                          ;# the level's whole sign-off folder
set corner [setting POWER_CORNER typ_1p20V_25C]
set clock_ports [setting POWER_CLOCK_PORTS]
set figures_file [setting POWER_FIGURES]
set spef [input_file $run/parasitics/$corner.spef]
set activity [input_file $run/activity/activity.tcl]
set port_loads [input_file $run/power/ports.sdc]
set signoff_table [input_file $run/power/instances.tsv]
set report [input_file $run/report.json]
if {$level eq "top"} {
    set pair_figures [input_file [setting POWER_PAIR_FIGURES]]
}

# VIEWS, PARASITICS AND ACTIVITY
# The sign-off run times power at the typical corner on its own
# parasitics, with the output loads of its mode and the activity that it
# derived from the workload. The router's own power engine gave the pair's
# registers 57% of the internal power that sign-off gives them, so this
# script runs in OpenROAD, the timer that sign-off uses.
set libs [setting POWER_LIBS]
foreach lib $libs {
    read_liberty [input_file $lib]
}
foreach lef [setting POWER_LEFS] {
    read_lef [input_file $lef]
}
read_def $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef $spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $port_loads
namespace eval ::so {}
source $activity
if {![array exists ::so::activity]} {
    error "$activity holds no activity"
}

# CELLS
# The timer has no clock gate property, so the gates are the cells that
# their Liberty marks as integrated clock gates.
set clock_gates {}
foreach lib $libs {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set cell ""
    foreach {match cell_name} [regexp -all -inline {\mcell\s*\(\s*"?(\w+)"?\s*\)|clock_gating_integrated_cell} $text] {
        if {$cell_name ne ""} {
            set cell $cell_name
        } elseif {$cell ne ""} {
            dict set clock_gates $cell 1
        }
    }
}
if {![dict size $clock_gates]} {
    error "no cell of $libs is marked as an integrated clock gate"
}

# The timer gives NULL for a cell without Liberty (the pad ring's corner
# and fillers).
proc liberty_cell {inst} {
    set cell [get_property $inst liberty_cell]
    if {$cell eq "NULL"} {
        return ""
    }
    return $cell
}

proc master_of {inst} {
    return [[sta::sta_to_db_inst $inst] getMaster]
}

proc is_pad {inst} {
    return [string match PAD* [[master_of $inst] getType]]
}

proc is_clock_gate {inst} {
    return [dict exists $::clock_gates [get_property $inst ref_name]]
}

proc is_memory {inst} {
    set cell [liberty_cell $inst]
    return [expr {$cell ne "" && [get_property $cell is_memory]}]
}

proc is_register_clock {pin} {
    return [expr {[get_property $pin is_register_clock] ? 1 : 0}]
}

proc is_register {inst} {
    if {[liberty_cell $inst] eq "" || [is_clock_gate $inst] || [[master_of $inst] isBlock]} {
        return 0
    }
    foreach pin [get_pins -of_objects $inst] {
        if {[is_register_clock $pin]} {
            return 1
        }
    }
    return 0
}

proc is_delay {inst} {
    return [string match *dlygate* [get_property $inst ref_name]]
}

proc area_of {inst} {
    set master [master_of $inst]
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Buffers, inverters, clock gates, muxes and pads carry a clock on.
proc passes_clock {inst} {
    set cell [liberty_cell $inst]
    if {$cell eq ""} {
        return 0
    }
    if {[is_pad $inst] || [is_clock_gate $inst] || [string match *mux* [get_property $inst ref_name]]} {
        return 1
    }
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# CLOCK NETWORK
# Traced from each clock port through the cells that pass a clock. Every
# other pin that a clock net reaches ends the trace: a register's clock pin
# is a sink, a macro's clock pin or any data pin is only counted.
set tree {}
set pads {}
set sinks {}
set other_loads 0
set seen_nets {}

proc trace {net} {
    if {[dict exists $::seen_nets $net]} {
        return
    }
    dict set ::seen_nets $net 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction != output"] {
        set inst [get_cells -of_objects $pin]
        if {[passes_clock $inst]} {
            set key [get_full_name $inst]
            if {[dict exists $::tree $key] || [dict exists $::pads $key]} {
                continue
            }
            if {[is_pad $inst]} {
                dict set ::pads $key $inst
            } else {
                dict set ::tree $key $inst
            }
            foreach out [get_pins -of_objects $inst -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $out]
                if {$next ne ""} {
                    trace $next
                }
            }
        } elseif {[is_register $inst] && [is_register_clock $pin]} {
            dict set ::sinks [get_full_name $inst] 1
        } else {
            incr ::other_loads
        }
    }
}

foreach port $clock_ports {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "clock port $port has no net in $database"
    }
    trace [get_nets [[$term getNet] getName]]
}
if {![dict size $tree] || ![dict size $sinks]} {
    error "no clock tree traced from $clock_ports in $database"
}

# POWER WITH THE WORKLOAD'S ACTIVITY
set scene [sta::cmd_scene]
proc power_of {inst} {
    return [lindex [sta::instance_power $inst $::scene] 3]
}

set total 0.0
set tree_power 0.0
set tree_area 0.0
set hold_power 0.0
set hold_area 0.0
set hold_count 0
set hold_others 0
set delay_count 0
set delay_unnamed 0
set gate_count 0
set gate_power 0.0
set gate_area 0.0
set gates_off_tree {}
set memory_count 0
set memory_power 0.0
set registers {}
set pair_count 0
foreach inst [sta::network_leaf_instances] {
    set key [get_full_name $inst]
    if {[get_property $inst ref_name] eq "track_pair"} {
        incr pair_count
    }
    set power [power_of $inst]
    set total [expr {$total + $power}]
    set on_tree [dict exists $tree $key]
    if {$on_tree} {
        set tree_power [expr {$tree_power + $power}]
        set tree_area [expr {$tree_area + [area_of $inst]}]
    }
    if {[is_clock_gate $inst]} {
        incr gate_count
        set gate_power [expr {$gate_power + $power}]
        set gate_area [expr {$gate_area + [area_of $inst]}]
        if {!$on_tree} {
            lappend gates_off_tree $key
        }
    }
    if {[is_memory $inst]} {
        incr memory_count
        set memory_power [expr {$memory_power + $power}]
    }
    if {[is_register $inst]} {
        lappend registers $inst
    }
    if {[string match hold* $key]} {
        incr hold_count
        set hold_power [expr {$hold_power + $power}]
        set hold_area [expr {$hold_area + [area_of $inst]}]
        if {![get_property [liberty_cell $inst] is_buffer]} {
            incr hold_others
        }
    }
    if {!$on_tree && [is_delay $inst]} {
        incr delay_count
        if {![string match hold* $key]} {
            incr delay_unnamed
        }
    }
}

# Each gate passes the clock on, so the trace takes it whole, latch and
# enable included, into the tree cells, and the clock network counts it
# there. Its own rows are a share of the tree cells, never added to them.
if {[llength $gates_off_tree]} {
    error "clock gates off the traced clock network: $gates_off_tree"
}

# REGISTER CLOCK PINS
# Clock-pin share: every register timed again with all its pins but the clock at zero activity.
# Each held pin keeps its duty, since the clock pin's energy depends on the
# state of the others, reset among them. The duties are taken from the
# activity file, because reading one back from the timer after a change made
# it propagate all activity again, for every pin.
set still {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {![is_register_clock $pin] && [info exists ::so::activity($key)]} {
            lappend still $pin [lindex $::so::activity($key) 1]
        }
    }
}
foreach {pin duty} $still {
    set_power_activity -pins $pin -density 0 -duty $duty
}
set clock_pin_power 0.0
set untraced 0
foreach inst $registers {
    set clock_pin_power [expr {$clock_pin_power + [power_of $inst]}]
    if {![dict exists $sinks [get_full_name $inst]]} {
        incr untraced
    }
}

# SIGN-OFF FIGURES
# This level's cells must add up to the sign-off run's own table of them,
# and a chip to the run's total, which counts each pair with the pair's own.
set channel [open $report]
set text [read $channel]
close $channel
if {![regexp {"power_mw":\s*([-+0-9.eE]+)} $text -> signoff_mw]} {
    error "no power_mw in $report"
}
set table_mw 0.0
set table_rows 0
set channel [open $signoff_table]
gets $channel
while {[gets $channel line] >= 0} {
    set watts [lindex [split $line \t] 5]
    if {![string is double -strict $watts]} {
        error "no total power in the line '$line' of $signoff_table"
    }
    set table_mw [expr {$table_mw + $watts * 1e3}]
    incr table_rows
}
close $channel
if {$table_rows == 0} {
    error "no instance in $signoff_table"
}

set figures [dict create \
    total [expr {$total * 1e3}] tree [expr {$tree_power * 1e3}] clock_pins [expr {$clock_pin_power * 1e3}] \
    hold [expr {$hold_power * 1e3}] tree_count [dict size $tree] tree_area $tree_area \
    gates [expr {$gate_power * 1e3}] gate_count $gate_count gate_area $gate_area \
    memories [expr {$memory_power * 1e3}] memory_count $memory_count \
    hold_count $hold_count hold_area $hold_area delay_count $delay_count delay_unnamed $delay_unnamed \
    registers [llength $registers] sinks [dict size $sinks] untraced $untraced other_loads $other_loads \
    pads [dict size $pads] hold_others $hold_others table $table_mw signoff $signoff_mw]
puts "FIGURES $design $figures"

set level_difference [expr {100.0 * ($total * 1e3 - $table_mw) / $table_mw}]
if {abs($level_difference) > 1.0} {
    puts "FAIL: the cells of $design add up to [format %+.2f $level_difference] % from $signoff_table"
    exit 1
}

# PAIR RUN
if {$level eq "pair"} {
    set channel [open $figures_file w]
    puts $channel $figures
    close $channel
    exit 0
}

# CHIP TABLE
set channel [open $pair_figures]
set pair [read $channel]
close $channel
if {[catch {dict size $pair}]} {
    error "$pair_figures is not a list of figures"
}
foreach key [dict keys $figures] {
    if {![dict exists $pair $key] || ![string is double -strict [dict get $pair $key]]} {
        error "$pair_figures has no figure $key"
    }
}
if {$pair_count == 0} {
    error "no track_pair instance in $database"
}

proc row {label key format} {
    upvar figures top pair pair pair_count count
    set top_value [dict get $top $key]
    set pairs_value [expr {$count * [dict get $pair $key]}]
    return [format "%-34s %10$format %10$format %10$format" $label $top_value $pairs_value [expr {$top_value + $pairs_value}]]
}

dict set figures clock [expr {[dict get $figures tree] + [dict get $figures clock_pins]}]
dict set pair clock [expr {[dict get $pair tree] + [dict get $pair clock_pins]}]
set chip_mw [expr {[dict get $figures total] + $pair_count * [dict get $pair total]}]
set difference [expr {100.0 * ($chip_mw - $signoff_mw) / $signoff_mw}]

set lines {}
lappend lines "$design, workload activity of $run at $corner"
lappend lines [format "%-34s %10s %10s %10s" "" "top" "$pair_count pairs" "chip"]
lappend lines [row "total (mW)" total .3f]
lappend lines [row "clock network (mW)" clock .3f]
lappend lines [row "  tree cells (mW)" tree .3f]
lappend lines [row "    of them clock gates (mW)" gates .4f]
lappend lines [row "  register clock pins (mW)" clock_pins .3f]
lappend lines [row "memories (mW)" memories .4f]
lappend lines [row "hold cells (mW)" hold .4f]
lappend lines [row "clock tree cells" tree_count .0f]
lappend lines [row "  of them clock gates" gate_count .0f]
lappend lines [row "clock tree cell area (um2)" tree_area .1f]
lappend lines [row "  of them clock gates (um2)" gate_area .1f]
lappend lines [row "memories (SRAM macros)" memory_count .0f]
lappend lines [row "hold cells (named hold*)" hold_count .0f]
lappend lines [row "hold cell area (um2)" hold_area .1f]
lappend lines [row "  named hold* but no buffer" hold_others .0f]
lappend lines [row "delay cells off the clock network" delay_count .0f]
lappend lines [row "  of them not named hold*" delay_unnamed .0f]
lappend lines [row "registers" registers .0f]
lappend lines [row "  clock pin not on the traced tree" untraced .0f]
lappend lines [format "sign-off total %.3f mW, breakdown %+.2f %%" $signoff_mw $difference]
set table [join $lines \n]
puts $table
if {abs($difference) > 1.0} {
    puts "FAIL: $design differs from its sign-off total by [format %+.2f $difference] %"
    exit 1
}

set channel [open $figures_file w]
puts $channel $table
close $channel
