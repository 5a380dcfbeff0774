# Card testbench: every case in Verilator, the smoke case in Icarus, and the
# testbench's own capture and sender checks

TOP_TB_BUILD  := $(BUILD)/top_tb
TOP_TB_SRC    := tb/top/scan_card_tb.v tb/top/storage_sender.v tb/top/lane_channel.v
TOP_TB_RTL    := $(sort $(wildcard rtl/*/*.v))
TOP_TB_RUN    := tb/top/run_case.sh
TOP_TB_ENV    := PYTHONPATH=model PYTHONDONTWRITEBYTECODE=1
TOP_TB_CASES  := $(sort $(patsubst tests/cases/%/,%,$(dir $(wildcard tests/cases/*/spi.txt tests/cases/*/expect.txt))))

TOP_TB_VL     := $(TOP_TB_BUILD)/vl/scan_card_tb
TOP_TB_IVL    := $(TOP_TB_BUILD)/ivl/scan_card_tb.vvp
TOP_TB_VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs \
                 --top-module scan_card_tb -j 4

.PHONY: top-tb-lint top-smoke top-smoke-faults top-cases top-icarus top-tb-selftest top-channel-check \
        top-training-skew top-training-slip top-training-live top-training-live-reset \
        top-training-live-disturbed top-training-live-counters

top-tb-lint:
	$(VERILATOR) --lint-only -Wall --timing --timescale 1ns/1fs --top-module scan_card_tb \
	    $(TOP_TB_SRC) $(TOP_TB_RTL) $(PRIM_SIM)

# builds
# The Verilator build records the hash of its sources, which the rate runs
# print, and is refused if a source changed while it compiled.
TOP_TB_SOURCES = cat $(TOP_TB_SRC) $(TOP_TB_RTL) $(PRIM_SIM) | sha256sum | cut -c1-16

$(TOP_TB_VL): $(TOP_TB_SRC) $(TOP_TB_RTL) $(PRIM_SIM)
	mkdir -p $(TOP_TB_BUILD)/vl
	@$(TOP_TB_SOURCES) > $(TOP_TB_BUILD)/vl/sources.txt
	$(VERILATOR) $(TOP_TB_VFLAGS) --Mdir $(TOP_TB_BUILD)/vl -o scan_card_tb \
	    $(TOP_TB_SRC) $(TOP_TB_RTL) $(PRIM_SIM) > $(TOP_TB_BUILD)/vl/build.log 2>&1 \
	    || { tail -20 $(TOP_TB_BUILD)/vl/build.log; exit 1; }
	@$(TOP_TB_SOURCES) | cmp -s - $(TOP_TB_BUILD)/vl/sources.txt \
	    || { rm -f $@; echo "top-tb: the sources changed during the build"; exit 1; }

$(TOP_TB_IVL): $(TOP_TB_SRC) $(TOP_TB_RTL) $(PRIM_SIM)
	mkdir -p $(TOP_TB_BUILD)/ivl
	$(IVERILOG) -g2012 -s scan_card_tb -o $@ $(TOP_TB_SRC) $(TOP_TB_RTL) $(PRIM_SIM)

# The smoke run also dumps the storage lanes, which we decode against the case
top-smoke: $(TOP_TB_VL)
	rm -rf $(TOP_TB_BUILD)/smoke
	mkdir -p $(TOP_TB_BUILD)/smoke/lanes
	$(TOP_TB_RUN) tests/cases/smoke $(TOP_TB_BUILD)/smoke $(TOP_TB_VL) +lane_dump=$(TOP_TB_BUILD)/smoke/lanes
	$(TOP_TB_ENV) $(PYTHON) tb/top/sender_check.py tests/cases/smoke $(TOP_TB_BUILD)/smoke/lanes

# The CI case with faults: short frames, a pause, a CRC error, a destroyed
# /S/, a clock stop, a port reset and withheld output credit
top-smoke-faults: $(TOP_TB_VL)
	$(TOP_TB_RUN) tests/cases/smoke_faults $(TOP_TB_BUILD)/smoke_faults $(TOP_TB_VL)

# Every case runs even after a failure, TOP_CASES_JOBS at a time, and the
# target fails at the end
TOP_CASES_JOBS ?= 4

top-cases: $(TOP_TB_VL) tools/run_cases.sh
	@test -n "$(TOP_TB_CASES)" || { echo "top-cases: no case in tests/cases"; exit 1; }
	@tools/run_cases.sh $(TOP_CASES_JOBS) $(TOP_TB_BUILD)/cases $(TOP_TB_VL) $(TOP_TB_CASES) \
	    > $(TOP_TB_BUILD)/cases.log; status=$$?; cat $(TOP_TB_BUILD)/cases.log; \
	failed=$$(sed -n 's/^run_cases: [0-9]* cases, failed://p' $(TOP_TB_BUILD)/cases.log); \
	echo "top-cases: $(words $(TOP_TB_CASES)) cases, failed:$${failed:- missing report}"; \
	exit $$status

# Every delay setting of every lane of training_skew and of the two step
# cases sampled through the board channel must pass or fail as the eye model
# predicts, and the centered DELAYG must fail on some lane of training_skew.
TOP_CHANNEL := $(TOP_TB_BUILD)/channel

$(TOP_CHANNEL)/channel_tb.vvp: tb/top/channel_tb.v tb/top/lane_channel.v sim/prims/DELAYG.v
	mkdir -p $(TOP_CHANNEL)
	$(IVERILOG) -g2012 -s channel_tb -o $@ $^

top-channel-check: $(TOP_CHANNEL)/channel_tb.vvp
	vvp -n $< +case=tests/cases/training_skew > $(TOP_CHANNEL)/sampled.txt
	$(TOP_TB_ENV) $(PYTHON) tb/top/channel_check.py tests/cases/training_skew $(TOP_CHANNEL)/sampled.txt \
	    --fixed-fails
	for case in training_step_half training_step_double; do \
	    step=$$(sed -n 's/^step_fs \([0-9]*\)$$/\1/p' tests/cases/$$case/channel.txt); \
	    vvp -n $< +case=tests/cases/$$case +delayf_step_fs=$$step > $(TOP_CHANNEL)/sampled_$$case.txt || exit 1; \
	    $(TOP_TB_ENV) $(PYTHON) tb/top/channel_check.py tests/cases/$$case $(TOP_CHANNEL)/sampled_$$case.txt \
	        > $(TOP_CHANNEL)/check_$$case.txt; status=$$?; \
	    tail -n 2 $(TOP_CHANNEL)/check_$$case.txt; [ $$status -eq 0 ] || exit 1; \
	done

top-training-skew: $(TOP_TB_VL)
	$(TOP_TB_RUN) tests/cases/training_skew $(TOP_TB_BUILD)/training_skew $(TOP_TB_VL)

top-training-slip: $(TOP_TB_VL)
	$(TOP_TB_RUN) tests/cases/training_lane_slip $(TOP_TB_BUILD)/training_lane_slip $(TOP_TB_VL)

top-training-live: $(TOP_TB_VL)
	$(TOP_TB_RUN) tests/cases/training_live_frames $(TOP_TB_BUILD)/training_live_frames $(TOP_TB_VL)

top-training-live-reset: $(TOP_TB_VL)
	$(TOP_TB_RUN) tests/cases/training_live_reset $(TOP_TB_BUILD)/training_live_reset $(TOP_TB_VL)

top-training-live-disturbed: $(TOP_TB_VL)
	$(TOP_TB_RUN) tests/cases/training_live_disturbed $(TOP_TB_BUILD)/training_live_disturbed $(TOP_TB_VL)

top-training-live-counters: $(TOP_TB_VL)
	$(TOP_TB_RUN) tests/cases/training_live_counters $(TOP_TB_BUILD)/training_live_counters $(TOP_TB_VL)

top-icarus: $(TOP_TB_IVL)
	$(TOP_TB_RUN) tests/cases/smoke $(TOP_TB_BUILD)/icarus vvp -n $(TOP_TB_IVL)

# A copy of the card whose dispatcher drops the first record after a
# data-path reset, one more than the reset may lose
TOP_TB_DROP     := $(TOP_TB_BUILD)/drop_record
TOP_TB_DROP_RTL := $(patsubst rtl/%,$(TOP_TB_DROP)/rtl/%,$(TOP_TB_RTL))

$(TOP_TB_DROP)/vl/scan_card_tb: $(TOP_TB_SRC) $(TOP_TB_RTL) $(PRIM_SIM) tb/top/drop_record.py
	$(PYTHON) tb/top/drop_record.py rtl $(TOP_TB_DROP)/rtl
	mkdir -p $(TOP_TB_DROP)/vl
	$(VERILATOR) $(TOP_TB_VFLAGS) --Mdir $(TOP_TB_DROP)/vl -o scan_card_tb \
	    $(TOP_TB_SRC) $(TOP_TB_DROP_RTL) $(PRIM_SIM) > $(TOP_TB_DROP)/build.log 2>&1 \
	    || { tail -20 $(TOP_TB_DROP)/build.log; exit 1; }

# The golden capture replayed through the capture path must pass, and one with
# a flipped bit must fail. The replay run also reads a case copy whose ID
# value is wrong, which the testbench must report, and a sender lane dump
# with a flipped bit must fail the sender check. Spoiled copies of run logs
# must fail the output credit, storage credit, credit gap, retrain time,
# alignment, rate, counter and credit cut checks. A sender without its
# credit time-out and the card that drops one record too many must fail.
TOP_TB_FLIP := $(PYTHON) -c 'import sys; lines = open(sys.argv[1]).read().split(); \
    i = int(sys.argv[3]); lines[i] = format(int(lines[i], 16) ^ int(sys.argv[4]), "0%dx" % len(lines[i])); \
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")'

TOP_TB_SPOIL = rm -rf $(TOP_TB_BUILD)/selftest/$(2) && cp -r $(TOP_TB_BUILD)/$(1) $(TOP_TB_BUILD)/selftest/$(2) \
    && $(TOP_TB_ENV) $(PYTHON) tb/top/spoil_log.py $(3) $(TOP_TB_BUILD)/selftest/$(2) \
    && ! $(TOP_TB_ENV) $(PYTHON) -m scanmodel.check $(4) $(TOP_TB_BUILD)/selftest/$(2)/capture.txt \
        --log $(TOP_TB_BUILD)/selftest/$(2) > $(TOP_TB_BUILD)/selftest/$(2)/check.log

# The same for the training check. Arguments: run, copy, spoil_log.py kind, case.
TOP_TB_TRAINING_SPOIL = rm -rf $(TOP_TB_BUILD)/selftest/$(2) && cp -r $(TOP_TB_BUILD)/$(1) $(TOP_TB_BUILD)/selftest/$(2) \
    && $(TOP_TB_ENV) $(PYTHON) tb/top/spoil_log.py $(3) $(TOP_TB_BUILD)/selftest/$(2) \
    && ! $(TOP_TB_ENV) $(PYTHON) -m scanmodel.training_check $(4) $(TOP_TB_BUILD)/selftest/$(2) \
        > $(TOP_TB_BUILD)/selftest/$(2)/training.log

# Planted faults in copies of the RTL, each built like the testbench.
# Arguments: fault name of tools/plant.py.
TOP_TB_PLANT = $(PYTHON) tools/plant.py $(1) $(TOP_TB_BUILD)/plant/$(1)/rtl \
    && $(VERILATOR) $(TOP_TB_VFLAGS) --Mdir $(TOP_TB_BUILD)/plant/$(1)/vl -o scan_card_tb \
        $(TOP_TB_SRC) $(TOP_TB_BUILD)/plant/$(1)/rtl/*/*.v $(PRIM_SIM) > $(TOP_TB_BUILD)/plant/$(1).log 2>&1 \
    || { tail -20 $(TOP_TB_BUILD)/plant/$(1).log; exit 1; }

# The switch windows need a switch case that passes as it stands. Its run log
# with the last commit moved must fail the commit placement and the windows,
# and the copy whose port 3 switches one record early must fail on port 3
# alone. The copy whose key unit check fires on every key changes no verdict.
# It must fail the run that top-cases makes, and also a run in which
# Verilator goes on after the messages, where only the log scan can fail it.
# A trained delay two steps off the one the card read must fail the training
# check, and a jitter that the channel does not have must fail the channel
# check. Lane 0 of port 1 of training_skew read as trained on the piece of an
# eye that the end of the range cuts (113, W 28, high_end) must fail the
# whole-eye check, because its skew of -182 ps gives a whole eye from 20 to
# 75. Port 0 of training_skew aligned later and earlier than its lanes'
# counts allow, and port 0 of training_lane_slip aligned later than the
# restart after its slip allows, must fail the training times.
# The log of training_live_frames with port 0's status_led rising one /A/
# earlier after its clock stop must fail the records lost in the training,
# and so must the log of training_live_reset with port 2's rise after the
# data-path reset moved beyond the bound after every /A/. A live port's lost
# count read in its retrain and raised by one must fail the counter window,
# and rises later than the longest training after a slip and after a release
# must fail the alignment. Senders with a credit time-out of 13 and of 11
# bits must fail the gaps of 12 and of 11 bits in credit_timeout.
TOP_TB_DELAY_OFF := $(PYTHON) -c 'import sys, re; text = open(sys.argv[1]).read(); \
    word = re.search(r"^register 0180 ([0-9a-f]{8})", text, re.M); value = int(word.group(1), 16); \
    spoiled = value & ~0x7F | (value + 2) & 0x7F; \
    open(sys.argv[1], "w").write(text.replace(word.group(0), "register 0180 %08x" % spoiled, 1))'
TOP_TB_CUT_EYE := $(PYTHON) -c 'import sys, re; text = open(sys.argv[1]).read(); \
    word = re.search(r"^register 0184 [0-9a-f]{8}", text, re.M); \
    open(sys.argv[1], "w").write(text.replace(word.group(0), "register 0184 80021c71", 1))'


top-tb-selftest: $(TOP_TB_VL) $(TOP_TB_DROP)/vl/scan_card_tb top-smoke top-smoke-faults tools/plant.py tools/sim_errors.sh top-channel-check top-training-skew top-training-slip top-training-live \
        top-training-live-reset top-training-live-disturbed top-training-live-counters
	rm -rf $(TOP_TB_BUILD)/selftest
	mkdir -p $(TOP_TB_BUILD)/selftest/bad_id $(TOP_TB_BUILD)/selftest/lanes
	! tools/run_cases.sh 2 $(TOP_TB_BUILD)/selftest/run_cases $(TOP_TB_VL) escapes no_such_case \
	    > $(TOP_TB_BUILD)/selftest/run_cases.log
	grep -q '^run_cases: 2 cases, failed: no_such_case$$' $(TOP_TB_BUILD)/selftest/run_cases.log
	$(TOP_TB_ENV) $(PYTHON) -m scanmodel.check --golden tests/cases/smoke $(TOP_TB_BUILD)/selftest/golden.txt
	$(TOP_TB_FLIP) $(TOP_TB_BUILD)/selftest/golden.txt $(TOP_TB_BUILD)/selftest/flipped.txt 10000 4
	$(TOP_TB_RUN) tests/cases/smoke $(TOP_TB_BUILD)/selftest/golden $(TOP_TB_VL) \
	    +replay=$(TOP_TB_BUILD)/selftest/golden.txt
	cp tests/cases/smoke/* $(TOP_TB_BUILD)/selftest/bad_id/
	sed -i '3s/^4a534346/4a534347/' $(TOP_TB_BUILD)/selftest/bad_id/spi.txt
	! $(TOP_TB_RUN) $(TOP_TB_BUILD)/selftest/bad_id $(TOP_TB_BUILD)/selftest/flipped $(TOP_TB_VL) \
	    +replay=$(TOP_TB_BUILD)/selftest/flipped.txt
	grep -q '^FAIL .*register 0x0000 read 0x4a534346, expected 0x4a534347' $(TOP_TB_BUILD)/selftest/flipped/sim.log
	grep -q ' [1-9][0-9]* failed$$' $(TOP_TB_BUILD)/selftest/flipped/check.log
	cp $(TOP_TB_BUILD)/smoke/lanes/* $(TOP_TB_BUILD)/selftest/lanes/
	$(TOP_TB_FLIP) $(TOP_TB_BUILD)/smoke/lanes/port1_lanes.txt $(TOP_TB_BUILD)/selftest/lanes/port1_lanes.txt 20000 2
	! $(TOP_TB_ENV) $(PYTHON) tb/top/sender_check.py tests/cases/smoke $(TOP_TB_BUILD)/selftest/lanes
	$(call TOP_TB_SPOIL,smoke,low_host,host,tests/cases/smoke)
	grep -q '^output credit: frame at byte_count .* beyond the host' $(TOP_TB_BUILD)/selftest/low_host/check.log
	$(call TOP_TB_SPOIL,smoke,high_port,port,tests/cases/smoke)
	grep -q '^port 0 credit: limit .* is more than 16 credits beyond' $(TOP_TB_BUILD)/selftest/high_port/check.log
	$(call TOP_TB_SPOIL,smoke,short_gap,gap,tests/cases/smoke)
	grep -q '^port 0 credit gap: start bit 100.0 ns after the transmit reset' $(TOP_TB_BUILD)/selftest/short_gap/check.log
	$(call TOP_TB_SPOIL,smoke,unwatched,unwatched,tests/cases/smoke)
	grep -q '^port 2 credit gap: the transmit reset released at 5.000 us is not in' $(TOP_TB_BUILD)/selftest/unwatched/check.log
	rm -rf $(TOP_TB_BUILD)/selftest/short_limit
	cp -r tests/cases/smoke_faults $(TOP_TB_BUILD)/selftest/short_limit
	echo "retrain_limit_us 0.1" >> $(TOP_TB_BUILD)/selftest/short_limit/expect.txt
	! $(TOP_TB_ENV) $(PYTHON) -m scanmodel.check $(TOP_TB_BUILD)/selftest/short_limit \
	    $(TOP_TB_BUILD)/smoke_faults/capture.txt --log $(TOP_TB_BUILD)/smoke_faults \
	    > $(TOP_TB_BUILD)/selftest/short_limit/check.log
	grep -q '^retrain port . took .* limit 0.1 us' $(TOP_TB_BUILD)/selftest/short_limit/check.log
	$(call TOP_TB_SPOIL,smoke_faults,slow_port,retrain,tests/cases/smoke_faults)
	grep -q '^retrain port 3: port 0 sent 0 bytes' $(TOP_TB_BUILD)/selftest/slow_port/check.log
	grep -q '^retrain port 3: status_led of port 1 dropped' $(TOP_TB_BUILD)/selftest/slow_port/check.log
	$(call TOP_TB_SPOIL,smoke_faults,frames,frames,tests/cases/smoke_faults)
	grep -q '^port 0 counters at .*: \(frames\|bytes\) ' $(TOP_TB_BUILD)/selftest/frames/check.log
	$(call TOP_TB_SPOIL,smoke_faults,lost,lost,tests/cases/smoke_faults)
	grep -q '^port 0 counters at .*: lost [0-9]*, expected [0-9]* to [0-9]* in whole notices' $(TOP_TB_BUILD)/selftest/lost/check.log
	$(TOP_TB_RUN) tests/cases/tx_reset $(TOP_TB_BUILD)/selftest/tx_reset $(TOP_TB_VL)
	$(call TOP_TB_SPOIL,selftest/tx_reset,cut,cut,tests/cases/tx_reset)
	grep -q '^port 0 credit cut: the message starting at .* was not taken' $(TOP_TB_BUILD)/selftest/cut/check.log
	! $(TOP_TB_RUN) tests/cases/tx_reset $(TOP_TB_BUILD)/selftest/no_timeout $(TOP_TB_VL) +credit_timeout=0
	grep -q '^port 0 credit cut: no part message cut' $(TOP_TB_BUILD)/selftest/no_timeout/check.log
	! $(TOP_TB_RUN) tests/cases/core_reset_mid_traffic $(TOP_TB_BUILD)/selftest/drop_record \
	    $(TOP_TB_DROP)/vl/scan_card_tb
	grep -q '^port [0-3]: seq [0-9]* missing' $(TOP_TB_BUILD)/selftest/drop_record/check.log
	$(TOP_TB_RUN) tests/cases/commit_mid_record $(TOP_TB_BUILD)/switch $(TOP_TB_VL)
	$(call TOP_TB_SPOIL,switch,late_commit,late_commit,tests/cases/commit_mid_record)
	grep -q '^port 3: commit of query 2 at .* lands after frame 20 began' $(TOP_TB_BUILD)/selftest/late_commit/check.log
	grep -q '^port 2: seq [0-9]* carries query ID 2, committed after the card had read' \
	    $(TOP_TB_BUILD)/selftest/late_commit/check.log
	$(call TOP_TB_SPOIL,switch,early_commit,early_commit,tests/cases/commit_mid_record)
	grep -q '^port 0: commit of query 2 at .* lands before frame 19 ended' $(TOP_TB_BUILD)/selftest/early_commit/check.log
	rm -rf $(TOP_TB_BUILD)/plant
	$(call TOP_TB_PLANT,early_switch)
	! $(TOP_TB_RUN) tests/cases/commit_mid_record $(TOP_TB_BUILD)/plant/early_switch/run \
	    $(TOP_TB_BUILD)/plant/early_switch/vl/scan_card_tb
	grep -q '^port 3: seq [0-9]* carries query ID 2, committed after the card had read' \
	    $(TOP_TB_BUILD)/plant/early_switch/run/check.log
	! grep -q '^port [012]:' $(TOP_TB_BUILD)/plant/early_switch/run/check.log
	$(call TOP_TB_PLANT,key_check)
	! $(TOP_TB_RUN) tests/cases/smoke $(TOP_TB_BUILD)/plant/key_check/stop $(TOP_TB_BUILD)/plant/key_check/vl/scan_card_tb
	! $(TOP_TB_RUN) tests/cases/smoke $(TOP_TB_BUILD)/plant/key_check/run \
	    $(TOP_TB_BUILD)/plant/key_check/vl/scan_card_tb +verilator+error+limit+1000000
	grep -q '^scan_card_tb: PASS' $(TOP_TB_BUILD)/plant/key_check/run/sim.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(TOP_TB_BUILD)/plant/key_check/run/check.log
	grep -q '%Error: .*parser_key: a key reaches' $(TOP_TB_BUILD)/plant/key_check/run/sim.log
	rm -rf $(TOP_TB_BUILD)/selftest/delay_off
	cp -r $(TOP_TB_BUILD)/training_skew $(TOP_TB_BUILD)/selftest/delay_off
	$(TOP_TB_DELAY_OFF) $(TOP_TB_BUILD)/selftest/delay_off/training_log.txt
	! $(TOP_TB_ENV) $(PYTHON) -m scanmodel.training_check tests/cases/training_skew \
	    $(TOP_TB_BUILD)/selftest/delay_off > $(TOP_TB_BUILD)/selftest/delay_off/training.log
	grep -q '^port 0 lane 0 word .*: delay [0-9]*, eye middle' $(TOP_TB_BUILD)/selftest/delay_off/training.log
	rm -rf $(TOP_TB_BUILD)/selftest/cut_eye
	cp -r $(TOP_TB_BUILD)/training_skew $(TOP_TB_BUILD)/selftest/cut_eye
	$(TOP_TB_CUT_EYE) $(TOP_TB_BUILD)/selftest/cut_eye/training_log.txt
	! $(TOP_TB_ENV) $(PYTHON) -m scanmodel.training_check tests/cases/training_skew \
	    $(TOP_TB_BUILD)/selftest/cut_eye > $(TOP_TB_BUILD)/selftest/cut_eye/training.log
	grep -q '^port 1 lane 0 word 0x80021c71 .*trained on an eye that an end of the range cuts' \
	    $(TOP_TB_BUILD)/selftest/cut_eye/training.log
	$(call TOP_TB_TRAINING_SPOIL,training_skew,late_train,late_train,tests/cases/training_skew)
	grep -q '^port 0 training 0 from .*: outside the bounds of the training' \
	    $(TOP_TB_BUILD)/selftest/late_train/training.log
	$(call TOP_TB_TRAINING_SPOIL,training_skew,early_train,early_train,tests/cases/training_skew)
	grep -q '^port 0 training 0 from .*: outside the bounds of the training' \
	    $(TOP_TB_BUILD)/selftest/early_train/training.log
	$(call TOP_TB_TRAINING_SPOIL,training_lane_slip,late_restart,late_restart,tests/cases/training_lane_slip)
	grep -q '^port 0 training 1 from .*after the restart it leads to.*: outside the bounds of the training' \
	    $(TOP_TB_BUILD)/selftest/late_restart/training.log
	rm -rf $(TOP_TB_BUILD)/selftest/jitter
	cp -r tests/cases/training_skew $(TOP_TB_BUILD)/selftest/jitter
	sed -i 's/^jitter_ps 300$$/jitter_ps 250/' $(TOP_TB_BUILD)/selftest/jitter/channel.txt
	! $(TOP_TB_ENV) $(PYTHON) tb/top/channel_check.py $(TOP_TB_BUILD)/selftest/jitter \
	    $(TOP_CHANNEL)/sampled.txt > $(TOP_TB_BUILD)/selftest/jitter/check.log
	grep -q '^lane 0.0 skew .*, predicted ' $(TOP_TB_BUILD)/selftest/jitter/check.log
	$(call TOP_TB_SPOIL,training_live_frames,live_rise,live_rise,tests/cases/training_live_frames)
	grep -q '^port 0: loss notice [0-9]* to [0-9]* is port 0 loss ' $(TOP_TB_BUILD)/selftest/live_rise/check.log
	grep -q '^port 0 training 1 from .*: 0 /A/ slots sent ' $(TOP_TB_BUILD)/selftest/live_rise/check.log
	$(call TOP_TB_SPOIL,training_live_reset,late_rise,late_rise,tests/cases/training_live_reset)
	grep -q '^port 2 training 1 from .*: 0 /A/ slots sent .* where exactly one must be' \
	    $(TOP_TB_BUILD)/selftest/late_rise/check.log
	$(call TOP_TB_SPOIL,training_live_counters,live_lost,live_lost,tests/cases/training_live_counters)
	grep -q '^port 0 counters at .*: lost [0-9]*, expected [0-9]* to [0-9]* in whole notices' \
	    $(TOP_TB_BUILD)/selftest/live_lost/check.log
	$(call TOP_TB_SPOIL,training_live_disturbed,late_slip_rise,late_slip_rise,tests/cases/training_live_disturbed)
	grep -q '^port 1 training [12] from .*: 0 /A/ slots sent' $(TOP_TB_BUILD)/selftest/late_slip_rise/check.log
	$(call TOP_TB_SPOIL,training_live_reset,late_release_rise,late_release_rise,tests/cases/training_live_reset)
	grep -q '^port 1 training [0-9]* from .*: 0 /A/ slots sent' $(TOP_TB_BUILD)/selftest/late_release_rise/check.log
	! $(TOP_TB_RUN) tests/cases/credit_timeout $(TOP_TB_BUILD)/selftest/late_timeout $(TOP_TB_VL) +credit_timeout=13
	grep -q '^port 0 credit time-out: 3 characters and 768 ns .*: the part message was not dropped' \
	    $(TOP_TB_BUILD)/selftest/late_timeout/check.log
	! $(TOP_TB_RUN) tests/cases/credit_timeout $(TOP_TB_BUILD)/selftest/early_timeout $(TOP_TB_VL) +credit_timeout=11
	grep -q '^port 0 credit time-out: 3 characters and 704 ns .*: the message was cut' \
	    $(TOP_TB_BUILD)/selftest/early_timeout/check.log
	@echo "top-tb-selftest: golden replay passed, a missing case in a run of cases, flipped capture, wrong register value, flipped lane bit," \
	    "lowered host credit, raised port credit, short and unwatched credit gaps, retrain limit, slow port," \
	    "dropped status_led, raised frames and lost counts, an untaken message after a cut, a sender" \
	    "without its credit time-out, a card that drops one record too many at a reset, late and early" \
	    "commit, early switch on port 3, tripped key unit check, a trained delay off by two steps, a" \
	    "lane on a cut eye where the range holds a whole one, trainings that end too late and too early, a" \
	    "restart after a slip that ends too late, a wrong channel jitter, a live training aligned one /A/ early," \
	    "a live port whose status_led rises after a data-path reset later than the bound allows, a raised lost" \
	    "count of a live port in its retrain, live ports aligned after the longest training that follows a slip" \
	    "and a release," \
	    "and senders with credit time-outs of 13 and 11 bits caught"

LINT_TARGETS += top-tb-lint
TEST_TARGETS += top-smoke top-smoke-faults
FULL_TARGETS += top-cases top-icarus top-tb-selftest top-channel-check
