include = "signoff/track_pair.limits.toml"
design = "designs/track_pair.json"

[vars]
results = "build/track_pair"

[files]
synth = "$results/1_synth.v"
def = "$results/6_final.def"
gds = "$results/6_fill.gds"          # the final layout with its fill

# CORNERS
# The kit's three. The bench runs the whole chip, so the pads' views stand
# beside the cells' here too.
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
sdc = ["constraints/track_pair.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/track_pair.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The partition is tested where it stands, so its bench needs the top's memories too
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PORT BUDGETS
# Both sides register every port at the partition edge. The top keeps 60% of
# the period for its wires through the cluster channel, and 30% behind the
# scan_out lockup latches, which pass data half a period after the edge.
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = ["bus_rdata*", "bus_ack", "epoch_evt*"]
output_pct = [0.0, 60.0]

# SCAN
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ends each chain segment, where the chain leaves the partition's clock tree for the top's"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's port list is fixed for every copy, and nothing inside the partition depends on test mode, since its clock gates take scan_en"
