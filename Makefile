include tools/tools.mk

LEVEL ?= track_pair
NUM_CHANNELS ?= 6
THREADS ?= 4

# CI builds in a folder of its own, so that its placed views of the pair
# never stand in for the routed ones that the top reads.
BUILD_ROOT ?= build
RESULTS_DIR := $(BUILD_ROOT)/$(LEVEL)
PAIR_RESULTS_DIR := $(BUILD_ROOT)/track_pair
REPORTS_DIR := $(RESULTS_DIR)/reports
LOGS_DIR := $(RESULTS_DIR)/logs

# The RTL of each level is the file list of its design description.
DESIGN_JSON_track_pair := designs/track_pair.json
DESIGN_JSON_tiller_rlr := design.json
DESIGN_JSON := $(DESIGN_JSON_$(LEVEL))
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FILE := constraints/$(LEVEL).sdc
SDC_FILES := $(sort $(wildcard constraints/$(LEVEL).sdc constraints/$(LEVEL)_*.sdc))
KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(CELL_LIB_SLOW) $(CELL_LIB_TYP) $(CELL_LIB_FAST) \
	$(SRAM_LEF) $(SRAM_LIB_SLOW) $(SRAM_LIB_TYP) $(SRAM_LIB_FAST) $(IO_LEF) $(IO_LIB_SLOW) $(WIRE_RC)

# The top takes each pair as a hardened block, by its views once they exist.
BLACKBOXES_tiller_rlr := track_pair
BLOCK_LIBS_tiller_rlr := $(wildcard $(PAIR_RESULTS_DIR)/track_pair_slow.lib)
BLOCK_LEFS_tiller_rlr := $(wildcard $(PAIR_RESULTS_DIR)/track_pair.lef)
BLOCK_VIEWS_tiller_rlr := $(wildcard $(PAIR_RESULTS_DIR)/track_pair.lef $(PAIR_RESULTS_DIR)/track_pair_*.lib)
BLOCK_GDS_tiller_rlr := $(PAIR_RESULTS_DIR)/6_fill.gds
BLACKBOXES := $(BLACKBOXES_$(LEVEL))
BLOCK_LIBS := $(BLOCK_LIBS_$(LEVEL))
BLOCK_LEFS := $(BLOCK_LEFS_$(LEVEL))
BLOCK_VIEWS := $(BLOCK_VIEWS_$(LEVEL))
BLOCK_GDS := $(BLOCK_GDS_$(LEVEL))

export LEVEL NUM_CHANNELS THREADS BUILD_ROOT RESULTS_DIR PAIR_RESULTS_DIR REPORTS_DIR LOGS_DIR
export RTL_FILES SDC_FILE BLACKBOXES BLOCK_LIBS BLOCK_LEFS
export DESIGN := $(LEVEL)

.PHONY: synth floorplan place cts route final gds signoff-run early check clean FORCE
.DELETE_ON_ERROR:

synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/2_floorplan.def
place: $(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.def
cts: $(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/4_cts.def
route: $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.def
final: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.spef \
	$(RESULTS_DIR)/6_final.gds
gds: $(RESULTS_DIR)/6_final.gds

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs or settings
# changes, so a checkout laid anew with fresh dates redoes no stage. Each
# write goes through a temporary file of its own and a rename, so two makes
# that meet on one stamp never share a file.
define content_stamp
	@mkdir -p $(@D) $(REPORTS_DIR) $(LOGS_DIR)
	@new=$$(mktemp $@.XXXXXX) && { sha256sum $(1); echo '$(2)'; } > $$new && \
		if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# $(call sourced_scripts,SCRIPT): the script and every flow script that it
# sources, followed to any depth, so that a stamp sees an edit of any of them.
sourced_scripts = $(shell list="$(1)"; \
	while :; do \
		next=$$({ printf '%s\n' $$list; sed -nE 's|^[[:space:]]*source[[:space:]]+(flow/[^[:space:];]+[.]tcl).*|\1|p' $$list 2>/dev/null; } | sort -u); \
		[ "$$next" = "$$(printf '%s\n' $$list | sort -u)" ] && break; \
		list=$$(echo $$next); \
	done; echo $$list)

# SYNTHESIS
$(RESULTS_DIR)/1_synth.stamp: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FILES) $(KIT_FILES) $(BLOCK_LIBS) $(BLOCK_LEFS) tools/synth.tcl tools/tools.mk,DESIGN=$(LEVEL) NUM_CHANNELS=$(NUM_CHANNELS) BLACKBOXES=$(BLACKBOXES))

$(RESULTS_DIR)/1_synth.v: $(RESULTS_DIR)/1_synth.stamp
	$(call SYNTHESIS,$(LOGS_DIR)/1_synth.log)

# LAYOUT STAGES
# Each stage runs flow/$(LEVEL)/SCRIPT.tcl on the previous result and writes
# <n>_<stage>.def and .odb. Its stamp hashes the previous result, every flow
# script that the stage sources, the constraints, the kit and, at the top,
# the pair's views.

# $(1) stage, $(2) script, $(3) previous result
define layout_stage
$(1)_SCRIPTS := $$(call sourced_scripts,flow/$$(LEVEL)/$(2).tcl)

$(RESULTS_DIR)/$(1).stamp: $(RESULTS_DIR)/$(3) FORCE
	$$(call content_stamp,$(RESULTS_DIR)/$(3) $$($(1)_SCRIPTS) $$(SDC_FILES) $$(KIT_FILES) $$(BLOCK_VIEWS) tools/tools.mk,THREADS=$$(THREADS) NUM_CHANNELS=$$(NUM_CHANNELS))

$(RESULTS_DIR)/$(1).odb: $(RESULTS_DIR)/$(1).stamp
	$$(call LAYOUT,flow/$$(LEVEL)/$(2).tcl,$$(LOGS_DIR)/$(1).log)
endef

$(eval $(call layout_stage,2_floorplan,floorplan,1_synth.v))
$(eval $(call layout_stage,3_place,place,2_floorplan.odb))
$(eval $(call layout_stage,4_cts,clock,3_place.odb))
$(eval $(call layout_stage,5_route,route,4_cts.odb))
# The top mends its last setup, hold, load and slew misses on the routed
# layout before the final stage.
FINAL_INPUT_track_pair := 5_route.odb
FINAL_INPUT_tiller_rlr := 5_4_fix.odb
export FINAL_INPUT := $(basename $(FINAL_INPUT_$(LEVEL)))
$(eval $(call layout_stage,6_final,final,$(FINAL_INPUT_$(LEVEL))))

# The stage writes its DEF, and the last stage its netlist and parasitics,
# before its database.
$(RESULTS_DIR)/%.def: $(RESULTS_DIR)/%.odb
	@test -f $@

$(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.spef: $(RESULTS_DIR)/6_final.odb
	@test -f $@

# GDS
# The final DEF is streamed with the kit's layer map, and every cell and
# macro takes its drawn layout from the kit's GDS; a cell left without one
# stops the merge.
STREAM_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(IO_LEF) $(BOND_PAD_LEF) $(BLOCK_LEFS)
GDS_FILES := $(CELL_GDS) $(SRAM_GDS) $(IO_GDS) $(BLOCK_GDS)
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
export STREAM_LEFS GDS_FILES LAYER_MAP

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.def flow/stream_gds.py $(STREAM_LEFS) $(GDS_FILES) $(LAYER_MAP)
	klayout -zz -r flow/stream_gds.py -rd def_file=$< -rd gds_file=$@ > $(LOGS_DIR)/6_final_gds.log 2>&1 \
		|| { tail -n 5 $(LOGS_DIR)/6_final_gds.log; exit 1; }
	@tail -n 1 $(LOGS_DIR)/6_final_gds.log

# SIGN-OFF
# A whole run in a folder of its own, so that runs of a few checks between
# layouts leave it standing.
SIGNOFF_CORES ?= 8
SIGNOFF_OUT ?= $(BUILD_ROOT)/signoff/$(LEVEL)_whole
SIGNOFF_VARS_track_pair := -D results=$(RESULTS_DIR)
SIGNOFF_VARS_tiller_rlr := -D results=$(RESULTS_DIR) -D pair=$(PAIR_RESULTS_DIR)
SIGNOFF_VARS := $(SIGNOFF_VARS_$(LEVEL))

signoff-run: $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_CORES) $(SIGNOFF_VARS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) \
		> $(SIGNOFF_OUT).log 2>&1; status=$$?; tail -n 1 $(SIGNOFF_OUT).log; exit $$status

# CHECKS
early: $(RESULTS_DIR)/3_place.def
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_VARS) --out $(BUILD_ROOT)/signoff/$(LEVEL).early --early $<

CHECK_SCRIPT := $(firstword $(wildcard scripts/check_floorplan.*))

check: $(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.def
	@test -n "$(CHECK_SCRIPT)" || { echo "no floorplan check script in scripts/"; exit 1; }
ifeq ($(suffix $(CHECK_SCRIPT)),.tcl)
	$(call LAYOUT,$(CHECK_SCRIPT),$(LOGS_DIR)/check_floorplan.log) || { cat $(LOGS_DIR)/check_floorplan.log; exit 1; }
	@cat $(LOGS_DIR)/check_floorplan.log
else
	python3 $(CHECK_SCRIPT) $(LEVEL) $(RESULTS_DIR)
endif

clean:
	rm -rf $(RESULTS_DIR)

FORCE:

# Stages and checks that only one level has
-include flow/$(LEVEL)/rules.mk

# Scan shift and four-state simulations of the project's own
include scripts/rules.mk

# The patched copy of the ECO revision and its function checks
include eco/rules.mk

# The ECO revision laid on the closed top
include flow/tiller_rlr_eco/rules.mk

# Review runs of checks that the regular sign-off leaves out
include flow/review.mk

# Power breakdown of both chips from their sign-off runs
include flow/power.mk

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each, and
# the project's own checks on both chip databases. Outside CI.
#
# Every layout stamp depends on FORCE, and the ECO's stages read the closed
# top's database, so two makes on one level rewrite the same stamps. Two
# such makes at once once raced on the same temporary stamp and lost the
# ECO's sign-off. All databases are therefore built first, one make at a
# time per level, and the sign-off runs then call the command directly on
# files that nothing rewrites. The partition's run goes beside the tops'
# layouts, which only read its views.
#
# A failed verdict or check does not stop the target: each step writes its
# exit status under build/signoff/status, and the last step prints every
# verdict and status and fails unless all three designs end SIGNOFF PASS and
# every check passed. A missing log, report or status counts as a failure.
# Each level's layout repeats exactly at its own pinned thread count: the
# pair's at 8, the top's and the late change's at 7, which leaves a core to
# the pair's sign-off run beside the top's layout.
SIGNOFF_THREADS ?= 8
SIGNOFF_TOP_THREADS ?= 7
SIGNOFF_DIR := $(BUILD_ROOT)/signoff
SIGNOFF_STATUS := $(SIGNOFF_DIR)/status
SIGNOFF_DESIGNS := track_pair tiller_rlr tiller_rlr_eco
SIGNOFF_CHECKS := flat-timing clock-report ir-total check-pads em scan-shift four-state multicycle-check \
	eco-flat-timing eco-clock-report eco-ir-total eco-check-pads eco-em eco-scan-shift eco-multicycle-check

SIGNOFF_COMMAND_track_pair := signoff run signoff/track_pair.toml -j 6 -D results=$(BUILD_ROOT)/track_pair
SIGNOFF_COMMAND_tiller_rlr := signoff run signoff/tiller_rlr.toml -j 7 -D results=$(BUILD_ROOT)/tiller_rlr \
	-D pair=$(BUILD_ROOT)/track_pair
SIGNOFF_COMMAND_tiller_rlr_eco := signoff run signoff/tiller_rlr_eco.toml -j 7 -D results=$(BUILD_ROOT)/tiller_rlr_eco \
	-D start=$(BUILD_ROOT)/tiller_rlr

# $(1) step, $(2) command: the command's output goes to the step's log and
# its exit status to the step's status file. Never run these targets under
# make -n, which still runs the recursive makes and writes status files.
signoff_step = mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/$(1); \
	{ $(2); } > $(SIGNOFF_STATUS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_STATUS)/$(1); \
	echo "$(1): exit $$(cat $(SIGNOFF_STATUS)/$(1))"; grep -v '^make\[' $(SIGNOFF_STATUS)/$(1).log | tail -n 1

CHECK_ECO := LEVEL=tiller_rlr CHECK_DIR=$(BUILD_ROOT)/tiller_rlr_eco CHECK_LOGS=$(BUILD_ROOT)/tiller_rlr_eco/logs \
	SIGNOFF_TOP_RUN=$(SIGNOFF_DIR)/tiller_rlr_eco_whole

.PHONY: signoff signoff-clear signoff-pair-run signoff-layouts signoff-tops-run signoff-checks signoff-verdict \
	eco-chip-checks

signoff:
	$(MAKE) signoff-clear
	$(MAKE) LEVEL=track_pair THREADS=$(SIGNOFF_THREADS) final gds views check
	$(MAKE) -j 2 signoff-pair-run signoff-layouts
	$(MAKE) signoff-tops-run
	$(MAKE) signoff-checks
	$(MAKE) signoff-verdict

# A verdict or status left from an earlier run must not stand for this one.
signoff-clear:
	rm -rf $(SIGNOFF_STATUS)
	rm -f $(foreach design,$(SIGNOFF_DESIGNS),$(SIGNOFF_DIR)/$(design)_whole.log)

signoff-pair-run:
	@$(call signoff_step,track_pair,$(SIGNOFF_COMMAND_track_pair) --out $(SIGNOFF_DIR)/track_pair_whole)
	@cp $(SIGNOFF_STATUS)/track_pair.log $(SIGNOFF_DIR)/track_pair_whole.log

signoff-layouts:
	$(MAKE) LEVEL=tiller_rlr THREADS=$(SIGNOFF_TOP_THREADS) final chip check
	$(MAKE) LEVEL=tiller_rlr THREADS=$(SIGNOFF_TOP_THREADS) eco-layout eco-chip

# Both tops side by side, on databases that are complete by now.
signoff-tops-run:
	@for design in tiller_rlr tiller_rlr_eco; do test -f $(BUILD_ROOT)/$$design/6_chip.gds \
		|| { echo "no chip GDS of $$design"; exit 1; }; done
	@( $(call signoff_step,tiller_rlr,$(SIGNOFF_COMMAND_tiller_rlr) --out $(SIGNOFF_DIR)/tiller_rlr_whole) ) & \
	( $(call signoff_step,tiller_rlr_eco,$(SIGNOFF_COMMAND_tiller_rlr_eco) --out $(SIGNOFF_DIR)/tiller_rlr_eco_whole) ) & \
	wait
	@cp $(SIGNOFF_STATUS)/tiller_rlr.log $(SIGNOFF_DIR)/tiller_rlr_whole.log
	@cp $(SIGNOFF_STATUS)/tiller_rlr_eco.log $(SIGNOFF_DIR)/tiller_rlr_eco_whole.log

# The project's own checks, one make at a time, each with its status.
signoff-checks:
	@$(foreach check,flat-timing clock-report ir-total check-pads em scan-shift four-state,\
		$(call signoff_step,$(check),$(MAKE) LEVEL=tiller_rlr THREADS=$(SIGNOFF_TOP_THREADS) $(check));)
	@$(foreach check,flat-timing clock-report ir-total check-pads em,\
		$(call signoff_step,eco-$(check),$(MAKE) $(CHECK_ECO) THREADS=$(SIGNOFF_TOP_THREADS) $(check));)
	@$(call signoff_step,eco-scan-shift,$(MAKE) LEVEL=tiller_rlr THREADS=$(SIGNOFF_TOP_THREADS) eco-scan-shift)
	@$(foreach check,multicycle-check eco-multicycle-check,\
		$(call signoff_step,$(check),$(MAKE) THREADS=$(SIGNOFF_TOP_THREADS) $(check));)

signoff-verdict:
	@status=0; \
	for design in $(SIGNOFF_DESIGNS); do \
		log=$(SIGNOFF_DIR)/$${design}_whole.log; report=$(SIGNOFF_DIR)/$${design}_whole/report.json; \
		if [ ! -f $$log ]; then echo "$$design: FAIL, no sign-off log $$log"; status=1; continue; fi; \
		if [ ! -f $$report ]; then echo "$$design: FAIL, no sign-off report $$report"; status=1; continue; fi; \
		verdict=$$(tail -n 1 $$log); echo "$$design: $$verdict"; \
		case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
		if [ ! -f $(SIGNOFF_STATUS)/$$check ]; then echo "$$check: FAIL, not run"; status=1; \
		elif [ "$$(cat $(SIGNOFF_STATUS)/$$check)" != 0 ]; then echo "$$check: FAIL, exit $$(cat $(SIGNOFF_STATUS)/$$check)"; status=1; \
		else echo "$$check: pass"; fi; \
	done; \
	if [ $$status = 0 ]; then echo "SIGN-OFF OF ALL THREE DESIGNS AND CHECKS: PASS"; \
	else echo "SIGN-OFF OF ALL THREE DESIGNS AND CHECKS: FAIL"; fi; exit $$status

# RELEASE
# The sign-off command with its release bars, in folders of their own, on
# the three designs that make signoff has built and judged. It calls the
# command directly, so that nothing is rebuilt under it.
RELEASE_CORES ?= 5
RELEASE_OUT := $(BUILD_ROOT)/signoff

.PHONY: release

release:
	@mkdir -p $(RELEASE_OUT)
	signoff run signoff/track_pair.toml -j $(RELEASE_CORES) -D results=$(BUILD_ROOT)/track_pair --release \
		--out $(RELEASE_OUT)/track_pair_release > $(RELEASE_OUT)/track_pair_release.log 2>&1 & \
	signoff run signoff/tiller_rlr.toml -j $(RELEASE_CORES) -D results=$(BUILD_ROOT)/tiller_rlr \
		-D pair=$(BUILD_ROOT)/track_pair --release \
		--out $(RELEASE_OUT)/tiller_rlr_release > $(RELEASE_OUT)/tiller_rlr_release.log 2>&1 & \
	signoff run signoff/tiller_rlr_eco.toml -j $(RELEASE_CORES) -D results=$(BUILD_ROOT)/tiller_rlr_eco \
		-D start=$(BUILD_ROOT)/tiller_rlr --release \
		--out $(RELEASE_OUT)/tiller_rlr_eco_release > $(RELEASE_OUT)/tiller_rlr_eco_release.log 2>&1 & \
	wait
	@status=0; for run in track_pair tiller_rlr tiller_rlr_eco; do \
		tail -n 1 $(RELEASE_OUT)/$${run}_release.log; \
		grep -q '^SIGNOFF PASS' $(RELEASE_OUT)/$${run}_release.log || status=1; \
	done; exit $$status

# The chip checks on the ECO's database with its own sign-off run
eco-chip-checks:
	$(MAKE) $(CHECK_ECO) chip-checks
	$(MAKE) LEVEL=tiller_rlr eco-scan-shift

# CONTINUOUS INTEGRATION
# Each part stops the run at its first failure. The pair is the main
# partition: its flow runs through placement with the scan chains stitched,
# and its placed netlist is proved equal to the RTL. The function checks take
# mutants, and coverage since RTL freeze. The ECO revision gets its function
# checks (lock, design and bench) on the patched copy.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_THREADS ?= 8

# The top is placed on the pair's placed views, and its early checks take the
# placed DEF, where the scan outputs' bounds have paths to match.
CI_TOP_EARLY ?= early-placed

.PHONY: ci ci-function ci-flow ci-equivalence ci-early ci-floorplan check-place early-placed early-netlist

CI_ROOT ?= build/ci

ci:
	$(MAKE) BUILD_ROOT=$(CI_ROOT) ci-function
	$(MAKE) BUILD_ROOT=$(CI_ROOT) ci-flow
	$(MAKE) BUILD_ROOT=$(CI_ROOT) ci-equivalence
	$(MAKE) BUILD_ROOT=$(CI_ROOT) ci-floorplan
	$(MAKE) BUILD_ROOT=$(CI_ROOT) ci-early
	$(MAKE) BUILD_ROOT=$(CI_ROOT) THREADS=$(CI_THREADS) four-state
	$(MAKE) BUILD_ROOT=$(CI_ROOT) THREADS=$(CI_THREADS) eco-function
	$(MAKE) BUILD_ROOT=$(CI_ROOT) THREADS=$(CI_THREADS) multicycle-check
	$(MAKE) BUILD_ROOT=$(CI_ROOT) THREADS=$(CI_THREADS) eco-multicycle-check
	$(MAKE) BUILD_ROOT=$(CI_ROOT) THREADS=$(CI_THREADS) bench-faults

ci-function:
	signoff run signoff/track_pair.toml -j $(CI_THREADS) --only $(CI_FUNCTION_CHECKS) --out $(BUILD_ROOT)/signoff/track_pair.function
	signoff run signoff/tiller_rlr.toml -j $(CI_THREADS) --only $(CI_FUNCTION_CHECKS) --out $(BUILD_ROOT)/signoff/tiller_rlr.function

# The top's placement reads the pair's abstract and timing views, which CI
# takes from the pair's placement.
ci-flow:
	$(MAKE) LEVEL=track_pair THREADS=$(CI_THREADS) check-place
	$(MAKE) LEVEL=track_pair THREADS=$(CI_THREADS) VIEW_STAGE=3_place views

ci-equivalence:
	$(MAKE) LEVEL=track_pair THREADS=$(CI_THREADS) equivalence

ci-early:
	$(MAKE) LEVEL=track_pair THREADS=$(CI_THREADS) early-placed
	$(MAKE) LEVEL=tiller_rlr THREADS=$(CI_THREADS) $(CI_TOP_EARLY)

ci-floorplan:
	$(MAKE) LEVEL=track_pair THREADS=$(CI_THREADS) check
	$(MAKE) LEVEL=tiller_rlr THREADS=$(CI_THREADS) check-place
	$(MAKE) LEVEL=tiller_rlr THREADS=$(CI_THREADS) check

# Constraints that match nothing, unconstrained endpoints, illegal macros
# and open supplies in the placed database.
check-place: $(RESULTS_DIR)/3_place.odb
	$(call LAYOUT,flow/check_place.tcl,$(LOGS_DIR)/check_place.log) \
		|| { sed -n '/^FAULT/,$$p' $(LOGS_DIR)/check_place.log; exit 1; }
	@tail -n 1 $(LOGS_DIR)/check_place.log

# The early checks with the run's thread count, on the placed DEF or on the
# synthesized netlist.
early-placed: $(RESULTS_DIR)/3_place.def
	signoff run signoff/$(LEVEL).toml -j $(THREADS) $(SIGNOFF_VARS) --out $(BUILD_ROOT)/signoff/$(LEVEL).early --early $<

early-netlist: $(RESULTS_DIR)/1_synth.v
	signoff run signoff/$(LEVEL).toml -j $(THREADS) $(SIGNOFF_VARS) --out $(BUILD_ROOT)/signoff/$(LEVEL).early --early $<

# EQUIVALENCE
# The netlist of the last stage that CI runs, with the scan chains stitched,
# against the RTL with scan_en held low.
EQUIVALENCE_STAGE ?= 3_place
EQUIVALENCE_NETLIST = $(RESULTS_DIR)/equivalence/netlist.v
CLOCK_PORTS := $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))
export EQUIVALENCE_STAGE EQUIVALENCE_NETLIST

.PHONY: equivalence

equivalence: $(RESULTS_DIR)/$(EQUIVALENCE_STAGE).odb
	rm -rf $(RESULTS_DIR)/equivalence
	mkdir -p $(RESULTS_DIR)/equivalence
	$(call LAYOUT,flow/equivalence_netlist.tcl,$(LOGS_DIR)/equivalence_netlist.log)
	$(call EQUIVALENCE_CHECK,equivalence,$(CLOCK_PORTS),$(LOGS_DIR)/equivalence.log)

# HAND-OFF
# For the partition, the closed chip and the ECO: GDS, LEF, Liberty at the
# three corners, netlist, SPEF and the SDC of each mode, in build/handoff.
# The pad list is checked against both chip layouts. Nothing here is committed.
HANDOFF_DIR := $(BUILD_ROOT)/handoff
HANDOFF_VIEWS := abstract slow typ fast func shift

.PHONY: handoff handoff-views

handoff:
	$(MAKE) LEVEL=track_pair THREADS=$(SIGNOFF_THREADS) final gds views
	$(MAKE) LEVEL=tiller_rlr THREADS=$(SIGNOFF_TOP_THREADS) final chip
	$(MAKE) LEVEL=tiller_rlr THREADS=$(SIGNOFF_TOP_THREADS) eco-chip
	$(MAKE) handoff-views

# $(1) name, $(2) level, $(3) results folder, $(4) GDS
define handoff_design
handoff-views: handoff-$(1)

handoff-$(1):
	@for file in $(3)/6_final.odb $(3)/6_final.spef $(3)/6_final.v $(4); do \
		test -f $$$$file || { echo "hand-off of $(1): no $$$$file"; exit 1; }; done
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@for view in $(HANDOFF_VIEWS); do \
		HANDOFF_LEVEL=$(2) HANDOFF_NAME=$(1) HANDOFF_DB=$(3)/6_final.odb HANDOFF_SPEF=$(3)/6_final.spef \
			HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_VIEW=$$$$view SDC_FILE=constraints/$(2).sdc \
			$(call LAYOUT,flow/handoff.tcl,$(HANDOFF_DIR)/$(1)/$$$$view.log) \
			|| { tail -n 5 $(HANDOFF_DIR)/$(1)/$$$$view.log; exit 1; }; \
	done
	cp $(3)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(3)/6_final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
	cp $(4) $(HANDOFF_DIR)/$(1)/$(1).gds
	@ls $(HANDOFF_DIR)/$(1)
endef

$(eval $(call handoff_design,track_pair,track_pair,$(BUILD_ROOT)/track_pair,$(BUILD_ROOT)/track_pair/6_fill.gds))
$(eval $(call handoff_design,tiller_rlr,tiller_rlr,$(BUILD_ROOT)/tiller_rlr,$(BUILD_ROOT)/tiller_rlr/6_chip.gds))
$(eval $(call handoff_design,tiller_rlr_eco,tiller_rlr,$(BUILD_ROOT)/tiller_rlr_eco,$(BUILD_ROOT)/tiller_rlr_eco/6_chip.gds))

handoff-views:
	python3 scripts/check_pads.py doc/pads.rst $(BUILD_ROOT)/tiller_rlr/6_final.def
	python3 scripts/check_pads.py doc/pads.rst $(BUILD_ROOT)/tiller_rlr_eco/6_final.def
