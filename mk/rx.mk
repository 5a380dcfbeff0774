# Link receive port: lint, smoke test with engine stubs, out-of-context timing

RX_SRC   := $(sort $(wildcard rtl/rx/*.v))
RX_LIB   := rtl/lib/sync_bit.v rtl/lib/gray_sync.v
RX_DIR   := $(BUILD)/rx
RX_SMOKE := $(RX_DIR)/smoke
RX_SEED  ?= 1
RX_OOC_SEED ?= 1
RX_OOC   := $(RX_DIR)/ooc_seed$(RX_OOC_SEED)

.PHONY: lint-rx rx-smoke rx-smoke-fault rx-rate rx-ooc

lint-rx:
	@test -n "$(RX_SRC)" || { echo "lint-rx: no files in rtl/rx"; exit 1; }
	@failed=0; \
	for file in $(RX_SRC); do \
	    module=$$(basename $$file .v); \
	    $(VERILATOR) --lint-only -Wall -Irtl/rx -Irtl/lib --top-module $$module $$file \
	        || { echo "lint-rx: $$file failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "lint-rx: $$failed of $(words $(RX_SRC)) files failed"; \
	test $$failed -eq 0

$(RX_SMOKE)/rx_smoke.vvp: tb/rx_smoke/rx_smoke_tb.v $(RX_SRC) $(RX_LIB)
	mkdir -p $(RX_SMOKE)
	$(IVERILOG) -g2012 -Wno-timescale -o $@ -s rx_smoke_tb $^

# Frames come from the reference model's storage encoder, written at run time
rx-smoke: $(RX_SMOKE)/rx_smoke.vvp
	$(PYTHON) tb/rx_smoke/rx_smoke_case.py $(RX_SMOKE) $(RX_SEED)
	rm -f $(RX_SMOKE)/rx_smoke.log
	cd $(RX_SMOKE) && timeout 120 vvp -n rx_smoke.vvp > run.log
	$(PYTHON) tb/rx_smoke/rx_smoke_check.py $(RX_SMOKE)/expect.json $(RX_SMOKE)/rx_smoke.log

# The same run with one record byte flipped in the engine stub must fail
rx-smoke-fault: $(RX_SMOKE)/rx_smoke.vvp
	$(PYTHON) tb/rx_smoke/rx_smoke_case.py $(RX_SMOKE) $(RX_SEED)
	rm -f $(RX_SMOKE)/rx_smoke.log
	cd $(RX_SMOKE) && timeout 120 vvp -n rx_smoke.vvp +corrupt > run_fault.log
	@! $(PYTHON) tb/rx_smoke/rx_smoke_check.py $(RX_SMOKE)/expect.json $(RX_SMOKE)/rx_smoke.log \
	    > $(RX_SMOKE)/check_fault.log
	@grep -q '^FAIL record 12 bytes differ' $(RX_SMOKE)/check_fault.log \
	    || { echo "rx-smoke-fault: the flipped byte was not caught"; exit 1; }
	@echo "rx-smoke-fault: flipped byte caught"

# Full frames of 128-byte records, with the receive FIFO filled and then drained
rx-rate: $(RX_SMOKE)/rx_smoke.vvp
	mkdir -p $(RX_DIR)/rate
	$(PYTHON) tb/rx_smoke/rx_smoke_case.py $(RX_DIR)/rate $(RX_SEED) rate
	rm -f $(RX_DIR)/rate/rx_smoke.log
	cd $(RX_DIR)/rate && timeout 120 vvp -n ../smoke/rx_smoke.vvp +rate > run.log
	$(PYTHON) tb/rx_smoke/rx_smoke_check.py $(RX_DIR)/rate/expect.json $(RX_DIR)/rate/rx_smoke.log

rx-ooc: $(RX_SRC) $(RX_LIB) rtl/rx/rx_port_ooc.sdc
	mkdir -p $(RX_OOC)
	rm -f $(RX_OOC)/rx_port.json $(RX_OOC)/report.json
	TMPDIR=/tmp $(YOSYS) -q -l $(RX_OOC)/yosys.log \
	    -p "read_verilog $(RX_SRC) $(RX_LIB); synth_ecp5 -top rx_port -json $(RX_OOC)/rx_port.json; tee -o $(RX_OOC)/stat.txt stat"
	$(NEXTPNR) $(DEVICE_FLAGS) --out-of-context --placer static --seed $(RX_OOC_SEED) \
	    --json $(RX_OOC)/rx_port.json --sdc rtl/rx/rx_port_ooc.sdc \
	    --report $(RX_OOC)/report.json -l $(RX_OOC)/nextpnr.log -q
	$(PYTHON) flow/timing.py $(RX_OOC)/report.json --log $(RX_OOC)/nextpnr.log

LINT_TARGETS += lint-rx
TEST_TARGETS += rx-smoke rx-smoke-fault rx-rate
OOC_TARGETS  += rx-ooc
