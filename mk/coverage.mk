# Line coverage of the RTL over every case of the card testbench

COVERAGE_BUILD  := $(BUILD)/coverage
COVERAGE_VL     := $(COVERAGE_BUILD)/vl/scan_card_tb
COVERAGE_TOOL   := tools/coverage_report.py
COVERAGE_MERGE  ?= verilator_coverage
COVERAGE_GOAL   := 90

.PHONY: coverage coverage-selftest

COVERAGE_SOURCES = cat $(TOP_TB_SRC) $(TOP_TB_RTL) $(PRIM_SIM) | sha256sum | cut -c1-16

$(COVERAGE_VL): $(TOP_TB_SRC) $(TOP_TB_RTL) $(PRIM_SIM)
	@test -n "$(TOP_TB_SRC)" || { echo "coverage: the card testbench has no sources"; exit 1; }
	mkdir -p $(COVERAGE_BUILD)/vl
	@$(COVERAGE_SOURCES) > $(COVERAGE_BUILD)/vl/sources.txt
	$(VERILATOR) $(TOP_TB_VFLAGS) --coverage-line --Mdir $(COVERAGE_BUILD)/vl -o scan_card_tb \
	    $(TOP_TB_SRC) $(TOP_TB_RTL) $(PRIM_SIM) > $(COVERAGE_BUILD)/vl/build.log 2>&1 \
	    || { tail -20 $(COVERAGE_BUILD)/vl/build.log; exit 1; }
	@$(COVERAGE_SOURCES) | cmp -s - $(COVERAGE_BUILD)/vl/sources.txt \
	    || { rm -f $@; echo "coverage: the sources changed during the build"; exit 1; }

# The merged data is a stage of its own, which the report and the self-test
# both read. A case that fails still counts for coverage and is listed, but a
# case that leaves no coverage data stops the stage.
COVERAGE_DATA := $(COVERAGE_BUILD)/merged.dat

$(COVERAGE_DATA): $(COVERAGE_VL) $(TOP_TB_RUN) tools/run_cases.sh $(wildcard tests/cases/*/* model/scanmodel/*.py)
	@test -n "$(TOP_TB_CASES)" || { echo "coverage: no case in tests/cases"; exit 1; }
	@command -v $(COVERAGE_MERGE) > /dev/null || { echo "coverage: $(COVERAGE_MERGE) not found"; exit 1; }
	rm -rf $(COVERAGE_BUILD)/cases $(COVERAGE_DATA) $(COVERAGE_BUILD)/annotate
	@echo "coverage: sources $$(cat $(COVERAGE_BUILD)/vl/sources.txt)"
	@RUN_CASES_COVERAGE=1 tools/run_cases.sh $(TOP_CASES_JOBS) $(COVERAGE_BUILD)/cases $(COVERAGE_VL) \
	    $(TOP_TB_CASES) > $(COVERAGE_BUILD)/cases.log; status=$$?; cat $(COVERAGE_BUILD)/cases.log; \
	test $$status -lt 2 || { echo "coverage: a case left no coverage data"; exit 1; }; \
	failed=$$(sed -n 's/^run_cases: [0-9]* cases, failed://p' $(COVERAGE_BUILD)/cases.log); \
	test -n "$$failed" || { echo "coverage: no report of the cases"; exit 1; }; \
	echo "coverage: $(words $(TOP_TB_CASES)) cases run, failed:$$failed" | tee $(COVERAGE_BUILD)/cases.txt
	$(COVERAGE_MERGE) --write $(COVERAGE_BUILD)/merged.tmp \
	    $(foreach case,$(TOP_TB_CASES),$(COVERAGE_BUILD)/cases/$(case)/coverage.dat)
	mv $(COVERAGE_BUILD)/merged.tmp $(COVERAGE_DATA)

coverage: $(COVERAGE_DATA)
	@cat $(COVERAGE_BUILD)/cases.txt
	rm -rf $(COVERAGE_BUILD)/annotate
	$(COVERAGE_MERGE) --annotate $(COVERAGE_BUILD)/annotate --annotate-min 1 $(COVERAGE_DATA) \
	    > $(COVERAGE_BUILD)/annotate.log
	$(PYTHON) $(COVERAGE_TOOL) --goal $(COVERAGE_GOAL) --source rtl $(COVERAGE_DATA) \
	    $(TOP_TB_RTL) > $(COVERAGE_BUILD)/report.txt; status=$$?; cat $(COVERAGE_BUILD)/report.txt; exit $$status

# The report must fail on an unreadable line, on a file without data and on a
# share below the goal, and a run of cases built without coverage must stop
coverage-selftest: $(COVERAGE_DATA) $(TOP_TB_VL)
	@test -s $(COVERAGE_DATA) || { echo "coverage-selftest: $(COVERAGE_DATA) is empty"; exit 1; }
	rm -rf $(COVERAGE_BUILD)/selftest
	mkdir -p $(COVERAGE_BUILD)/selftest
	RUN_CASES_COVERAGE=1 tools/run_cases.sh 1 $(COVERAGE_BUILD)/selftest/cases $(TOP_TB_VL) escapes \
	    > $(COVERAGE_BUILD)/selftest/cases.log; test $$? -eq 2
	grep -q '^run_cases: escapes wrote no coverage data$$' $(COVERAGE_BUILD)/selftest/cases.log
	sed '5s/^C /X /' $(COVERAGE_DATA) > $(COVERAGE_BUILD)/selftest/garbled.dat
	! $(PYTHON) $(COVERAGE_TOOL) --goal $(COVERAGE_GOAL) --source rtl $(COVERAGE_BUILD)/selftest/garbled.dat $(TOP_TB_RTL)
	! $(PYTHON) $(COVERAGE_TOOL) --goal $(COVERAGE_GOAL) --source rtl $(COVERAGE_BUILD)/selftest/missing.dat $(TOP_TB_RTL)
	! $(PYTHON) $(COVERAGE_TOOL) --goal 100 --source rtl $(COVERAGE_DATA) $(TOP_TB_RTL)
	@echo "coverage-selftest: garbled line, missing data, a goal of 100% and a case without coverage data each failed"

FULL_TARGETS += coverage coverage-selftest
