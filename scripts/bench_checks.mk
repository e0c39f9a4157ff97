# BENCH CHECKS
# Testbench runs on the RTL that are too long for the sign-off command's
# bench, which repeats every run on netlists and mutants. Each runs with the
# kit's models of the cells and SRAMs that the RTL instantiates. PERIOD_NS
# sets the core_clk period, and each period has a folder of its own.
PERIOD_NS ?= 8
PERIOD_PS = $(shell python3 -c 'print(round($(PERIOD_NS) * 1000))')
BENCH_CHECKS := $(BUILD)/checks/bench
PERIOD_CHECKS = $(BENCH_CHECKS)/core_$(PERIOD_PS)ps
SHIPPED_RTL = rtl

# $(call bench_files,RTL_FOLDER,LIST)
bench_files = { echo "-f $1/top/top.f"; printf '%s\n' $(KIT_MODELS); cat tb/bench.f; } > $2

.PHONY: check-drop-saturation test-drop-saturation check-waveform-rate test-waveform-rate \
    check-rate-writes test-rate-writes timelines test-case-aim cases check-cases test-check-cases bench-runs \
    bench-periods test-bench-periods bench-signoff-period test-line-reads test-delay-reset check-bus-reset-capture

# CASES
# The cases of every core period that a level uses, and of 9 ns between
# them. The running writes are aimed with pair timelines that probe runs
# measured at each period. timelines measures them again at PERIOD_NS: it
# writes the three cases without their running writes into a folder of its
# own, runs them with the probe and writes their timelines into tests/cases.
CASE_PERIODS_PS := 10000 9000 8000
TIMELINE_RUNS := max_rate dll delay_step

cases:
	for period in $(CASE_PERIODS_PS); do python3 model/gen_cases.py --period-ps $$period || exit 1; done

# The committed cases must be what the generator writes from the committed
# timelines. A copy with one word changed must fail the comparison.
CASE_CHECK = $(BENCH_CHECKS)/cases
CHECKED_CASES ?= tests/cases

check-cases:
	rm -rf $(CASE_CHECK)/written && mkdir -p $(CASE_CHECK)/written
	for period in $(CASE_PERIODS_PS); do \
	    python3 model/gen_cases.py --period-ps $$period --out $(CASE_CHECK)/written > /dev/null || exit 1; \
	    diff -r -q -x timeline.txt $(CHECKED_CASES)/core_$${period}ps $(CASE_CHECK)/written/core_$${period}ps || exit 1; done
	@echo "the cases of $(CASE_PERIODS_PS) ps are as the generator writes them"

test-check-cases:
	rm -rf $(CASE_CHECK)/spoiled && mkdir -p $(CASE_CHECK)/spoiled
	cp -r $(CASE_PERIODS_PS:%=tests/cases/core_%ps) $(CASE_CHECK)/spoiled/
	sed -i '20s/^\(.\)/f/' $(CASE_CHECK)/spoiled/core_8000ps/max_rate/writes.hex
	if $(MAKE) --no-print-directory check-cases CHECKED_CASES=$(CASE_CHECK)/spoiled > $(CASE_CHECK)/spoiled.log 2>&1; then \
	    echo "the spoiled case passed"; exit 1; fi
	grep "core_8000ps/max_rate/writes.hex.* differ" $(CASE_CHECK)/spoiled.log

TIMELINE_TEST = $(PERIOD_CHECKS)/timelines

timelines:
	rm -rf $(TIMELINE_TEST) && mkdir -p $(TIMELINE_TEST)
	python3 model/gen_cases.py --period-ps $(PERIOD_PS) --without-writes --out $(TIMELINE_TEST) $(TIMELINE_RUNS)
	$(call bench_files,$(SHIPPED_RTL),$(TIMELINE_TEST)/rtl.f)
	for run in $(TIMELINE_RUNS); do \
	    $(call bench_probe_run,$(TIMELINE_TEST)/rtl.f,+test=$$run +period_ns=$(PERIOD_NS) +case_root=$(TIMELINE_TEST),$(TIMELINE_TEST)/$$run.log) \
	        > /dev/null; grep -q "^BENCH PASS" $(TIMELINE_TEST)/$$run.log || exit 1; done
	python3 model/gen_cases.py --period-ps $(PERIOD_PS) $(foreach run,$(TIMELINE_RUNS),--timeline $(run) $(TIMELINE_TEST)/$(run).log)

# BENCH RUNS
# The sign-off command runs the twelve of the design files at the levels' own
# period. These are the same runs at PERIOD_NS, on the RTL alone, and
# zenith_lead, which the command cannot take as a thirteenth. The simulator
# starts every register unknown here, where sign-off starts random_start from
# random values.
BENCH_RUNS := workload max_rate late_link outage zenith_lead ref_reset saturate resets random_start delay_clamp dll \
    registers delay_step

bench-runs: $(BENCH_RUNS:%=bench-run-%)
	grep -h "^FIGURE channel_msps\|^PAIR SPACING\|^slot sweep" $(PERIOD_CHECKS)/runs/*.log
	@echo "the bench runs passed at $(PERIOD_NS) ns"

.PHONY: $(BENCH_RUNS:%=bench-run-%)
$(BENCH_RUNS:%=bench-run-%): bench-run-%: $(PERIOD_CHECKS)/rtl.f
	@mkdir -p $(PERIOD_CHECKS)/runs
	$(call bench_run,$<,+test=$* +period_ns=$(PERIOD_NS),$(PERIOD_CHECKS)/runs/$*.log) > /dev/null
	grep -q "^BENCH PASS" $(PERIOD_CHECKS)/runs/$*.log

$(PERIOD_CHECKS)/rtl.f: FORCE
	@mkdir -p $(@D)
	$(call bench_files,$(SHIPPED_RTL),$@)

# The sign-off command's bench, in its own simulator, on a copy of the
# partition's design file whose core_clk period is PERIOD_NS and whose bench
# reads that period's cases. Its report is a partial one of the partition at
# another period, and signs nothing off.
SIGNOFF_BENCH = $(PERIOD_CHECKS)/signoff

bench-signoff-period:
	rm -rf $(SIGNOFF_BENCH) && mkdir -p $(SIGNOFF_BENCH)/designs
	python3 scripts/design_json.py --period-ns $(PERIOD_NS) --out $(SIGNOFF_BENCH)/designs
	signoff run signoff/corr_channel125.toml -D designs=$(SIGNOFF_BENCH)/designs --only design,bench --out $(SIGNOFF_BENCH)/report \
	    | tee $(SIGNOFF_BENCH)/signoff.log
	grep -q "^PASS  bench" $(SIGNOFF_BENCH)/signoff.log

# Every bench run at each period the bench is shown at
bench-periods:
	for period in 10 9 8; do \
	    $(MAKE) --no-print-directory PERIOD_NS=$$period bench-runs bench-signoff-period check-waveform-rate \
	        check-rate-writes check-drop-saturation check-bus-reset-capture fourstate || exit 1; done

# BAD INPUTS OF THE PERIOD CHECKS
# Each run must fail with the bench's message for its fault: links of 2.5
# and 3 core periods, which bring pairs three cycles apart; a slot sweep of
# one pass; a case written for another core period; and running writes
# whose reg_ack must come within 3 cycles of the write.
BAD_INPUTS = $(PERIOD_CHECKS)/bad_inputs
OTHER_PERIOD_PS = $(if $(filter 10000,$(PERIOD_PS)),8000,10000)

# $(call must_fail,PLUSARGS,NAME,MESSAGE)
define must_fail
if $(call bench_run,$(PERIOD_CHECKS)/rtl.f,$1 +period_ns=$(PERIOD_NS),$(BAD_INPUTS)/$2.log) > /dev/null \
    && grep -q "^BENCH PASS" $(BAD_INPUTS)/$2.log; then echo "$2 passed"; exit 1; fi
grep "BENCH FAIL $3" $(BAD_INPUTS)/$2.log
endef

test-bench-periods: $(PERIOD_CHECKS)/rtl.f
	rm -rf $(BAD_INPUTS) && mkdir -p $(BAD_INPUTS)/other/core_$(PERIOD_PS)ps $(BAD_INPUTS)/narrow/core_$(PERIOD_PS)ps
	$(call must_fail,+test=rate_single +rate_chips=2 +fast_link_cycles=2.5,slow_link_2.5,pair spacing)
	$(call must_fail,+test=rate_single +rate_chips=2 +fast_link_cycles=3,slow_link_3,pair spacing)
	$(call must_fail,+test=registers +slot_passes=1,one_slot_pass,the slot sweep met)
	cp -r tests/cases/core_$(OTHER_PERIOD_PS)ps/workload $(BAD_INPUTS)/other/core_$(PERIOD_PS)ps/
	$(call must_fail,+test=workload +case_root=$(BAD_INPUTS)/other,other_period,case workload was written for a core period)
	cp -r tests/cases/core_$(PERIOD_PS)ps/dll $(BAD_INPUTS)/narrow/core_$(PERIOD_PS)ps/
	awk '!/^\/\// { word++ } word == 6 || word == 7 { $$0 = (word == 6 ? "00000000" : "00000003") } { print }' \
	    tests/cases/core_$(PERIOD_PS)ps/dll/writes.hex > $(BAD_INPUTS)/narrow/core_$(PERIOD_PS)ps/dll/writes.hex
	$(call must_fail,+test=dll +case_root=$(BAD_INPUTS)/narrow,narrow_ack,running write 0: reg_ack rose)

# BUS RESET CAPTURE
# A capture at the reg_clk edge that asserts the bus reset sets the register
# port's request flag, which the reset clears in the same instant, so the
# bench cannot see it at the ports. The reset run with the probe watches the
# flag itself.
CAPTURE_TEST = $(PERIOD_CHECKS)/bus_reset_capture

check-bus-reset-capture:
	@mkdir -p $(CAPTURE_TEST)
	$(call bench_files,$(SHIPPED_RTL),$(CAPTURE_TEST)/rtl.f)
	$(call bench_probe_run,$(CAPTURE_TEST)/rtl.f,+test=resets +period_ns=$(PERIOD_NS),$(CAPTURE_TEST)/resets.log) > /dev/null
	grep -q "^BENCH PASS" $(CAPTURE_TEST)/resets.log

# DELAY-LINE READS
# A copy of the RTL whose delay-line write goes before a read of the same
# word in one cycle must fail max_rate's second segment, where channel 3's
# reads meet their writes.
LINE_TEST = $(PERIOD_CHECKS)/line_reads

test-line-reads:
	rm -rf $(LINE_TEST) && mkdir -p $(LINE_TEST)/write_first
	cp -r rtl $(LINE_TEST)/write_first/
	patch -s -p1 -d $(LINE_TEST)/write_first < tests/cases/delay_line_write_first.patch
	sed -i 's#^\(-f \)\?rtl/#\1$(LINE_TEST)/write_first/rtl/#' $(LINE_TEST)/write_first/rtl/*/*.f
	$(call bench_files,$(LINE_TEST)/write_first/rtl,$(LINE_TEST)/write_first.f)
	if $(call bench_run,$(LINE_TEST)/write_first.f,+test=max_rate +period_ns=$(PERIOD_NS),$(LINE_TEST)/write_first.log) \
	    > /dev/null && grep -q "^BENCH PASS" $(LINE_TEST)/write_first.log; then echo "the write-first delay line passed"; exit 1; fi
	grep "BENCH FAIL segment 1 channel 3 waveform 0" $(LINE_TEST)/write_first.log

# DELAY AFTER A CORE RESET
# A copy of the RTL whose channel DELAY keeps its value through a core reset
# must fail the registers run, which reads channel 2's DELAY after a core
# reset and before the delay model writes it again.
DELAY_RESET_TEST = $(PERIOD_CHECKS)/delay_reset

test-delay-reset:
	rm -rf $(DELAY_RESET_TEST) && mkdir -p $(DELAY_RESET_TEST)/unreset
	cp -r rtl $(DELAY_RESET_TEST)/unreset/
	patch -s -p1 -d $(DELAY_RESET_TEST)/unreset < tests/cases/delay_unreset.patch
	sed -i 's#^\(-f \)\?rtl/#\1$(DELAY_RESET_TEST)/unreset/rtl/#' $(DELAY_RESET_TEST)/unreset/rtl/*/*.f
	$(call bench_files,$(DELAY_RESET_TEST)/unreset/rtl,$(DELAY_RESET_TEST)/unreset.f)
	if $(call bench_run,$(DELAY_RESET_TEST)/unreset.f,+test=registers +period_ns=$(PERIOD_NS),$(DELAY_RESET_TEST)/unreset.log) \
	    > /dev/null && grep -q "^BENCH PASS" $(DELAY_RESET_TEST)/unreset.log; then echo "the unreset DELAY passed"; exit 1; fi
	grep "BENCH FAIL channel 2 DELAY reads ffffffff after a core reset" $(DELAY_RESET_TEST)/unreset.log

# DROP COUNT SATURATION
# Channel 0 drops every interval behind a stalled stream until DROP_COUNT
# reaches 0xFFFF, which must then hold and clear on a write. The 65,536 drops
# take about 10 million core cycles.
DROP_TEST = $(PERIOD_CHECKS)/drop_saturation

check-drop-saturation:
	@mkdir -p $(DROP_TEST)
	$(call bench_files,$(SHIPPED_RTL),$(DROP_TEST)/rtl.f)
	$(call bench_run,$(DROP_TEST)/rtl.f,+test=drop_saturation +period_ns=$(PERIOD_NS),$(DROP_TEST)/rtl.log)
	grep -q "^BENCH PASS" $(DROP_TEST)/rtl.log

# A copy of the RTL whose count wraps at 0xFFFF must fail the same run.
test-drop-saturation:
	rm -rf $(DROP_TEST)/wraps && mkdir -p $(DROP_TEST)/wraps
	cp -r rtl $(DROP_TEST)/wraps/
	patch -s -p1 -d $(DROP_TEST)/wraps < tests/cases/drop_count_wraps.patch
	sed -i 's#^\(-f \)\?rtl/#\1$(DROP_TEST)/wraps/rtl/#' $(DROP_TEST)/wraps/rtl/*/*.f
	$(call bench_files,$(DROP_TEST)/wraps/rtl,$(DROP_TEST)/wraps.f)
	if $(call bench_run,$(DROP_TEST)/wraps.f,+test=drop_saturation +period_ns=$(PERIOD_NS),$(DROP_TEST)/wraps.log) \
	    && grep -q "^BENCH PASS" $(DROP_TEST)/wraps.log; then echo "the wrapping count passed"; exit 1; fi
	grep "BENCH FAIL DROP_COUNT after drops at FFFF" $(DROP_TEST)/wraps.log

# WAVEFORM RATE
# The shortest waveform period without a drop, with wf_ready high and the
# loop reading all 64 lags twice: 255 core cycles for one channel and 636
# for four that complete their waveforms together. At the highest pair and
# code rates that is 2 and 5 W chips. Each case runs at that period and one
# step below it, where every channel must count drops. The runs near the
# threshold are long, so that a backlog that grows by a cycle a waveform
# reaches the four buffers.
RATE_TEST = $(PERIOD_CHECKS)/waveform_rate

RATE_single_chips := +test=rate_single +rate_chips=2
RATE_single_chips_below := +test=rate_single +rate_chips=1 +rate_drops
RATE_four_chips := +test=rate_four +rate_chips=5
RATE_four_chips_below := +test=rate_four +rate_chips=4 +rate_waveforms=120 +rate_drops
RATE_single_cycles := +test=rate_single +rate_chips=1 +rate_period=255 +rate_waveforms=1500
RATE_single_cycles_below := +test=rate_single +rate_chips=1 +rate_period=250 +rate_waveforms=400 +rate_drops
RATE_four_cycles := +test=rate_four +rate_chips=4 +rate_period=636 +rate_waveforms=800
RATE_four_cycles_below := +test=rate_four +rate_chips=4 +rate_period=630 +rate_waveforms=500 +rate_drops
RATE_RUNS := single_chips single_chips_below four_chips four_chips_below \
    single_cycles single_cycles_below four_cycles four_cycles_below

check-waveform-rate: $(RATE_RUNS:%=rate-%)
	@echo "waveform rate runs passed: $(RATE_RUNS)"

.PHONY: $(RATE_RUNS:%=rate-%)
$(RATE_RUNS:%=rate-%): rate-%: $(RATE_TEST)/rtl.f
	$(call bench_run,$<,$(RATE_$*) +period_ns=$(PERIOD_NS),$(RATE_TEST)/$*.log)
	grep -q "^BENCH PASS" $(RATE_TEST)/$*.log

$(RATE_TEST)/rtl.f: FORCE
	@mkdir -p $(@D)
	$(call bench_files,$(SHIPPED_RTL),$@)

# One W chip per waveform must fail the run that expects no drop.
test-waveform-rate: $(RATE_TEST)/rtl.f
	if $(call bench_run,$<,+test=rate_single +rate_chips=1 +period_ns=$(PERIOD_NS),$(RATE_TEST)/no_drop_below.log) \
	    && grep -q "^BENCH PASS" $(RATE_TEST)/no_drop_below.log; then echo "the drops passed"; exit 1; fi
	grep "BENCH FAIL channel 0 dropped" $(RATE_TEST)/no_drop_below.log

# RUNNING WRITES
# The partition probe watches the partitions' ports in max_rate, dll and
# delay_step, and every running write must land where the bench says it did,
# inside the window that the case gives for the period.
RATE_WRITE_TEST = $(PERIOD_CHECKS)/rate_writes
RATE_WRITE_CASES = tests/cases/core_$(PERIOD_PS)ps

check-rate-writes: $(TIMELINE_RUNS:%=rate-write-%)
	python3 scripts/rate_writes.py --cases $(RATE_WRITE_CASES) $(TIMELINE_RUNS:%=$(RATE_WRITE_TEST)/%.log) \
	    | tee $(RATE_WRITE_TEST)/outcomes.txt

.PHONY: $(TIMELINE_RUNS:%=rate-write-%)
$(TIMELINE_RUNS:%=rate-write-%): rate-write-%:
	@mkdir -p $(RATE_WRITE_TEST)
	$(call bench_files,$(SHIPPED_RTL),$(RATE_WRITE_TEST)/$*.f)
	$(call bench_probe_run,$(RATE_WRITE_TEST)/$*.f,+test=$* +period_ns=$(PERIOD_NS),$(RATE_WRITE_TEST)/$*.log) > /dev/null
	grep -q "^BENCH PASS" $(RATE_WRITE_TEST)/$*.log

# A log whose first running write claims the pair after its true landing
# must fail the comparison.
test-rate-writes: rate-write-dll
	mkdir -p $(RATE_WRITE_TEST)/moved
	awk '!moved && /^WRITE / { $$13 = $$13 + 1; moved = 1 } { print }' $(RATE_WRITE_TEST)/dll.log > $(RATE_WRITE_TEST)/moved/dll.log
	if python3 scripts/rate_writes.py --cases $(RATE_WRITE_CASES) $(RATE_WRITE_TEST)/moved/dll.log \
	    > $(RATE_WRITE_TEST)/moved.txt 2>&1; then echo "the moved landing passed"; exit 1; fi
	grep "the bench DIFFERS" $(RATE_WRITE_TEST)/moved.txt

# A rewrite of CARR_DIR with its own value moves nothing, so the generator
# must refuse it when it may not aim the write again.
test-case-aim:
	rm -rf $(PERIOD_CHECKS)/case_aim && mkdir -p $(PERIOD_CHECKS)/case_aim
	if python3 model/gen_cases.py max_rate --period-ps $(PERIOD_PS) --unmoved-write --out $(PERIOD_CHECKS)/case_aim \
	    > $(PERIOD_CHECKS)/case_aim/gen.log 2>&1; then echo "the unmoved write passed"; exit 1; fi
	grep "moving the write one pair earlier or later leaves the expected waveforms unchanged" \
	    $(PERIOD_CHECKS)/case_aim/gen.log
