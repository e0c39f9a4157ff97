POWER = $(BUILD)/power
STAGE ?= final

.PHONY: power-corr_channel power-funen_corr power-breakdown-corr_channel power-breakdown-funen_corr test-power-breakdown

# STAGE DATABASES
# Final stages read the typical parasitics of their views. The others
# estimate their wires from the placement.
power_database_corr_channel = $(if $(filter final,$1),$(CHANNEL)/final/final.odb,$(CHANNEL)/layout/$1.odb)
power_database_funen_corr = $(if $(filter final,$1),$(TOP)/final/final.odb,$(TOP)/layout/$1.odb)
power_spef_corr_channel = $(if $(filter final,$1),$(CHANNEL)/views/corr_channel_typ.spef)
power_spef_funen_corr = $(if $(filter final,$1),$(TOP)/views/funen_corr_typ.spef)

# WORKLOAD SIMULATION
# The partition's netlist stands in all four places of the top's RTL, and the
# first channel is dumped. The top's netlist runs with the partition's RTL.
POWER_SCOPE_corr_channel := funen_corr_tb.dut.u_chan0
POWER_SCOPE_funen_corr := funen_corr_tb.dut
POWER_SDC_corr_channel := $(CHANNEL_SDC)
POWER_SDC_funen_corr := $(TOP_SDC)
POWER_LIBS_corr_channel = $(MEMORIES:%=$(SRAM_DIR)/lib/%_$(MEMORY_typ).lib)
POWER_LIBS_funen_corr = $(POWER_LIBS_corr_channel) $(CHANNEL)/views/corr_channel_typ.lib

power_rtl_corr_channel = grep -v chan.f rtl/top/top.f; echo rtl/lib/clock_gate.sv
power_rtl_funen_corr = cat rtl/chan/chan.f

# $(call power_estimate,LEVEL,STAGE,FOLDER)
define power_estimate
@test -s $(call power_database_$1,$2) || { echo "no database $(call power_database_$1,$2)"; exit 1; }
@test -z "$(call power_spef_$1,$2)" || test -s $(call power_spef_$1,$2) || { echo "no parasitics $(call power_spef_$1,$2)"; exit 1; }
rm -rf $3 && mkdir -p $3
POWER_DATABASE=$(call power_database_$1,$2) POWER_NETLIST=$3/netlist.v \
    $(call layout,scripts/stage_netlist.tcl,$3/netlist.log)
{ $(call power_rtl_$1,$1,$2); echo $3/netlist.v; printf '%s\n' $(KIT_MODELS); cat tb/bench.f; } > $3/bench.f
$(call workload_dump,$3/bench.f,$(POWER_SCOPE_$1),$3/workload.vcd,$3/workload.log)
grep -q "BENCH PASS" $3/workload.log
POWER_DATABASE=$(call power_database_$1,$2) POWER_SPEF="$(call power_spef_$1,$2)" POWER_STAGE=$2 \
    POWER_VCD=$3/workload.vcd POWER_SCOPE=$(subst .,/,$(POWER_SCOPE_$1)) POWER_DIR=$3 SDC_FILE=$(POWER_SDC_$1) \
    LIB_FILES=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELLS_typ).lib ADDITIONAL_LIBS="$(POWER_LIBS_$1)" \
    $(call layout,scripts/stage_power.tcl,$3/power.log)
endef

power-corr_channel power-funen_corr: power-%: FORCE
	$(call power_estimate,$*,$(STAGE),$(POWER)/$*/$(STAGE))

# BREAKDOWN
# By kind, by unit, clock gates and SRAM enables, from a stage's estimate.
# POWER_TABLE may name another table of the same layout, such as sign-off's,
# which is then checked against the netlist but not against our report.
POWER_LIBERTY_corr_channel = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELLS_typ).lib $(POWER_LIBS_corr_channel)
POWER_LIBERTY_funen_corr = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELLS_typ).lib $(POWER_LIBS_funen_corr)
POWER_TABLE ?=

# $(call power_breakdown,LEVEL,FOLDER,TABLE,REPORT)
power_breakdown = python3 scripts/power_breakdown.py --design $1 --instances $3 $(if $4,--report $4) \
    --clock-only $2/registers_clock_only.tsv --netlist $2/netlist.v --liberty $(POWER_LIBERTY_$1) \
    --dump $2/workload.vcd --scope $(POWER_SCOPE_$1)

breakdown_file = $(POWER)/$1/$(STAGE)/$(if $(POWER_TABLE),breakdown_$(notdir $(patsubst %/,%,$(dir $(POWER_TABLE)))).rst,breakdown.rst)

power-breakdown-corr_channel power-breakdown-funen_corr: power-breakdown-%: FORCE
	$(call power_breakdown,$*,$(POWER)/$*/$(STAGE),$(or $(POWER_TABLE),$(POWER)/$*/$(STAGE)/instances.tsv),$(if $(POWER_TABLE),,$(POWER)/$*/$(STAGE)/power.rpt)) \
	    > $(call breakdown_file,$*).new
	mv $(call breakdown_file,$*).new $(call breakdown_file,$*)
	cat $(call breakdown_file,$*)

# A partition table without the row of the coherent sum SRAM must fail.
test-power-breakdown:
	sed -f tests/cases/corr_channel_power_row_missing.sed $(POWER)/corr_channel/$(STAGE)/instances.tsv \
	    > $(POWER)/corr_channel/$(STAGE)/row_missing.tsv
	if $(call power_breakdown,corr_channel,$(POWER)/corr_channel/$(STAGE),$(POWER)/corr_channel/$(STAGE)/row_missing.tsv) \
	    > $(POWER)/corr_channel/$(STAGE)/row_missing.log; then echo "the missing row passed"; exit 1; fi
	grep "^FAIL missing row u_dump.u_coherent_memory.u_macro" $(POWER)/corr_channel/$(STAGE)/row_missing.log

# SCAN SHIFT
# The final layouts with scan_en and test_mode high. The chain check's bench
# shifts a random pattern through every chain, with SHIFT_WINDOW cycles more
# than the longest chain, and the estimate reads the dump from the cycle in
# which the longest chain is full, since no flop holds a pattern bit before
# it. The bench's shift cycle is 40 ns.
.PHONY: power-shift-corr_channel power-shift-funen_corr ir-shift-corr_channel ir-shift-funen_corr test-ir-shift

SHIFT_WINDOW ?= 512
SCAN_CYCLE_NS := 40
SHIFT_DATABASE_corr_channel = $(CHANNEL)/final/final.odb
SHIFT_DATABASE_funen_corr = $(TOP)/final/final.odb
SHIFT_SPEF_corr_channel = $(CHANNEL)/views/corr_channel_typ.spef
SHIFT_SPEF_funen_corr = $(TOP)/views/funen_corr_typ.spef
SHIFT_SDC_corr_channel := constraints/corr_channel.shift.sdc
SHIFT_SDC_funen_corr := $(TOP_SHIFT_SDC)
SHIFT_LIBS_corr_channel = $(POWER_LIBS_corr_channel)
SHIFT_LIBS_funen_corr = $(POWER_LIBS_corr_channel) $(CHANNEL)/views/corr_channel_typ.lib

# The top's chains run through the routed partition's netlist.
SHIFT_NETLISTS_corr_channel = $(POWER)/corr_channel/shift/netlist.v
SHIFT_NETLISTS_funen_corr = $(POWER)/funen_corr/shift/netlist.v $(CHANNEL)/final/final.v

# $(call shift_power,LEVEL,FOLDER)
define shift_power
@for file in $(SHIFT_DATABASE_$1) $(SHIFT_SPEF_$1) $(filter-out $2/%,$(SHIFT_NETLISTS_$1)); do \
    test -s $$file || { echo "FAIL no $$file"; exit 1; }; done
rm -rf $2 && mkdir -p $2
POWER_DATABASE=$(SHIFT_DATABASE_$1) POWER_NETLIST=$2/netlist.v $(call layout,scripts/stage_netlist.tcl,$2/netlist.log)

python3 scripts/scan_chains.py $(addprefix --liberty ,$(LIB_FILES) $(MEMORY_LIBS)) --top $1 \
    $(addprefix --netlist ,$(SHIFT_NETLISTS_$1)) --clock $(SCAN_CLOCK_$1) --high $(SCAN_HIGH_$1) \
    --extra $(SHIFT_WINDOW) --bench $2/bench.v | tee $2/chains.log
printf '%s\n' $2/bench.v $(SHIFT_NETLISTS_$1) $(SCAN_MODELS)/cells.v $(SCAN_MODELS)/memories.v \
    scripts/scan_cells.v > $2/bench.f
$(call shift_dump,$2/bench.f,scan_bench.dut,$2/shift.vcd,$2/shift.log)
grep -q "^SCAN PASS" $2/shift.log || { echo "FAIL the chains did not shift, see $2/shift.log"; exit 1; }

longest=$$(sed -n 's/.*: \([0-9]*\) flops.*/\1/p' $2/chains.log | sort -n | tail -1); \
POWER_DATABASE=$(SHIFT_DATABASE_$1) POWER_SPEF=$(SHIFT_SPEF_$1) POWER_STAGE=final \
    POWER_VCD=$2/shift.vcd POWER_BEGIN_NS=$$((longest * $(SCAN_CYCLE_NS))) POWER_SCOPE=scan_bench/dut POWER_DIR=$2 \
    SDC_FILE=$(SHIFT_SDC_$1) LIB_FILES=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELLS_typ).lib ADDITIONAL_LIBS="$(SHIFT_LIBS_$1)" \
    $(call layout,scripts/stage_power.tcl,$2/power.log)
python3 scripts/power_breakdown.py --design $1 --instances $2/instances.tsv --report $2/power.rpt \
    --clock-only $2/registers_clock_only.tsv --netlist $2/netlist.v \
    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELLS_typ).lib $(SHIFT_LIBS_$1) \
    --dump $2/shift.vcd --scope scan_bench.dut --clock $(SCAN_CLOCK_$1) > $2/breakdown.rst
endef

# STATIC IR DROP
# Each instance draws its shift power with the registers' clock pins counted
# twice, as sign-off counts them, and each partition at the top draws the
# partition's own shift figure, so the partition's run comes first. The top
# is fed at the sign-off's sources. A partition is fed only at the routed
# top's vias from its TopMetal2 straps onto the partition's TopMetal1
# stripes, each via a square of the stripe's width, once for each of the four
# placements. Sign-off feeds a partition over the whole length of every
# TopMetal1 pin, so this is the harder case.
IR_LIMIT_PCT ?= 1.5
IR_SUPPLY_V := 1.2
IR_SOURCES_funen_corr = --sources $(TOP_POWER) --def $(TOP)/final/final.def
IR_SOURCES_corr_channel = --top-def $(TOP)/final/final.def --def $(CHANNEL)/final/final.def
ir_partition_funen_corr = --partition corr_channel $1/instances.tsv $1/registers_clock_only.tsv

# $(call ir_drop,LEVEL,POWER_FOLDER,IR_FOLDER,SOURCE_ARGUMENTS,PARTITION_POWER_FOLDER,CURRENTS)
# CURRENTS, when not empty, has the analysis also write each run's currents.
define ir_drop
rm -rf $3 && mkdir -p $3
python3 scripts/grid_ir.py setup --design $1 --database $(SHIFT_DATABASE_$1) --instances $2/instances.tsv \
    --clock-only $2/registers_clock_only.tsv $(call ir_partition_$1,$5) $4 --nets VDD VSS --supply VDD \
    --volts $(IR_SUPPLY_V) --out $3 | tee $3/setup.log
IR_DATABASE=$(SHIFT_DATABASE_$1) IR_DIR=$3 IR_CURRENTS=$6 LIB_FILES=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELLS_typ).lib \
    ADDITIONAL_LIBS="$(SHIFT_LIBS_$1)" $(call layout,scripts/grid_ir.tcl,$3/grid.log) \
    || { echo "FAIL the grid analysis did not finish, see $3/grid.log"; exit 1; }
python3 scripts/grid_ir.py judge --dir $3 --volts $(IR_SUPPLY_V) --limit-pct $(IR_LIMIT_PCT) | tee $3/judge.log
endef

power-shift-corr_channel power-shift-funen_corr: power-shift-%: $(SCAN_MODELS)/cells.v FORCE
	$(call shift_power,$*,$(POWER)/$*/shift)
	$(MAKE) --no-print-directory ir-shift-$*

IR_FOLDER ?= ir

ir-shift-corr_channel ir-shift-funen_corr: ir-shift-%: FORCE
	$(call ir_drop,$*,$(POWER)/$*/shift,$(POWER)/$*/shift/$(IR_FOLDER),$(IR_SOURCES_$*),$(POWER)/corr_channel/shift)

# The top's sources with every strap end but the first of each net taken
# away must fail its limit, and a sources file without the VSS list must not
# run at all.
SHIFT_CASES = $(POWER)/funen_corr/shift/cases

test-ir-shift:
	@mkdir -p $(SHIFT_CASES)
	sed -f tests/cases/funen_corr_sources_crippled.sed $(TOP_POWER) > $(SHIFT_CASES)/crippled.toml
	cmp -s $(TOP_POWER) $(SHIFT_CASES)/crippled.toml && { echo "the crippled sources changed nothing"; exit 1; } || true
	if $(MAKE) --no-print-directory ir-shift-funen_corr TOP_POWER=$(SHIFT_CASES)/crippled.toml IR_FOLDER=cases/crippled \
	    > $(SHIFT_CASES)/crippled.log 2>&1; then echo "the crippled sources passed"; exit 1; fi
	grep "^FAIL VDD drop" $(SHIFT_CASES)/crippled.log
	sed -f tests/cases/funen_corr_sources_no_ground.sed $(TOP_POWER) > $(SHIFT_CASES)/no_ground.toml
	if $(MAKE) --no-print-directory ir-shift-funen_corr TOP_POWER=$(SHIFT_CASES)/no_ground.toml IR_FOLDER=cases/no_ground \
	    > $(SHIFT_CASES)/no_ground.log 2>&1; then echo "the sources without VSS passed"; exit 1; fi
	grep "^FAIL .* has no power.sources.VSS" $(SHIFT_CASES)/no_ground.log
