# REVIEW CHECKS
# Runs that the regular sign-off leaves out on the two chips, each in a
# folder of its own under build/review. Neither is part of make signoff; their
# results are recorded in runs/.
REVIEW_DIR := $(BUILD_ROOT)/review
REVIEW_CORES ?= 4

.PHONY: extra-drc extra-drc-pair strict-antenna strict-antenna-bad

# KIT'S EXTRA DRC RULES
# Sign-off leaves the kit's extra rules out of a run of over 10,000 cells,
# so both chip configurations set extra_rules = false. This target runs the
# sign-off command's drc check once on each chip with a copy of its
# configuration that turns them on. The copies are written under build/ at
# run time; the partition's own configuration runs the extra rules in every
# whole run.
EXTRA_DRC_DESIGNS := tiller_rlr tiller_rlr_eco

# $(1) configuration, $(2) the sign-off command's settings
define extra_drc_run
	@mkdir -p $(REVIEW_DIR)/extra_drc
	sed 's/^extra_rules = false/extra_rules = true/' signoff/$(1).toml > $(REVIEW_DIR)/extra_drc/$(1).toml
	@grep -q '^extra_rules = true' $(REVIEW_DIR)/extra_drc/$(1).toml || { echo "no extra_rules setting in signoff/$(1).toml"; exit 1; }
	{ /usr/bin/time -f 'elapsed %e s' signoff run $(REVIEW_DIR)/extra_drc/$(1).toml -j $(REVIEW_CORES) $(2) --only drc \
		--out $(REVIEW_DIR)/extra_drc/$(1) ; } > $(REVIEW_DIR)/extra_drc/$(1).log 2>&1; \
		status=$$?; tail -n 2 $(REVIEW_DIR)/extra_drc/$(1).log; exit $$status
endef

extra-drc: extra-drc-tiller_rlr extra-drc-tiller_rlr_eco

extra-drc-tiller_rlr:
	$(call extra_drc_run,tiller_rlr,-D results=$(BUILD_ROOT)/tiller_rlr -D pair=$(BUILD_ROOT)/track_pair)

extra-drc-tiller_rlr_eco:
	$(call extra_drc_run,tiller_rlr_eco,-D results=$(BUILD_ROOT)/tiller_rlr_eco -D start=$(BUILD_ROOT)/tiller_rlr)

# STRICT ANTENNA RULES
# The partition's abstract carries no antenna values, so the router judges
# top wires into and out of a pair only through the boundary diodes. The
# kit's antenna deck counts a gate as protected by any diode on its net,
# even one that only a higher metal joins. In this copy of the deck, written
# under build/ at run time, a diode protects only the layers at and above
# the one that first joins it to the gate: each layer's area counts unless
# the net, as built up to that layer, already reaches a diode. The copy also
# reports every gate from half the kit's cumulative metal limit, so that the
# worst ratio is seen; scripts/antenna_report.py then fails on any gate at
# or over the limit itself, and on any marker of the other rules.
ANTENNA_DECK_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_LIMIT := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["drc_rules"]["Ant_b"])' \
	$(ANTENNA_DECK_DIR)/sg13g2_tech_default.json)
ANTENNA_FLOOR := $(shell python3 -c 'import sys; print(float(sys.argv[1]) / 2)' $(ANTENNA_LIMIT))
STRICT_DECK := $(REVIEW_DIR)/antenna/strict.drc
STRICT_ANTENNA_GDS := track_pair:$(BUILD_ROOT)/track_pair/6_fill.gds \
	tiller_rlr:$(BUILD_ROOT)/tiller_rlr/6_chip.gds tiller_rlr_eco:$(BUILD_ROOT)/tiller_rlr_eco/6_chip.gds
antenna_report = python3 scripts/antenna_report.py --limit $(ANTENNA_LIMIT) --floor $(ANTENNA_FLOOR)

$(STRICT_DECK): $(ANTENNA_DECK_DIR)/antenna.drc flow/review.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK_DIR)'|" \
		-e "s|^ant_b_ratio = drc_rules\['Ant_b'\].to_f|ant_b_ratio = $(ANTENNA_FLOOR)|" $< > $@
	@test $$(diff $< $@ | grep -c '^>') -ge 4 || { echo "the strict antenna deck did not take every edit"; rm -f $@; exit 1; }

# The deck writes its report relative to the input's folder: paths are absolute.
strict-antenna: $(STRICT_DECK)
	@status=0; for entry in $(STRICT_ANTENNA_GDS); do \
		name=$${entry%%:*}; gds=$${entry#*:}; top=$${name%_eco}; \
		test -f $$gds || { echo "strict antenna: no $$gds"; status=1; continue; }; \
		( /usr/bin/time -f 'elapsed %e s' klayout -b -r $(abspath $(STRICT_DECK)) -rd input=$(CURDIR)/$$gds -rd topcell=$$top \
			-rd report=$(abspath $(REVIEW_DIR))/antenna/$$name.lyrdb > $(REVIEW_DIR)/antenna/$$name.log 2>&1 ) & \
	done; wait; \
	for entry in $(STRICT_ANTENNA_GDS); do \
		name=$${entry%%:*}; \
		$(antenna_report) $(REVIEW_DIR)/antenna/$$name.lyrdb --name $$name > $(REVIEW_DIR)/antenna/$$name.txt || status=1; \
		cat $(REVIEW_DIR)/antenna/$$name.txt; \
	done; exit $$status

# The report must fail on the partition's own report read against a limit
# below its worst ratio.
strict-antenna-bad:
	@if python3 scripts/antenna_report.py --limit $(ANTENNA_FLOOR) --floor $(ANTENNA_FLOOR) \
		$(REVIEW_DIR)/antenna/track_pair.lyrdb --name track_pair > $(REVIEW_DIR)/antenna/bad.txt; then \
		echo "the antenna report passed ratios over a limit of $(ANTENNA_FLOOR)"; exit 1; fi
	@grep -E '^(  over|FAIL)' $(REVIEW_DIR)/antenna/bad.txt | head -n 3; tail -n 1 $(REVIEW_DIR)/antenna/bad.txt
