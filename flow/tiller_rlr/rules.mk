.PHONY: fit check-turned modes picture chip-picture eco-picture global-route

# STAGE INPUTS
# The stage stamps list each level's main scripts only; these scripts and
# the pair's views also change the top's floorplan and placement.
$(RESULTS_DIR)/2_floorplan.odb: flow/tiller_rlr/arrangement.tcl flow/tiller_rlr/pads.tcl $(BLOCK_LEFS)
$(RESULTS_DIR)/3_place.odb: flow/tiller_rlr/stitch.tcl $(BLOCK_LIBS)

# GLOBAL ROUTE
# The top is judged on its global routes, with the boundary diodes, timing
# repair and antenna diodes in place, before the detailed route starts.
$(eval $(call layout_stage,5_1_global,global_route,4_cts.odb))
$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_1_global.odb

global-route: $(RESULTS_DIR)/5_1_global.odb

# ROUTED REPAIR
# Setup on the functional constraints, mended on the routed layout.
$(eval $(call layout_stage,5_2_repair,repair,5_route.odb))

# ROUTED HOLD
# Hold at the fast corner, mended on the routed layout after the setup repair.
$(eval $(call layout_stage,5_3_hold,hold,5_2_repair.odb))

# LAST ROUTED FIXES
# Setup, load and slew ends left at the slow corner, mended last.
$(eval $(call layout_stage,5_4_fix,fix,5_3_hold.odb))

# CHANNEL-COUNT FIT
# The top is synthesized at each count into a folder of its own, and the
# floorplan's rules lay out the macros for each.
FIT_CHANNELS := 6 8 10

fit:
	$(foreach count,$(FIT_CHANNELS),$(MAKE) LEVEL=tiller_rlr NUM_CHANNELS=$(count) RESULTS_DIR=build/tiller_rlr/fit/$(count) synth &&) true
	tclsh flow/tiller_rlr/fit.tcl

# PLACED TIMING BY MODE
# The slow corner in each signed-off mode, with the pairs' slow views.
modes: $(RESULTS_DIR)/3_place.odb
	SIGNOFF_MODE=func $(call LAYOUT,flow/tiller_rlr/modes.tcl,$(LOGS_DIR)/3_place_func.log)
	SIGNOFF_MODE=shift $(call LAYOUT,flow/tiller_rlr/modes.tcl,$(LOGS_DIR)/3_place_shift.log)
	@tail -q -n 1 $(LOGS_DIR)/3_place_func.log $(LOGS_DIR)/3_place_shift.log

# LAYOUT PICTURE
# The router draws none, so OpenROAD's viewer draws the placed DEF.
# The README's picture of the routed chip, seal ring and fill included
CHIP_PICTURE := doc/images/tiller_rlr_chip.png

chip-picture: $(RESULTS_DIR)/6_chip.gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/chip_picture.py -rd gds=$< \
		-rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd png=$(CHIP_PICTURE)

# The ECO's region between the deinterleaver memories, cells and wires without fill
ECO_PICTURE := doc/images/tiller_rlr_eco_region.png
ECO_PICTURE_BOX := 1650,1640,2170,2060

eco-picture:
	@test -f $(BUILD_ROOT)/tiller_rlr_eco/6_final.gds || { echo "no ECO layout: make eco-layout first"; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/chip_picture.py -rd gds=$(BUILD_ROOT)/tiller_rlr_eco/6_final.gds \
		-rd box=$(ECO_PICTURE_BOX) \
		-rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd png=$(ECO_PICTURE)

picture: $(RESULTS_DIR)/3_place.def
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -exit flow/tiller_rlr/picture.tcl > $(LOGS_DIR)/picture.log 2>&1
	@ls $(REPORTS_DIR)/layout.png

# The floorplan check must fail on a placed top with one memory turned by
# 90 degrees. The bad DEF is made from the good one and never kept.
TURNED_DEF := $(RESULTS_DIR)/check_turned.def

check-turned: $(RESULTS_DIR)/3_place.def
	sed -E '0,/(RM_IHPSG13_1P_\w+ \+ (FIXED|PLACED) \( [0-9]+ [0-9]+ \)) (N|S|FN|FS) ;/s//\1 W ;/' $< > $(TURNED_DEF)
	@if CHECK_DEF=$(TURNED_DEF) $(call LAYOUT,$(CHECK_SCRIPT),$(LOGS_DIR)/check_turned.log); then \
		echo "the floorplan check passed a turned memory"; rm -f $(TURNED_DEF); exit 1; \
	fi
	@grep -E '^FAIL' $(LOGS_DIR)/check_turned.log
	@rm -f $(TURNED_DEF)

# CHIP GDS
# The kit's seal ring at the die's size, then the chip: the streamed final
# layout with the ring and the fill of every layer in its top cell.
.PHONY: chip
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CHIP_GDS := $(RESULTS_DIR)/6_chip.gds

SEAL_RING = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r flow/tiller_rlr/seal_ring.py

# The script's last line is required as well as its status, so a run that
# KLayout ends early with status 0 still fails.
$(RESULTS_DIR)/sealring.gds: $(RESULTS_DIR)/6_final.def flow/tiller_rlr/seal_ring.py
	size=$$(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^DIEAREA/ { printf "-rd width=%g -rd height=%g", ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit }' $<); \
	$(SEAL_RING) $$size -rd output=$@ > $(LOGS_DIR)/sealring.log 2>&1 || { tail -n 5 $(LOGS_DIR)/sealring.log; exit 1; }
	@grep '^seal ring:' $(LOGS_DIR)/sealring.log

# The pairs carry their own fill, and the top's keeps out of their outlines.
$(CHIP_GDS): $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/sealring.gds flow/tiller_rlr/chip_gds.py flow/fill.py
	klayout -zz -r flow/tiller_rlr/chip_gds.py -rd gds_in=$< -rd seal_ring=$(RESULTS_DIR)/sealring.gds \
		-rd blocks="$(BLACKBOXES_tiller_rlr)" -rd gds_out=$@ > $(LOGS_DIR)/6_chip_gds.log 2>&1 \
		|| { tail -n 5 $(LOGS_DIR)/6_chip_gds.log; exit 1; }
	@grep '^chip:' $(LOGS_DIR)/6_chip_gds.log

chip: $(CHIP_GDS)
signoff-run: $(CHIP_GDS)

# CHIP CHECKS
# Scripts of the project's own for what sign-off does not measure: flat
# timing across both levels, the clock tree flat across both levels, the
# summed drop of both levels' grids, the grids' current density (em, in
# scripts/rules.mk) and the pad list against the layout. Each has a bad input
# that it must fail on. CHECK_DIR names the chip database, the closed top's
# by default; the ECO's takes the same checks (eco-chip-checks).
.PHONY: chip-checks flat-timing clock-report ir-total check-pads bad-inputs \
	flat-timing-bad clock-report-bad ir-total-bad check-pads-bad chip-fill-bad seal-ring-bad

# Flat timing and the drop read what the levels' whole sign-off runs wrote.
CHECK_DIR ?= $(RESULTS_DIR)
CHECK_LOGS ?= $(LOGS_DIR)
PAIR_DIR := $(PAIR_RESULTS_DIR)
FLAT_RUNS := func-slow func-fast shift-slow shift-fast
SIGNOFF_TOP_RUN ?= $(BUILD_ROOT)/signoff/$(LEVEL)_whole
SIGNOFF_PAIR_RUN := $(BUILD_ROOT)/signoff/track_pair_whole
SIGNOFF_TOP_IR := $(SIGNOFF_TOP_RUN)/ir
SIGNOFF_PAIR_IR := $(SIGNOFF_PAIR_RUN)/ir
export FLAT_TOP := $(SIGNOFF_TOP_RUN)
export FLAT_PAIR := $(SIGNOFF_PAIR_RUN)

chip-checks: flat-timing clock-report ir-total check-pads

flat-timing:
	@mkdir -p $(CHECK_LOGS)
	@status=0; for run in $(FLAT_RUNS); do \
		FLAT_MODE=$${run%-*} FLAT_CORNER=$${run#*-} FLAT_REPORT=$(CHECK_LOGS)/flat_timing.$$run.txt $(call LAYOUT,scripts/flat_timing.tcl,$(CHECK_LOGS)/flat_timing.$$run.log) || status=1; \
		grep -E '^(Flat|FAIL|PASS)' $(CHECK_LOGS)/flat_timing.$$run.log; \
	done; exit $$status

# The routed clock is timed on sign-off's slow parasitics, in which the
# pads' port nets carry no wire of their own.
CLOCK_REPORT_SPEFS := CLOCK_REPORT_SPEF=$(SIGNOFF_TOP_RUN)/parasitics/slow_1p08V_125C.spef \
	CLOCK_REPORT_PAIR_SPEF=$(SIGNOFF_PAIR_RUN)/parasitics/slow_1p08V_125C.spef

clock-report: $(CHECK_DIR)/6_final.odb
	CLOCK_REPORT_DB=$(CHECK_DIR)/6_final.odb $(CLOCK_REPORT_SPEFS) CLOCK_REPORT_PAIR_LIB=$(PAIR_DIR)/track_pair_slow.lib \
		$(call LAYOUT,scripts/clock_report.tcl,$(CHECK_LOGS)/clock_report.views.log) || { tail -n 12 $(CHECK_LOGS)/clock_report.views.log; exit 1; }
	@sed -n '/^Clock /,$$p' $(CHECK_LOGS)/clock_report.views.log
	CLOCK_REPORT_DB=$(CHECK_DIR)/6_final.odb $(CLOCK_REPORT_SPEFS) CLOCK_REPORT_PAIR_LIB=$(PAIR_DIR)/track_pair_slow.lib \
		CLOCK_REPORT_PAIR_DB=$(PAIR_DIR)/6_final.odb \
		$(call LAYOUT,scripts/clock_report.tcl,$(CHECK_LOGS)/clock_report.trees.log) || { tail -n 12 $(CHECK_LOGS)/clock_report.trees.log; exit 1; }
	@sed -n '/^Clock /,$$p' $(CHECK_LOGS)/clock_report.trees.log

ir-total: $(CHECK_DIR)/6_final.def
	python3 scripts/ir_total.py $(TECH_LEF) $(SIGNOFF_TOP_IR) $(CHECK_DIR)/6_final.def \
		$(SIGNOFF_PAIR_IR) $(PAIR_DIR)/6_final.def

check-pads: $(CHECK_DIR)/6_final.def
	python3 scripts/check_pads.py doc/pads.rst $(CHECK_DIR)/6_final.def

# BAD INPUTS
# Each check must fail on an input made bad on purpose: one pair left
# without parasitics, a skew limit the tree cannot meet, a drop of 40 mV
# written into one node of the top's grid, two pads swapped in the DEF, a
# top streamed with the pair's unfilled GDS, which the chip's fill must
# refuse, and a die too small for the seal ring.
# The bad files are made from good ones and never kept.
BAD_DIR := $(RESULTS_DIR)/bad_inputs

bad-inputs: flat-timing-bad clock-report-bad ir-total-bad check-pads-bad chip-fill-bad seal-ring-bad

flat-timing-bad:
	@if FLAT_MODE=func FLAT_CORNER=slow FLAT_PAIR_COPIES="0 1" FLAT_REPORT=/dev/null \
		$(call LAYOUT,scripts/flat_timing.tcl,$(LOGS_DIR)/flat_timing.bad.log); then \
		echo "flat timing passed with a pair left without parasitics"; exit 1; fi
	@grep -E '^(Flat|FAIL)' $(LOGS_DIR)/flat_timing.bad.log

clock-report-bad: $(RESULTS_DIR)/6_final.odb
	@if SKEW_LIMIT=0.1 CLOCK_REPORT_DB=$(RESULTS_DIR)/6_final.odb $(CLOCK_REPORT_SPEFS) \
		CLOCK_REPORT_PAIR_LIB=$(PAIR_DIR)/track_pair_slow.lib \
		$(call LAYOUT,scripts/clock_report.tcl,$(LOGS_DIR)/clock_report.bad.log); then \
		echo "the clock report passed a skew limit of 0.1 ns"; exit 1; fi
	@grep -E '^(Insertion|FAIL)' $(LOGS_DIR)/clock_report.bad.log

ir-total-bad: $(RESULTS_DIR)/6_final.def
	@rm -rf $(BAD_DIR)/ir && mkdir -p $(BAD_DIR)/ir
	cp $(SIGNOFF_TOP_IR)/*.csv $(BAD_DIR)/ir/
	awk -F, 'BEGIN { OFS = "," } NR == 2 { $$6 = $$6 - 0.04 } { print }' $(SIGNOFF_TOP_IR)/VDD.voltage.csv > $(BAD_DIR)/ir/VDD.voltage.csv
	@if python3 scripts/ir_total.py $(TECH_LEF) $(BAD_DIR)/ir $(RESULTS_DIR)/6_final.def \
		$(SIGNOFF_PAIR_IR) $(PAIR_DIR)/6_final.def > $(LOGS_DIR)/ir_total.bad.log; then \
		echo "the drop check passed a 40 mV drop"; rm -rf $(BAD_DIR)/ir; exit 1; fi
	@grep FAIL $(LOGS_DIR)/ir_total.bad.log
	@rm -rf $(BAD_DIR)/ir

check-pads-bad: $(RESULTS_DIR)/6_final.def
	@mkdir -p $(BAD_DIR)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && /u_pads\.u_pad_(irq|epoch) / { if (!sub(/u_pad_irq /, "u_pad_epoch ")) sub(/u_pad_epoch /, "u_pad_irq ") } \
		{ print }' $< > $(BAD_DIR)/swapped_pads.def
	@if python3 scripts/check_pads.py doc/pads.rst $(BAD_DIR)/swapped_pads.def > $(LOGS_DIR)/check_pads.bad.log; then \
		echo "the pad check passed two swapped pads"; rm -f $(BAD_DIR)/swapped_pads.def; exit 1; fi
	@grep FAIL $(LOGS_DIR)/check_pads.bad.log
	@rm -f $(BAD_DIR)/swapped_pads.def

chip-fill-bad: $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/sealring.gds
	@mkdir -p $(BAD_DIR)
	GDS_FILES="$(filter-out $(BLOCK_GDS),$(GDS_FILES)) $(PAIR_RESULTS_DIR)/6_final.gds" \
		klayout -zz -r flow/stream_gds.py -rd def_file=$< -rd gds_file=$(BAD_DIR)/unfilled.gds > $(LOGS_DIR)/chip_fill.bad.log 2>&1
	@if klayout -zz -r flow/tiller_rlr/chip_gds.py -rd gds_in=$(BAD_DIR)/unfilled.gds -rd seal_ring=$(RESULTS_DIR)/sealring.gds \
		-rd blocks="$(BLACKBOXES_tiller_rlr)" -rd gds_out=$(BAD_DIR)/unfilled_chip.gds >> $(LOGS_DIR)/chip_fill.bad.log 2>&1; then \
		echo "the chip fill passed a pair without fill of its own"; rm -f $(BAD_DIR)/unfilled*.gds; exit 1; fi
	@grep 'without fill' $(LOGS_DIR)/chip_fill.bad.log
	@rm -f $(BAD_DIR)/unfilled*.gds

seal-ring-bad:
	@mkdir -p $(BAD_DIR) $(LOGS_DIR)
	@if $(SEAL_RING) -rd width=100 -rd height=100 -rd output=$(BAD_DIR)/sealring.gds > $(LOGS_DIR)/sealring.bad.log 2>&1; then \
		echo "the seal ring step passed a die of 100 x 100 um"; rm -f $(BAD_DIR)/sealring.gds; exit 1; fi
	@grep 'cannot hold the ring' $(LOGS_DIR)/sealring.bad.log
	@rm -f $(BAD_DIR)/sealring.gds
