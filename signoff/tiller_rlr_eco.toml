include = "signoff/tiller_rlr.limits.toml"
design = "build/eco/tiller_rlr_eco.json"   # the patched copy, written by make eco-copy
patience = 4

[vars]
results = "build/tiller_rlr_eco"
start = "build/tiller_rlr"
pair = "build/track_pair"

[files]
synth = "$results/1_synth.v"        # the patched RTL, synthesized as the top
def = "$results/6_final.def"
gds = "$results/6_chip.gds"         # with seal ring and fill

# FUNCTION
# The bench runs are those of the patched design description: every run of
# the closed design on the patched RTL, and the runs that the testbench patch
# adds. The simulation takes the memories' and pads' models from the entries
# below, which are those of the closed design, because the change moves no
# macro and no pad.

# The closed design's second bench runs on the patched RTL too: a short
# message reads as in the closed design.
[[extra_bench]]
top = "edge_cases_tb"
files = ["tests/benches/edge_cases_tb.sv"]
inc = ["tb", "tests/benches"]
plusargs = ["+test=weak_pages", "+test=test_mode", "+test=freeze", "+test=reset_values"]

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tiller_rlr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tiller_rlr.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "track_pair"
lef = "$pair/track_pair.lef"
gds = "$pair/6_fill.gds"           # with the pair's own fill
lib = { slow = "$pair/track_pair_slow.lib", typical = "$pair/track_pair_typ.lib", fast = "$pair/track_pair_fast.lib" }
report = "build/signoff/track_pair_whole/report.json"

# PAD RING
# Sign-off reads no I/O layout views of its own. The corners and fillers,
# which the RTL does not hold, are named with the kit's I/O views, and these
# bring the pads' views along; the pads keep their timing views under each
# corner. The bond pads are the router platform's, with a model and a
# timing view that hold only the pad pin.
[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler200"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler400"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler1000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler2000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler4000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler10000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "flow/tiller_rlr/views/bondpad_70x70.lib", typical = "flow/tiller_rlr/views/bondpad_70x70.lib", fast = "flow/tiller_rlr/views/bondpad_70x70.lib" }
model = ["flow/tiller_rlr/views/bondpad_70x70.v"]

# SCAN
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0, "u_core.g_pair*.u_pair/scan_in*" = 0 }
stage = "layout"
reason = "the chains are stitched by location after the first global placement; the pairs' scan inputs, tied low in the RTL, then take the chains and are held low for the comparison"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between clock trees"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.u_clock_reset.u_reset_hard.stage", "u_core.u_clock_reset.u_reset_spi.stage"]
reason = "the board reset asserts at any time and each domain releases it through its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.smp_run", "u_core.u_clock_reset.u_reset_smp.stage[1]"]
reason = "both FIFO sides are reset together: the core's request resets the sample domain, and the sample domain's reset holds the read side"

[[crossing]]
scheme = "synchroniser"
from = ["rx_en"]
reason = "receiver enable from the microcontroller, a level through a two-stage synchronizer into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_fifo.write_gray", "u_core.u_sample_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per sample"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.request_toggle", "u_core.u_spi_slave.answer_toggle"]
reason = "SPI hand-off toggles, one per frame and one per answer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_fifo.entry"]
to = ["u_core.u_sample_fifo.fifo_data"]
reason = "a FIFO word is read only after the synchronized write pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.hand_data", "u_core.u_spi_slave.hand_addr", "u_core.u_spi_slave.hand_write"]
reason = "the frame word is held until the core has taken the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_bank.rd_data"]
to = ["u_core.u_spi_slave.shift_out"]
reason = "reg_bank holds the read word until its next read, and the end of the dummy byte loads it into the shift register only once the synchronized answer toggle has arrived"

# PORTS OUTSIDE THE SPECIFICATION'S TABLE
# In func the tester holds scan_in still and the chain ends carry the slow
# outputs' bound. In shift the functional inputs take the scan budget, and
# spi_miso, a falling-edge output, the slow outputs' bound.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
load_ff = 10000

[[timing.port]]
name = ["smp_i*", "smp_q*", "spi_cs_n", "spi_mosi"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
load_ff = 10000

[[timing.port]]
name = ["irq", "epoch", "status*", "fe_en", "fe_gain"]
modes = ["shift"]
load_ff = 10000

# OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pads.*/pad"]
reason = "the board's 10 pF lies beyond the output pads' Liberty limit but inside their tables"

# FROZEN
# The ECO is a change to the closed routed top: the outline, the ports, the
# pins and their order and the place of every closed cell, macros and pads
# among them, stay. New cells may be added anywhere. The closed cells that
# the change takes out, and the moved-cell goal below, are written by
# make eco-frozen from the ECO's change report (scripts/eco_frozen.py): the
# extractor's logic and the repair buffers on its paths, the register bank's
# read path behind rd_data, whose OR terms take the new words, and the few
# cells of the core's reset logic that the netlist update rebuilt from the
# new synthesis in another but equal form.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_19917_", "_21978_", "_21979_", "_22011_", "_22012_", "_22013_", "_22014_", "_38296_",
    "_38386_", "_38392_", "_38396_", "_38398_", "_38473_", "_38474_", "_38475_", "_38478_",
    "_38479_", "_38482_", "_38484_", "_38508_", "_38509_", "_38510_", "_38511_", "_38512_",
    "_38516_", "_38518_", "_38519_", "_38523_", "_38525_", "_38526_", "_38533_", "_38535_",
    "_38536_", "_38537_", "_38544_", "_38548_", "_38549_", "_38550_", "_38551_", "_38577_",
    "_38578_", "_38584_", "_38585_", "_38586_", "_38587_", "_38600_", "_38601_", "_38633_",
    "_38635_", "_38636_", "_38637_", "_38666_", "_38684_", "_38691_", "_38701_", "_38709_",
    "_38724_", "_39346_", "load_slew5821", "load_slew7491", "load_slew8634", "load_slew8647",
    "rebuffer7066", "rebuffer7878", "rebuffer7915", "rebuffer7916", "rebuffer9018", "rebuffer9206",
    "remap6956",
]
reason = "the long return-link message replaces the extractor's logic and the read path's OR terms; the netlist update also rebuilt ten reset cells in an equal form"

# At most 3% of the closed top's 30,547 standard cells outside the changed
# logic may move.
[[goal]]
figure = "cells_moved"
max = 916

# DECKS
# Over 10,000 cells, as at a release, the extra rules stay out of the
# whole run. They ran on both chips' GDS with make extra-drc, recorded in
# runs/2026-12-21-extra-drc-and-antenna.rst.
[decks]
extra_rules = false
