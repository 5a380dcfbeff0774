# Result merger and output link: lint, designer's smoke test, out-of-context timing

MERGE_SRC   := $(sort $(wildcard rtl/merge/*.v))
MERGE_LIB   := rtl/lib/sync_bit.v rtl/lib/gray_sync.v rtl/lib/reset_sync.v
MERGE_GEAR  := $(wildcard rtl/io/*.v)
MERGE_TB    := tb/merge_smoke/merge_smoke_tb.v
MERGE_BUILD := $(BUILD)/merge
MERGE_SEED  ?= 1
MERGE_CHECK := env PYTHONPATH=model PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m scanmodel.check

.PHONY: merge-lint merge-smoke merge-smoke-fault merge-smoke-gap-fault merge-ooc

merge-lint:
	@test -n "$(MERGE_SRC)" || { echo "merge-lint: no files in rtl/merge"; exit 1; }
	@failed=0; \
	for file in $(MERGE_SRC); do \
	    module=$$(basename $$file .v); \
	    $(VERILATOR) --lint-only -Wall -y rtl/merge -y rtl/lib --top-module $$module $$file \
	        || { echo "merge-lint: $$file failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "merge-lint: $$failed of $(words $(MERGE_SRC)) files failed"; \
	test $$failed -eq 0

$(MERGE_BUILD)/smoke.vvp: $(MERGE_TB) $(MERGE_SRC) $(MERGE_LIB) $(MERGE_GEAR)
	mkdir -p $(MERGE_BUILD)
	$(IVERILOG) -g2012 -o $@ -s merge_smoke_tb -y rtl/io $(MERGE_TB) $(MERGE_SRC) $(MERGE_LIB)

# The testbench checks credit, prefetch and publish order itself and writes
# the lane capture and the expected entries, which the model's checker reads.
merge-smoke: $(MERGE_BUILD)/smoke.vvp
	rm -rf $(MERGE_BUILD)/smoke
	mkdir -p $(MERGE_BUILD)/smoke
	timeout 300 vvp -n $< +out=$(MERGE_BUILD)/smoke > $(MERGE_BUILD)/smoke/smoke.log; \
	    status=$$?; cat $(MERGE_BUILD)/smoke/smoke.log; test $$status -eq 0
	grep -q '^merge_smoke: PASS$$' $(MERGE_BUILD)/smoke/smoke.log
	! grep -q 'FAIL' $(MERGE_BUILD)/smoke/smoke.log
	timeout 300 $(MERGE_CHECK) $(MERGE_BUILD)/smoke $(MERGE_BUILD)/smoke/capture.txt \
	    > $(MERGE_BUILD)/smoke/check.log; \
	    status=$$?; tail -3 $(MERGE_BUILD)/smoke/check.log; test $$status -eq 0

# One byte of one record flipped in the copy-out stub must fail the check
merge-smoke-fault: $(MERGE_BUILD)/smoke.vvp
	rm -rf $(MERGE_BUILD)/smoke_fault
	mkdir -p $(MERGE_BUILD)/smoke_fault
	timeout 300 vvp -n $< +out=$(MERGE_BUILD)/smoke_fault +corrupt > $(MERGE_BUILD)/smoke_fault/smoke.log
	@if timeout 300 $(MERGE_CHECK) $(MERGE_BUILD)/smoke_fault $(MERGE_BUILD)/smoke_fault/capture.txt \
	        > $(MERGE_BUILD)/smoke_fault/check.log; then \
	    echo "merge-smoke-fault: the flipped byte was not caught"; exit 1; \
	fi
	@grep -q '^port 1: seq 11 bytes differ' $(MERGE_BUILD)/smoke_fault/check.log \
	    || { echo "merge-smoke-fault: the check failed for another reason"; \
	         cat $(MERGE_BUILD)/smoke_fault/check.log; exit 1; }
	@grep -q '^164 passed, 1 failed$$' $(MERGE_BUILD)/smoke_fault/check.log \
	    || { echo "merge-smoke-fault: unexpected summary"; exit 1; }
	@echo "merge-smoke-fault: flipped byte caught"

# A credit receiver without its idle time-out must fail the gap cases
MERGE_NO_GAP := $(MERGE_BUILD)/no_gap

merge-smoke-gap-fault: $(MERGE_TB) $(MERGE_SRC) $(MERGE_LIB) $(MERGE_GEAR)
	rm -rf $(MERGE_NO_GAP)
	mkdir -p $(MERGE_NO_GAP)/rtl
	sed 's/^\( *wire *gap_expired\) = .*;$$/\1 = 1'"'"'b0;/' rtl/merge/credit_rx.v > $(MERGE_NO_GAP)/rtl/credit_rx.v
	@if cmp -s rtl/merge/credit_rx.v $(MERGE_NO_GAP)/rtl/credit_rx.v; then \
	    echo "merge-smoke-gap-fault: the time-out line was not found in credit_rx.v"; exit 1; \
	fi
	$(IVERILOG) -g2012 -o $(MERGE_NO_GAP)/smoke.vvp -s merge_smoke_tb -y rtl/io $(MERGE_TB) \
	    $(filter-out rtl/merge/credit_rx.v,$(MERGE_SRC)) $(MERGE_NO_GAP)/rtl/credit_rx.v $(MERGE_LIB)
	timeout 300 vvp -n $(MERGE_NO_GAP)/smoke.vvp +out=$(MERGE_NO_GAP) > $(MERGE_NO_GAP)/smoke.log || true
	@if grep -q '^merge_smoke: PASS$$' $(MERGE_NO_GAP)/smoke.log; then \
	    echo "merge-smoke-gap-fault: the receiver without the time-out passed"; exit 1; \
	fi
	@for message in 'cut message mixed into the next' 'message with a long gap taken'; do \
	    grep -q "^merge_smoke: FAIL at .*: $$message$$" $(MERGE_NO_GAP)/smoke.log \
	        || { echo "merge-smoke-gap-fault: no failure '$$message'"; cat $(MERGE_NO_GAP)/smoke.log; exit 1; }; \
	done
	@grep '^merge_smoke: host credit limit' $(MERGE_NO_GAP)/smoke.log
	@echo "merge-smoke-gap-fault: missing time-out caught"

# Both clocks at the unit targets in one place and route
MERGE_OOC := $(MERGE_BUILD)/ooc
MERGE_PNR := $(MERGE_OOC)/seed$(MERGE_SEED)

merge-ooc: $(MERGE_SRC) $(MERGE_LIB)
	mkdir -p $(MERGE_PNR)
	rm -f $(MERGE_OOC)/output_link.json $(MERGE_PNR)/report.json
	TMPDIR=/tmp $(YOSYS) -q -l $(MERGE_OOC)/yosys.log \
	    -p "read_verilog $(MERGE_LIB) $(MERGE_SRC); synth_ecp5 -top output_link -json $(MERGE_OOC)/output_link.json; tee -o $(MERGE_OOC)/stat.txt stat" \
	    > /dev/null
	printf 'ctx.addClock("clk_core", 120)\nctx.addClock("clk_tx", 165)\n' > $(MERGE_OOC)/clocks.py
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(MERGE_OOC)/output_link.json --out-of-context \
	    --pre-pack $(MERGE_OOC)/clocks.py --placer static --seed $(MERGE_SEED) \
	    --report $(MERGE_PNR)/report.json -l $(MERGE_PNR)/nextpnr.log -q
	$(PYTHON) flow/timing.py $(MERGE_PNR)/report.json --log $(MERGE_PNR)/nextpnr.log
	@for clock in clk_core clk_tx; do \
	    grep -q "\"\(\$$glbnet\$$\)\?$$clock\"" $(MERGE_PNR)/report.json \
	        || { echo "merge-ooc: clock $$clock missing from the report"; exit 1; }; \
	done

LINT_TARGETS += merge-lint
TEST_TARGETS += merge-smoke merge-smoke-fault merge-smoke-gap-fault
OOC_TARGETS  += merge-ooc
