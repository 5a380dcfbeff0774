# Pins, clocks, link PHYs: lint, pin plan check, loopback tests, pin test
# place and route, out-of-context timing of the PHY logic

IO_RTL      := $(sort $(wildcard rtl/io/*.v)) rtl/top/card_clocks.v
IO_LIB      := rtl/lib/reset_sync.v rtl/lib/sync_bit.v rtl/lib/gray_sync.v
IO_DIR      := $(BUILD)/io
IO_SIM_SRC  := $(PRIM_SIM) $(IO_RTL) $(IO_LIB)
IO_VERILATE := $(VERILATOR) --timescale 1ns/1ps -Isim/prims -Irtl/io -Irtl/lib -Irtl/top

.PHONY: lint-io io-pins-check io-pins-check-fault io-code io-code-fault io-loopback io-loopback-fault \
        io-loopback-verilator io-pin-pnr io-ooc io-training io-training-text io-training-fault

# lint: each PHY top in both styles, the clocks, the 8b/10b pair and the
# simulation models
lint-io:
	@failed=0; \
	for top in "rx_phy -GSTYLE=0" "rx_phy -GSTYLE=1" "tx_phy" "card_clocks" "enc8b10b" "dec8b10b"; do \
	    set -- $$top; \
	    $(IO_VERILATE) --lint-only -Wall --top-module $$1 $$2 $(IO_RTL) $(IO_LIB) $(PRIM_SIM) \
	        || { echo "lint-io: $$top failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "lint-io: $$failed of 6 tops failed"; \
	test $$failed -eq 0

# the committed constraints and pin table must match the plan
io-pins-check:
	$(PYTHON) tools/pinplan.py --check

# A moved clock pin in a copy of the constraints must be caught
io-pins-check-fault:
	mkdir -p $(IO_DIR)
	sed 's/SITE "F2"/SITE "E2"/' constraints/scan_card.lpf > $(IO_DIR)/moved_pin.lpf
	@! $(PYTHON) tools/pinplan.py --check --lpf $(IO_DIR)/moved_pin.lpf > $(IO_DIR)/pins_fault.log
	@grep -q 'moved_pin.lpf differs from the plan' $(IO_DIR)/pins_fault.log \
	    || { echo "io-pins-check-fault: the moved pin was not caught"; exit 1; }
	@echo "io-pins-check-fault: moved pin caught"

# 8b/10b encoder and decoder, every character and every code word
$(IO_DIR)/code.vvp: tb/io/tb_code8b10b.v $(wildcard rtl/io/enc8b10b*.v rtl/io/dec8b10b*.v)
	mkdir -p $(IO_DIR)
	$(IVERILOG) -g2012 -o $@ $^

io-code: $(IO_DIR)/code.vvp
	vvp -n $< > $(IO_DIR)/code.log
	@cat $(IO_DIR)/code.log
	@grep -q '^PASS tb_code8b10b' $(IO_DIR)/code.log
	@! grep -q '^FAIL' $(IO_DIR)/code.log

io-code-fault: $(IO_DIR)/code.vvp
	vvp -n $< +corrupt > $(IO_DIR)/code_fault.log
	@grep -q '^FAIL encode K28.5 rd 0' $(IO_DIR)/code_fault.log \
	    || { echo "io-code-fault: the wrong code was not caught"; exit 1; }
	@! grep -q '^PASS' $(IO_DIR)/code_fault.log
	@echo "io-code-fault: wrong code caught"

# tx_phy into rx_phy of both styles, with skew, a lane fault, a port reset
# and a stop of the forwarded clock
$(IO_DIR)/loopback.vvp: tb/io/tb_link_loopback.v $(IO_SIM_SRC)
	mkdir -p $(IO_DIR)
	$(IVERILOG) -g2012 -o $@ tb/io/tb_link_loopback.v $(IO_SIM_SRC)

io-loopback: $(IO_DIR)/loopback.vvp
	timeout 300 vvp -n $< > $(IO_DIR)/loopback.log
	@tail -4 $(IO_DIR)/loopback.log
	@grep -q '^PASS tb_link_loopback' $(IO_DIR)/loopback.log
	@! grep -q '^FAIL' $(IO_DIR)/loopback.log

io-loopback-fault: $(IO_DIR)/loopback.vvp
	timeout 300 vvp -n $< +corrupt > $(IO_DIR)/loopback_fault.log
	@grep -q 'port 0: slot 1750 got' $(IO_DIR)/loopback_fault.log \
	    || { echo "io-loopback-fault: the corrupted slot was not caught"; exit 1; }
	@! grep -q '^PASS' $(IO_DIR)/loopback_fault.log
	@echo "io-loopback-fault: corrupted slot caught"

io-loopback-verilator: tb/io/tb_link_loopback.v $(IO_SIM_SRC)
	mkdir -p $(IO_DIR)/verilator
	$(IO_VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_link_loopback -Mdir $(IO_DIR)/verilator -o loopback tb/io/tb_link_loopback.v
	timeout 300 $(IO_DIR)/verilator/loopback > $(IO_DIR)/loopback_verilator.log
	@tail -6 $(IO_DIR)/loopback_verilator.log
	@grep -q '^PASS tb_link_loopback' $(IO_DIR)/loopback_verilator.log
	@! grep -q '^FAIL' $(IO_DIR)/loopback_verilator.log

# Lane delay training in both capture styles: lanes spread over a bit at the
# assumed step and at half and twice it, with jitter, with eyes of 0.8 ns, and
# with a clock stop and a slip during training. Each run checks every lane's
# trained setting against the middle of its eye, and the last field of a run
# is how often a lane may start over. Lane 6 of the base run has its start
# setting 10 ps from an edge, where one restart is allowed.
IO_TRAIN_VVP := $(IO_DIR)/training.vvp
IO_TRAIN_RUNS := base:+run_us=100:1 \
                 half_step:+run_us=100+delayf_step_fs=12500:0 \
                 double_step:+run_us=100+delayf_step_fs=50000:0 \
                 jitter:+run_us=100+jitter_ps=14:0 \
                 narrow_eyes:+run_us=100+skews=1+spread_ps=600:2 \
                 clock_stop:+run_us=150+stop_at_ns=16000+stop_ns=500:2 \
                 slip:+run_us=150+slip_at_ns=12000:2

$(IO_TRAIN_VVP): tb/io/tb_lane_training.v $(IO_SIM_SRC)
	mkdir -p $(IO_DIR)
	$(IVERILOG) -g2012 -o $@ tb/io/tb_lane_training.v $(IO_SIM_SRC)

io-training: $(IO_TRAIN_VVP)
	@failed=""; \
	for run in $(IO_TRAIN_RUNS); do \
	    name=$${run%%:*}; rest=$${run#*:}; args=$$(echo $${rest%:*} | sed 's/+/ +/g'); \
	    timeout 600 vvp -n $(IO_TRAIN_VVP) $$args +max_loads=$${rest##*:} +credit_frames=5 \
	        > $(IO_DIR)/training_$$name.log 2>&1; \
	    if grep -q '^PASS tb_lane_training' $(IO_DIR)/training_$$name.log \
	            && ! grep -q '^FAIL' $(IO_DIR)/training_$$name.log; then \
	        echo "io-training: $$name passed, $$(grep -h 'trained .* us' $(IO_DIR)/training_$$name.log | tr '\n' ' ')"; \
	    else \
	        echo "io-training: $$name failed"; grep '^FAIL' $(IO_DIR)/training_$$name.log | head -5; failed="$$failed $$name"; \
	    fi; \
	done; \
	test -z "$$failed"

# Frames of the text "1,2,3,4,5,6," read one bit off as legal code words, so
# only the comma gate keeps a setting past an edge from passing. The first run
# sends whole frames of it and the second ten slots of it between ten of
# counting bytes, which also carries a wrong running disparity past the
# skipped symbols.
io-training-text: $(IO_TRAIN_VVP)
	timeout 600 vvp -n $(IO_TRAIN_VVP) +run_us=100 +pattern=1 +credit_frames=5 > $(IO_DIR)/training_text.log 2>&1
	timeout 600 vvp -n $(IO_TRAIN_VVP) +run_us=100 +pattern=3 +max_loads=2 +credit_frames=5 \
	    > $(IO_DIR)/training_text_runs.log 2>&1
	@grep -E '^(PASS|FAIL) tb_' $(IO_DIR)/training_text.log $(IO_DIR)/training_text_runs.log
	@grep -q '^PASS tb_lane_training' $(IO_DIR)/training_text.log
	@grep -q '^PASS tb_lane_training' $(IO_DIR)/training_text_runs.log

# A copy of rx_train that centres on the upper edge must fail the base run
io-training-fault: tb/io/tb_lane_training.v $(IO_SIM_SRC)
	mkdir -p $(IO_DIR)/training_fault
	sed 's/target      <= centre;/target      <= last_pass;/' rtl/io/rx_train.v > $(IO_DIR)/training_fault/rx_train.v
	@! cmp -s rtl/io/rx_train.v $(IO_DIR)/training_fault/rx_train.v || { echo "io-training-fault: fault line not found"; exit 1; }
	$(IVERILOG) -g2012 -o $(IO_DIR)/training_fault/training.vvp tb/io/tb_lane_training.v \
	    $(filter-out rtl/io/rx_train.v,$(IO_SIM_SRC)) $(IO_DIR)/training_fault/rx_train.v
	timeout 600 vvp -n $(IO_DIR)/training_fault/training.vvp +run_us=100 +credit_frames=5 \
	    > $(IO_DIR)/training_fault/run.log 2>&1 || true
	@grep -q '^FAIL lane' $(IO_DIR)/training_fault/run.log \
	    || { echo "io-training-fault: the wrong centre was not caught"; exit 1; }
	@! grep -q '^PASS' $(IO_DIR)/training_fault/run.log
	@echo "io-training-fault: wrong centre caught"

# every pin of the card placed and routed with the real constraints
io-pin-pnr: $(IO_RTL) $(IO_LIB) tb/io/io_pin_top.v constraints/scan_card.lpf flow/capture_place.py \
            flow/capture_delays.py
	mkdir -p $(IO_DIR)/pins
	TMPDIR=/tmp $(YOSYS) -q -l $(IO_DIR)/pins/yosys.log \
	    -p "read_verilog $(IO_LIB) $(IO_RTL) tb/io/io_pin_top.v; synth_ecp5 -nowidelut -top io_pin_top -json $(IO_DIR)/pins/io_pin_top.json"
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(IO_DIR)/pins/io_pin_top.json --lpf constraints/scan_card.lpf \
	    --placer static --seed 1 --pre-place flow/capture_place.py --post-route flow/capture_delays.py \
	    --textcfg $(IO_DIR)/pins/io_pin_top.config \
	    --report $(IO_DIR)/pins/report.json -l $(IO_DIR)/pins/nextpnr.log -q
	@! grep "does not exist in design" $(IO_DIR)/pins/nextpnr.log
	$(PYTHON) flow/timing.py $(IO_DIR)/pins/report.json --log $(IO_DIR)/pins/nextpnr.log
	$(ECPPACK) $(IO_DIR)/pins/io_pin_top.config $(IO_DIR)/pins/io_pin_top.bit

# Out-of-context timing of the PHY fabric logic. The I/O cells cannot be
# placed without pins, so the lane logic, the capture crossing and the
# transmit gearing are timed as modules of their own at the unit targets.
# Synthesis uses -nowidelut like the card flow.
IO_OOC_UNITS := rx_align rx_cap_fifo tx_gear
IO_OOC_CLOCKS_rx_align    := clk:165
IO_OOC_CLOCKS_rx_cap_fifo := clk_cap:250 clk_rx:165
IO_OOC_CLOCKS_tx_gear     := clk_tx:165

io-ooc: $(addprefix io-ooc-,$(IO_OOC_UNITS))

io-ooc-%: $(IO_RTL) $(IO_LIB)
	mkdir -p $(IO_DIR)/ooc
	TMPDIR=/tmp $(YOSYS) -q -l $(IO_DIR)/ooc/$*.yosys.log \
	    -p "read_verilog $(IO_LIB) $(IO_RTL); synth_ecp5 -nowidelut -top $* -json $(IO_DIR)/ooc/$*.json"
	for clock in $(IO_OOC_CLOCKS_$*); do \
	    echo "ctx.addClock(\"$${clock%%:*}\", $${clock##*:})"; \
	done > $(IO_DIR)/ooc/$*.clocks.py
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(IO_DIR)/ooc/$*.json --out-of-context \
	    --pre-pack $(IO_DIR)/ooc/$*.clocks.py --placer static --seed 1 \
	    --report $(IO_DIR)/ooc/$*.report.json -l $(IO_DIR)/ooc/$*.nextpnr.log -q
	$(PYTHON) flow/timing.py $(IO_DIR)/ooc/$*.report.json --log $(IO_DIR)/ooc/$*.nextpnr.log
	@for clock in $(IO_OOC_CLOCKS_$*); do \
	    grep -q "\"\(\$$glbnet\$$\)\?$${clock%%:*}\"" $(IO_DIR)/ooc/$*.report.json \
	        || { echo "io-ooc-$*: clock $${clock%%:*} missing from the report"; exit 1; }; \
	done

LINT_TARGETS += lint-io io-pins-check
TEST_TARGETS += io-pins-check-fault io-code io-code-fault io-loopback io-loopback-fault io-training \
                io-training-fault
FULL_TARGETS += io-loopback-verilator io-pin-pnr
OOC_TARGETS  += io-ooc
