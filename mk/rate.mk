# Full-length rate runs of the card testbench

RATE_BUILD := $(BUILD)/rate
RATE_TOOL  := tools/rate_case.py
RATE_CASES := $(shell $(PYTHON) $(RATE_TOOL) --list 2>/dev/null)
RATE_ENV   := PYTHONPATH=model PYTHONDONTWRITEBYTECODE=1

# RATE_ONLY runs a subset of the cases, and every case runs without it
RATE_ONLY  ?=
RATE_RUN    = $(or $(RATE_ONLY),$(RATE_CASES))

.PHONY: rate rate-cases rate-cases-check rate-selftest

rate-cases:
	for case in $(RATE_CASES); do $(PYTHON) $(RATE_TOOL) write $$case tests/cases/$$case || exit 1; done

# The committed cases must be what the generator writes
rate-cases-check:
	@test -n "$(RATE_CASES)" || { echo "rate: $(RATE_TOOL) lists no case"; exit 1; }
	rm -rf $(RATE_BUILD)/cases
	for case in $(RATE_CASES); do \
	    $(PYTHON) $(RATE_TOOL) write $$case $(RATE_BUILD)/cases/$$case || exit 1; \
	    diff -r -q tests/cases/$$case $(RATE_BUILD)/cases/$$case || exit 1; \
	done

# Each case is a run of its own, so the cases go side by side under -j and the
# self-test can wait for exactly the runs that it spoils. A run that fails
# leaves FAIL in its status file and the target still succeeds, because the
# verdict over every case belongs to rate. The lane dumps give the storage
# side's timing, which the testbench does not log.
rate-run-%: rate-cases-check $(TOP_TB_VL)
	@test -n "$(TOP_TB_VL)" || { echo "rate: the card testbench has no build rule"; exit 1; }
	@test -n "$(filter $*,$(RATE_CASES))" || { echo "rate: $* not listed by $(RATE_TOOL)"; exit 1; }
	rm -rf $(RATE_BUILD)/runs/$*
	mkdir -p $(RATE_BUILD)/runs/$*/lanes
	@status=pass; \
	$(TOP_TB_RUN) tests/cases/$* $(RATE_BUILD)/runs/$* $(TOP_TB_VL) \
	    +lane_dump=$(RATE_BUILD)/runs/$*/lanes || status=FAIL; \
	$(RATE_ENV) $(PYTHON) $(RATE_TOOL) measure tests/cases/$* $(RATE_BUILD)/runs/$* \
	    > $(RATE_BUILD)/runs/$*/rate.log 2>&1 || status=FAIL; \
	cat $(RATE_BUILD)/runs/$*/rate.log; \
	echo $$status > $(RATE_BUILD)/runs/$*/status; \
	echo "rate: $* $$status"

# Every case runs even after a failure, and the target fails at the end
rate: $(addprefix rate-run-,$(RATE_RUN))
	@test -n "$(RATE_RUN)" || { echo "rate: no case to run"; exit 1; }
	@$(TOP_TB_SOURCES) | cmp -s - $(TOP_TB_BUILD)/vl/sources.txt \
	    || { echo "rate: the sources changed after the testbench build"; exit 1; }
	@echo "rate: sources $$(cat $(TOP_TB_BUILD)/vl/sources.txt)"
	@failed=""; \
	for case in $(RATE_RUN); do \
	    grep -q -x pass $(RATE_BUILD)/runs/$$case/status || failed="$$failed $$case"; \
	done; \
	echo "rate: $(words $(RATE_RUN)) cases, failed:$${failed:- none}"; \
	test -z "$$failed"

# The measurement must fail on a run whose lane dump is cut short, whose
# checker found a miss, or whose capture is missing, and on the throttled run
# measured against a case that returns nothing, where the full port rate is
# due. It must also fail on a capture whose later entries leave 32 us late
# while the lanes still show the full rate, and on that input no other check
# may fire, because only the card's own rate is wrong there. A throttled run
# whose port 0 ends 10 us after the last first wait leaves no shared window,
# which must fail too.
RATE_PROBE := $(firstword $(RATE_CASES))
RATE_SLOW  := rate_throttled

# The probe run must pass as it stands, or its spoiled copies prove nothing.
rate-selftest: rate-run-$(RATE_PROBE) rate-run-$(RATE_SLOW)
	@grep -q -x pass $(RATE_BUILD)/runs/$(RATE_PROBE)/status \
	    || { echo "rate-selftest: the run of $(RATE_PROBE) did not pass"; exit 1; }
	@test -f $(RATE_BUILD)/runs/$(RATE_SLOW)/capture.txt \
	    || { echo "rate-selftest: the run of $(RATE_SLOW) left no capture"; exit 1; }
	rm -rf $(RATE_BUILD)/selftest
	mkdir -p $(RATE_BUILD)/selftest
	cp -r $(RATE_BUILD)/runs/$(RATE_PROBE) $(RATE_BUILD)/selftest/short_dump
	head -n 200000 $(RATE_BUILD)/runs/$(RATE_PROBE)/lanes/port2_lanes.txt \
	    > $(RATE_BUILD)/selftest/short_dump/lanes/port2_lanes.txt
	! $(RATE_ENV) $(PYTHON) $(RATE_TOOL) measure tests/cases/$(RATE_PROBE) $(RATE_BUILD)/selftest/short_dump
	cp -r $(RATE_BUILD)/runs/$(RATE_PROBE) $(RATE_BUILD)/selftest/miss
	echo "6143 passed, 1 failed" >> $(RATE_BUILD)/selftest/miss/check.log
	! $(RATE_ENV) $(PYTHON) $(RATE_TOOL) measure tests/cases/$(RATE_PROBE) $(RATE_BUILD)/selftest/miss
	cp -r $(RATE_BUILD)/runs/$(RATE_PROBE) $(RATE_BUILD)/selftest/no_capture
	rm $(RATE_BUILD)/selftest/no_capture/capture.txt
	! $(RATE_ENV) $(PYTHON) $(RATE_TOOL) measure tests/cases/$(RATE_PROBE) $(RATE_BUILD)/selftest/no_capture
	cp -r tests/cases/$(RATE_SLOW) $(RATE_BUILD)/selftest/nothing_returned
	sed -i 's/^\(record [0-9]* [0-9]* 1:\)accept [0-9a-f]*$$/\1reject -/' \
	    $(RATE_BUILD)/selftest/nothing_returned/expect.txt
	! $(RATE_ENV) $(PYTHON) $(RATE_TOOL) measure $(RATE_BUILD)/selftest/nothing_returned $(RATE_BUILD)/runs/$(RATE_SLOW) \
	    > $(RATE_BUILD)/selftest/nothing_returned/rate.log
	grep -q '^FAIL port [0-9] waited [0-9]* times for credit' $(RATE_BUILD)/selftest/nothing_returned/rate.log
	cp -r $(RATE_BUILD)/runs/$(RATE_PROBE) $(RATE_BUILD)/selftest/late_output
	$(RATE_ENV) $(PYTHON) $(RATE_TOOL) delay $(RATE_BUILD)/runs/$(RATE_PROBE)/capture.txt \
	    $(RATE_BUILD)/selftest/late_output/capture.txt 100
	! $(RATE_ENV) $(PYTHON) $(RATE_TOOL) measure tests/cases/$(RATE_PROBE) $(RATE_BUILD)/selftest/late_output \
	    > $(RATE_BUILD)/selftest/late_output/rate.log
	grep -q '^FAIL port [0-9]: the card takes' $(RATE_BUILD)/selftest/late_output/rate.log
	! grep '^FAIL' $(RATE_BUILD)/selftest/late_output/rate.log | grep -v -q 'the card takes'
	cp -r $(RATE_BUILD)/runs/$(RATE_SLOW) $(RATE_BUILD)/selftest/no_window
	head -n 625000 $(RATE_BUILD)/runs/$(RATE_SLOW)/lanes/port0_lanes.txt \
	    > $(RATE_BUILD)/selftest/no_window/lanes/port0_lanes.txt
	! $(RATE_ENV) $(PYTHON) $(RATE_TOOL) measure tests/cases/$(RATE_SLOW) $(RATE_BUILD)/selftest/no_window \
	    > $(RATE_BUILD)/selftest/no_window/rate.log
	grep -q '^FAIL the ports share [0-9]* slots of steady traffic' $(RATE_BUILD)/selftest/no_window/rate.log
	@echo "rate-selftest: short lane dump, checker miss, missing capture, throttled ports, late output and a throttled port cut after its first wait each failed"

FULL_TARGETS += rate rate-selftest
