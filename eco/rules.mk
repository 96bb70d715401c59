# ECO REVISION: LONG RETURN-LINK MESSAGE
# The frozen design's files stay as they are. The ECO revision is a copy of
# the design description, RTL, model, testbench and cases under build/eco,
# with every patch of eco/ applied, and a design description of that copy
# for the sign-off command.
ECO_DIR := build/eco
ECO_DESIGN := $(ECO_DIR)/tiller_rlr_eco.json
ECO_PATCHES := $(sort $(wildcard eco/rtl*.patch eco/model*.patch eco/tb*.patch))
ECO_SOURCES := design.json $(wildcard rtl/*.sv model/*.py tb/*.sv tests/cases/*.txt)
ECO_FUNCTION_OUT ?= build/signoff/eco_function

.PHONY: eco-copy eco-function

eco-copy: $(ECO_DESIGN)

# Paths in the description count from the repository's root, where the
# sign-off command runs.
$(ECO_DESIGN): $(ECO_SOURCES) $(ECO_PATCHES) eco/rules.mk
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	cp --parents $(ECO_SOURCES) $(ECO_DIR)
	for file in $(ECO_PATCHES); do \
		echo "applying $$file"; \
		patch -p1 -s -t -N -d $(ECO_DIR) --no-backup-if-mismatch < $$file || exit 1; \
	done
	python3 -c 'import json, sys; \
		root = sys.argv[1] + "/"; \
		design = json.load(open(root + "design.json")); \
		bench = design["bench"]; \
		design["files"] = [root + path for path in design["files"]]; \
		design["inc"] = [root + path for path in design["inc"]]; \
		design["model"] = root + design["model"]; \
		bench["files"] = [root + path for path in bench["files"]]; \
		bench["inc"] = [root + path for path in bench["inc"]]; \
		bench["data"] = [root + path for path in bench["data"]]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_DIR) $@

# The function checks of the ECO revision, in a folder of their own.
eco-function: $(ECO_DESIGN)
	signoff run signoff/tiller_rlr_eco.toml -j $(THREADS) --only lock,design,bench --out $(ECO_FUNCTION_OUT)

# The two-cycle path checker over every run of the patched copy's bench
.PHONY: eco-multicycle-check

eco-multicycle-check: $(ECO_DESIGN)
	$(MAKE) multicycle-check MULTICYCLE_DESIGN=$(ECO_DESIGN) MULTICYCLE_OUT=$(MULTICYCLE_DIR)/eco BENCH_INC=$(ECO_DIR)/tb

# EXTRACTOR MUTANTS
# A draw of mutants from the ECO revision's extractor alone. The copy of the
# sign-off configuration keeps every other module as written. A kept module
# keeps its instances too, so the modules that hold the extractor are not
# kept, and only the others that they instantiate are named. The copy stays
# under build/ because the committed configurations draw over all modules.
ECO_EXTRACTOR_CONFIG := $(ECO_DIR)/eco_extractor.toml
ECO_EXTRACTOR_OUT ?= build/eco_extractor_mutants

.PHONY: eco-extractor-mutants

eco-extractor-mutants: $(ECO_DESIGN)
	python3 -c 'import json, re, sys; \
		design = json.load(open(sys.argv[2])); \
		texts = {name: text for path in design["files"] for text in [open(path).read()] for name in re.findall(r"^module\s+(\w+)", text, re.M)}; \
		uses = {name: set(re.findall(r"\w+", text)) & set(texts) - {name} for name, text in texts.items()}; \
		above = {"rlm_extractor"}; \
		[above.update(name for name in texts if uses[name] & above) for _ in texts]; \
		keeps = [f"\n[[mutants.keep]]\nmodule = \"{name}\"\nreason = \"review draw of the extractor alone\"\n" for name in texts if name not in above and any(name in uses[parent] for parent in above)]; \
		sys.stdout.write(open(sys.argv[1]).read() + "".join(keeps))' \
		signoff/tiller_rlr_eco.toml $(ECO_DESIGN) > $(ECO_EXTRACTOR_CONFIG)
	signoff run $(ECO_EXTRACTOR_CONFIG) --only mutants -j $(THREADS) --out $(ECO_EXTRACTOR_OUT)
