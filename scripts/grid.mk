# SUPPLY GRIDS AT A POWER TABLE
# Static drop and DC current density of VDD and VSS at both levels, from the
# per-instance tables in $(POWER)/LEVEL/$(GRID_POWER), which hold the power
# with glitches. Any other table of the same layout serves (GRID_POWER=shift,
# or final after make power-corr_channel STAGE=final). The sources, limits and
# partition feed are those of the scan shift analysis above. The partition
# runs first, because each copy at the top draws the partition's own figure.
# Every piece of the grid is held to the technology LEF's DCCURRENTDENSITY
# AVERAGE of its layer.
.PHONY: grid-corr_channel grid-funen_corr test-grid-current

GRID_POWER ?= glitch
GRID_MACRO_LEFS_corr_channel = $(MEMORY_LEFS)
GRID_MACRO_LEFS_funen_corr = $(MEMORY_LEFS) $(CHANNEL)/views/corr_channel.lef
GRID_OVER_funen_corr = --over corr_channel
GRID_DEF_corr_channel = $(CHANNEL)/final/final.def
GRID_DEF_funen_corr = $(TOP)/final/final.def

# $(call grid_current,LEVEL,IR_FOLDER,TECHNOLOGY_LEF,LAYOUT_DEF,CURRENTS_FOLDER)
grid_current = python3 scripts/grid_current.py --lef $3 --def $4 --macro-lef $(GRID_MACRO_LEFS_$1) $(GRID_OVER_$1) \
    $$(awk '{print "--run", $$1, $$3, "$5/" $$3 ".current.csv"}' $2/runs.txt)

grid-corr_channel grid-funen_corr: grid-%: FORCE
	$(call ir_drop,$*,$(POWER)/$*/$(GRID_POWER),$(POWER)/$*/$(GRID_POWER)/grid,$(IR_SOURCES_$*),$(POWER)/corr_channel/$(GRID_POWER),1)
	$(call grid_current,$*,$(POWER)/$*/$(GRID_POWER)/grid,$(TECH_LEF),$(GRID_DEF_$*),$(POWER)/$*/$(GRID_POWER)/grid) \
	    | tee $(POWER)/$*/$(GRID_POWER)/grid/current.log

# Each case must fail on the top's grid as last analysed: one TopMetal2
# strap drawn narrow, the currents scaled up, and a technology LEF without
# the Metal1 limit.
GRID_CASES = $(POWER)/funen_corr/$(GRID_POWER)/grid_cases
GRID_TOP = $(POWER)/funen_corr/$(GRID_POWER)/grid
GRID_SCALE := 50

test-grid-current:
	@test -s $(GRID_TOP)/runs.txt || { echo "FAIL no analysis in $(GRID_TOP): run make grid-funen_corr first"; exit 1; }
	rm -rf $(GRID_CASES) && mkdir -p $(GRID_CASES)/scaled

	sed -f tests/cases/funen_corr_strap_narrowed.sed $(TOP)/final/final.def > $(GRID_CASES)/narrowed.def
	cmp -s $(TOP)/final/final.def $(GRID_CASES)/narrowed.def && { echo "the narrowed strap changed nothing"; exit 1; } || true
	if $(call grid_current,funen_corr,$(GRID_TOP),$(TECH_LEF),$(GRID_CASES)/narrowed.def,$(GRID_TOP)) \
	    > $(GRID_CASES)/narrowed.log; then echo "the narrowed strap passed"; exit 1; fi
	grep "^FAIL VDD TopMetal2 ratio" $(GRID_CASES)/narrowed.log

	for file in $(GRID_TOP)/*.current.csv; do \
	    awk -F, -v OFS=, 'NR > 1 { $$7 = $$7 * $(GRID_SCALE) } { print }' $$file > $(GRID_CASES)/scaled/$$(basename $$file); done
	if $(call grid_current,funen_corr,$(GRID_TOP),$(TECH_LEF),$(TOP)/final/final.def,$(GRID_CASES)/scaled) \
	    > $(GRID_CASES)/scaled.log; then echo "the scaled currents passed"; exit 1; fi
	grep "^FAIL V[DS][DS] [A-Za-z0-9]* ratio" $(GRID_CASES)/scaled.log

	sed -f tests/cases/tech_lef_no_metal1_limit.sed $(TECH_LEF) > $(GRID_CASES)/no_limit.lef
	cmp -s $(TECH_LEF) $(GRID_CASES)/no_limit.lef && { echo "the LEF without a limit changed nothing"; exit 1; } || true
	if $(call grid_current,funen_corr,$(GRID_TOP),$(GRID_CASES)/no_limit.lef,$(TOP)/final/final.def,$(GRID_TOP)) \
	    > $(GRID_CASES)/no_limit.log; then echo "the LEF without a Metal1 limit passed"; exit 1; fi
	grep "^FAIL .*: Metal1 has no DC current limit" $(GRID_CASES)/no_limit.log
