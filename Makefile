SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

include tools/tools.mk

BUILD := build
export NUM_CORES := 4

# KIT
# Layout and sign-off share the flow platform's copy of the kit's technology
# and cell views. The SRAMs come from the kit itself.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORIES := RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* \
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
MEMORY_LEFS := $(MEMORIES:%=$(SRAM_DIR)/lef/%.lef)
MEMORY_LIBS := $(MEMORIES:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib)
MEMORY_FAST_LIBS := $(MEMORIES:%=$(SRAM_DIR)/lib/%_fast_1p32V_m55C.lib)
MEMORY_GDS := $(MEMORIES:%=$(SRAM_DIR)/gds/%.gds)

# From the clock tree on, stages time the fast corner beside the slow one,
# and estimate wires by the platform's extraction rules.
export FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Standard cells and SRAMs of each corner, for the partition's timing views
CELLS_slow := slow_1p08V_125C
CELLS_typ := typ_1p20V_25C
CELLS_fast := fast_1p32V_m40C
MEMORY_slow := slow_1p08V_125C
MEMORY_typ := typ_1p20V_25C
MEMORY_fast := fast_1p32V_m55C

RTL := $(wildcard rtl/*/*.sv rtl/*/*.f)
FLOW_COMMON := $(wildcard flow/common/*.tcl)

# Writes the checksums of a rule's inputs, and touches the file only when they
# change, so a stage runs again only when the content of an input changes.
define record_sums
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

STAGES := floorplan scan_swap pins pdn place_global scan_stitch place cts global_route detailed_route final

# PARTITION
CHANNEL := $(BUILD)/corr_channel
CHANNEL_SDC := constraints/corr_channel.func.sdc

$(CHANNEL)/%: export DESIGN_NAME := corr_channel
$(CHANNEL)/%: export SDC_FILE := $(CHANNEL_SDC)
$(CHANNEL)/%: export RESULTS_DIR := $(CHANNEL)/layout
$(CHANNEL)/%: export REPORTS_DIR := $(CHANNEL)/reports
$(CHANNEL)/%: export ADDITIONAL_LEFS := $(MEMORY_LEFS)
$(CHANNEL)/%: export ADDITIONAL_LIBS := $(MEMORY_LIBS)
$(CHANNEL)/%: export FAST_ADDITIONAL_LIBS := $(MEMORY_FAST_LIBS)

$(CHANNEL)/synth/inputs.sum: $(RTL) tools/synth.tcl $(CHANNEL_SDC) FORCE
	$(record_sums)

$(CHANNEL)/synth/netlist.v: $(CHANNEL)/synth/inputs.sum
	$(call synthesize,corr_channel,rtl/chan/chan.f,$(CHANNEL_SDC),$(@D))

$(STAGES:%=$(CHANNEL)/layout/%.sum): $(CHANNEL)/layout/%.sum: flow/corr_channel/%.tcl $(FLOW_COMMON) $(CHANNEL_SDC) FORCE
	$(record_sums)

$(CHANNEL)/layout/floorplan.sum: $(CHANNEL)/synth/netlist.v
$(CHANNEL)/layout/scan_swap.sum: $(CHANNEL)/layout/floorplan.odb
$(CHANNEL)/layout/pins.sum: $(CHANNEL)/layout/scan_swap.odb
$(CHANNEL)/layout/pdn.sum: $(CHANNEL)/layout/pins.odb
$(CHANNEL)/layout/place_global.sum: $(CHANNEL)/layout/pdn.odb
$(CHANNEL)/layout/scan_stitch.sum: $(CHANNEL)/layout/place_global.odb
$(CHANNEL)/layout/place.sum: $(CHANNEL)/layout/scan_stitch.odb
$(CHANNEL)/layout/cts.sum: $(CHANNEL)/layout/place.odb
$(CHANNEL)/layout/global_route.sum: $(CHANNEL)/layout/cts.odb
$(CHANNEL)/layout/detailed_route.sum: $(CHANNEL)/layout/global_route.odb
$(CHANNEL)/layout/final.sum: $(CHANNEL)/layout/detailed_route.odb

# Detailed routing is most of the partition's run time, so it gets eight
# threads. The machine has fifteen cores, shared with other runs.
$(CHANNEL)/layout/detailed_route.odb: NUM_CORES := 8

# The partition's abstract and timing views for the top come from the placed
# partition until the routed one replaces them.
CHANNEL_VIEWS := $(CHANNEL)/views/corr_channel.lef $(CHANNEL)/views/corr_channel_slow.lib
CORNERS := slow typ fast

$(CHANNEL)/views/corr_channel_%.lib: export VIEW_CORNER = $*
$(CHANNEL)/views/corr_channel_%.lib: export VIEW_DIR = $(@D)
$(CHANNEL)/views/corr_channel_%.lib: export VIEW_SDC = $(@D)/corr_channel.views.sdc
$(CHANNEL)/views/corr_channel_%.lib: export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELLS_$*).lib
$(CHANNEL)/views/corr_channel_%.lib: export ADDITIONAL_LIBS = $(MEMORIES:%=$(SRAM_DIR)/lib/%_$(MEMORY_$*).lib)
$(CHANNEL)/views/corr_channel_%.lib: $(CHANNEL)/layout/place.odb flow/corr_channel/views.tcl $(CHANNEL_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $(CHANNEL_SDC) > $(VIEW_SDC)
	$(call layout,flow/corr_channel/views.tcl,$(CHANNEL)/logs/views_$*.log)

$(CHANNEL)/views/corr_channel.lef: $(CHANNEL)/views/corr_channel_slow.lib

# TOP
TOP := $(BUILD)/funen_corr
TOP_SDC := constraints/funen_corr.func.sdc

$(TOP)/%: export DESIGN_NAME := funen_corr
$(TOP)/%: export SDC_FILE := $(TOP_SDC)
$(TOP)/%: export RESULTS_DIR := $(TOP)/layout
$(TOP)/%: export REPORTS_DIR := $(TOP)/reports
$(TOP)/%: export ADDITIONAL_LEFS := $(MEMORY_LEFS) $(CHANNEL)/views/corr_channel.lef
$(TOP)/%: export ADDITIONAL_LIBS := $(MEMORY_LIBS) $(CHANNEL)/views/corr_channel_slow.lib

$(TOP)/synth/inputs.sum: $(RTL) tools/synth.tcl $(TOP_SDC) $(CHANNEL_VIEWS) FORCE
	$(record_sums)

$(TOP)/synth/netlist.v: $(TOP)/synth/inputs.sum
	$(call synthesize,funen_corr,rtl/top/top.f,$(TOP_SDC),$(@D),corr_channel)

$(STAGES:%=$(TOP)/layout/%.sum): $(TOP)/layout/%.sum: flow/funen_corr/%.tcl $(FLOW_COMMON) $(TOP_SDC) FORCE
	$(record_sums)

$(TOP)/layout/floorplan.sum: $(TOP)/synth/netlist.v
$(TOP)/layout/scan_swap.sum: $(TOP)/layout/floorplan.odb
$(TOP)/layout/pins.sum: $(TOP)/layout/scan_swap.odb
$(TOP)/layout/pdn.sum: $(TOP)/layout/pins.odb
$(TOP)/layout/place_global.sum: $(TOP)/layout/pdn.odb
$(TOP)/layout/scan_stitch.sum: $(TOP)/layout/place_global.odb
$(TOP)/layout/place.sum: $(TOP)/layout/scan_stitch.odb

# STAGES
$(BUILD)/%.odb: $(BUILD)/%.sum
	@mkdir -p $(REPORTS_DIR) $(dir $(@D))logs
	$(call layout,flow/$(subst /layout/,/,$*).tcl,$(dir $(@D))logs/$(notdir $*).log)

# TARGETS
.PHONY: synth-corr_channel place-corr_channel synth-funen_corr place-funen_corr
synth-corr_channel: $(CHANNEL)/synth/netlist.v
place-corr_channel: $(CHANNEL)/layout/place.odb $(CORNERS:%=$(CHANNEL)/views/corr_channel_%.lib)
synth-funen_corr: $(TOP)/synth/netlist.v
place-funen_corr: $(TOP)/layout/place.odb

# CI
# Synthesis and the partition's flow through global placement, scan stitching
# and the legal placement after them, which the floorplan check needs. The
# stage scripts stop on an unconstrained endpoint, a constraint that names
# nothing, an illegal macro or a supply pin off the grid.
.PHONY: ci-flow equiv
ci-flow: $(CHANNEL)/layout/place.odb
	python3 scripts/check_floorplan.py $(CHANNEL)/layout/place.def corr_channel $(SC_LEF) $(MEMORY_LEFS)

equiv: ADDITIONAL_LIBS := $(MEMORY_LIBS)
equiv: $(CHANNEL)/layout/place.odb
	$(call equivalence,corr_channel,rtl/chan/chan.f,$(CHANNEL)/synth/stages,$<,core_clk,$(CHANNEL)/equiv)

# FLOORPLAN CHECKS
.PHONY: check-floorplan test-check-floorplan
check-floorplan: $(CHANNEL)/layout/place.odb $(TOP)/layout/place.odb
	python3 scripts/check_floorplan.py $(CHANNEL)/layout/place.def corr_channel $(SC_LEF) $(MEMORY_LEFS)
	python3 scripts/check_floorplan.py $(TOP)/layout/place.def funen_corr $(SC_LEF) $(MEMORY_LEFS) $(CHANNEL)/views/corr_channel.lef

# The placed partition with one pin moved out of its pin corner must fail.
test-check-floorplan: $(CHANNEL)/layout/place.odb
	sed -f tests/cases/corr_channel_pin_moved.sed $(CHANNEL)/layout/place.def > $(CHANNEL)/reports/pin_moved.def
	if python3 scripts/check_floorplan.py $(CHANNEL)/reports/pin_moved.def corr_channel $(SC_LEF) $(MEMORY_LEFS) \
	    > $(CHANNEL)/reports/pin_moved.log; then echo "the moved pin passed"; exit 1; fi
	grep "FAIL pin cfg_addr\[0\]" $(CHANNEL)/reports/pin_moved.log

# SIGN-OFF
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: function early ci
function:
	signoff run signoff/funen_corr.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_function
	signoff run signoff/corr_channel.toml --only lock,design --out $(SIGNOFF_OUT)/ci_design

# The top is judged on its placed database, because the exceptions on the
# scan chain's lockup latches match paths only once the chains are stitched.
early: $(CHANNEL)/layout/place.odb $(TOP)/layout/place.odb
	signoff run signoff/corr_channel.toml --early $(CHANNEL)/layout/place.def --out $(SIGNOFF_OUT)/early_corr_channel
	signoff run signoff/funen_corr.toml --early $(TOP)/layout/place.def --out $(SIGNOFF_OUT)/early_funen_corr

# What every landing runs, in this order.
ci: function ci-flow equiv test-check-floorplan early
