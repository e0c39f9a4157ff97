# BENCH CHECKS
# Testbench runs on the RTL that are too long for the sign-off command's
# bench, which repeats every run on netlists and mutants. Each runs with the
# kit's models of the cells and SRAMs that the RTL instantiates, on the RTL
# as release 2.1 ships it: rtl/ with the patches of eco/.
BENCH_CHECKS := $(BUILD)/checks/bench
SHIPPED_RTL = $(ECO_SOURCE)/rtl

# $(call bench_files,RTL_FOLDER,LIST)
bench_files = { echo "-f $1/top/top.f"; printf '%s\n' $(KIT_MODELS); cat tb/bench.f; } > $2

.PHONY: check-drop-saturation test-drop-saturation check-waveform-rate test-waveform-rate \
    check-rate-writes test-rate-writes rate-write-timelines test-case-aim

# DROP COUNT SATURATION
# Channel 0 drops every interval behind a stalled stream until DROP_COUNT
# reaches 0xFFFF, which must then hold and clear on a write. The 65,536 drops
# take about 10 million core cycles.
DROP_TEST := $(BENCH_CHECKS)/drop_saturation

check-drop-saturation: eco-source
	@mkdir -p $(DROP_TEST)
	$(call bench_files,$(SHIPPED_RTL),$(DROP_TEST)/rtl.f)
	$(call bench_run,$(DROP_TEST)/rtl.f,+test=drop_saturation,$(DROP_TEST)/rtl.log)
	grep -q "^BENCH PASS" $(DROP_TEST)/rtl.log

# A copy of the RTL whose count wraps at 0xFFFF must fail the same run.
test-drop-saturation:
	rm -rf $(DROP_TEST)/wraps && mkdir -p $(DROP_TEST)/wraps
	cp -r rtl $(DROP_TEST)/wraps/
	for patch in $(ECO_PATCHES) tests/cases/drop_count_wraps.patch; do patch -s -p1 -d $(DROP_TEST)/wraps < $$patch; done
	sed -i 's#^\(-f \)\?rtl/#\1$(DROP_TEST)/wraps/rtl/#' $(DROP_TEST)/wraps/rtl/*/*.f
	$(call bench_files,$(DROP_TEST)/wraps/rtl,$(DROP_TEST)/wraps.f)
	if $(call bench_run,$(DROP_TEST)/wraps.f,+test=drop_saturation,$(DROP_TEST)/wraps.log) \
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
RATE_TEST := $(BENCH_CHECKS)/waveform_rate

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
	$(call bench_run,$<,$(RATE_$*),$(RATE_TEST)/$*.log)
	grep -q "^BENCH PASS" $(RATE_TEST)/$*.log

$(RATE_TEST)/rtl.f: eco-source FORCE
	@mkdir -p $(@D)
	$(call bench_files,$(SHIPPED_RTL),$@)

# One W chip per waveform must fail the run that expects no drop.
test-waveform-rate: $(RATE_TEST)/rtl.f
	if $(call bench_run,$<,+test=rate_single +rate_chips=1,$(RATE_TEST)/no_drop_below.log) \
	    && grep -q "^BENCH PASS" $(RATE_TEST)/no_drop_below.log; then echo "the drops passed"; exit 1; fi
	grep "BENCH FAIL channel 0 dropped" $(RATE_TEST)/no_drop_below.log

# RUNNING WRITES
# The partition probe watches the partitions' ports in max_rate, dll and
# delay_step, and every running write must land where the bench says it did.
# It also gives the window of landing pairs before reg_ack.
RATE_WRITE_TEST := $(BENCH_CHECKS)/rate_writes
RATE_WRITE_RUNS := max_rate dll delay_step

check-rate-writes: $(RATE_WRITE_RUNS:%=$(RATE_WRITE_TEST)/%.log)
	python3 scripts/rate_writes.py $^ | tee $(RATE_WRITE_TEST)/outcomes.txt

$(RATE_WRITE_RUNS:%=$(RATE_WRITE_TEST)/%.log): $(RATE_WRITE_TEST)/%.log: eco-source FORCE
	@mkdir -p $(@D)
	$(call bench_files,$(SHIPPED_RTL),$(RATE_WRITE_TEST)/$*.f)
	$(call bench_probe_run,$(RATE_WRITE_TEST)/$*.f,+test=$*,$@)
	grep -q "^BENCH PASS" $@

# A log whose first running write claims the pair after its true landing
# must fail the comparison.
test-rate-writes: $(RATE_WRITE_TEST)/dll.log
	awk '!moved && /^WRITE / { $$13 = $$13 + 1; moved = 1 } { print }' $< > $(RATE_WRITE_TEST)/moved.log
	if python3 scripts/rate_writes.py $(RATE_WRITE_TEST)/moved.log > $(RATE_WRITE_TEST)/moved.txt 2>&1; then \
	    echo "the moved landing passed"; exit 1; fi
	grep "the bench DIFFERS" $(RATE_WRITE_TEST)/moved.txt

# The pair timelines that the case generator aims with come from the same
# runs. The links do not wait for the register port, so the timelines hold
# whatever the running writes are.
rate-write-timelines: $(RATE_WRITE_RUNS:%=$(RATE_WRITE_TEST)/%.log)
	python3 model/gen_cases.py $(foreach run,$(RATE_WRITE_RUNS),--timeline $(run) $(RATE_WRITE_TEST)/$(run).log)

# A rewrite of CARR_DIR with its own value moves nothing, so the generator
# must refuse it when it may not aim the write again.
test-case-aim:
	rm -rf $(BENCH_CHECKS)/case_aim && mkdir -p $(BENCH_CHECKS)/case_aim
	if python3 model/gen_cases.py max_rate --unmoved-write --out $(BENCH_CHECKS)/case_aim \
	    > $(BENCH_CHECKS)/case_aim/gen.log 2>&1; then echo "the unmoved write passed"; exit 1; fi
	grep "moving the write one pair earlier or later leaves the expected waveforms unchanged" \
	    $(BENCH_CHECKS)/case_aim/gen.log
