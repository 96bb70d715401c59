# BENCH RUNS
# One run of the bench of design.json in the simulator, for checks that bind
# into the RTL: $(1) file list, $(2) plusargs, $(3) the log. Kept out of
# tools.mk, whose content the layout stages' stamps hash.
BENCH_RUN = poppy sim -nospecify +define+FUNCTIONAL --threads 1 --seed 1 -I tb -f $(1) --top tiller_tb $(2) > $(3) 2>&1
