# FILL
# Activ and metal fill go into each level's streamed GDS, which sign-off and
# the hand-off then take. The partition fills its own layers, Metal5 and
# below, in its top cell. TopMetal1 and TopMetal2 over a partition carry the
# top's straps, so the partition leaves them empty. The top fills every layer
# in its strips and channels and takes the partitions with their own fill.
CHANNEL_FILL_LAYERS := Activ Metal1 Metal2 Metal3 Metal4 Metal5
TOP_FILL_LAYERS := $(CHANNEL_FILL_LAYERS) TopMetal1 TopMetal2

$(CHANNEL)/final/filled.gds: $(CHANNEL)/final/final.gds scripts/fill.py
	$(KLAYOUT_PYTHON) scripts/fill.py --gds $< --out $@ --layers $(CHANNEL_FILL_LAYERS) --threads $(NUM_CORES) \
	    2>&1 | tee $(CHANNEL)/logs/fill.log

$(TOP)/final/filled.gds: $(TOP)/final/final.gds scripts/fill.py
	$(KLAYOUT_PYTHON) scripts/fill.py --gds $< --out $@ --layers $(TOP_FILL_LAYERS) --partitions corr_channel \
	    --threads $(NUM_CORES) 2>&1 | tee $(TOP)/logs/fill.log

# TIMING WITH FILL
# Sign-off extracts the routed DEF, which has no fill. Each level's routed DEF
# is copied with the metal fill of its top cell, once as a FILLS section,
# which the extraction takes as floating, and once as a ground net, which
# bounds the effect from above. All three DEFs are extracted and timed by the
# same session script: setup at the slow corner and hold at the fast one. The
# top is timed with the partitions as their timing views, made without fill.
FILL_TIMING := $(BUILD)/fill_timing
FILL_CORNERS := slow fast
FILL_KINDS := plain floating grounded

$(FILL_TIMING)/%/floating.def: $(BUILD)/%/final/filled.gds $(BUILD)/%/final/final.def scripts/fill_timing.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/fill_timing.py def --gds $< --routed $(word 2,$^) --out $@

$(FILL_TIMING)/%/grounded.def: $(BUILD)/%/final/filled.gds $(BUILD)/%/final/final.def scripts/fill_timing.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/fill_timing.py def --grounded --gds $< --routed $(word 2,$^) --out $@

# $(call fill_session,DEF,FILL_COUNT,SDC,CORNER,LIBS,LEFS,REPORT)
fill_session = TIMING_DEF=$1 TIMING_FILLS=$2 TIMING_SDC=$3 TIMING_CORNER=$4 TIMING_CAPACITANCE=$(CAPACITANCE_$4) \
    TIMING_REPORT=$7 LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELLS_$4).lib" ADDITIONAL_LIBS="$5" \
    ADDITIONAL_LEFS="$6" $(call layout,scripts/fill_timing.tcl,$(7:.txt=.log))

channel_fill_libs = $(MEMORIES:%=$(SRAM_DIR)/lib/%_$(MEMORY_$1).lib)
top_fill_libs = $(call channel_fill_libs,$1) $(CHANNEL)/views/corr_channel_$1.lib
TOP_FILL_LEFS := $(MEMORY_LEFS) $(CHANNEL)/views/corr_channel.lef

# PARTITION
$(FILL_TIMING)/corr_channel/plain_%.txt: $(CHANNEL)/final/final.def scripts/fill_timing.tcl $(CHANNEL_SDC)
	@mkdir -p $(@D)
	$(call fill_session,$<,0,$(CHANNEL_SDC),$*,$(call channel_fill_libs,$*),$(MEMORY_LEFS),$@)

$(FILL_TIMING)/corr_channel/floating_%.txt: $(FILL_TIMING)/corr_channel/floating.def scripts/fill_timing.tcl $(CHANNEL_SDC)
	$(call fill_session,$<,$$(cat $<.count),$(CHANNEL_SDC),$*,$(call channel_fill_libs,$*),$(MEMORY_LEFS),$@)

$(FILL_TIMING)/corr_channel/grounded_%.txt: $(FILL_TIMING)/corr_channel/grounded.def scripts/fill_timing.tcl $(CHANNEL_SDC)
	$(call fill_session,$<,$$(cat $<.count),$(CHANNEL_SDC),$*,$(call channel_fill_libs,$*),$(MEMORY_LEFS),$@)

# TOP
$(FILL_TIMING)/funen_corr/plain_%.txt: $(TOP)/final/final.def scripts/fill_timing.tcl $(TOP_SDC) $(CHANNEL_VIEWS)
	@mkdir -p $(@D)
	$(call fill_session,$<,0,$(TOP_SDC),$*,$(call top_fill_libs,$*),$(TOP_FILL_LEFS),$@)

$(FILL_TIMING)/funen_corr/floating_%.txt: $(FILL_TIMING)/funen_corr/floating.def scripts/fill_timing.tcl $(TOP_SDC) $(CHANNEL_VIEWS)
	$(call fill_session,$<,$$(cat $<.count),$(TOP_SDC),$*,$(call top_fill_libs,$*),$(TOP_FILL_LEFS),$@)

$(FILL_TIMING)/funen_corr/grounded_%.txt: $(FILL_TIMING)/funen_corr/grounded.def scripts/fill_timing.tcl $(TOP_SDC) $(CHANNEL_VIEWS)
	$(call fill_session,$<,$$(cat $<.count),$(TOP_SDC),$*,$(call top_fill_libs,$*),$(TOP_FILL_LEFS),$@)

# The copied DEFs are large and are removed once timed.
.PHONY: fill-timing test-fill-timing
fill-timing: $(foreach level,$(LEVELS),$(foreach kind,$(FILL_KINDS),$(FILL_CORNERS:%=$(FILL_TIMING)/$(level)/$(kind)_%.txt)))
	for level in $(LEVELS); do for corner in $(FILL_CORNERS); do for kind in floating grounded; do \
	    python3 scripts/fill_timing.py compare --title "$$level $$corner, $$kind fill" \
	        --plain $(FILL_TIMING)/$$level/plain_$$corner.txt --filled $(FILL_TIMING)/$$level/$${kind}_$$corner.txt; \
	done; done; done | tee $(FILL_TIMING)/summary.txt
	rm -f $(foreach level,$(LEVELS),$(FILL_TIMING)/$(level)/floating.def $(FILL_TIMING)/$(level)/grounded.def)

# The partition's GDS before fill must give no DEF, and a session that
# expects fill must stop on the routed DEF, which has none.
test-fill-timing: $(CHANNEL)/final/final.gds $(CHANNEL)/final/final.def
	@mkdir -p $(FILL_TIMING)/cases
	rm -f $(FILL_TIMING)/cases/unfilled.def
	if $(KLAYOUT_PYTHON) scripts/fill_timing.py def --gds $< --routed $(word 2,$^) --out $(FILL_TIMING)/cases/unfilled.def \
	    > $(FILL_TIMING)/cases/unfilled_gds.log 2>&1; then echo "the GDS without fill passed"; exit 1; fi
	grep "FAIL no metal fill in the top cell corr_channel" $(FILL_TIMING)/cases/unfilled_gds.log
	test ! -e $(FILL_TIMING)/cases/unfilled.def
	if $(call fill_session,$(word 2,$^),1,$(CHANNEL_SDC),slow,$(call channel_fill_libs,slow),$(MEMORY_LEFS),$(FILL_TIMING)/cases/unfilled_def.txt) \
	    > /dev/null; then echo "the DEF without fill passed"; exit 1; fi
	grep "holds 0 fill shapes, not 1" $(FILL_TIMING)/cases/unfilled_def.log
