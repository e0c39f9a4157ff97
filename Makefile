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
# and cell views. The SRAMs come from the kit itself. Where the shell does not
# name the flow scripts and kits, their installed places are taken.
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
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

# Capacitance of the extracted wires at each corner, the kit's largest and
# smallest RC as sign-off takes them
CAPACITANCE_slow := 1.12
CAPACITANCE_typ := 1
CAPACITANCE_fast := 0.88

RTL := $(wildcard rtl/*/*.sv rtl/*/*.f)
FLOW_COMMON := $(wildcard flow/common/*.tcl)

# Writes the checksums of a rule's inputs, and touches the file only when they
# change, so a stage runs again only when the content of an input changes.
define record_sums
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

STAGES := floorplan scan_swap pins pdn place_global spares scan_stitch place cts global_route detailed_route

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

$(STAGES:%=$(CHANNEL)/layout/%.sum) $(CHANNEL)/layout/final.sum: $(CHANNEL)/layout/%.sum: flow/corr_channel/%.tcl $(FLOW_COMMON) $(CHANNEL_SDC) FORCE
	$(record_sums)

$(CHANNEL)/layout/floorplan.sum: $(CHANNEL)/synth/netlist.v
$(CHANNEL)/layout/scan_swap.sum: $(CHANNEL)/layout/floorplan.odb
$(CHANNEL)/layout/pins.sum: $(CHANNEL)/layout/scan_swap.odb
$(CHANNEL)/layout/pdn.sum: $(CHANNEL)/layout/pins.odb
$(CHANNEL)/layout/place_global.sum: $(CHANNEL)/layout/pdn.odb
$(CHANNEL)/layout/spares.sum: $(CHANNEL)/layout/place_global.odb
$(CHANNEL)/layout/scan_stitch.sum: $(CHANNEL)/layout/spares.odb
$(CHANNEL)/layout/place.sum: $(CHANNEL)/layout/scan_stitch.odb
$(CHANNEL)/layout/cts.sum: $(CHANNEL)/layout/place.odb
$(CHANNEL)/layout/global_route.sum: $(CHANNEL)/layout/cts.odb
$(CHANNEL)/layout/detailed_route.sum: $(CHANNEL)/layout/global_route.odb
$(CHANNEL)/layout/final.sum: $(CHANNEL)/layout/detailed_route.odb
$(CHANNEL)/final/final.def: $(CHANNEL)/layout/final.sum
	@mkdir -p $(REPORTS_DIR) $(CHANNEL)/logs
	$(call layout,flow/corr_channel/final.tcl,$(CHANNEL)/logs/final.log)

# Detailed routing is most of the partition's run time, so it gets eight
# threads. The machine has fifteen cores, shared with other runs.
$(CHANNEL)/layout/detailed_route.odb: private NUM_CORES := 8

# VIEWS
# The top is built against the routed partition's abstract, its netlist,
# and a timing view and parasitics for each corner, each written in a
# session of its own.
CORNERS := slow typ fast
CHANNEL_VIEWS := $(CHANNEL)/views/corr_channel.lef $(CORNERS:%=$(CHANNEL)/views/corr_channel_%.lib)

# The corner's settings go on the command line, since target variables would
# pass on to the stages that the view depends on.
channel_view_env = VIEW_CORNER=$* VIEW_CAPACITANCE=$(CAPACITANCE_$*) VIEW_DIR=$(@D) VIEW_SDC=$(@D)/corr_channel.views.sdc \
    LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELLS_$*).lib" \
    ADDITIONAL_LIBS="$(MEMORIES:%=$(SRAM_DIR)/lib/%_$(MEMORY_$*).lib)"

$(CHANNEL)/views/corr_channel_%.lib: $(CHANNEL)/final/final.def flow/corr_channel/views.tcl $(CHANNEL_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $(CHANNEL_SDC) > $(@D)/corr_channel.views.sdc
	$(channel_view_env) $(call layout,flow/corr_channel/views.tcl,$(CHANNEL)/logs/views_$*.log)

# The top's router and antenna check see through a partition pin only the
# gate and diffusion areas that the abstract states, so these are held to the
# routed partition's nets before the abstract becomes the partition's LEF.
$(CHANNEL)/views/corr_channel.lef: $(CHANNEL)/views/corr_channel_slow.lib scripts/abstract_antenna.tcl
	ABSTRACT_LEF=$(@D)/corr_channel.abstract.lef $(call layout,scripts/abstract_antenna.tcl,$(CHANNEL)/logs/abstract_antenna.log)
	cp $(@D)/corr_channel.abstract.lef $@

# GDS
# The routed DEF is streamed with the kit's cell and SRAM layouts.
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
stream_gds = $(KLAYOUT_PYTHON) flow/common/stream_gds.py --map $(PLATFORM_DIR)/sg13g2.map

$(CHANNEL)/final/final.gds: $(CHANNEL)/final/final.def flow/common/stream_gds.py
	$(stream_gds) --def $< --lef $(TECH_LEF) $(SC_LEF) $(MEMORY_LEFS) --gds $(CELL_GDS) $(MEMORY_GDS) --out $@ \
	    2>&1 | tee $(CHANNEL)/logs/gds.log

# A copy of the abstract with one pin's gate area made tiny must fail.
.PHONY: test-abstract-antenna
test-abstract-antenna: $(CHANNEL)/views/corr_channel.lef
	sed -f tests/cases/corr_channel_tiny_gate.sed $< > $(CHANNEL)/views/tiny_gate.lef
	cmp -s $< $(CHANNEL)/views/tiny_gate.lef && { echo "case changed nothing"; exit 1; } || true
	if RESULTS_DIR=$(CHANNEL)/layout ABSTRACT_LEF=$(CHANNEL)/views/tiny_gate.lef \
	    $(call layout,scripts/abstract_antenna.tcl,$(CHANNEL)/logs/tiny_gate.log); then \
	    echo "the tiny gate area passed"; exit 1; fi
	grep "^FAIL cfg_sel gate" $(CHANNEL)/logs/tiny_gate.log

# TOP
TOP := $(BUILD)/funen_corr
TOP_SDC := constraints/funen_corr.func.sdc
TOP_SHIFT_SDC := constraints/funen_corr.shift.sdc

$(TOP)/%: export DESIGN_NAME := funen_corr
$(TOP)/%: export SDC_FILE := $(TOP_SDC)
$(TOP)/%: export RESULTS_DIR := $(TOP)/layout
$(TOP)/%: export REPORTS_DIR := $(TOP)/reports
$(TOP)/%: export ADDITIONAL_LEFS := $(MEMORY_LEFS) $(CHANNEL)/views/corr_channel.lef
$(TOP)/%: export ADDITIONAL_LIBS := $(MEMORY_LIBS) $(CHANNEL)/views/corr_channel_slow.lib
$(TOP)/%: export FAST_ADDITIONAL_LIBS := $(MEMORY_FAST_LIBS) $(CHANNEL)/views/corr_channel_fast.lib
$(TOP)/%: export SHIFT_SDC_FILE := $(TOP_SHIFT_SDC)

$(TOP)/synth/inputs.sum: $(RTL) tools/synth.tcl $(TOP_SDC) $(CHANNEL_VIEWS) FORCE
	$(record_sums)

$(TOP)/synth/netlist.v: $(TOP)/synth/inputs.sum
	$(call synthesize,funen_corr,rtl/top/top.f,$(TOP_SDC),$(@D),corr_channel)

$(STAGES:%=$(TOP)/layout/%.sum) $(TOP)/layout/eco.sum $(TOP)/layout/final.sum: $(TOP)/layout/%.sum: flow/funen_corr/%.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_SHIFT_SDC) FORCE
	$(record_sums)

$(TOP)/layout/floorplan.sum: $(TOP)/synth/netlist.v $(CHANNEL)/views/corr_channel.lef
$(TOP)/layout/scan_swap.sum: $(TOP)/layout/floorplan.odb
$(TOP)/layout/pins.sum: $(TOP)/layout/scan_swap.odb
$(TOP)/layout/pdn.sum: $(TOP)/layout/pins.odb
$(TOP)/layout/place_global.sum: $(TOP)/layout/pdn.odb
$(TOP)/layout/spares.sum: $(TOP)/layout/place_global.odb
$(TOP)/layout/scan_stitch.sum: $(TOP)/layout/spares.odb
$(TOP)/layout/place.sum: $(TOP)/layout/scan_stitch.odb
$(TOP)/layout/cts.sum: $(TOP)/layout/place.odb $(CHANNEL_VIEWS)
$(TOP)/layout/global_route.sum: $(TOP)/layout/cts.odb
$(TOP)/layout/detailed_route.sum: $(TOP)/layout/global_route.odb
$(TOP)/layout/eco.sum: $(TOP)/layout/detailed_route.odb
$(TOP)/layout/final.sum: $(TOP)/layout/eco.odb
$(TOP)/final/final.def: $(TOP)/layout/final.sum
	@mkdir -p $(REPORTS_DIR) $(TOP)/logs
	$(call layout,flow/funen_corr/final.tcl,$(TOP)/logs/final.log)

TOP_VIEWS := $(TOP)/views/funen_corr.lef $(CORNERS:%=$(TOP)/views/funen_corr_%.lib)

# $(call top_view_env,PARTITION_FOLDER)
top_view_env = VIEW_CORNER=$* VIEW_CAPACITANCE=$(CAPACITANCE_$*) VIEW_DIR=$(@D) VIEW_SDC=$(@D)/funen_corr.views.sdc \
    LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELLS_$*).lib" \
    ADDITIONAL_LIBS="$(MEMORIES:%=$(SRAM_DIR)/lib/%_$(MEMORY_$*).lib) $1/views/corr_channel_$*.lib"

$(TOP)/views/funen_corr_%.lib: $(TOP)/final/final.def flow/funen_corr/views.tcl $(TOP_SDC) $(CHANNEL_VIEWS)
	@mkdir -p $(@D)
	grep -v set_driving_cell $(TOP_SDC) > $(@D)/funen_corr.views.sdc
	$(call top_view_env,$(CHANNEL)) $(call layout,flow/funen_corr/views.tcl,$(TOP)/logs/views_$*.log)

$(TOP)/views/funen_corr.lef: $(TOP)/views/funen_corr_slow.lib

# The partitions come in whole from their own filled GDS, after the kit's
# cells, so that the top's density windows over them count their fill.
$(TOP)/final/final.gds: $(TOP)/final/final.def $(CHANNEL)/final/filled.gds flow/common/stream_gds.py
	$(stream_gds) --def $< --lef $(TECH_LEF) $(SC_LEF) $(MEMORY_LEFS) $(CHANNEL)/views/corr_channel.lef \
	    --gds $(CELL_GDS) $(MEMORY_GDS) $(CHANNEL)/final/filled.gds --out $@ 2>&1 | tee $(TOP)/logs/gds.log

# STAGES
$(BUILD)/%.odb: $(BUILD)/%.sum
	@mkdir -p $(REPORTS_DIR) $(dir $(@D))logs
	$(call layout,flow/$(subst /layout/,/,$*).tcl,$(dir $(@D))logs/$(notdir $*).log)

# TARGETS
LEVELS := corr_channel funen_corr
.PHONY: $(foreach step,synth place route views gds,$(LEVELS:%=$(step)-%)) hand-off
synth-corr_channel: $(CHANNEL)/synth/netlist.v
place-corr_channel: $(CHANNEL)/layout/place.odb
route-corr_channel: $(CHANNEL)/final/final.def
views-corr_channel: $(CHANNEL_VIEWS)
gds-corr_channel: $(CHANNEL)/final/filled.gds
synth-funen_corr: $(TOP)/synth/netlist.v
place-funen_corr: $(TOP)/layout/place.odb
route-funen_corr: $(TOP)/final/final.def
views-funen_corr: $(TOP_VIEWS)
gds-funen_corr: $(TOP)/final/filled.gds

# HAND-OFF
# Filled GDS, abstract, netlist, constraints of both modes, and a timing view and
# parasitics for each corner, of both levels. The
# constraints are written out from the routed layout at the slow corner, so
# that each port budget names the flop whose clock it counts from.
HANDOFF := $(BUILD)/hand-off

# $(call hand_off_sdc,DESIGN,FOLDER,MODE,LIBS)
hand_off_sdc = HANDOFF_DESIGN=$1 HANDOFF_MODE=$3 HANDOFF_DATABASE=$2/final/final.odb \
    HANDOFF_SPEF=$2/views/$1_slow.spef HANDOFF_SDC=$(HANDOFF)/$1/$1.$3.sdc ADDITIONAL_LIBS="$4" \
    $(call layout,scripts/handoff_sdc.tcl,$2/logs/hand_off_$3.log)

# $(call hand_off_level,DESIGN,FOLDER,LIBS)
define hand_off_level
mkdir -p $(HANDOFF)/$1
cp $2/final/filled.gds $(HANDOFF)/$1/$1.gds
cp $2/views/$1.lef $2/views/$1.v $(HANDOFF)/$1/
cp $2/final/final_pg.v $(HANDOFF)/$1/$1_pg.v
cp $(CORNERS:%=$2/views/$1_%.lib) $(CORNERS:%=$2/views/$1_%.spef) $(HANDOFF)/$1/
$(call hand_off_sdc,$1,$2,func,$3)
$(call hand_off_sdc,$1,$2,shift,$3)
endef

# The lane capture report comes from the checks that make signoff runs on
# the same layouts.
LANE_REPORT := $(BUILD)/checks/lane_capture.txt

hand-off: gds-corr_channel views-corr_channel gds-funen_corr views-funen_corr
	@test -s $(LANE_REPORT) || { echo "no $(LANE_REPORT): make signoff writes it"; exit 1; }
	rm -rf $(HANDOFF)
	$(call hand_off_level,corr_channel,$(CHANNEL),$(MEMORY_LIBS))
	$(call hand_off_level,funen_corr,$(TOP),$(MEMORY_LIBS) $(CHANNEL)/views/corr_channel_slow.lib)
	cp $(LANE_REPORT) $(HANDOFF)/funen_corr/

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

# PICTURES
# The README's layout pictures, drawn from each level's GDS.
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: pictures
pictures: $(CHANNEL)/final/final.gds $(TOP)/final/final.gds
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(CHANNEL)/final/final.gds doc/images/corr_channel_routed.png --layers $(KIT_LAYERS)
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(TOP)/final/final.gds doc/images/funen_corr_routed.png --layers $(KIT_LAYERS)

# SIGN-OFF
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: function early ci
function:
	signoff run signoff/corr_channel125.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_function

# The top is judged on its placed database, because the exceptions on the
# scan chain's lockup latches match paths only once the chains are stitched.
early: $(CHANNEL)/layout/place.odb $(TOP)/layout/place.odb
	signoff run signoff/corr_channel125.toml --early $(CHANNEL)/layout/place.def --out $(SIGNOFF_OUT)/early_corr_channel
	signoff run signoff/funen_corr125.toml --early $(TOP)/layout/place.def --out $(SIGNOFF_OUT)/early_funen_corr

# What every landing runs, in this order. The bench also runs at 8 ns on the
# RTL with its bad inputs, its reset run once more with the probe on the
# register port, and its registers run on a copy of the RTL whose channel
# DELAY keeps its value through a core reset, which must fail; and the cases
# must be as the generator writes them.
ci: function ci-bench-8ns check-cases ci-flow equiv test-check-floorplan early

.PHONY: ci-bench-8ns
ci-bench-8ns:
	$(MAKE) --no-print-directory PERIOD_NS=8 bench-runs test-bench-periods check-bus-reset-capture test-delay-reset

# FULL SIGN-OFF
# Both levels are built from their sources to GDS. The partition is judged
# by the sign-off command while the top is built, and the top last, since
# its check of levels reads the partition's report. Each run has its own
# output folder. In a release run the kit's extra DRC rules follow on both
# levels, which the release bars leave out above 10,000 cells. The project's
# own checks then run on the same layouts. Every step runs, and the target
# fails at the end if one of them failed. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
OWN_CHECKS ?=
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff:
	rm -rf $(CHANNEL) $(TOP) $(HANDOFF) $(BUILD)/checks
	$(MAKE) --no-print-directory route-corr_channel views-corr_channel gds-corr_channel
	status=0; mkdir -p $(SIGNOFF_OUT); \
	signoff run signoff/corr_channel125.toml -D build=$(BUILD) --out $(SIGNOFF_OUT)/corr_channel125 $(SIGNOFF_ARGS) \
	    > $(SIGNOFF_OUT)/corr_channel125.log 2>&1 & partition=$$!; \
	$(MAKE) --no-print-directory gds-funen_corr views-funen_corr || status=1; \
	wait $$partition || status=1; \
	cat $(SIGNOFF_OUT)/corr_channel125.log; \
	$(MAKE) --no-print-directory $(TOP_POWER) || status=1; \
	signoff run signoff/funen_corr125.toml -D build=$(BUILD) --out $(SIGNOFF_OUT)/funen_corr125 $(SIGNOFF_ARGS) || status=1; \
	$(if $(findstring --release,$(SIGNOFF_ARGS)),$(MAKE) --no-print-directory -j 2 drc-extra-corr_channel125 drc-extra-funen_corr125 || status=1;) \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory hand-off || status=1; \
	exit $$status

# A release run of the sign-off command leaves the kit's extra DRC rules out
# above 10,000 cells, so make signoff then runs DRC alone once more on each
# level without the release bars, which keeps them.
.PHONY: drc-extra-corr_channel125 drc-extra-funen_corr125
drc-extra-corr_channel125 drc-extra-funen_corr125: drc-extra-%:
	signoff run signoff/$*.toml -D build=$(BUILD) --only drc --out $(SIGNOFF_OUT)/$*_extra_rules

# The top's supply sources come from its routed straps, and each partition's
# power from the partition's own sign-off report.
TOP_POWER := signoff/funen_corr.power.toml

$(TOP_POWER): $(TOP)/final/final.def $(SIGNOFF_OUT)/corr_channel125/report.json scripts/power_setup.py
	python3 scripts/power_setup.py --def $(TOP)/final/final.def --layer TopMetal2 --nets VDD VSS \
	    --partition corr_channel $(SIGNOFF_OUT)/corr_channel125/report.json --out $@

# Without the partition's report the set-up must not be written.
.PHONY: test-power-setup
test-power-setup: $(TOP)/final/final.def
	if python3 scripts/power_setup.py --def $< --layer TopMetal2 --nets VDD VSS \
	    --partition corr_channel $(BUILD)/no_such_report.json --out $(BUILD)/power_setup_test.toml \
	    > $(BUILD)/power_setup_test.log 2>&1; then echo "the missing report passed"; exit 1; fi
	test ! -e $(BUILD)/power_setup_test.toml
	grep "no sign-off report" $(BUILD)/power_setup_test.log

include scripts/checks.mk
include scripts/proofs.mk
include scripts/power.mk
include scripts/grid.mk
include scripts/glitch.mk
include scripts/bench_checks.mk
include scripts/fill.mk

# FOUR-STATE CHECK
FOURSTATE := $(BUILD)/fourstate
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(MEMORIES:%=$(SRAM_DIR)/verilog/%.v)

.PHONY: fourstate test-fourstate
fourstate:
	@mkdir -p $(FOURSTATE)
	$(call fourstate,fourstate_tb,$(KIT_MODELS),rtl/top/top.f,tb/fourstate_tb.sv +period_ns=$(PERIOD_NS),$(FOURSTATE)/fourstate_$(PERIOD_PS)ps.log)
	grep -q "FOURSTATE PASS" $(FOURSTATE)/fourstate_$(PERIOD_PS)ps.log

# A copy of the RTL whose stream valid has no reset must fail the check.
test-fourstate:
	rm -rf $(FOURSTATE)/valid_unreset && mkdir -p $(FOURSTATE)/valid_unreset
	cp -r rtl $(FOURSTATE)/valid_unreset/
	patch -s -p1 -d $(FOURSTATE)/valid_unreset < tests/cases/fourstate_valid_unreset.patch
	cd $(FOURSTATE)/valid_unreset && if $(call fourstate,fourstate_tb,$(KIT_MODELS),rtl/top/top.f,$(CURDIR)/tb/fourstate_tb.sv,run.log); then \
	    echo "the unreset stream valid passed"; exit 1; fi
	grep "FOURSTATE FAIL wf_valid" $(FOURSTATE)/valid_unreset/run.log
