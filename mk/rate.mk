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

# The testbench build is made through a second make because mk/top_tb.mk is
# read after this file, so its variables are still empty in a prerequisite.
# Every case runs even after a failure, and the target fails at the end. The
# lane dumps give the storage side's timing, which the testbench does not log.
RATE_SOURCES = cat $(TOP_TB_SRC) $(TOP_TB_RTL) $(PRIM_SIM) | sha256sum | cut -c1-16

rate: rate-cases-check
	@test -n "$(TOP_TB_VL)" || { echo "rate: the card testbench has no build rule"; exit 1; }
	@test -z "$(filter-out $(RATE_CASES),$(RATE_RUN))" \
	    || { echo "rate: $(filter-out $(RATE_CASES),$(RATE_RUN)) not listed by $(RATE_TOOL)"; exit 1; }
	mkdir -p $(RATE_BUILD)
	@$(RATE_SOURCES) > $(RATE_BUILD)/sources.txt
	$(MAKE) --no-print-directory $(TOP_TB_VL)
	@$(RATE_SOURCES) | cmp -s - $(RATE_BUILD)/sources.txt \
	    || { echo "rate: the sources changed during the build"; exit 1; }
	@echo "rate: sources $$(cat $(RATE_BUILD)/sources.txt)"
	@failed=""; \
	for case in $(RATE_RUN); do \
	    echo "=== $$case"; \
	    rm -rf $(RATE_BUILD)/runs/$$case; \
	    mkdir -p $(RATE_BUILD)/runs/$$case/lanes; \
	    $(TOP_TB_RUN) tests/cases/$$case $(RATE_BUILD)/runs/$$case $(TOP_TB_VL) \
	        +lane_dump=$(RATE_BUILD)/runs/$$case/lanes || failed="$$failed $$case"; \
	    $(RATE_ENV) $(PYTHON) $(RATE_TOOL) measure tests/cases/$$case $(RATE_BUILD)/runs/$$case \
	        > $(RATE_BUILD)/runs/$$case/rate.log 2>&1 || failed="$$failed $$case"; \
	    cat $(RATE_BUILD)/runs/$$case/rate.log; \
	done; \
	echo "rate: $(words $(RATE_RUN)) cases, failed:$${failed:- none}"; \
	test -z "$$failed"

# The measurement must fail on a run whose lane dump is cut short, whose
# checker found a miss, or whose capture is missing, and on the throttled run
# measured against a case that returns nothing, where the full port rate is
# due. It must also fail on a capture whose later entries leave 32 us late
# while the lanes still show the full rate, and on that input no other check
# may fire, because only the card's own rate is wrong there.
RATE_PROBE := $(firstword $(RATE_CASES))
RATE_SLOW  := rate_throttled

rate-selftest:
	@test -f $(RATE_BUILD)/runs/$(RATE_PROBE)/rate.log -a -f $(RATE_BUILD)/runs/$(RATE_SLOW)/rate.log \
	    || { echo "rate-selftest: run make rate first"; exit 1; }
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
	@echo "rate-selftest: short lane dump, checker miss, missing capture, throttled ports and late output each failed"

FULL_TARGETS += rate rate-selftest
