.PHONY: views check-pin-side

# VIEWS
# What the top reads of the partition: the abstract, the chain segments and
# a timing view per corner, each corner in a session of its own. They come
# from the routed layout, together with its GDS, netlist and parasitics;
# VIEW_STAGE=3_place gives the abstract, chains and timing views of the
# placement alone, which is all that the top's placement needs.
VIEW_STAGE ?= 6_final
VIEW_CORNERS := slow typ fast
VIEW_SOURCES_3_place := $(RESULTS_DIR)/3_place.odb
VIEW_SOURCES_6_final := $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef
HAND_OFF_6_final := $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.spef
VIEW_FILES := $(RESULTS_DIR)/track_pair.lef $(RESULTS_DIR)/scan_chains.txt \
	$(foreach corner,$(VIEW_CORNERS),$(RESULTS_DIR)/track_pair_$(corner).lib)
VIEWS_SCRIPTS := $(call sourced_scripts,flow/track_pair/views.tcl)
export VIEW_STAGE

views: $(VIEW_FILES) $(HAND_OFF_$(VIEW_STAGE))

$(RESULTS_DIR)/views.stamp: $(VIEW_SOURCES_$(VIEW_STAGE)) FORCE
	$(call content_stamp,$(VIEW_SOURCES_$(VIEW_STAGE)) $(VIEWS_SCRIPTS) $(SDC_FILES) $(KIT_FILES) tools/tools.mk,VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNERS=$(VIEW_CORNERS))

$(RESULTS_DIR)/track_pair.lef: $(RESULTS_DIR)/views.stamp
	VIEW=abstract $(call LAYOUT,flow/track_pair/views.tcl,$(LOGS_DIR)/views_abstract.log)

$(RESULTS_DIR)/scan_chains.txt: $(RESULTS_DIR)/track_pair.lef
	@test -f $@

$(RESULTS_DIR)/track_pair_%.lib: $(RESULTS_DIR)/views.stamp
	VIEW=$* $(call LAYOUT,flow/track_pair/views.tcl,$(LOGS_DIR)/views_$*.log)

# A whole sign-off run also builds the hand-off views.
signoff-run: views

# FILL
# The partition's own fill, drawn into a copy of its final GDS. Its
# sign-off, its hand-off and the top's GDS merge read the copy.
FILL_SCRIPTS := flow/track_pair/fill_gds.py flow/fill.py

$(RESULTS_DIR)/6_fill.stamp: $(RESULTS_DIR)/6_final.gds FORCE
	$(call content_stamp,$(RESULTS_DIR)/6_final.gds $(FILL_SCRIPTS),)

$(RESULTS_DIR)/6_fill.gds: $(RESULTS_DIR)/6_fill.stamp
	klayout -zz -r flow/track_pair/fill_gds.py -rd gds_in=$(RESULTS_DIR)/6_final.gds -rd gds_out=$@ \
		> $(LOGS_DIR)/6_fill_gds.log 2>&1 || { tail -n 5 $(LOGS_DIR)/6_fill_gds.log; exit 1; }
	@grep '^pair fill:' $(LOGS_DIR)/6_fill_gds.log

final gds signoff-run: $(RESULTS_DIR)/6_fill.gds

# BAD INPUT
# The floorplan check must fail on a placed partition whose first signal pin
# is moved onto the south edge, its shape kept. The bad DEF is made from the
# good one and never kept.
PIN_SIDE_DEF := $(RESULTS_DIR)/check_pin_side.def

check-pin-side: $(RESULTS_DIR)/3_place.def
	awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } pins && /\+ LAYER/ { depth = -$$6 } \
		pins && !moved && /\+ PLACED \(/ { sub(/\( [0-9]+ [0-9]+ \)/, "( " $$4 " " depth " )"); moved = 1 } { print }' $< > $(PIN_SIDE_DEF)
	@if CHECK_DEF=$(PIN_SIDE_DEF) $(call LAYOUT,$(CHECK_SCRIPT),$(LOGS_DIR)/check_pin_side.log); then \
		echo "the floorplan check passed a pin on the south edge"; rm -f $(PIN_SIDE_DEF); exit 1; \
	fi
	@grep -E '^FAIL' $(LOGS_DIR)/check_pin_side.log
	@rm -f $(PIN_SIDE_DEF)
