include = "signoff/tiller_rlr.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/tiller_rlr"
pair = "build/track_pair"

[files]
synth = "$results/1_synth.v"
def = "$results/6_final.def"
gds = "$results/6_chip.gds"         # the final layout with seal ring and fill

# SECOND TESTBENCH
# Directed cases at the pins: weak pages with an alert page, an SPI frame in test mode and
# freezes on every cycle of a sample.
[[extra_bench]]
top = "edge_cases_tb"
files = ["tests/benches/edge_cases_tb.sv"]
inc = ["tb", "tests/benches"]
plusargs = ["+test=weak_pages", "+test=test_mode", "+test=freeze", "+test=reset_values"]

# CORNERS
# The kit's three, with the pads' views beside the cells'.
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

# The bond pads are the platform's, outside the I/O library; they carry no
# logic, only the pad metal of each signal's port.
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

# DECKS
# Over 10,000 cells, as at a release, the extra rules stay out of the
# whole run. They ran on both chips' GDS with make extra-drc, recorded in
# runs/2026-12-21-extra-drc-and-antenna.rst.
[decks]
extra_rules = false
