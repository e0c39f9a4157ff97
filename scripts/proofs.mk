PROOFS = $(BUILD)/proofs

.PHONY: prove-lag-drain test-prove-lag-drain

# LAG BANK DRAIN
# The drain reads arrays of GROUPS entries with a 3-bit index that synthesis
# cannot bound, so the proof shows that the index stays below GROUPS in every
# state of the lag bank.
prove-lag-drain:
	@mkdir -p $(PROOFS)
	sby -f -d $(PROOFS)/lag_drain tests/formal/lag_drain.sby 2>&1 | tee $(PROOFS)/lag_drain.log
	grep -q "DONE (PASS, rc=0)" $(PROOFS)/lag_drain.log

# A copy of the RTL whose index runs one past the found group must fail.
PICK_PAST_END = $(PROOFS)/pick_past_end

test-prove-lag-drain:
	rm -rf $(PICK_PAST_END) && mkdir -p $(PICK_PAST_END)/scripts $(PICK_PAST_END)/tests
	cp -r rtl $(PICK_PAST_END)/
	cp scripts/scan_cells.v $(PICK_PAST_END)/scripts/
	cp -r tests/formal $(PICK_PAST_END)/tests/
	patch -s -p1 -d $(PICK_PAST_END) < tests/cases/lag_drain_pick_past_end.patch
	cd $(PICK_PAST_END) && if sby -f -d run tests/formal/lag_drain.sby > run.log 2>&1; then \
	    echo "the index past the last group passed"; exit 1; fi
	grep "failed assertion lag_bank.*pick_in_range" $(PICK_PAST_END)/run.log
