OWN_CHECKS := own-checks
CHECKS := $(BUILD)/checks

# FINAL LAYOUTS
CHANNEL_FINAL := $(CHANNEL)/final
TOP_FINAL := $(TOP)/final
CHANNEL_NETLIST = $(CHANNEL_FINAL)/final.v
TOP_NETLIST = $(TOP_FINAL)/final.v
CHANNEL_DEF = $(CHANNEL_FINAL)/final.def
TOP_DEF = $(TOP_FINAL)/final.def

# The parasitics are those of each level's sign-off run, which extracts every
# corner with its own RC scaling.
channel_parasitics = $(SIGNOFF_OUT)/corr_channel125/parasitics/$(CELLS_$1).spef
top_parasitics = $(SIGNOFF_OUT)/funen_corr125/parasitics/$(CELLS_$1).spef

# TIMING SESSIONS
# $(call timing_session,SCRIPT,DESIGN,MODE,CORNER,LOG)
# One session for each mode and corner, with that corner's libraries and
# parasitics. The top is read flat, with the partition's netlist in all four
# places.
timing_session = CHECK_DESIGN=$2 CHECK_MODE=$3 CHECK_CORNER=$4 \
    LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELLS_$4).lib" \
    ADDITIONAL_LIBS="$(MEMORIES:%=$(SRAM_DIR)/lib/%_$(MEMORY_$4).lib)" \
    ADDITIONAL_LEFS="$(MEMORY_LEFS)" \
    TOP_NETLIST=$(TOP_NETLIST) CHANNEL_NETLIST=$(CHANNEL_NETLIST) \
    TOP_SPEF=$(call top_parasitics,$4) CHANNEL_SPEF=$(call channel_parasitics,$4) \
    $(call layout,$1,$5)

field = $(word $2,$(subst -, ,$1))

.PHONY: own-checks check-flat-timing check-clocks check-lanes check-clock-slew check-utilization check-scan

# Every check runs, and the target fails at the end if one of them failed.
OWN_CHECK_TARGETS := check-flat-timing check-clocks check-lanes check-clock-slew check-utilization check-scan fourstate \
    prove-lag-drain prove-lane-dump prove-queue-single prove-lag0-estimate prove-edge-count prove-delay-read \
    prove-write-spacing prove-held-estimate prove-delay-sum prove-w-chip-pairs check-drop-saturation check-waveform-rate check-rate-writes power-shift-corr_channel power-shift-funen_corr \
    glitch-power-corr_channel glitch-power-funen_corr grid-corr_channel grid-funen_corr fill-timing
own-checks:
	@failed=""; for check in $(OWN_CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi
	@echo "own checks passed"

# FLAT TIMING
check-flat-timing:
	$(MAKE) -k flat-timing-func-slow flat-timing-func-fast flat-timing-shift-slow flat-timing-shift-fast

flat-timing-%: FORCE
	@mkdir -p $(CHECKS)
	$(call timing_session,scripts/flat_timing.tcl,funen_corr,$(call field,$*,1),$(call field,$*,2),$(CHECKS)/flat_timing_$*.log)

# CLOCKS
check-clocks:
	@mkdir -p $(CHECKS)
	$(call timing_session,scripts/core_clock.tcl,funen_corr,func,slow,$(CHECKS)/core_clock.log)

# The capture table of both corners goes into the hand-off, also when a lane
# misses its budget. Each lane is held to 1.2 ns of its clock, which leaves
# 0.3 ns of the specification's 1.5 ns window to the chip's own routing.
LANE_AIM := 1.2

check-lanes:
	$(MAKE) -k lanes-slow lanes-fast || { $(MAKE) lane-table; exit 1; }
	$(MAKE) lane-table

lane-table: FORCE
	cat $(CHECKS)/lanes_slow.txt $(CHECKS)/lanes_fast.txt > $(CHECKS)/lane_capture.txt

lanes-%: FORCE
	@mkdir -p $(CHECKS)
	rm -f $(CHECKS)/lanes_$*.txt
	LANE_TABLE=$(CHECKS)/lanes_$*.txt LANE_OFFSET_LIMIT=$(LANE_AIM) $(call timing_session,scripts/link_capture.tcl,funen_corr,func,$*,$(CHECKS)/lanes_$*.log)

# Each level is held to its own constraints, and a session without a
# clock-path slew limit in its constraints fails before it reads the design.
check-clock-slew:
	$(MAKE) -k $(foreach design,funen_corr corr_channel,$(foreach mode,func shift,$(foreach corner,slow fast,clock-slew-$(design)-$(mode)-$(corner))))

clock-slew-%: FORCE
	@mkdir -p $(CHECKS)
	$(call timing_session,scripts/clock_slew.tcl,$(call field,$*,1),$(call field,$*,2),$(call field,$*,3),$(CHECKS)/clock_slew_$*.log)

# UTILIZATION AND CHANNELS
check-utilization:
	$(MAKE) -k partition-utilization top-channels

partition-utilization: FORCE
	@mkdir -p $(CHECKS)
	CHECK_DEF=$(CHANNEL_DEF) ADDITIONAL_LEFS="$(MEMORY_LEFS)" $(call layout,scripts/utilization.tcl,$(CHECKS)/utilization.log)

top-channels: FORCE
	@mkdir -p $(CHECKS)
	CHECK_DEF=$(TOP_DEF) ADDITIONAL_LEFS="$(MEMORY_LEFS) $(CHANNEL)/views/corr_channel.lef" \
	    $(call layout,scripts/utilization.tcl,$(CHECKS)/channels.log)

# SCAN
# The cells are modelled from their Liberty functions. The clock gate has none
# there, and the lockup latch has to update after the flops have sampled, so
# both come from scan_cells.v instead.
SCAN = $(CHECKS)/scan
SCAN_MODELS := $(BUILD)/checks/models
SCAN_NETLISTS_corr_channel = $(CHANNEL_NETLIST)
SCAN_NETLISTS_funen_corr = $(TOP_NETLIST) $(CHANNEL_NETLIST)
SCAN_CLOCK_corr_channel := core_clk
SCAN_CLOCK_funen_corr := scan_clk
SCAN_HIGH_corr_channel := test_mode,scan_en,rst_n
SCAN_HIGH_funen_corr := test_mode,scan_en,core_rst_n,dir_rst_n,ref_rst_n,reg_rst_n

$(SCAN_MODELS)/cells.v: $(LIB_FILES) $(MEMORY_LIBS)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(LIB_FILES); delete sg13g2_dllrq_1; write_verilog -noattr $@.new; \
	    design -reset; read_liberty -lib $(MEMORY_LIBS); write_verilog -noattr -blackboxes $(@D)/memories.v"
	mv $@.new $@

check-scan:
	$(MAKE) -k scan-corr_channel scan-funen_corr

scan-%: $(SCAN_MODELS)/cells.v FORCE
	@mkdir -p $(SCAN)
	rm -f $(SCAN)/$*_bench.v
	python3 scripts/scan_chains.py $(addprefix --liberty ,$(LIB_FILES) $(MEMORY_LIBS)) --top $* \
	    $(addprefix --netlist ,$(SCAN_NETLISTS_$*)) --clock $(SCAN_CLOCK_$*) --high $(SCAN_HIGH_$*) \
	    --bench $(SCAN)/$*_bench.v | tee $(SCAN)/$*_chains.log
	printf '%s\n' $(SCAN)/$*_bench.v $(SCAN_NETLISTS_$*) $(SCAN_MODELS)/cells.v $(SCAN_MODELS)/memories.v \
	    scripts/scan_cells.v > $(SCAN)/$*.f
	$(call simulate,$(SCAN)/$*.f,scan_bench,$(SCAN)/$*_shift.log)
	grep -q "^SCAN PASS" $(SCAN)/$*_shift.log

# BAD INPUTS
# Each check runs once more on an input spoiled by a case in tests/cases, and
# must fail there with the message that names the fault.
CASES = $(BUILD)/checks/cases

.PHONY: test-own-checks test-check-flat-timing test-check-clocks test-check-lanes test-check-clock-slew \
    test-check-utilization test-check-scan
test-own-checks: test-check-flat-timing test-check-clocks test-check-lanes test-check-clock-slew \
    test-check-utilization test-check-scan test-fourstate test-abstract-antenna test-power-setup test-prove-lag-drain \
    test-prove-lane-dump test-prove-queue-single test-prove-lag0-estimate test-prove-edge-count test-prove-delay-read \
    test-prove-lag0-read-spacing test-prove-write-spacing test-prove-held-estimate test-prove-delay-sum \
    test-prove-w-chip-pairs test-drop-saturation test-waveform-rate \
    test-rate-writes test-case-aim test-ir-shift test-bench-periods test-check-cases test-line-reads test-delay-reset \
    test-glitch-power test-grid-current test-fill-timing

# A 5 ns core clock fails setup.
test-check-flat-timing:
	@mkdir -p $(CASES)
	sed -f tests/cases/funen_corr_short_period.sed constraints/funen_corr.func.sdc > $(CASES)/short_period.sdc
	cmp -s constraints/funen_corr.func.sdc $(CASES)/short_period.sdc && { echo "case changed nothing"; exit 1; } || true
	if CHECK_SDC=$(CASES)/short_period.sdc $(MAKE) flat-timing-func-slow CHECKS=$(CASES)/short_period; then \
	    echo "the short period passed"; exit 1; fi
	grep "^FAIL setup" $(CASES)/short_period/flat_timing_func-slow.log

# SRAMs clocked from the partition's clock pin run ahead of their flops, and
# spare flops with their clock pin tied are no sinks.
test-check-clocks:
	@mkdir -p $(CASES)
	sed -f tests/cases/corr_channel_srams_at_root.sed $(CHANNEL_NETLIST) > $(CASES)/srams_at_root.v
	if $(MAKE) check-clocks CHANNEL_NETLIST=$(CASES)/srams_at_root.v CHECKS=$(CASES)/srams_at_root; then \
	    echo "the SRAMs at the clock root passed"; exit 1; fi
	grep "^FAIL core_clk sram_lead" $(CASES)/srams_at_root/core_clock.log
	sed -f tests/cases/corr_channel_spare_clock_tied.sed $(CHANNEL_NETLIST) > $(CASES)/spare_clock_tied.v
	if $(MAKE) check-clocks CHANNEL_NETLIST=$(CASES)/spare_clock_tied.v CHECKS=$(CASES)/spare_clock_tied; then \
	    echo "the spare flops off the tree passed"; exit 1; fi
	grep "^FAIL core_clk spares" $(CASES)/spare_clock_tied/core_clock.log

# A zenith lane with 1 MOhm in each segment of its wire arrives late.
test-check-lanes:
	@mkdir -p $(CASES)
	sed -f tests/cases/funen_corr_lane_resistive.sed $(call top_parasitics,slow) > $(CASES)/lane_resistive.spef
	if cmp -s $(call top_parasitics,slow) $(CASES)/lane_resistive.spef; then \
	    echo "the resistive lane case changed nothing"; exit 1; fi
	if $(MAKE) lanes-slow top_parasitics=$(CASES)/lane_resistive.spef CHECKS=$(CASES)/lane_resistive; then \
	    echo "the resistive lane passed"; exit 1; fi
	grep "^FAIL dir_fclk spread" $(CASES)/lane_resistive/lanes_slow.txt
	grep "^dir_data\[0\] .* FAIL$$" $(CASES)/lane_resistive/lanes_slow.txt

# A clock-path slew limit that no tree meets, and constraints that set none.
test-check-clock-slew:
	@mkdir -p $(CASES)
	sed -f tests/cases/funen_corr_clock_slew_limit.sed constraints/funen_corr.func.sdc > $(CASES)/slew_limit.sdc
	if cmp -s constraints/funen_corr.func.sdc $(CASES)/slew_limit.sdc; then \
	    echo "the slew limit case changed nothing"; exit 1; fi
	if CHECK_SDC=$(CASES)/slew_limit.sdc $(MAKE) clock-slew-funen_corr-func-slow CHECKS=$(CASES)/slew_limit; then \
	    echo "the slew limit passed"; exit 1; fi
	grep "^FAIL slew" $(CASES)/slew_limit/clock_slew_funen_corr-func-slow.log
	grep -v -e "-clock_path" constraints/funen_corr.func.sdc > $(CASES)/no_slew_limit.sdc
	if CHECK_SDC=$(CASES)/no_slew_limit.sdc $(MAKE) clock-slew-funen_corr-func-slow CHECKS=$(CASES)/no_slew_limit; then \
	    echo "the constraints without a slew limit passed"; exit 1; fi
	grep "^FAIL .* sets no clock-path slew limit" $(CASES)/no_slew_limit/clock_slew_funen_corr-func-slow.log

# A partition core stretched far north, a top whose west column of
# partitions stands on the edge of the die, which widens the channel by the
# west strip, and tops with the stream's valid flop or a synthesis inverter in
# the vertical channel. A hold delay cell moved there must not count as logic.
test-check-utilization:
	@mkdir -p $(CASES)
	sed -f tests/cases/corr_channel_core_stretched.sed $(CHANNEL_DEF) > $(CASES)/core_stretched.def
	if $(MAKE) partition-utilization CHANNEL_DEF=$(CASES)/core_stretched.def CHECKS=$(CASES)/core_stretched; then \
	    echo "the stretched core passed"; exit 1; fi
	grep "^FAIL utilization" $(CASES)/core_stretched/utilization.log
	sed -f tests/cases/funen_corr_channel_widened.sed $(TOP_DEF) > $(CASES)/channel_widened.def
	if $(MAKE) top-channels TOP_DEF=$(CASES)/channel_widened.def CHECKS=$(CASES)/channel_widened; then \
	    echo "the wide channel passed"; exit 1; fi
	grep "^FAIL vertical channel" $(CASES)/channel_widened/channels.log
	sed -f tests/cases/funen_corr_flop_in_channel.sed $(TOP_DEF) > $(CASES)/flop_in_channel.def
	if $(MAKE) top-channels TOP_DEF=$(CASES)/flop_in_channel.def CHECKS=$(CASES)/flop_in_channel; then \
	    echo "the flop in a channel passed"; exit 1; fi
	grep "^FAIL u_stream_mux.wf_valid.* stands in a channel" $(CASES)/flop_in_channel/channels.log
	sed -f tests/cases/funen_corr_inverter_in_channel.sed $(TOP_DEF) > $(CASES)/inverter_in_channel.def
	if $(MAKE) top-channels TOP_DEF=$(CASES)/inverter_in_channel.def CHECKS=$(CASES)/inverter_in_channel; then \
	    echo "the synthesis inverter in a channel passed"; exit 1; fi
	grep "^FAIL _[0-9]*_ (sg13g2_inv_[0-9]*) stands in a channel" $(CASES)/inverter_in_channel/channels.log
	sed -f tests/cases/funen_corr_delay_in_channel.sed $(TOP_DEF) > $(CASES)/delay_in_channel.def
	$(MAKE) top-channels TOP_DEF=$(CASES)/delay_in_channel.def CHECKS=$(CASES)/delay_in_channel || true
	grep "cells with logic and" $(CASES)/delay_in_channel/channels.log
	if grep "^FAIL hold[0-9]* (sg13g2_dlygate" $(CASES)/delay_in_channel/channels.log; then \
	    echo "a hold delay cell in a channel counted as logic"; exit 1; fi

# A flop whose clock pin is tied low stops its chain.
test-check-scan: $(SCAN_MODELS)/cells.v
	@mkdir -p $(CASES)
	sed -f tests/cases/corr_channel_scan_clock_stuck.sed $(CHANNEL_NETLIST) > $(CASES)/scan_clock_stuck.v
	if $(MAKE) scan-corr_channel CHANNEL_NETLIST=$(CASES)/scan_clock_stuck.v CHECKS=$(CASES)/scan_clock_stuck; then \
	    echo "the stuck clock passed"; exit 1; fi
	grep "^FATAL.*SCAN FAIL" $(CASES)/scan_clock_stuck/scan/corr_channel_shift.log
