# Sign-off names the mode (func or shift). The layout flow runs without one,
# with the functional clocks and with scan_en and test_mode left free, so that
# repair also sees the shift paths and the clock muxes' test branches.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set core_period 7.142

# CLOCKS
if {$mode eq "shift"} {
    # In test mode the clock muxes put the sample and SPI domains on the clk pad too.
    create_clock -name clk_scan -period 40.0 [get_ports clk]
} else {
    create_clock -name clk_core -period $core_period [get_ports clk]
    create_clock -name clk_smp -period 61.09 [get_ports smp_clk]
    create_clock -name clk_spi -period 100.0 [get_ports spi_sclk]
}
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODES
if {$mode eq "func"} {
    # The clock muxes pass the sample and SPI clocks and every reset acts.
    set_case_analysis 0 [get_ports test_mode]
    # Scan flops take their functional inputs and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Every clock mux selects the clk pad and every reset synchronizer output is held inactive.
    set_case_analysis 1 [get_ports test_mode]
}

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# SLOW OUTPUTS
# The board takes these levels and pulses asynchronously, so only the register-to-pad time is bounded.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports {irq epoch status[*] fe_en fe_gain}]

# LOOP SEQUENCER: TWO-CYCLE PATHS FROM THE TAP MAGNITUDES
# The six tap magnitudes load only in the dump state, on a CORDIC result,
# and the cycle after such a load is always the dump state again. The
# discriminator's difference and total load in the first step of the DLL
# state and the bump counts in the record, idle and bump states, so none of
# them ever loads in the cycle after a magnitude changed: their data paths
# from the magnitudes have two cycles. The checker that `make
# multicycle-check` binds into the loop sequencer for every run of the
# bench fails on any capture in the cycle after a magnitude load. Only the
# data pins are named, so the scan paths between these registers keep one
# cycle.
set sequencer u_core.u_loop_engine.u_sequencer
set magnitude_ends [get_pins [list $sequencer.difference*/D $sequencer.total*/D \
    $sequencer.early_count*/D $sequencer.late_count*/D]]
set_multicycle_path -setup 2 -from [get_cells $sequencer.magnitude*] -to $magnitude_ends
set_multicycle_path -hold 1 -from [get_cells $sequencer.magnitude*] -to $magnitude_ends

# ASYNCHRONOUS INPUTS
# rst_n asserts at any time and every domain releases it through a reset synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Removal against an asynchronous reset is settled by the synchronizer's second stage.
set_false_path -hold -from [get_ports rst_n]
# rx_en is a level from the microcontroller into a two-stage synchronizer on the core clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rx_en]
# The bound above decides; this only gives the timer an arrival at the pad to count from.
set_input_delay -clock [expr {$mode eq "shift" ? "clk_scan" : "clk_core"}] 0.0 [get_ports rx_en]
# An asynchronous level has no hold relation to the synchronizer's clock.
set_false_path -hold -from [get_ports rx_en]

if {$mode eq "shift"} {
    # SCAN
    set_input_delay -clock clk_scan -min 0.0 [get_ports {scan_in[*] scan_en}]
    set_input_delay -clock clk_scan -max 16.0 [get_ports {scan_in[*] scan_en}]
    set_output_delay -clock clk_scan -min 0.0 [get_ports {scan_out[*]}]
    set_output_delay -clock clk_scan -max 20.0 [get_ports {scan_out[*]}]

    # FUNCTIONAL PORTS
    # Capture cycles load registers from these pads, so the tester drives them within the scan budget.
    set_input_delay -clock clk_scan -min 0.0 [get_ports {smp_i[*] smp_q[*] spi_cs_n spi_mosi}]
    set_input_delay -clock clk_scan -max 16.0 [get_ports {smp_i[*] smp_q[*] spi_cs_n spi_mosi}]
    # MISO leaves a falling-edge register, which no chain ends on, so like the slow outputs only its register-to-pad time is bounded.
    set_max_delay 10.0 -ignore_clock_latency -to [get_ports spi_miso]
} else {
    # SAMPLE INTERFACE
    set_input_delay -clock clk_smp -min 2.0 [get_ports {smp_i[*] smp_q[*]}]
    set_input_delay -clock clk_smp -max 27.0 [get_ports {smp_i[*] smp_q[*]}]

    # SPI
    set_input_delay -clock clk_spi -min 0.0 [get_ports {spi_cs_n spi_mosi}]
    set_input_delay -clock clk_spi -max 45.0 [get_ports {spi_cs_n spi_mosi}]
    # MISO leaves a falling-edge register and the master takes it on the next rising edge.
    set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]
    set_output_delay -clock clk_spi -max 40.0 [get_ports spi_miso]

    # SCAN PORTS OUTSIDE SHIFT
    # The tester holds scan_in still while the core clock runs.
    set_input_delay -clock clk_core -min 0.0 [get_ports {scan_in[*]}]
    set_input_delay -clock clk_core -max 0.0 [get_ports {scan_in[*]}]
    # The chain ends switch only in shift, so here they get the slow outputs' bound.
    set_max_delay 10.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    if {$mode eq "flow"} {
        set_input_delay -clock clk_core -min 0.0 [get_ports {scan_en test_mode}]
        set_input_delay -clock clk_core -max 0.0 [get_ports {scan_en test_mode}]
        # With test_mode free the clock muxes also put clk_core on the sample and
        # SPI registers, which then take these pads as the tester drives them in
        # shift: hold is repaired against that, and setup is left to shift mode.
        set_input_delay -clock clk_core -min 0.0 -add_delay [get_ports {smp_i[*] smp_q[*] spi_cs_n spi_mosi}]
        set_false_path -setup -from [get_ports {smp_i[*] smp_q[*] spi_cs_n spi_mosi}] -to [get_clocks clk_core]
        set_false_path -from [get_clocks clk_core] -to [get_ports spi_miso]
        # test_mode is held still in both signed-off modes; only its reset and clock paths matter here.
        set_false_path -from [get_ports test_mode] -to [get_ports {irq epoch status[*] fe_en fe_gain scan_out[*]}]
        # Both signed-off modes hold test_mode by case analysis, so no edge of it
        # is ever captured; padded for hold here, its reset paths took 1 ns of delay.
        set_false_path -hold -from [get_ports test_mode]
    }

    # SAMPLE FIFO CROSSINGS
    # The Gray write pointer and the FIFO words reach clk_core within one core period, well inside a read cycle.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
    # The two clocks are asynchronous, so no hold relation exists between them.
    set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
    # The Gray read pointer and the core's reset request go back to clk_smp through synchronizers.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
    # The two clocks are asynchronous, so no hold relation exists between them.
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

    # SPI HAND-OFF CROSSINGS
    # The request toggle and the held frame word cross to clk_core; the word stays still for the whole synchronizer delay.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
    # The two clocks are asynchronous, so no hold relation exists between them.
    set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
    # The read word is held in clk_core and loaded into the shift register at the end of the dummy byte.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
    # The two clocks are asynchronous, so no hold relation exists between them.
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
}
