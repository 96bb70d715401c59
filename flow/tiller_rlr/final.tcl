source flow/tiller_rlr/setup.tcl
source flow/tiller_rlr/clock_pair_views.tcl

set ::clock_tree_built 1
# The closed top's last routed stage is the last fixes; the late change ends
# on its own routed repair.
load_stage $::env(FINAL_INPUT)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FILLER CELLS
# Plain fill only. Decap cells have Metal1 of their own, which breaks the
# spacing to wires that are routed already.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement

# HAND-OFF
# The database, the DEF and the netlist are written before extraction,
# which drops the router's patches. The netlist leaves out every cell that
# has no logic: fill, I/O fillers, corners and bond pads.
write_def $results/6_final.def
write_verilog -remove_cells [concat $fillers $io_fillers sg13g2_Corner $bond_pad] $results/6_final.v
write_db $results/6_final.odb.new

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_stage 6_final slow
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 > $reports/6_final.hold_fast.txt
puts [format "6_final: worst hold slack %.3f ns" [sta::worst_slack -min]]

file rename -force $results/6_final.odb.new $results/6_final.odb
