# GLITCH POWER
# The workload runs on the whole routed block: the top's netlist with the
# partition's netlist in all four places, every cell and SRAM timed from an
# SDF of its level's routed layout at the typical corner. A level's dump is
# read by the same power analysis as the zero-delay estimate (power.mk), and a
# zero-delay run of the same netlists at the same period gives the reference.
# Both runs take the workload's whole window at PERIOD_NS.
.PHONY: glitch-inputs glitch-power-corr_channel glitch-power-funen_corr test-glitch-power

GLITCH_INPUTS := $(POWER)/glitch_inputs
GLITCH_SDF_corr_channel ?= $(GLITCH_INPUTS)/corr_channel.sdf
GLITCH_SDF_funen_corr ?= $(GLITCH_INPUTS)/funen_corr.sdf
GLITCH_SCOPES = funen_corr_tb.dut=$(GLITCH_SDF_funen_corr) \
    $(foreach channel,0 1 2 3,funen_corr_tb.dut.u_chan$(channel)=$(GLITCH_SDF_corr_channel))
GLITCH_LIBS_corr_channel = $(POWER_LIBS_corr_channel)
GLITCH_LIBS_funen_corr = $(POWER_LIBS_funen_corr)
GLITCH_DATABASE_corr_channel = $(CHANNEL)/final/final.odb
GLITCH_DATABASE_funen_corr = $(TOP)/final/final.odb
GLITCH_SPEF_corr_channel = $(CHANNEL)/views/corr_channel_typ.spef
GLITCH_SPEF_funen_corr = $(TOP)/views/funen_corr_typ.spef

# NETLISTS AND DELAYS
# The partition's cells in the top's SDF carry the timing view's delays,
# which its own netlist and SDF replace, so they are left out.
glitch-inputs:
	@for file in $(foreach level,$(LEVELS),$(GLITCH_DATABASE_$(level)) $(GLITCH_SPEF_$(level))) $(CHANNEL)/views/corr_channel_typ.lib; do \
	    test -s $$file || { echo "FAIL no $$file"; exit 1; }; done
	rm -rf $(GLITCH_INPUTS) && mkdir -p $(GLITCH_INPUTS)
	$(foreach level,$(LEVELS),POWER_DATABASE=$(GLITCH_DATABASE_$(level)) POWER_NETLIST=$(GLITCH_INPUTS)/$(level).v \
	    $(call layout,scripts/stage_netlist.tcl,$(GLITCH_INPUTS)/$(level)_netlist.log) > /dev/null;)
	SDF_DATABASE=$(GLITCH_DATABASE_corr_channel) SDF_SPEF=$(GLITCH_SPEF_corr_channel) SDF_FILE=$(GLITCH_INPUTS)/corr_channel.sdf \
	    SDC_FILE=$(CHANNEL_SDC) LIB_FILES=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELLS_typ).lib \
	    ADDITIONAL_LIBS="$(GLITCH_LIBS_corr_channel)" $(call layout,scripts/stage_sdf.tcl,$(GLITCH_INPUTS)/corr_channel_sdf.log) > /dev/null
	SDF_DATABASE=$(GLITCH_DATABASE_funen_corr) SDF_SPEF=$(GLITCH_SPEF_funen_corr) SDF_FILE=$(GLITCH_INPUTS)/funen_corr_all.sdf \
	    SDC_FILE=$(TOP_SDC) LIB_FILES=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELLS_typ).lib \
	    ADDITIONAL_LIBS="$(GLITCH_LIBS_funen_corr)" $(call layout,scripts/stage_sdf.tcl,$(GLITCH_INPUTS)/funen_corr_sdf.log) > /dev/null
	python3 scripts/sdf_strip.py --drop corr_channel $(GLITCH_INPUTS)/funen_corr_all.sdf $(GLITCH_INPUTS)/funen_corr.sdf
	{ printf '%s\n' $(LEVELS:%=$(GLITCH_INPUTS)/%.v) $(KIT_MODELS); cat tb/bench.f; } > $(GLITCH_INPUTS)/bench.f

# $(call glitch_estimate,LEVEL,FOLDER)
# The annotation is checked on a run of one tick before the whole run. The
# dump's scope is that of the zero-delay estimate, and the top's partitions
# are its own netlists here.
define glitch_estimate
@mkdir -p $(POWER)/$1
$(call timed_probe,$(GLITCH_INPUTS)/bench.f,$(POWER)/$1/glitch_probe.log,$(GLITCH_SCOPES))
@$(call sdf_applied,$(POWER)/$1/glitch_probe.log,5)
rm -rf $2 $(POWER)/$1/zero_delay && mkdir -p $2 $(POWER)/$1/zero_delay
mv $(POWER)/$1/glitch_probe.log $2/probe.log

$(call timed_dump,$(GLITCH_INPUTS)/bench.f,$(POWER_SCOPE_$1),$2/workload.vcd,$2/workload.log,$(GLITCH_SCOPES))
grep -q "BENCH PASS" $2/workload.log
@$(call sdf_applied,$2/workload.log,5)
$(call period_dump,$(GLITCH_INPUTS)/bench.f,$(POWER_SCOPE_$1),$(POWER)/$1/zero_delay/workload.vcd,$(POWER)/$1/zero_delay/workload.log)
grep -q "BENCH PASS" $(POWER)/$1/zero_delay/workload.log

for folder in $2 $(POWER)/$1/zero_delay; do \
    cp $(GLITCH_INPUTS)/$1.v $$folder/netlist.v; \
    POWER_DATABASE=$(GLITCH_DATABASE_$1) POWER_SPEF=$(GLITCH_SPEF_$1) POWER_STAGE=final \
        POWER_VCD=$$folder/workload.vcd POWER_SCOPE=$(subst .,/,$(POWER_SCOPE_$1)) POWER_DIR=$$folder SDC_FILE=$(POWER_SDC_$1) \
        LIB_FILES=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELLS_typ).lib ADDITIONAL_LIBS="$(GLITCH_LIBS_$1)" \
        $(call layout,scripts/stage_power.tcl,$$folder/power.log) > /dev/null || exit 1; done

python3 scripts/glitch_check.py --design $1 --timed $2 --zero $(POWER)/$1/zero_delay \
    --liberty $(POWER_LIBERTY_$1) $(GLITCH_GOAL_$1) | tee $2/glitch.rst
$(call power_breakdown,$1,$2,$2/instances.tsv,$2/power.rpt) > $2/breakdown.rst
endef

# The level's figure with glitches is held to its power goal: sign-off's
# figure, its own glitches and, at the top, four times the partition's.
GLITCH_GOAL_corr_channel = --signoff $(SIGNOFF_OUT)/corr_channel125/report.json --limits signoff/corr_channel125.limits.toml
GLITCH_GOAL_funen_corr = --signoff $(SIGNOFF_OUT)/funen_corr125/report.json --limits signoff/funen_corr125.limits.toml \
    --partition $(POWER)/corr_channel/glitch/glitch_mw.txt 4

glitch-power-corr_channel glitch-power-funen_corr: glitch-power-%: glitch-inputs
	$(call glitch_estimate,$*,$(POWER)/$*/glitch)

# A partition SDF whose instance names all carry a prefix that the netlist
# does not have must fail before the whole run, and so must a table with
# delays that equals the zero-delay one, and the partition's figure against a
# goal lowered to 10 mW.
GLITCH_CASES = $(POWER)/glitch_cases

test-glitch-power: glitch-inputs
	rm -rf $(GLITCH_CASES) && mkdir -p $(GLITCH_CASES)
	sed -f tests/cases/corr_channel_sdf_renamed.sed $(GLITCH_INPUTS)/corr_channel.sdf > $(GLITCH_CASES)/renamed.sdf
	cmp -s $(GLITCH_INPUTS)/corr_channel.sdf $(GLITCH_CASES)/renamed.sdf && { echo "the renaming changed nothing"; exit 1; } || true
	if $(MAKE) --no-print-directory glitch-power-corr_channel GLITCH_SDF_corr_channel=$(GLITCH_CASES)/renamed.sdf \
	    > $(GLITCH_CASES)/renamed.log 2>&1; then echo "the renamed SDF passed"; exit 1; fi
	grep "^FAIL the delays of an SDF file were not all applied" $(GLITCH_CASES)/renamed.log
	test -s $(POWER)/corr_channel/glitch/instances.tsv || { echo "FAIL run make glitch-power-corr_channel first"; exit 1; }
	if python3 scripts/glitch_check.py --design corr_channel --timed $(POWER)/corr_channel/glitch \
	    --zero $(POWER)/corr_channel/glitch --liberty $(POWER_LIBERTY_corr_channel) > $(GLITCH_CASES)/equal.log; then \
	    echo "the equal tables passed"; exit 1; fi
	grep "^FAIL only 0.0% of the cells changed" $(GLITCH_CASES)/equal.log
	sed -f tests/cases/corr_channel_power_goal_low.sed signoff/corr_channel125.limits.toml > $(GLITCH_CASES)/goal_low.toml
	if python3 scripts/glitch_check.py --design corr_channel --timed $(POWER)/corr_channel/glitch \
	    --zero $(POWER)/corr_channel/zero_delay --liberty $(POWER_LIBERTY_corr_channel) \
	    --signoff $(SIGNOFF_OUT)/corr_channel125/report.json --limits $(GLITCH_CASES)/goal_low.toml > $(GLITCH_CASES)/goal_low.log; then \
	    echo "the lowered goal passed"; exit 1; fi
	grep "^FAIL corr_channel power with glitches .* is over its goal of 10.0 mW" $(GLITCH_CASES)/goal_low.log
