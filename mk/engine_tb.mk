# Engine pair unit testbench: case files, Verilator and Icarus runs, rate and a planted fault

ENGINE_TB_BUILD := $(BUILD)/engine_tb
ENGINE_TB_SRC   := tb/engine/engine_tb.v
ENGINE_TB_RTL   := $(sort $(wildcard rtl/engine/*.v))
ENGINE_TB_TOOL  := tools/engine_case.py
ENGINE_TB_RUN   := tb/engine/run_case.sh
ENGINE_TB_CASES := engine_structure engine_skip_string engine_ops engine_wide engine_long \
                   engine_switch engine_reset engine_skip_blocks engine_nested_skip \
                   engine_nested_entry engine_entry_sequence engine_entry_walk engine_entry_error \
                   engine_two_levels
ENGINE_TB_RATES := engine_rate engine_rate_reject engine_rate_pair engine_rate_front engine_rate_mixed
ENGINE_TB_FOUR_STATE := engine_reset engine_skip_string

# A 16-slot query loaded over an 18-slot one must take the cycles of the same
# query loaded fresh. One constant read is a cycle, so half a cycle a record
# separates a walked slot from the spread of the measurement.
ENGINE_TB_SLOT_REFERENCE := engine_slots_fresh
ENGINE_TB_SLOT_CASES     := engine_slots_after_18 engine_slots_after_18_full
ENGINE_TB_SLOT_TOLERANCE := 0.5

# 2.5 C of at most 128 bytes gives C of at most 51.2 cycles
ENGINE_TB_C_LIMIT := 51.2

ENGINE_TB_VL  := $(ENGINE_TB_BUILD)/vl/engine_tb
ENGINE_TB_IVL := $(ENGINE_TB_BUILD)/ivl/engine_tb.vvp

.PHONY: engine-tb-lint engine-tb engine-tb-cases engine-tb-cases-check engine-tb-verilator engine-tb-icarus \
        engine-tb-rate engine-tb-fault engine-tb-full engine-tb-coverage engine-tb-slots

engine-tb-lint:
	$(VERILATOR) --lint-only -Wall --timing --top-module engine_tb $(ENGINE_TB_SRC) $(ENGINE_TB_RTL)

engine-tb-cases:
	$(PYTHON) $(ENGINE_TB_TOOL) --all tests/cases

# The committed cases must be what the generator writes
engine-tb-cases-check:
	rm -rf $(ENGINE_TB_BUILD)/cases
	$(PYTHON) $(ENGINE_TB_TOOL) --all $(ENGINE_TB_BUILD)/cases
	for case in $(ENGINE_TB_CASES) $(ENGINE_TB_RATES) $(ENGINE_TB_SLOT_REFERENCE) $(ENGINE_TB_SLOT_CASES); do \
	    diff -r -q tests/cases/$$case $(ENGINE_TB_BUILD)/cases/$$case || exit 1; \
	done

$(ENGINE_TB_VL): $(ENGINE_TB_SRC) $(ENGINE_TB_RTL)
	mkdir -p $(ENGINE_TB_BUILD)/vl
	$(VERILATOR) --binary --timing -Wno-fatal --top-module engine_tb \
	    --Mdir $(ENGINE_TB_BUILD)/vl -o engine_tb $(ENGINE_TB_SRC) $(ENGINE_TB_RTL) \
	    > $(ENGINE_TB_BUILD)/vl/build.log 2>&1 || { tail -20 $(ENGINE_TB_BUILD)/vl/build.log; exit 1; }

$(ENGINE_TB_IVL): $(ENGINE_TB_SRC) $(ENGINE_TB_RTL)
	mkdir -p $(ENGINE_TB_BUILD)/ivl
	$(IVERILOG) -g2012 -o $@ -s engine_tb $(ENGINE_TB_SRC) $(ENGINE_TB_RTL)

# Every case runs even after a failure, and the target fails at the end
engine-tb-verilator: $(ENGINE_TB_VL)
	mkdir -p $(ENGINE_TB_BUILD)/logs
	@failed=""; \
	for case in $(ENGINE_TB_CASES); do \
	    $(ENGINE_TB_RUN) $(ENGINE_TB_BUILD)/logs/vl_$$case.log \
	        $(ENGINE_TB_VL) +case=tests/cases/$$case +stall=30 +seed=1 || failed="$$failed $$case"; \
	done; \
	$(ENGINE_TB_RUN) $(ENGINE_TB_BUILD)/logs/vl_table_burst.log \
	    $(ENGINE_TB_VL) +case=tests/cases/engine_switch +stall=0 +timeout=20000 || failed="$$failed table_burst"; \
	test -z "$$failed" || { echo "engine-tb-verilator: failed:$$failed"; exit 1; }

engine-tb-icarus: $(ENGINE_TB_IVL)
	mkdir -p $(ENGINE_TB_BUILD)/logs
	@failed=""; \
	for case in $(ENGINE_TB_FOUR_STATE); do \
	    $(ENGINE_TB_RUN) $(ENGINE_TB_BUILD)/logs/ivl_$$case.log \
	        vvp -n $(ENGINE_TB_IVL) +case=tests/cases/$$case +stall=30 +seed=2 || failed="$$failed $$case"; \
	done; \
	test -z "$$failed" || { echo "engine-tb-icarus: failed:$$failed"; exit 1; }

engine-tb-rate: $(ENGINE_TB_VL)
	mkdir -p $(ENGINE_TB_BUILD)/logs
	$(ENGINE_TB_RUN) $(ENGINE_TB_BUILD)/logs/rate.log \
	    $(ENGINE_TB_VL) +case=tests/cases/engine_rate +stall=0 +rate_from=50
	$(PYTHON) tb/engine/overhead.py $(ENGINE_TB_BUILD)/logs/rate.log 128 $(ENGINE_TB_C_LIMIT)

# Nine faults are planted in copies of the RTL and each must be reported: the
# landing block's in-string flag dropped (the skip fault of the design review),
# a verdict valid left unknown by reset, write ready raised during reset, a
# queue empty flag that never rises again, the verdict entry selected by the
# wrong offer state, a parser conversion that ignores the full event queue,
# the key result margin and the one-entry rule of the parser's queue checks
# tightened, and the key unit's simulation check tripped on every key.
# The last seven must each show their own check's error line. No case fills
# the result queue past 16 even with its crowded flag removed, so that check
# is shown live by its tightened copy only. The key check
# changes no verdict, so only its error lines can fail that run. The overhead check must
# also refuse a rate above its limit.
# Arguments: fault name, file, sed edit, case and options, expected report.
define engine_tb_plant
	rm -rf $(ENGINE_TB_BUILD)/fault/$(1)
	mkdir -p $(ENGINE_TB_BUILD)/fault/$(1)/rtl
	cp $(ENGINE_TB_RTL) $(ENGINE_TB_BUILD)/fault/$(1)/rtl/
	sed -i $(3) $(ENGINE_TB_BUILD)/fault/$(1)/rtl/$(2)
	! cmp -s rtl/engine/$(2) $(ENGINE_TB_BUILD)/fault/$(1)/rtl/$(2)
	$(IVERILOG) -g2012 -o $(ENGINE_TB_BUILD)/fault/$(1)/engine_tb.vvp -s engine_tb \
	    $(ENGINE_TB_SRC) $(ENGINE_TB_BUILD)/fault/$(1)/rtl/*.v
	$(ENGINE_TB_RUN) --expect-fail $(ENGINE_TB_BUILD)/fault/$(1)/run.log \
	    vvp -n $(ENGINE_TB_BUILD)/fault/$(1)/engine_tb.vvp +case=tests/cases/$(4)
	grep -q $(5) $(ENGINE_TB_BUILD)/fault/$(1)/run.log
endef

engine-tb-fault: $(ENGINE_TB_SRC) $(ENGINE_TB_RTL) tools/plant.py tools/sim_errors.sh
	$(call engine_tb_plant,skip,skip_controller.v,"s/land_string <= sum_data\[12\];/land_string <= 1'b0;/",engine_skip_string +timeout=20000,"^MISMATCH")
	$(call engine_tb_plant,vdreset,ring_control.v,"/^            vd_valid     <= 1'b0;$$/d",engine_reset +max_steps=40,"^MISMATCH vd_valid unknown")
	$(call engine_tb_plant,wrready,ring_control.v,"s/assign wr_ready = !bank_loading/assign wr_ready = rst || !bank_loading/",engine_reset +max_steps=40,"^MISMATCH write accepted in reset")
	$(call engine_tb_plant,queueflag,ring_queue.v,"s/empty <= last_one;/empty <= 1'b0;/",engine_structure +max_steps=40,"^ERROR: .*ring_queue .*a registered flag differs")
	$(call engine_tb_plant,convertfull,parser.v,"s/ \&\& !hand_off \&\& !queue_full;/ \&\& !hand_off;/",engine_two_levels +stall=30 +seed=1,"^ERROR: .*parser: event entries past the queue's 32")
	$(call engine_tb_plant,resultmargin,parser.v,"s/lookups} > 6'd16/lookups} > 6'd2/",engine_structure +max_steps=40,"^ERROR: .*parser: key results past the queue's 16")
	$(call engine_tb_plant,oneentry,parser.v,"s/entry_push} > 3'd1/entry_push} > 3'd0/",engine_structure +max_steps=40,"^ERROR: .*parser: two event queue entries in one cycle")
	$(call engine_tb_plant,entryselect,ring_control.v,"s/push_open     = offer_state == OFFER_IDLE;/push_open     = offer_state != OFFER_IDLE;/",engine_structure +max_steps=40,"^ERROR: .*verdict entry selected by the offer state")
	$(PYTHON) tools/plant.py key_check $(ENGINE_TB_BUILD)/fault/keycheck/rtl
	$(IVERILOG) -g2012 -o $(ENGINE_TB_BUILD)/fault/keycheck/engine_tb.vvp -s engine_tb \
	    $(ENGINE_TB_SRC) $(ENGINE_TB_BUILD)/fault/keycheck/rtl/engine/*.v
	! $(ENGINE_TB_RUN) $(ENGINE_TB_BUILD)/fault/keycheck/run.log \
	    vvp -n $(ENGINE_TB_BUILD)/fault/keycheck/engine_tb.vvp +case=tests/cases/engine_structure +max_steps=40
	grep -q '^ERROR: .*parser_key: a key reaches' $(ENGINE_TB_BUILD)/fault/keycheck/run.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(ENGINE_TB_BUILD)/fault/keycheck/run.log
	printf 'engine_tb rate: engine 0 120.00 cycles a record over verdicts 50 to 400\n' \
	    > $(ENGINE_TB_BUILD)/fault/rate.log
	! $(PYTHON) tb/engine/overhead.py $(ENGINE_TB_BUILD)/fault/rate.log 128 $(ENGINE_TB_C_LIMIT) \
	    > $(ENGINE_TB_BUILD)/fault/rate.out
	grep -q "C = 56.00 cycles" $(ENGINE_TB_BUILD)/fault/rate.out

# Cycles of the 16-slot query after an 18-slot one and fresh, with no stalls.
# The comparison must also refuse a log without its rate line and a figure one
# cycle off.
engine-tb-slots: $(ENGINE_TB_VL)
	mkdir -p $(ENGINE_TB_BUILD)/logs $(ENGINE_TB_BUILD)/fault
	@failed=""; \
	for case in $(ENGINE_TB_SLOT_REFERENCE) $(ENGINE_TB_SLOT_CASES); do \
	    $(ENGINE_TB_RUN) $(ENGINE_TB_BUILD)/logs/slots_$$case.log \
	        $(ENGINE_TB_VL) +case=tests/cases/$$case +stall=0 +rate_from=50 || failed="$$failed $$case"; \
	done; \
	for case in $(ENGINE_TB_SLOT_CASES); do \
	    $(PYTHON) tb/engine/slot_cycles.py $(ENGINE_TB_BUILD)/logs/slots_$(ENGINE_TB_SLOT_REFERENCE).log \
	        $(ENGINE_TB_BUILD)/logs/slots_$$case.log $(ENGINE_TB_SLOT_TOLERANCE) || failed="$$failed $$case"; \
	done; \
	reference=$(ENGINE_TB_BUILD)/logs/slots_$(ENGINE_TB_SLOT_REFERENCE).log; \
	grep -v '^engine_tb rate' $$reference > $(ENGINE_TB_BUILD)/fault/slots_cut.log; \
	! $(PYTHON) tb/engine/slot_cycles.py $$reference $(ENGINE_TB_BUILD)/fault/slots_cut.log \
	    $(ENGINE_TB_SLOT_TOLERANCE) > /dev/null || failed="$$failed cut-log-passed"; \
	awk '/^engine_tb rate: engine 0 / { $$5 = sprintf("%.2f", $$5 + 1) } { print }' $$reference \
	    > $(ENGINE_TB_BUILD)/fault/slots_plus_one.log; \
	! cmp -s $$reference $(ENGINE_TB_BUILD)/fault/slots_plus_one.log || failed="$$failed no-plus-one-log"; \
	! $(PYTHON) tb/engine/slot_cycles.py $$reference $(ENGINE_TB_BUILD)/fault/slots_plus_one.log \
	    $(ENGINE_TB_SLOT_TOLERANCE) > /dev/null || failed="$$failed plus-one-passed"; \
	echo "engine-tb-slots: a log without its rate line and a figure one cycle off were checked"; \
	test -z "$$failed" || { echo "engine-tb-slots: failed:$$failed"; exit 1; }

# The failing part is listed once at the end, and every part still runs.
engine-tb:
	@failed=""; \
	for part in engine-tb-cases-check engine-tb-verilator engine-tb-icarus engine-tb-rate engine-tb-fault; do \
	    $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	test -z "$$failed" || { echo "engine-tb: failed:$$failed"; exit 1; }

# Every case at three seeds and three stall rates in Verilator, every case in
# Icarus, every rate run, and table writes at the SPI spacing during traffic
engine-tb-full: $(ENGINE_TB_VL) $(ENGINE_TB_IVL)
	mkdir -p $(ENGINE_TB_BUILD)/logs
	@failed=""; \
	for case in $(ENGINE_TB_CASES); do \
	    for seed in 1 2 3; do \
	        for stall in 0 30 70; do \
	            $(ENGINE_TB_RUN) $(ENGINE_TB_BUILD)/logs/full_$${case}_$${seed}_$${stall}.log \
	                $(ENGINE_TB_VL) +case=tests/cases/$$case +stall=$$stall +seed=$$seed \
	                || failed="$$failed $$case/$$seed/$$stall"; \
	        done; \
	    done; \
	    $(ENGINE_TB_RUN) $(ENGINE_TB_BUILD)/logs/full_ivl_$$case.log \
	        vvp -n $(ENGINE_TB_IVL) +case=tests/cases/$$case +stall=50 +seed=4 \
	        || failed="$$failed $$case/icarus"; \
	done; \
	for case in $(ENGINE_TB_RATES); do \
	    $(ENGINE_TB_RUN) $(ENGINE_TB_BUILD)/logs/full_$$case.log \
	        $(ENGINE_TB_VL) +case=tests/cases/$$case +stall=0 +rate_from=50 \
	        && $(PYTHON) tb/engine/overhead.py $(ENGINE_TB_BUILD)/logs/full_$$case.log 128 $(ENGINE_TB_C_LIMIT) \
	        || failed="$$failed $$case"; \
	done; \
	$(ENGINE_TB_RUN) $(ENGINE_TB_BUILD)/logs/full_table_slow.log \
	    $(ENGINE_TB_VL) +case=tests/cases/engine_switch +table_gap=600 +timeout=2000000 \
	    || failed="$$failed table_slow"; \
	$(MAKE) --no-print-directory engine-tb-slots || failed="$$failed engine-tb-slots"; \
	test -z "$$failed" || { echo "engine-tb-full: failed:$$failed"; exit 1; }

LINT_TARGETS += engine-tb-lint
# Line coverage of rtl/engine over every functional case and the rate run
ENGINE_TB_COV := $(ENGINE_TB_BUILD)/cov

engine-tb-coverage: $(ENGINE_TB_SRC) $(ENGINE_TB_RTL)
	rm -rf $(ENGINE_TB_COV)
	mkdir -p $(ENGINE_TB_COV)
	$(VERILATOR) --binary --timing -Wno-fatal --coverage-line --top-module engine_tb \
	    --Mdir $(ENGINE_TB_COV)/obj -o engine_tb $(ENGINE_TB_SRC) $(ENGINE_TB_RTL) \
	    > $(ENGINE_TB_COV)/build.log 2>&1 || { tail -20 $(ENGINE_TB_COV)/build.log; exit 1; }
	for case in $(ENGINE_TB_CASES) engine_rate; do \
	    $(ENGINE_TB_RUN) $(ENGINE_TB_COV)/$$case.log $(ENGINE_TB_COV)/obj/engine_tb \
	        +case=tests/cases/$$case +verilator+coverage+file+$(ENGINE_TB_COV)/$$case.dat; \
	    test -s $(ENGINE_TB_COV)/$$case.dat || { echo "engine-tb-coverage: no data from $$case"; exit 1; }; \
	done; true
	verilator_coverage --write-info $(ENGINE_TB_COV)/engine.info $(ENGINE_TB_COV)/*.dat
	$(PYTHON) tb/engine/coverage.py $(ENGINE_TB_COV)/engine.info | tee $(ENGINE_TB_COV)/summary.txt

TEST_TARGETS += engine-tb
FULL_TARGETS += engine-tb-full engine-tb-coverage
