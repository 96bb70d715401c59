# ECO LAYOUT: LONG RETURN-LINK MESSAGE
# The change is laid on a copy of the closed routed top. The patched RTL is
# synthesized as the top, the new netlist is taken onto the closed
# database, and only the changed logic is placed and routed. Each stage
# reruns only when the content of its inputs or settings changes.
ECO_RESULTS := $(BUILD_ROOT)/tiller_rlr_eco
ECO_START := $(BUILD_ROOT)/tiller_rlr
ECO_HOOKS := tools/eco_hooks.tcl
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_LOGS := $(ECO_RESULTS)/logs

.PHONY: eco-synth eco-layout eco-chip eco-signoff-run eco-scan-shift eco-clock-report eco-frozen

# The recursive call below synthesizes into the ECO folder with the Makefile's
# own rule, so these rules stay out of it.
ifneq ($(abspath $(RESULTS_DIR)),$(abspath $(ECO_RESULTS)))

ECO_ENV = LEVEL=tiller_rlr DESIGN=tiller_rlr RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
	LOGS_DIR=$(ECO_LOGS) SDC_FILE=constraints/tiller_rlr.sdc ECO_START=$(ECO_START) ECO_HOOKS=$(ECO_HOOKS) \
	FINAL_INPUT=5_3_hold
ECO_SETTINGS = THREADS=$(THREADS) NUM_CHANNELS=$(NUM_CHANNELS)
ECO_COMMON_INPUTS = constraints/tiller_rlr.sdc $(KIT_FILES) $(BLOCK_VIEWS_tiller_rlr) tools/tools.mk

define eco_stamp
	@mkdir -p $(@D) $(ECO_REPORTS) $(ECO_LOGS)
	@new=$$(mktemp $@.XXXXXX) && { sha256sum $(1); echo '$(2)'; } > $$new && \
		if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# SYNTHESIS
# The top's synthesis on the patched copy's RTL, with its own content stamp.
eco-synth: $(ECO_RESULTS)/1_synth.v

$(ECO_RESULTS)/1_synth.v: $(ECO_DESIGN) FORCE
	+$(MAKE) LEVEL=tiller_rlr RESULTS_DIR=$(ECO_RESULTS) DESIGN_JSON_tiller_rlr=$(ECO_DESIGN) synth

# TARGET NETLIST
# The new netlist with scan flops, the closed chains and the pad ring.
ECO_NETLIST_SCRIPTS := $(call sourced_scripts,flow/tiller_rlr_eco/netlist.tcl)

$(ECO_RESULTS)/eco_target.stamp: $(ECO_RESULTS)/1_synth.v $(ECO_START)/6_final.def $(ECO_START)/scan_chains.txt FORCE
	$(call eco_stamp,$(filter-out FORCE,$^) $(ECO_NETLIST_SCRIPTS) $(ECO_COMMON_INPUTS),$(ECO_SETTINGS))

$(ECO_RESULTS)/eco_target.v: $(ECO_RESULTS)/eco_target.stamp
	$(ECO_ENV) $(call LAYOUT,flow/tiller_rlr_eco/netlist.tcl,$(ECO_LOGS)/eco_target.log)

# CHANGE ON THE CLOSED DATABASE
# Netlist update, placement of the new cells, scan, clock leaves, limits
# and routing of the touched nets; it writes the new chain record.
ECO_SCRIPTS := $(call sourced_scripts,flow/tiller_rlr_eco/eco.tcl)

$(ECO_RESULTS)/5_route.stamp: $(ECO_RESULTS)/eco_target.v $(ECO_START)/6_final.odb $(ECO_START)/scan_chains.txt FORCE
	$(call eco_stamp,$(filter-out FORCE,$^) $(ECO_SCRIPTS) $(ECO_HOOKS) $(ECO_COMMON_INPUTS),$(ECO_SETTINGS))

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_route.stamp
	$(ECO_ENV) $(call LAYOUT,flow/tiller_rlr_eco/eco.tcl,$(ECO_LOGS)/5_route.log)

$(ECO_RESULTS)/5_route.def $(ECO_RESULTS)/scan_chains.txt: $(ECO_RESULTS)/5_route.odb
	@test -f $@

# ROUTED REPAIR
ECO_REPAIR_SCRIPTS := $(call sourced_scripts,flow/tiller_rlr_eco/repair.tcl)

$(ECO_RESULTS)/5_2_repair.stamp: $(ECO_RESULTS)/5_route.odb $(ECO_START)/6_final.def FORCE
	$(call eco_stamp,$(filter-out FORCE,$^) $(ECO_REPAIR_SCRIPTS) $(ECO_COMMON_INPUTS),$(ECO_SETTINGS))

$(ECO_RESULTS)/5_2_repair.odb: $(ECO_RESULTS)/5_2_repair.stamp
	$(ECO_ENV) $(call LAYOUT,flow/tiller_rlr_eco/repair.tcl,$(ECO_LOGS)/5_2_repair.log)

# ROUTED HOLD AT THE FAST CORNER
ECO_HOLD_SCRIPTS := $(call sourced_scripts,flow/tiller_rlr_eco/hold.tcl)

$(ECO_RESULTS)/5_3_hold.stamp: $(ECO_RESULTS)/5_2_repair.odb $(ECO_START)/6_final.def FORCE
	$(call eco_stamp,$(filter-out FORCE,$^) $(ECO_HOLD_SCRIPTS) $(ECO_COMMON_INPUTS),$(ECO_SETTINGS))

$(ECO_RESULTS)/5_3_hold.odb: $(ECO_RESULTS)/5_3_hold.stamp
	$(ECO_ENV) $(call LAYOUT,flow/tiller_rlr_eco/hold.tcl,$(ECO_LOGS)/5_3_hold.log)

# FINAL
# The closed layout's final stage: fill, hand-off views and parasitics.
ECO_FINAL_SCRIPTS := $(call sourced_scripts,flow/tiller_rlr/final.tcl)

$(ECO_RESULTS)/6_final.stamp: $(ECO_RESULTS)/5_3_hold.odb FORCE
	$(call eco_stamp,$(filter-out FORCE,$^) $(ECO_FINAL_SCRIPTS) $(ECO_COMMON_INPUTS),$(ECO_SETTINGS))

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.stamp
	$(ECO_ENV) $(call LAYOUT,flow/tiller_rlr/final.tcl,$(ECO_LOGS)/6_final.log)

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.odb
	@test -f $@

# GDS AND CHIP
# As the closed top: the final DEF streamed with the kit's views and the
# filled pairs, then the seal ring and the fill of every layer.
ECO_STREAM_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(IO_LEF) $(BOND_PAD_LEF) $(BLOCK_LEFS_tiller_rlr)
ECO_GDS_FILES := $(CELL_GDS) $(SRAM_GDS) $(IO_GDS) $(BLOCK_GDS_tiller_rlr)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def flow/stream_gds.py $(ECO_STREAM_LEFS) $(ECO_GDS_FILES) $(LAYER_MAP)
	STREAM_LEFS="$(ECO_STREAM_LEFS)" GDS_FILES="$(ECO_GDS_FILES)" \
		klayout -zz -r flow/stream_gds.py -rd def_file=$< -rd gds_file=$@ > $(ECO_LOGS)/6_final_gds.log 2>&1 \
		|| { tail -n 5 $(ECO_LOGS)/6_final_gds.log; exit 1; }
	@tail -n 1 $(ECO_LOGS)/6_final_gds.log

$(ECO_RESULTS)/sealring.gds: $(ECO_RESULTS)/6_final.def flow/tiller_rlr/seal_ring.py
	size=$$(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^DIEAREA/ { printf "-rd width=%g -rd height=%g", ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit }' $<); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r flow/tiller_rlr/seal_ring.py \
		$$size -rd output=$@ > $(ECO_LOGS)/sealring.log 2>&1 || { tail -n 5 $(ECO_LOGS)/sealring.log; exit 1; }

$(ECO_RESULTS)/6_chip.gds: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/sealring.gds flow/tiller_rlr/chip_gds.py flow/fill.py
	klayout -zz -r flow/tiller_rlr/chip_gds.py -rd gds_in=$< -rd seal_ring=$(ECO_RESULTS)/sealring.gds \
		-rd blocks="$(BLACKBOXES_tiller_rlr)" -rd gds_out=$@ > $(ECO_LOGS)/6_chip_gds.log 2>&1 \
		|| { tail -n 5 $(ECO_LOGS)/6_chip_gds.log; exit 1; }
	@grep '^chip:' $(ECO_LOGS)/6_chip_gds.log

eco-layout: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v \
	$(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/scan_chains.txt

eco-chip: $(ECO_RESULTS)/6_chip.gds

# SIGN-OFF AND OWN CHECKS
# A whole run of the ECO's configuration in a folder of its own, the scan
# shift through every chain of the ECO's netlist with its chain record, and
# the flat clock report on the ECO's database with that run's parasitics.
ECO_SIGNOFF_OUT ?= $(BUILD_ROOT)/signoff/tiller_rlr_eco_whole

eco-signoff-run: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_chip.gds
	@mkdir -p $(ECO_LOGS) $(dir $(ECO_SIGNOFF_OUT))
	signoff run signoff/tiller_rlr_eco.toml -j $(SIGNOFF_CORES) -D results=$(ECO_RESULTS) -D start=$(ECO_START) \
		$(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) > $(ECO_SIGNOFF_OUT).log 2>&1; \
		status=$$?; tail -n 1 $(ECO_SIGNOFF_OUT).log; exit $$status

eco-scan-shift: $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/scan_chains.txt
	$(MAKE) scan-shift SIM_TOP=$(ECO_RESULTS) SCAN_DIR=$(ECO_RESULTS)/scan_shift

eco-clock-report: $(ECO_RESULTS)/6_final.odb
	CLOCK_REPORT_DB=$(ECO_RESULTS)/6_final.odb CLOCK_REPORT_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
		CLOCK_REPORT_PAIR_SPEF=$(BUILD_ROOT)/signoff/track_pair_whole/parasitics/slow_1p08V_125C.spef \
		CLOCK_REPORT_PAIR_LIB=$(PAIR_RESULTS_DIR)/track_pair_slow.lib CLOCK_REPORT_PAIR_DB=$(PAIR_RESULTS_DIR)/6_final.odb \
		$(call LAYOUT,scripts/clock_report.tcl,$(ECO_LOGS)/clock_report.log) || { tail -n 12 $(ECO_LOGS)/clock_report.log; exit 1; }
	@tail -n 9 $(ECO_LOGS)/clock_report.log


# FROZEN LIST
# The closed cells that the ECO removed, and the moved-cell goal, are written
# into the ECO's configuration from the change report; commit the result.
eco-frozen: $(ECO_RESULTS)/5_3_hold.odb
	python3 scripts/eco_frozen.py $(ECO_REPORTS)/5_3_hold.changes.txt $(ECO_START)/6_final.def signoff/tiller_rlr_eco.toml

endif

