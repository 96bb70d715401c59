# KIT
# Sign-off reads the kit's cells through the router platform's copies of
# their views, and each memory from the platform where it has one, so the
# flow reads the same files: the DEF must name the same via rules.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# $(call view,kind,file,kit library): the platform's copy where it has one, else the kit's
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT_REF)/$(3)/$(1)/$(2))

SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LEF := $(foreach m,$(SRAMS),$(call view,lef,$(m).lef,sg13g2_sram))
SRAM_LIB_SLOW := $(foreach m,$(SRAMS),$(call view,lib,$(m)_slow_1p08V_125C.lib,sg13g2_sram))
SRAM_LIB_TYP := $(foreach m,$(SRAMS),$(call view,lib,$(m)_typ_1p20V_25C.lib,sg13g2_sram))
SRAM_LIB_FAST := $(foreach m,$(SRAMS),$(call view,lib,$(m)_fast_1p32V_m55C.lib,sg13g2_sram))

IO_LEF := $(call view,lef,sg13g2_io.lef,sg13g2_io)
IO_LIB_SLOW := $(call view,lib,sg13g2_io_slow_1p08V_3p0V_125C.lib,sg13g2_io)
BOND_PAD_LEF := $(PLATFORM_DIR)/lef/bondpad_70x70.lef

# Drawn layouts for the GDS merge, from the same source as each LEF.
CELL_GDS := $(call view,gds,sg13g2_stdcell.gds,sg13g2_stdcell)
SRAM_GDS := $(foreach m,$(SRAMS),$(call view,gds,$(m).gds,sg13g2_sram))
IO_GDS := $(call view,gds,sg13g2_io.gds,sg13g2_io) $(PLATFORM_DIR)/gds/bondpad_70x70.gds

WIRE_RC := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

export PDK_ROOT FLOW_HOME PLATFORM_DIR
export TECH_LEF CELL_LEF CELL_LIB_SLOW CELL_LIB_TYP CELL_LIB_FAST
export SRAM_LEF SRAM_LIB_SLOW SRAM_LIB_TYP SRAM_LIB_FAST IO_LEF IO_LIB_SLOW BOND_PAD_LEF
export CELL_GDS SRAM_GDS IO_GDS
export WIRE_RC RCX_RULES

# TOOLS
# Synthesis reads its settings from the environment that the Makefile exports; $(1) is the log.
SYNTHESIS = gatesyn tools/synth.tcl > $(1) 2>&1

# One layout step: $(1) is the script, $(2) the log.
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# The router's tree builder spends skew on timing unless it is bounded, so
# its own option caps the skew at 2% of the core period, the allowance that
# sign-off gives registers at ports.
CTS_ARGS ?= -max_skew 0.14
export CTS_ARGS

# EQUIVALENCE
# The reference is the RTL without the scan outputs, which only layout
# drives. The check reads and writes paths relative to the level's results,
# and runs there on the real path, since it refuses a path through a link
# and an input in its own folder. Only exit 0 is a proof.
EQUIVALENCE_LIBERTY = $(realpath $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW))

# $(1) the folder below the results, $(2) the clocks, $(3) the log
define EQUIVALENCE_CHECK
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) --remove-port scan_out \
		--findings $(RESULTS_DIR)/$(1)/findings.txt -o $(RESULTS_DIR)/$(1)/reference.v $(RTL_FILES) > $(3) 2>&1
	sed -e 's|@DIR@|$(1)|g' -e 's|@TOP@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|g' \
		-e "s|@LIBERTY@|$(foreach lib,$(EQUIVALENCE_LIBERTY),'$(lib)',)|" \
		-e "s|@CLOCKS@|$(foreach clock,$(2),'$(clock)',)|" -e 's|,\]|]|' \
		tools/equivalence.yaml > $(RESULTS_DIR)/$(1)/job.yaml
	cd "$$(realpath $(RESULTS_DIR))" && eqcheck --config $(1)/job.yaml >> $(abspath $(3)) 2>&1 \
		|| { tail -n 20 $(abspath $(3)); exit 1; }
	@grep -h Verdict $(3)
endef

# SIMULATION
# Four states from X, with the kit's cell and pad models run without their
# timing and the memories' models in their functional form. $(1) is the file
# list, $(2) the bench's top module, $(3) the log.
SIMULATION = poppy sim -nospecify +define+FUNCTIONAL --threads $(THREADS) --seed 1 -f $(1) --top $(2) > $(3) 2>&1
# One run of a bench: $(1) file list, $(2) plusargs, $(3) the log, $(4) the
# bench's top module (tiller_tb when not given). The include folders are tb,
# or the patched copy's for the late change, and any the caller adds.
BENCH_INC ?= tb
BENCH_RUN = poppy sim -nospecify +define+FUNCTIONAL --threads 1 --seed 1 $(addprefix -I ,$(BENCH_INC)) -f $(1) --top $(or $(4),tiller_tb) $(2) > $(3) 2>&1
