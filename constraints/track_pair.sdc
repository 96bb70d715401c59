source /opt/signoff/sdc.tcl

# Sign-off names the mode. The layout flow runs without one, with scan_en
# left free, so that placement and repair see the shift paths too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# CLOCKS
if {$mode eq "shift"} {
    set clock clk_scan
    set period 40.0
} else {
    set clock clk_core
    set period 7.142
}
create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks $clock]
set_clock_uncertainty -hold 0.05 [get_clocks $clock]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODES
# Functional operation holds scan off; in shift mode scan_en is timed as an
# input. The partition reads no test_mode.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The timing views are written with port_drivers set to 0, because the
# model would count the input driver into every arc, the clock's included.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.05 [all_outputs]

# The top's chain goes on from a pair's scan_out to the next top flop in its
# order, which can stand a millimetre away, on a half-period path from the
# pair's lockup latch. The heavier load sizes the port's driver for that wire.
set_load 0.2 [get_ports scan_out*]
set_max_fanout 8 [current_design]

# PARTITION PORTS
# Every port is registered at the partition edge, and on the other side at
# the top, so each side needs only a clock-to-output or a setup time plus its
# wire. The top's side gets the larger share, 60% of the period, since its
# wires run through the cluster channel to sample_dist and the pair arbiter.
set outside [at_mean_arrival $clock]
set share [expr {0.6 * $period}]

set functional_inputs [get_ports {rst_n smp_valid smp_i* smp_q* bus_req bus_write bus_addr* bus_wdata* bus_sleep*}]
set functional_outputs [get_ports {bus_rdata* bus_ack epoch_evt*}]
set_input_delay {*}$outside -max $share $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max $share $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs

# SCAN AND TEST PORTS
# scan_in comes from the top's lockup latch, which passes data on the falling
# edge, and still fits in the 60% of the functional inputs. scan_out leaves
# this partition's own lockup latch half a period after the rising edge, so
# the top keeps 30% of the period for its wire to the next chain segment.
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max $share $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max [expr {0.3 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
