POWER = $(BUILD)/power
STAGE ?= final

.PHONY: power-corr_channel power-funen_corr power-breakdown-corr_channel power-breakdown-funen_corr test-power-breakdown

# STAGE DATABASES
# Final stages read the typical parasitics of their
# views, the others estimate their wires from placement.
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
{ $(power_rtl_$1); echo $3/netlist.v; printf '%s\n' $(KIT_MODELS); cat tb/bench.f; } > $3/bench.f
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
