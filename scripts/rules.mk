# SIMULATION CHECKS
# The scan shift simulation flushes every chain of both levels' final
# netlists. The four-state simulation runs the RTL and both levels'
# synthesized netlists from power-up through two epochs of one channel. Each
# has a target that must fail on a bad input, made from a good one and never
# kept.
.PHONY: scan-shift scan-shift-bad four-state four-state-bad

SIM_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
SIM_TOP := $(BUILD_ROOT)/tiller_rlr
SIM_PAIR := $(PAIR_RESULTS_DIR)

# SCAN SHIFT
SCAN_DIR := $(BUILD_ROOT)/scan_shift
SCAN_BAD_DIR := $(SCAN_DIR)/bad

# $(1) the top's netlist, $(2) the run's folder
scan_prepare = python3 scripts/scan_shift.py prepare --top-netlist $(1) --pair-netlist $(SIM_PAIR)/6_final.v \
	--top-chains $(SIM_TOP)/scan_chains.txt --pair-chains $(SIM_PAIR)/scan_chains.txt \
	--bench tb/scan_shift_tb.sv --out $(2) $(SIM_MODELS)

scan-shift:
	$(call scan_prepare,$(SIM_TOP)/6_final.v,$(SCAN_DIR))
	@$(call SIMULATION,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/scan_shift.log); status=$$?; \
		python3 scripts/scan_shift.py check $(SCAN_DIR)/scan_shift.log && exit $$status

# One flop of chain 0 takes its scan input from the flop ahead of its
# predecessor, so the chain comes out one bit short.
scan-shift-bad:
	python3 scripts/scan_shift.py break --top-netlist $(SIM_TOP)/6_final.v --top-chains $(SIM_TOP)/scan_chains.txt \
		--chain 0 --out $(SCAN_BAD_DIR)/6_final.v
	$(call scan_prepare,$(SCAN_BAD_DIR)/6_final.v,$(SCAN_BAD_DIR))
	@$(call SIMULATION,$(SCAN_BAD_DIR)/files.f,scan_shift_tb,$(SCAN_BAD_DIR)/scan_shift.log); \
		rm -f $(SCAN_BAD_DIR)/6_final.v; \
		grep -E '^SCAN CHAIN 0 .*FAIL$$' $(SCAN_BAD_DIR)/scan_shift.log \
		|| { echo "the scan shift simulation passed a chain one bit short"; exit 1; }

# FOUR STATES
FOUR_STATE_DIR := $(BUILD_ROOT)/four_state
FOUR_STATE_BENCH := tb/four_state_tb.sv

# $(1) the run's folder
define four_state_run
	@$(call SIMULATION,$(1)/files.f,four_state_tb,$(1)/four_state.log); status=$$?; \
		python3 scripts/four_state.py check $(1)/four_state.log && exit $$status
endef

four-state:
	python3 scripts/four_state.py prepare --design design.json --bench $(FOUR_STATE_BENCH) \
		--out $(FOUR_STATE_DIR)/rtl --models $(SIM_MODELS)
	$(call four_state_run,$(FOUR_STATE_DIR)/rtl)
	$(MAKE) LEVEL=track_pair synth
	$(MAKE) LEVEL=tiller_rlr synth
	python3 scripts/four_state.py prepare --netlists $(SIM_PAIR)/1_synth.v $(SIM_TOP)/1_synth.v \
		--bench $(FOUR_STATE_BENCH) --out $(FOUR_STATE_DIR)/netlist --models $(SIM_MODELS)
	$(call four_state_run,$(FOUR_STATE_DIR)/netlist)

# The loop engine's valid flags lose their reset in a copy of the RTL.
four-state-bad:
	python3 scripts/four_state.py prepare --design design.json --unreset rtl/loop_sequencer.sv:valid_flags \
		--bench $(FOUR_STATE_BENCH) --out $(FOUR_STATE_DIR)/bad --models $(SIM_MODELS)
	@$(call SIMULATION,$(FOUR_STATE_DIR)/bad/files.f,four_state_tb,$(FOUR_STATE_DIR)/bad/four_state.log); \
		rm -f $(FOUR_STATE_DIR)/bad/loop_sequencer.sv; \
		if python3 scripts/four_state.py check $(FOUR_STATE_DIR)/bad/four_state.log > $(FOUR_STATE_DIR)/bad/check.txt; then \
			echo "the four-state simulation passed valid flags without a reset"; exit 1; fi; \
		grep -E '^(ERROR|FOUR STATE)' $(FOUR_STATE_DIR)/bad/check.txt | head -n 3; tail -n 1 $(FOUR_STATE_DIR)/bad/check.txt

# ELECTROMIGRATION
# The branch currents of both levels' sign-off IR runs against the kit's DC
# limits, each matched to its wire width or cut count in the routed DEFs. The
# bad input narrows the first TopMetal2 strap of the top's VDD to 1/200 of
# its width, which must fail on that layer.
ifeq ($(LEVEL),tiller_rlr)
.PHONY: em em-bad

EM_TOP ?= $(CHECK_DIR)
EM_PAIR ?= $(PAIR_DIR)
EM_TOP_IR ?= $(SIGNOFF_TOP_IR)
EM_PAIR_IR ?= $(SIGNOFF_PAIR_IR)
EM_LOGS ?= $(CHECK_LOGS)
EM_BAD_DIR ?= $(BAD_DIR)
EM_LEFS = $(CELL_LEF) $(SRAM_LEF) $(IO_LEF) $(BOND_PAD_LEF) $(EM_PAIR)/track_pair.lef

# $(1) the top's DEF, $(2) further levels
em_check = python3 scripts/em_check.py --tech $(TECH_LEF) $(addprefix --lef ,$(EM_LEFS)) \
	--level tiller_rlr $(1) $(EM_TOP_IR) $(2)

chip-checks: em
bad-inputs: em-bad

em:
	@mkdir -p $(EM_LOGS)
	@$(call em_check,$(EM_TOP)/6_final.def,--level track_pair $(EM_PAIR)/6_final.def $(EM_PAIR_IR)) \
		> $(EM_LOGS)/em.log; status=$$?; cat $(EM_LOGS)/em.log; exit $$status

em-bad:
	@mkdir -p $(EM_BAD_DIR) $(EM_LOGS)
	awk '/^SPECIALNETS/ { special = 1 } /^END SPECIALNETS/ { special = 0 } special && $$1 == "-" { net = $$2 } \
		special && net == "VDD" && !narrowed && $$1 == "NEW" && $$2 == "TopMetal2" && $$3 > 0 && /SHAPE STRIPE/ \
		{ $$3 = int($$3 / 200); narrowed = 1 } { print }' $(EM_TOP)/6_final.def > $(EM_BAD_DIR)/narrowed_strap.def
	@if $(call em_check,$(EM_BAD_DIR)/narrowed_strap.def) > $(EM_LOGS)/em.bad.log; then \
		echo "the EM check passed a strap at 1/200 of its width"; rm -f $(EM_BAD_DIR)/narrowed_strap.def; exit 1; fi
	@rm -f $(EM_BAD_DIR)/narrowed_strap.def
	@grep -E '^FAIL em tiller_rlr VDD TopMetal2 +grid ' $(EM_LOGS)/em.bad.log \
		|| { echo "the EM check failed the narrowed strap for another reason"; tail -n 1 $(EM_LOGS)/em.bad.log; exit 1; }
	@tail -n 1 $(EM_LOGS)/em.bad.log
endif

# LOCK-STEP COMPARISON
# Release 1.1 and the RTL of this checkout run side by side on every bench
# run. Every output and every register that both name is compared in every
# core clock cycle, and a register that differs must stand in the don't-care
# list with the reason why its value is never read. The kit's cell models
# come from the sign-off command's bench step, run first in a folder of its
# own. The bad input drops the forward-move term of one code window enable,
# which the bench misses, and the comparison must name that register.
.PHONY: lockstep lockstep-bad

LOCKSTEP_RELEASE := b539607
LOCKSTEP_JOBS ?= 3
LOCKSTEP_DIR := $(BUILD_ROOT)/lockstep
LOCKSTEP_MODELS := $(LOCKSTEP_DIR)/bench/bench/models.sv
LOCKSTEP_BAD_DIR := $(LOCKSTEP_DIR)/bad
LOCKSTEP_BREAK := rtl/track_channel.sv::assign window_prev_enable = write_code_chip || window_forward || prev_fill;::assign window_prev_enable = write_code_chip || prev_fill;

$(LOCKSTEP_MODELS):
	@mkdir -p $(LOCKSTEP_DIR)
	signoff run signoff/tiller_rlr.toml -j $(LOCKSTEP_JOBS) --only design,bench --out $(LOCKSTEP_DIR)/bench \
		> $(LOCKSTEP_DIR)/bench.log 2>&1 || { tail -n 5 $(LOCKSTEP_DIR)/bench.log; exit 1; }
	@tail -n 1 $(LOCKSTEP_DIR)/bench.log

# $(1) the run's folder, $(2) options of the copy
define lockstep_build
	python3 scripts/lockstep.py prepare --old $(LOCKSTEP_RELEASE) --models $(LOCKSTEP_MODELS) --out $(1) $(2)
	python3 scripts/lockstep.py build --jobs $(LOCKSTEP_JOBS) --out $(1)
endef

lockstep: $(LOCKSTEP_MODELS)
	$(call lockstep_build,$(LOCKSTEP_DIR)/rtl)
	python3 scripts/lockstep.py run --jobs $(LOCKSTEP_JOBS) --dont-care scripts/lockstep_dont_care.txt \
		--out $(LOCKSTEP_DIR)/rtl

lockstep-bad: $(LOCKSTEP_MODELS)
	$(call lockstep_build,$(LOCKSTEP_BAD_DIR),--break '$(LOCKSTEP_BREAK)')
	@rm -f $(LOCKSTEP_BAD_DIR)/new/track_channel.sv
	@if python3 scripts/lockstep.py run --jobs $(LOCKSTEP_JOBS) --dont-care scripts/lockstep_dont_care.txt \
		--out $(LOCKSTEP_BAD_DIR) > $(LOCKSTEP_BAD_DIR)/run.log; then \
		echo "the lock-step comparison passed a code window without its forward-move enable"; exit 1; fi
	@grep -m 3 -E '^FAIL: register .*u_channel_[01][.]window_prev differs' $(LOCKSTEP_BAD_DIR)/report.txt \
		|| { echo "the lock-step comparison failed for another reason"; tail -n 3 $(LOCKSTEP_BAD_DIR)/report.txt; exit 1; }
	@grep -E '^FAIL: .*bench' $(LOCKSTEP_BAD_DIR)/report.txt || echo "every bench run passed on the broken copy"
	@tail -n 1 $(LOCKSTEP_BAD_DIR)/report.txt

# BENCH FAULTS
# One-line faults of the RTL that the benches must catch, each listed in
# tests/cases/bench_faults.txt with the bench, the run and the check that
# catch it. Each runs on a copy of the RTL with its line replaced, and the
# check fails unless every named run fails with its named check. CI runs it.
# The bad input: the same fault under a run that reads no channel register
# after a reset, which the check must report as surviving.
.PHONY: bench-faults bench-faults-bad
BENCH_FAULTS_DIR := $(BUILD_ROOT)/bench_faults
BENCH_FAULTS_CASES ?= tests/cases/bench_faults.txt
BENCH_FAULTS_BAD_CASES := tests/cases/bench_faults_bad.txt

# $(1) the case file, $(2) the run's folder
define bench_faults_run
	@rm -rf $(2) && mkdir -p $(2)
	python3 scripts/bench_faults.py prepare --cases $(1) --design design.json --out $(2) --models $(SIM_MODELS)
	@xargs -P $(THREADS) -L 1 sh -c '$(call BENCH_RUN,$(2)/$$0/files.f,$$2 $(MULTICYCLE_PERIOD),$(2)/$$0.log,$$1)' \
		< $(2)/runs.txt || true
endef

bench-faults bench-faults-bad: BENCH_INC := tb tests/benches

bench-faults:
	$(call bench_faults_run,$(BENCH_FAULTS_CASES),$(BENCH_FAULTS_DIR)/listed)
	python3 scripts/bench_faults.py verdict --cases $(BENCH_FAULTS_CASES) --out $(BENCH_FAULTS_DIR)/listed

bench-faults-bad:
	$(call bench_faults_run,$(BENCH_FAULTS_BAD_CASES),$(BENCH_FAULTS_DIR)/bad)
	@if python3 scripts/bench_faults.py verdict --cases $(BENCH_FAULTS_BAD_CASES) --out $(BENCH_FAULTS_DIR)/bad; then \
		echo "the check passed a fault under a run that cannot see it"; exit 1; fi
	@echo "bench-faults-bad: the check failed on a fault that survives its run, as it must"

# MULTICYCLE PATHS
# The constraints time the paths from the loop sequencer's tap magnitudes to
# the discriminator and the bump counts over two cycles. A checker bound
# into the loop sequencer runs with every run of a design's bench, the
# closed design's (design.json) or the late change's patched copy, and the
# check fails on a capture in the cycle after a magnitude load, on a run
# that exits other than 0 or lacks the checker's line, and on runs that
# count no magnitude load or no capture at all. The simulator exits 0 after
# BENCH FAIL, so a bench check that fails in a run is not seen here: the
# restart run ends BENCH FAIL under it, on a channel's CODE_FREQ_NEXT read
# as unknown, and this check still passes. CI and make signoff run it on both.
# The bad inputs: a copy whose discriminator also loads in the dump state,
# right behind the loads, and the verdict over runs that serve no channel.
.PHONY: multicycle-check multicycle-check-bad eco-multicycle-check
MULTICYCLE_DIR := $(BUILD_ROOT)/multicycle
MULTICYCLE_DESIGN ?= design.json
MULTICYCLE_OUT ?= $(MULTICYCLE_DIR)/rtl
MULTICYCLE_CHECKER := tests/benches/sequencer_multicycle_check.sv
MULTICYCLE_PERIOD := +period_ns=7.142
MULTICYCLE_IDLE_RUNS := pages sleep
MULTICYCLE_BREAK := assign discriminator_enable = in_state[S_DLL] & (step == 4'd0);
MULTICYCLE_BROKEN := assign discriminator_enable = (in_state[S_DLL] & (step == 4'd0)) | in_state[S_DUMPS];

# $(1) the run's folder: every run that $(1)/runs.txt lists, $(THREADS) at a time
define multicycle_runs
	@xargs -P $(THREADS) -L 1 sh -c '$(call BENCH_RUN,$(1)/files.f,$$* $(MULTICYCLE_PERIOD),$(1)/$$0.log); echo $$? > $(1)/$$0.status' \
		< $(1)/runs.txt
endef

# $(1) the run's folder, $(2) the design description
define multicycle_prepare
	@rm -rf $(1) && mkdir -p $(1)
	python3 scripts/multicycle_check.py runs $(2) > $(1)/runs.txt
	python3 scripts/four_state.py prepare --design $(2) --bench $$(python3 scripts/multicycle_check.py bench $(2)) \
		--out $(1) --models $(SIM_MODELS)
endef

multicycle-check:
	$(call multicycle_prepare,$(MULTICYCLE_OUT),$(MULTICYCLE_DESIGN))
	@echo $(abspath $(MULTICYCLE_CHECKER)) >> $(MULTICYCLE_OUT)/files.f
	$(call multicycle_runs,$(MULTICYCLE_OUT))
	python3 scripts/multicycle_check.py verdict $(MULTICYCLE_OUT) $$(cut -d ' ' -f 1 $(MULTICYCLE_OUT)/runs.txt)

multicycle-check-bad: multicycle-check
	$(call multicycle_prepare,$(MULTICYCLE_DIR)/bad,design.json)
	python3 scripts/replace_line.py rtl/loop_sequencer.sv $(MULTICYCLE_DIR)/bad/loop_sequencer.sv \
		"$(MULTICYCLE_BREAK)" "$(MULTICYCLE_BROKEN)"
	@sed -i 's|$(abspath rtl/loop_sequencer.sv)|$(abspath $(MULTICYCLE_DIR)/bad/loop_sequencer.sv)|' $(MULTICYCLE_DIR)/bad/files.f
	@echo $(abspath $(MULTICYCLE_CHECKER)) >> $(MULTICYCLE_DIR)/bad/files.f
	@grep '^workload ' $(MULTICYCLE_DIR)/bad/runs.txt > $(MULTICYCLE_DIR)/bad/runs.workload && \
		mv $(MULTICYCLE_DIR)/bad/runs.workload $(MULTICYCLE_DIR)/bad/runs.txt
	$(call multicycle_runs,$(MULTICYCLE_DIR)/bad)
	@rm -f $(MULTICYCLE_DIR)/bad/loop_sequencer.sv
	@if python3 scripts/multicycle_check.py verdict $(MULTICYCLE_DIR)/bad workload; then \
		echo "the check passed a discriminator that loads behind the magnitudes"; exit 1; fi
	@if python3 scripts/multicycle_check.py verdict $(MULTICYCLE_OUT) $(MULTICYCLE_IDLE_RUNS); then \
		echo "the check passed runs that count no magnitude load"; exit 1; fi
