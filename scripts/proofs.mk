PROOFS = $(BUILD)/proofs

# Each proof runs in a tree of its own with a copy of the RTL.
# $(call proof_tree,FOLDER)
proof_tree = rm -rf $1 && mkdir -p $1/scripts $1/tests && cp -r rtl $1/ && cp scripts/scan_cells.v $1/scripts/ \
    && cp -r tests/formal $1/tests/

.PHONY: prove-lag-drain test-prove-lag-drain

# LAG BANK DRAIN
# The drain reads arrays of GROUPS entries with a 3-bit index that synthesis
# cannot bound, so the proof shows that the index stays below GROUPS in every
# state of the lag bank.
prove-lag-drain:
	$(call proof_tree,$(PROOFS)/lag_drain)
	cd $(PROOFS)/lag_drain && sby -f -d run tests/formal/lag_drain.sby 2>&1 | tee run.log
	grep -q "DONE (PASS, rc=0)" $(PROOFS)/lag_drain/run.log

# A copy of the RTL whose index runs one past the found group must fail. At
# 64 lags the 3-bit index addresses exactly eight groups, so an index past
# the end wraps into range and the proof cannot fail there. The copy is
# therefore built at 48 lags, the least that the RTL accepts, where six
# groups leave two index values out of range.
PICK_PAST_END = $(PROOFS)/pick_past_end

test-prove-lag-drain:
	$(call proof_tree,$(PICK_PAST_END))
	patch -s -p1 -d $(PICK_PAST_END) < tests/cases/lag_drain_pick_past_end.patch
	sed -i 's/parameter int LAGS = 64/parameter int LAGS = 48/' $(PICK_PAST_END)/rtl/chan/lag_bank.sv
	grep -q "parameter int LAGS = 48" $(PICK_PAST_END)/rtl/chan/lag_bank.sv
	cd $(PICK_PAST_END) && if sby -f -d run tests/formal/lag_drain.sby > run.log 2>&1; then \
	    echo "the index past the last group passed"; exit 1; fi
	grep "failed assertion lag_bank.*pick_in_range" $(PICK_PAST_END)/run.log

# PROOFS AT 64 LAGS
# Each proof runs its prove task by k-induction on smtbmc with z3. Its bad
# input is a patched copy of the RTL, on which the bad task (bounded, abc bmc3
# with its trace replayed on z3) must find the named check failing.
.PHONY: prove-lane-dump prove-queue-single prove-lag0-estimate prove-edge-count prove-delay-sum prove-write-spacing \
    prove-w-chip-pairs
.PHONY: test-prove-lane-dump test-prove-queue-single test-prove-lag0-estimate test-prove-edge-count test-prove-delay-sum \
    test-prove-w-chip-pairs

proof_name = $(subst -,_,$*)

prove-lane-dump prove-queue-single prove-lag0-estimate prove-edge-count prove-delay-sum prove-write-spacing \
    prove-w-chip-pairs: prove-%:
	$(call proof_tree,$(PROOFS)/$(proof_name))
	cd $(PROOFS)/$(proof_name) && sby -f -d run tests/formal/$(proof_name).sby prove 2>&1 | tee run.log
	grep -q "DONE (PASS, rc=0)" $(PROOFS)/$(proof_name)/run.log

# Bad inputs: the patch and the check that must fail
BAD_lane_dump = lane_dump_unwritten one_group
BAD_queue_single = queue_single_slow_retire push_at_head
BAD_lag0_estimate = lag0_estimate_held_only lag0_no_wait
BAD_edge_count = edge_count_copy_early copy_after_twelve
BAD_delay_sum = delay_sum_no_carry_in plain_sum
BAD_w_chip_pairs = w_chip_double_spacing_eight reflected_pairs

bad_case = $(word 1,$(BAD_$(proof_name)))
bad_check = $(word 2,$(BAD_$(proof_name)))

test-prove-lane-dump test-prove-queue-single test-prove-lag0-estimate test-prove-edge-count test-prove-delay-sum \
    test-prove-w-chip-pairs: test-prove-%:
	$(call proof_tree,$(PROOFS)/$(bad_case))
	patch -s -p1 -d $(PROOFS)/$(bad_case) < tests/cases/$(bad_case).patch
	cd $(PROOFS)/$(bad_case) && if sby -f -d run tests/formal/$(proof_name).sby bad > run.log 2>&1; then \
	    echo "the bad input $(bad_case) passed"; exit 1; fi
	grep "DONE (FAIL, rc=2)" $(PROOFS)/$(bad_case)/run.log
	grep "failed assertion .*$(bad_check)" $(PROOFS)/$(bad_case)/run.log

# DELAY-LINE READ
# The constraints give the 1024x16 read data two cycles to the estimate
# register, which is safe only if the bank takes no access in between. This
# proof runs on delay_line alone, with the macro read as a black box from the
# kit's model, and its bad inputs are three patches of that one file.
DELAY_READ_MACRO = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v

# $(call delay_read_tree,FOLDER)
delay_read_tree = $(call proof_tree,$1) && mkdir -p $1/macros && cp $(DELAY_READ_MACRO) $1/macros/

.PHONY: prove-delay-read test-prove-delay-read

prove-delay-read:
	$(call delay_read_tree,$(PROOFS)/delay_read)
	cd $(PROOFS)/delay_read && sby -f -d run tests/formal/delay_read.sby prove 2>&1 | tee run.log
	grep -q "DONE (PASS, rc=0)" $(PROOFS)/delay_read/run.log

# Bad inputs: the patch and the check that must fail
BAD_delay_read_settling = delay_read_write_in_settling settle_no_write
BAD_delay_read_early = delay_read_capture_early capture_hold
BAD_delay_read_bank = delay_read_capture_other_bank capture_value

DELAY_READ_BAD = settling early bank

delay_read_case = $(word 1,$(BAD_delay_read_$*))
delay_read_check = $(word 2,$(BAD_delay_read_$*))

test-prove-delay-read: $(DELAY_READ_BAD:%=test-prove-delay-read-%)

test-prove-delay-read-%: FORCE
	$(call delay_read_tree,$(PROOFS)/$(delay_read_case))
	patch -s -p1 -d $(PROOFS)/$(delay_read_case) < tests/cases/$(delay_read_case).patch
	cd $(PROOFS)/$(delay_read_case) && if sby -f -d run tests/formal/delay_read.sby bad > run.log 2>&1; then \
	    echo "the bad input $(delay_read_case) passed"; exit 1; fi
	grep "DONE (FAIL, rc=2)" $(PROOFS)/$(delay_read_case)/run.log
	grep "failed assertion .*$(delay_read_check)" $(PROOFS)/$(delay_read_case)/run.log

# The read spacing that this proof assumes is proved on the tracker within
# the lag-0 proof, and must fail there on a tracker whose reads can follow
# each other.
READ_SPACING_CASE = $(PROOFS)/lag0_read_spacing_boundary_held

.PHONY: test-prove-lag0-read-spacing

test-prove-lag0-read-spacing:
	$(call proof_tree,$(READ_SPACING_CASE))
	patch -s -p1 -d $(READ_SPACING_CASE) < tests/cases/lag0_read_spacing_boundary_held.patch
	cd $(READ_SPACING_CASE) && if sby -f -d run tests/formal/lag0_estimate.sby bad > run.log 2>&1; then \
	    echo "the reads that follow each other passed"; exit 1; fi
	grep "DONE (FAIL, rc=2)" $(READ_SPACING_CASE)/run.log
	grep "failed assertion .*reads_apart" $(READ_SPACING_CASE)/run.log

# INTEGRATOR WRITES
# The write rule that the delay-line read proof assumes is proved on the
# integrator as the direct code path drives it, with restarts. One bad input
# loads the W chip late, the other keeps the boundary flag over pairs.
BAD_write_spacing_late = write_spacing_wchip_late write_held
BAD_write_spacing_kept = write_spacing_flag_kept writes_apart

write_spacing_case = $(word 1,$(BAD_write_spacing_$*))
write_spacing_check = $(word 2,$(BAD_write_spacing_$*))

.PHONY: test-prove-write-spacing

test-prove-write-spacing: test-prove-write-spacing-late test-prove-write-spacing-kept

test-prove-write-spacing-%: FORCE
	$(call proof_tree,$(PROOFS)/$(write_spacing_case))
	patch -s -p1 -d $(PROOFS)/$(write_spacing_case) < tests/cases/$(write_spacing_case).patch
	cd $(PROOFS)/$(write_spacing_case) && if sby -f -d run tests/formal/write_spacing.sby bad > run.log 2>&1; then \
	    echo "the bad input $(write_spacing_case) passed"; exit 1; fi
	grep "DONE (FAIL, rc=2)" $(PROOFS)/$(write_spacing_case)/run.log
	grep "failed assertion .*$(write_spacing_check)" $(PROOFS)/$(write_spacing_case)/run.log

# HELD ESTIMATE
# The delay-line word at the integrator's held W chip holds the held estimate
# whenever no write is pending, so an extra write of that pair changes
# nothing. The proof reads the same macro model as the delay-line read proof.
# A write dropped by the line shows only once a run has written a second W
# chip, about 100 steps into the bounded task.
.PHONY: prove-held-estimate test-prove-held-estimate

prove-held-estimate:
	$(call delay_read_tree,$(PROOFS)/held_estimate)
	cd $(PROOFS)/held_estimate && sby -f -d run tests/formal/held_estimate.sby prove 2>&1 | tee run.log
	grep -q "DONE (PASS, rc=0)" $(PROOFS)/held_estimate/run.log

BAD_held_estimate_cleared = held_estimate_wchip_cleared held_in_line
BAD_held_estimate_dropped = held_estimate_write_dropped held_in_line

held_estimate_case = $(word 1,$(BAD_held_estimate_$*))
held_estimate_check = $(word 2,$(BAD_held_estimate_$*))

test-prove-held-estimate: test-prove-held-estimate-cleared test-prove-held-estimate-dropped

test-prove-held-estimate-%: FORCE
	$(call delay_read_tree,$(PROOFS)/$(held_estimate_case))
	patch -s -p1 -d $(PROOFS)/$(held_estimate_case) < tests/cases/$(held_estimate_case).patch
	cd $(PROOFS)/$(held_estimate_case) && if sby -f -d run tests/formal/held_estimate.sby bad > run.log 2>&1; then \
	    echo "the bad input $(held_estimate_case) passed"; exit 1; fi
	grep "DONE (FAIL, rc=2)" $(PROOFS)/$(held_estimate_case)/run.log
	grep "failed assertion .*$(held_estimate_check)" $(PROOFS)/$(held_estimate_case)/run.log

# W CHIPS OF 70 PAIRS
# The reflected code can present two boundaries 69 pairs apart, which the
# W-chip proof's bad task finds on the unchanged RTL once the bound is raised
# to 70. The search takes long, so it stays out of the own checks.
SEVENTY_CASE = $(PROOFS)/w_chip_seventy

.PHONY: trace-w-chip-seventy

trace-w-chip-seventy:
	$(call proof_tree,$(SEVENTY_CASE))
	cd $(SEVENTY_CASE) && if sby -f -d run tests/formal/w_chip_pairs.sby seventy > run.log 2>&1; then \
	    echo "no boundaries 69 pairs apart were found"; exit 1; fi
	grep "DONE (FAIL, rc=2)" $(SEVENTY_CASE)/run.log
	grep "failed assertion .*reflected_pairs" $(SEVENTY_CASE)/run.log
