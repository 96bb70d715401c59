# POWER BREAKDOWN
# Total, clock network with its clock gates, memories and hold cells of both
# chips at the workload's activity, from the whole sign-off runs under
# BUILD_ROOT and the routed DEFs beside them. The partition is broken down
# once from its own run, and each chip counts every pair instance with those
# figures. A missing input or figure, or a total more than 1% from the
# sign-off run's own, fails the target.
POWER_DIR ?= $(BUILD_ROOT)/power
POWER_SIGNOFF := $(BUILD_ROOT)/signoff

# The router's power engine does not reproduce the sign-off total, so the
# script runs in OpenROAD, the timer that sign-off uses.
POWER_TIMER = openroad -no_init -no_splash -threads $(THREADS) -exit scripts/power_breakdown.tcl > $(1) 2>&1

# $(call clock_ports,DESIGN_JSON)
clock_ports = $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(1))

# Views at the typical corner, at which sign-off times power
IO_LIB_TYP := $(call view,lib,sg13g2_io_typ_1p2V_3p3V_25C.lib,sg13g2_io)
POWER_PAIR_LIBS := $(CELL_LIB_TYP) $(SRAM_LIB_TYP)
POWER_PAIR_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
POWER_TOP_LIBS := $(POWER_PAIR_LIBS) $(IO_LIB_TYP) $(BUILD_ROOT)/track_pair/track_pair_typ.lib \
	flow/tiller_rlr/views/bondpad_70x70.lib
POWER_TOP_LEFS := $(POWER_PAIR_LEFS) $(IO_LEF) $(BOND_PAD_LEF) $(BUILD_ROOT)/track_pair/track_pair.lef

# $(1) design, $(2) level, $(3) DEF, $(4) sign-off run, $(5) clock ports, $(6) libraries, $(7) LEFs
define power_run
	POWER_NAME=$(1) POWER_LEVEL=$(2) POWER_DEF=$(3) POWER_RUN=$(4) POWER_CLOCK_PORTS="$(5)" \
		POWER_LIBS="$(6)" POWER_LEFS="$(7)" POWER_FIGURES=$(POWER_DIR)/$(1).txt \
		POWER_PAIR_FIGURES=$(POWER_DIR)/track_pair.txt \
		$(call POWER_TIMER,$(POWER_DIR)/$(1).log) || { tail -n 3 $(POWER_DIR)/$(1).log; exit 1; }
endef

.PHONY: power-breakdown

power-breakdown:
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/breakdown.txt $(POWER_DIR)/track_pair.txt $(POWER_DIR)/tiller_rlr.txt $(POWER_DIR)/tiller_rlr_eco.txt
	@$(call power_run,track_pair,pair,$(BUILD_ROOT)/track_pair/6_final.def,$(POWER_SIGNOFF)/track_pair_whole,\
		$(call clock_ports,designs/track_pair.json),$(POWER_PAIR_LIBS),$(POWER_PAIR_LEFS))
	@$(call power_run,tiller_rlr,top,$(BUILD_ROOT)/tiller_rlr/6_final.def,$(POWER_SIGNOFF)/tiller_rlr_whole,\
		$(call clock_ports,design.json),$(POWER_TOP_LIBS),$(POWER_TOP_LEFS))
	@$(call power_run,tiller_rlr_eco,top,$(BUILD_ROOT)/tiller_rlr_eco/6_final.def,$(POWER_SIGNOFF)/tiller_rlr_eco_whole,\
		$(call clock_ports,design.json),$(POWER_TOP_LIBS),$(POWER_TOP_LEFS))
	@{ cat $(POWER_DIR)/tiller_rlr.txt && echo && cat $(POWER_DIR)/tiller_rlr_eco.txt; } > $(POWER_DIR)/breakdown.txt
	@cat $(POWER_DIR)/breakdown.txt
