# Register port: lint, smoke test and out-of-context timing

REG_SRC   := $(sort $(wildcard rtl/reg/*.v))
REG_BUILD := $(BUILD)/reg

.PHONY: reg-lint reg-smoke reg-smoke-bad reg-smoke-meet-bad reg-ooc

reg-lint:
	for module in $(basename $(notdir $(REG_SRC))); do \
	    $(VERILATOR) --lint-only -Wall -y rtl/lib -y rtl/reg rtl/reg/$$module.v \
	        --top-module $$module || exit 1; \
	done

reg-smoke:
	mkdir -p $(REG_BUILD)
	$(IVERILOG) -g2012 -Wall -Wno-timescale -o $(REG_BUILD)/reg_smoke.vvp -s reg_smoke_tb \
	    tb/reg_smoke/reg_smoke_tb.v $(REG_SRC) $(LIB_SRC)
	timeout 120 vvp -n $(REG_BUILD)/reg_smoke.vvp > $(REG_BUILD)/reg_smoke.log; \
	    status=$$?; cat $(REG_BUILD)/reg_smoke.log; test $$status -eq 0
	grep -q "^reg_smoke: PASS" $(REG_BUILD)/reg_smoke.log
	! grep -q "FAIL" $(REG_BUILD)/reg_smoke.log

# With clk_core at 2.5 MHz a copy sweep outlasts the SPI turnaround, so the
# check on counter reads must fire.
reg-smoke-bad: reg-smoke
	timeout 120 vvp -n $(REG_BUILD)/reg_smoke.vvp +core_half=200 > $(REG_BUILD)/reg_smoke_bad.log; \
	    test $$? -eq 0
	grep -q "counter word loaded during a snapshot sweep" $(REG_BUILD)/reg_smoke_bad.log
	! grep -q "^reg_smoke: PASS" $(REG_BUILD)/reg_smoke_bad.log

# A port that keeps its alignment in reset and a cut write that sends its
# last bit must each trip the checks on events that meet.
reg-smoke-meet-bad: reg-smoke
	timeout 120 vvp -n $(REG_BUILD)/reg_smoke.vvp +alignment_kept +cut_late > $(REG_BUILD)/reg_smoke_meet_bad.log; \
	    test $$? -eq 0
	grep -q "FAIL at .*: port held by RESET taken down by its monitor" $(REG_BUILD)/reg_smoke_meet_bad.log
	grep -q "FAIL at .*: table write cut one bit short reached the bus" $(REG_BUILD)/reg_smoke_meet_bad.log
	! grep -q "^reg_smoke: PASS" $(REG_BUILD)/reg_smoke_meet_bad.log

reg-ooc:
	mkdir -p $(REG_BUILD)/ooc
	rm -f $(REG_BUILD)/ooc/reg_port.json $(REG_BUILD)/ooc/report.json
	TMPDIR=/tmp $(YOSYS) -q -l $(REG_BUILD)/ooc/yosys.log \
	    -p "read_verilog $(REG_SRC) $(LIB_SRC); synth_ecp5 -top reg_port -nowidelut -json $(REG_BUILD)/ooc/reg_port.json; tee -o $(REG_BUILD)/ooc/stat.txt stat"
	$(NEXTPNR) $(DEVICE_FLAGS) --out-of-context --placer static \
	    --json $(REG_BUILD)/ooc/reg_port.json --sdc rtl/reg/reg_port_ooc.sdc \
	    --report $(REG_BUILD)/ooc/report.json -l $(REG_BUILD)/ooc/nextpnr.log -q
	$(PYTHON) flow/timing.py $(REG_BUILD)/ooc/report.json --log $(REG_BUILD)/ooc/nextpnr.log

LINT_TARGETS += reg-lint
TEST_TARGETS += reg-smoke reg-smoke-bad reg-smoke-meet-bad
OOC_TARGETS  += reg-ooc
