# Link receive port: lint, smoke test with engine stubs, out-of-context timing

RX_SRC   := $(sort $(wildcard rtl/rx/*.v))
RX_LIB   := rtl/lib/sync_bit.v rtl/lib/gray_sync.v
RX_DIR   := $(BUILD)/rx
RX_SMOKE := $(RX_DIR)/smoke
RX_SEED  ?= 1
RX_OOC_SEED ?= 1
RX_OOC   := $(RX_DIR)/ooc_seed$(RX_OOC_SEED)

.PHONY: lint-rx rx-smoke rx-smoke-fault rx-crc-match-fault rx-rate rx-ooc rx-decode rx-decode-fault rx-descriptor \
        rx-descriptor-fault rx-area rx-area-fault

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

# The same run with one record byte flipped in the engine stub must fail. It
# runs in a folder of its own, because the testbench writes its frames and log
# in the working folder and rx-smoke may run beside it.
RX_SMOKE_FAULT := $(RX_DIR)/smoke_fault

rx-smoke-fault: $(RX_SMOKE)/rx_smoke.vvp
	rm -rf $(RX_SMOKE_FAULT)
	mkdir -p $(RX_SMOKE_FAULT)
	$(PYTHON) tb/rx_smoke/rx_smoke_case.py $(RX_SMOKE_FAULT) $(RX_SEED)
	cd $(RX_SMOKE_FAULT) && timeout 120 vvp -n ../smoke/rx_smoke.vvp +corrupt > run.log
	@! $(PYTHON) tb/rx_smoke/rx_smoke_check.py $(RX_SMOKE_FAULT)/expect.json $(RX_SMOKE_FAULT)/rx_smoke.log \
	    > $(RX_SMOKE_FAULT)/check.log
	@grep -q '^FAIL record 12 bytes differ' $(RX_SMOKE_FAULT)/check.log \
	    || { echo "rx-smoke-fault: the flipped byte was not caught"; exit 1; }
	@echo "rx-smoke-fault: flipped byte caught"

# The framer's registered CRC compare must be reported by its check when it
# never rises
RX_CRC_FAULT := $(RX_DIR)/crc_match_fault

rx-crc-match-fault: tb/rx_smoke/rx_smoke_tb.v $(RX_SRC) $(RX_LIB)
	rm -rf $(RX_CRC_FAULT)
	mkdir -p $(RX_CRC_FAULT)/rtl
	cp $(RX_SRC) $(RX_CRC_FAULT)/rtl/
	sed -i "s/crc_match <= crc_next == 32'hFFFFFFFF;/crc_match <= 1'b0;/" $(RX_CRC_FAULT)/rtl/rx_framer.v
	! cmp -s rtl/rx/rx_framer.v $(RX_CRC_FAULT)/rtl/rx_framer.v
	$(IVERILOG) -g2012 -Wno-timescale -o $(RX_CRC_FAULT)/rx_smoke.vvp -s rx_smoke_tb \
	    tb/rx_smoke/rx_smoke_tb.v $(RX_CRC_FAULT)/rtl/*.v $(RX_LIB)
	$(PYTHON) tb/rx_smoke/rx_smoke_case.py $(RX_CRC_FAULT) $(RX_SEED)
	cd $(RX_CRC_FAULT) && timeout 120 vvp -n rx_smoke.vvp > run.log; true
	@grep -q 'rx_framer: crc_match differs from the CRC register' $(RX_CRC_FAULT)/run.log \
	    || { echo "rx-crc-match-fault: the planted compare was not reported"; exit 1; }
	@echo "rx-crc-match-fault: planted compare reported"

# Full frames of 128-byte records, with the receive FIFO filled and then drained
rx-rate: $(RX_SMOKE)/rx_smoke.vvp
	mkdir -p $(RX_DIR)/rate
	$(PYTHON) tb/rx_smoke/rx_smoke_case.py $(RX_DIR)/rate $(RX_SEED) rate
	rm -f $(RX_DIR)/rate/rx_smoke.log
	cd $(RX_DIR)/rate && timeout 120 vvp -n ../smoke/rx_smoke.vvp +rate > run.log
	$(PYTHON) tb/rx_smoke/rx_smoke_check.py $(RX_DIR)/rate/expect.json $(RX_DIR)/rate/rx_smoke.log

# Decode tables in block RAM against the combinational decoder, every code word
$(RX_DIR)/decode/rx_decode.vvp: tb/rx_smoke/rx_decode_tb.v $(wildcard rtl/io/dec8b10b*.v)
	mkdir -p $(RX_DIR)/decode
	$(IVERILOG) -g2012 -o $@ $^

rx-decode: $(RX_DIR)/decode/rx_decode.vvp
	vvp -n $< > $(RX_DIR)/decode/decode.log
	@grep 'rx_decode_tb' $(RX_DIR)/decode/decode.log
	@grep -q '^PASS rx_decode_tb' $(RX_DIR)/decode/decode.log
	@! grep -q '^FAIL' $(RX_DIR)/decode/decode.log

# A wrong expected character for K28.5 must be caught
rx-decode-fault: $(RX_DIR)/decode/rx_decode.vvp
	vvp -n $< +corrupt > $(RX_DIR)/decode/decode_fault.log
	@grep -q '^FAIL code 17c' $(RX_DIR)/decode/decode_fault.log \
	    || { echo "rx-decode-fault: the wrong character was not caught"; exit 1; }
	@! grep -q '^PASS' $(RX_DIR)/decode/decode_fault.log
	@echo "rx-decode-fault: wrong character caught"

# Descriptor store with a loss descriptor and 16 data descriptors held at once
$(RX_DIR)/descriptor/rx_descriptor.vvp: tb/rx_smoke/rx_descriptor_tb.v rtl/rx/rx_descriptor_ram.v
	mkdir -p $(RX_DIR)/descriptor
	$(IVERILOG) -g2012 -o $@ $^

rx-descriptor: $(RX_DIR)/descriptor/rx_descriptor.vvp
	vvp -n $< > $(RX_DIR)/descriptor/descriptor.log
	@grep 'rx_descriptor_tb' $(RX_DIR)/descriptor/descriptor.log
	@grep -q '^PASS rx_descriptor_tb' $(RX_DIR)/descriptor/descriptor.log
	@! grep -q '^FAIL' $(RX_DIR)/descriptor/descriptor.log

# A changed bit in the expected loss descriptor must be caught
rx-descriptor-fault: $(RX_DIR)/descriptor/rx_descriptor.vvp
	vvp -n $< +corrupt > $(RX_DIR)/descriptor/descriptor_fault.log
	@grep -q '^FAIL descriptor 0:' $(RX_DIR)/descriptor/descriptor_fault.log \
	    || { echo "rx-descriptor-fault: the changed bit was not caught"; exit 1; }
	@! grep -q '^PASS' $(RX_DIR)/descriptor/descriptor_fault.log
	@echo "rx-descriptor-fault: changed bit caught"

# Logic cells of a port's receive side: the lane logic of rx_phy and rx_port,
# each synthesized like the card flow and placed out of context at the unit
# targets. rx_cap_fifo of the IDDRX1F ports is timed by io-ooc.
RX_AREA       := $(BUILD)/rx_area/ooc
RX_AREA_LIMIT := 2800
RX_AREA_SRC_rx_align := rtl/io/rx_align.v rtl/io/rx_lane.v rtl/io/rx_deskew.v rtl/io/rx_train.v \
                        rtl/io/dec8b10b_rom.v
RX_AREA_SRC_rx_port  := $(RX_SRC) $(RX_LIB)
RX_AREA_CLOCKS_rx_align := clk:165
RX_AREA_CLOCKS_rx_port  := clk_rx:165 clk_core:120

rx-area: rx-area-rx_align rx-area-rx_port
	$(PYTHON) tb/rx_smoke/rx_area_check.py $(RX_AREA_LIMIT) \
	    $(RX_AREA)/rx_align.nextpnr.log $(RX_AREA)/rx_port.nextpnr.log

# The same figures against a budget they exceed must fail
rx-area-fault: rx-area-rx_align rx-area-rx_port
	@! $(PYTHON) tb/rx_smoke/rx_area_check.py 1000 \
	    $(RX_AREA)/rx_align.nextpnr.log $(RX_AREA)/rx_port.nextpnr.log > $(RX_AREA)/area_fault.log
	@grep -q 'over the budget of 1000' $(RX_AREA)/area_fault.log \
	    || { echo "rx-area-fault: the exceeded budget was not caught"; exit 1; }
	@echo "rx-area-fault: exceeded budget caught"

rx-area-%: $(RX_AREA_SRC_rx_align) $(RX_AREA_SRC_rx_port)
	mkdir -p $(RX_AREA)
	rm -f $(RX_AREA)/$*.json $(RX_AREA)/$*.report.json
	TMPDIR=/tmp $(YOSYS) -q -l $(RX_AREA)/$*.yosys.log \
	    -p "read_verilog $(RX_AREA_SRC_$*); synth_ecp5 -nowidelut -top $* -json $(RX_AREA)/$*.json"
	for clock in $(RX_AREA_CLOCKS_$*); do \
	    echo "ctx.addClock(\"$${clock%%:*}\", $${clock##*:})"; \
	done > $(RX_AREA)/$*.clocks.py
	$(NEXTPNR) $(DEVICE_FLAGS) --out-of-context --placer static --seed 1 \
	    --json $(RX_AREA)/$*.json --pre-pack $(RX_AREA)/$*.clocks.py \
	    --report $(RX_AREA)/$*.report.json -l $(RX_AREA)/$*.nextpnr.log -q
	$(PYTHON) flow/timing.py $(RX_AREA)/$*.report.json --log $(RX_AREA)/$*.nextpnr.log
	@for clock in $(RX_AREA_CLOCKS_$*); do \
	    grep -q "\"\(\$$glbnet\$$\)\?$${clock%%:*}\"" $(RX_AREA)/$*.report.json \
	        || { echo "rx-area-$*: clock $${clock%%:*} missing from the report"; exit 1; }; \
	done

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
TEST_TARGETS += rx-smoke rx-smoke-fault rx-crc-match-fault rx-rate rx-decode rx-decode-fault rx-descriptor \
                rx-descriptor-fault
OOC_TARGETS  += rx-ooc rx-area
