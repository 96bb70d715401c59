source flow/common.tcl
source flow/tiller_rlr/arrangement.tcl

set design tiller_rlr
set corners {slow fast}
set num_channels $::env(NUM_CHANNELS)

# VIEWS
# The pads' views sit beside the cells' in the router platform.
set io_libs [dict create \
    slow $::env(IO_LIB_SLOW) \
    typ $::env(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    fast $::env(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set bond_pad bondpad_70x70
set bond_pad_lef $::env(PLATFORM_DIR)/lef/$bond_pad.lef
set pair_build [expr {[info exists ::env(PAIR_RESULTS_DIR)] ? $::env(PAIR_RESULTS_DIR) : "build/track_pair"}]
set pair_lef $pair_build/track_pair.lef

proc pair_libs {corner} {
    return [glob -nocomplain $::pair_build/track_pair_$corner.lib]
}

# FLOORPLAN
# The core side comes from the flat measure: every level's cells, with each
# flop counted as its scan twin, plus all SRAMs, at 53%. It is rounded to
# whole rows (3.78 um) and sites (0.48 um), so to 30.24 um, and the core's
# corner lies on the site and row grid, which the tracks follow.
set target_utilization 0.53
set utilization_tolerance 0.015
set site_width 0.48
set row_height 3.78
set core_step 30.24

# Die edge to core: seal ring clearance, bond pad, I/O cell, core ring.
# The pads stand 17.5 um further in than the seal ring needs, so that each
# bond pad opening keeps the kit's recommended 25 um from it (Pad.dR).
set seal_clearance 57.5
set bond_pad_size 70.0
set io_length 180.0
set ring_space 27.5
set io_offset [expr {$seal_clearance + $bond_pad_size}]
set io_inner [expr {$io_offset + $io_length}]

# PADS
# Sides list their pads from the south-west corner onward: west and east
# from south to north, south and north from west to east. A signal pad is
# named by its port, a supply pad by its kind.
set pad_order {
    west  {clk smp_clk smp_i[1] smp_i[0] iovdd iovss vdd vss iovdd iovss vdd vss}
    south {smp_q[1] smp_q[0] rst_n rx_en iovdd iovss vdd vss iovdd iovss iovdd iovss}
    east  {spi_sclk spi_cs_n spi_mosi spi_miso vdd vss irq epoch status[1] status[0] fe_en fe_gain}
    north {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en vdd vss test_mode scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
}
set supply_masters {
    vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss
}
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# MACROS
# The arrangement's settings stand with its rules. Rows stop 2 um short of
# every macro.
set macro_channel [dict get $arrangement_settings macro_channel]
set sram_halo 2.0

# The extractor's band between the deinterleaver memories stays thin, so
# that the long-message change finds room beside its registers. The FIFO's
# and sample_dist's registers are held to their places in the arrangement.
set extractor_density 40
set sample_dist_box 60.0

# Rows in front of a memory's pins stay open to every cell, for the capture
# registers of its reads and the hold buffers of its inputs.
set pin_room 30.0

# PLACEMENT
set place_density 0.62

# POWER GRID
# The ring fits in the 27.5 um between the core and the pads, 2.5 um clear
# of the pad cells. The top metal straps repeat every 75.6 um, twenty rows,
# and the Metal5 straps over the memories every 15 um.
set ring_width 8.0
set ring_spacing 5.0
set ring_offset 4.0
set strap_width 4.0
set strap_pitch 75.6
set strap_offset 20.0
set memory_strap_width 2.0
set memory_strap_pitch 15.0
set memory_strap_offset 5.0

# CLOCK TREE AND REPAIR
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_cluster_diameter 60
set clock_buffer_distance 400
set setup_margin 0.05
set hold_margin 0.05

# PAD QUERIES
# A signal pad is found by the port on its pad pin; the net on its core
# side is that of p2c or c2p.
proc signal_pad {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} { return [[$iterm getInst] getName] }
    }
    error "port $port reaches no pad cell"
}

proc pad_core_net {port} {
    set pad [[ord::get_db_block] findInst [signal_pad $port]]
    foreach pin {p2c c2p} {
        set term [$pad findITerm $pin]
        if {$term ne "NULL"} { return [$term getNet] }
    }
}

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5; TopMetal1 and TopMetal2 carry the grid.
proc set_layers {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.55
    set_global_routing_layer_adjustment Metal3 0.4
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# The platform's tracks miss the cells' pin grid; these follow the site
# width (0.48 um) across and a ninth of the row height (0.42 um) upward.
proc make_cell_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1
    make_tracks TopMetal2
}

# The pads' and pairs' views join the kit's cells and SRAMs.
proc read_top_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        set key [string toupper $corner]
        foreach lib [concat $::env(CELL_LIB_$key) $::env(SRAM_LIB_$key) [dict get $::io_libs $corner] [pair_libs $corner]] {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_stage {name} {
    read_db $::results/$name.odb
    read_top_libraries
    read_constraints
    set_layers
}
