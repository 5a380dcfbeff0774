# Parser and key store: lint, designer's smoke test, rate run and out-of-context timing

PARSER_SRC   := rtl/engine/parser.v rtl/engine/parser_advance.v rtl/engine/parser_step.v \
                rtl/engine/parser_key.v rtl/engine/parser_events.v \
                rtl/engine/parser_tables.v rtl/engine/skip_controller.v
PARSER_KEYS  := rtl/engine/key_store.v
PARSER_VALUE := rtl/engine/value_unit.v rtl/engine/value_capture.v rtl/engine/compare_bank.v \
                rtl/engine/predicate.v rtl/engine/value_constant_ram.v
PARSER_TOOL  := tb/parser_smoke/parser_smoke.py
PARSER_BUILD := $(BUILD)/engine_parser
PARSER_MHZ   := 120

# One 128-byte record every 115 cycles per engine carries 200 MB/s on a pair at 90 MHz.
PARSER_RATE_LIMIT := 115

.PHONY: parser-lint parser-smoke parser-smoke-bad parser-rate parser-rate-table parser-rate-table-bad \
        parser-ooc

parser-lint:
	$(VERILATOR) --lint-only -Wall --top-module parser $(PARSER_SRC)
	$(VERILATOR) --lint-only -Wall --top-module key_store $(PARSER_KEYS)
	$(VERILATOR) --lint-only -Wall -Irtl/engine -Irtl/lib --top-module engine_pair \
	    rtl/engine/engine_pair.v

$(PARSER_BUILD)/smoke/smoke.vvp: tb/parser_smoke/parser_smoke_tb.v $(PARSER_SRC) $(PARSER_KEYS)
	mkdir -p $(PARSER_BUILD)/smoke
	$(IVERILOG) -g2012 -Pparser_smoke_tb.STIMULUS=\"$(PARSER_BUILD)/smoke\" \
	    -Pparser_smoke_tb.LOG=\"$(PARSER_BUILD)/smoke/events.log\" -o $@ -s parser_smoke_tb $^

# Each run passes only on the checker's verdict over a finished log. The two
# runs differ in the random records, in the stalls on the value unit side and
# in the gap between table writes.
parser-smoke: $(PARSER_BUILD)/smoke/smoke.vvp
	for run in 7:1:3 8:0:0; do \
	    seed=$${run%%:*}; rest=$${run#*:}; stalls=$${rest%:*}; gap=$${rest#*:}; \
	    $(PYTHON) $(PARSER_TOOL) build --out $(PARSER_BUILD)/smoke --seed $$seed || exit 1; \
	    timeout 300 vvp -n $< +stalls=$$stalls +table_gap=$$gap \
	        > $(PARSER_BUILD)/smoke/vvp_$$seed.log || exit 1; \
	    ! grep -i "error" $(PARSER_BUILD)/smoke/vvp_$$seed.log || exit 1; \
	    $(PYTHON) $(PARSER_TOOL) check --out $(PARSER_BUILD)/smoke || exit 1; \
	    cp $(PARSER_BUILD)/smoke/events.log $(PARSER_BUILD)/smoke/events_$$seed.log; \
	done

# The checker must reject a log with one value's path mask changed
parser-smoke-bad: parser-smoke
	sed '0,/^S [0-9a-f]*/s//S ffff/' $(PARSER_BUILD)/smoke/events_8.log > $(PARSER_BUILD)/smoke/events.log
	! cmp -s $(PARSER_BUILD)/smoke/events.log $(PARSER_BUILD)/smoke/events_8.log
	if $(PYTHON) $(PARSER_TOOL) check --out $(PARSER_BUILD)/smoke; then \
	    echo "parser-smoke-bad: the checker passed a wrong path mask"; exit 1; \
	fi
	@echo "parser-smoke-bad: wrong path mask caught"

# The plain records carry a few long values and the dense ones a key lookup
# every six bytes. Both must keep to the limit with the worst query, and the
# stub run gives the parser's own figure for the plain records.
PARSER_RATE_RUNS := plain:0 plain:1 dense:0

parser-rate: tb/parser_smoke/parser_rate_tb.v $(PARSER_SRC) $(PARSER_KEYS) $(PARSER_VALUE)
	mkdir -p $(PARSER_BUILD)/rate
	$(PYTHON) $(PARSER_TOOL) rate --kind plain --out $(PARSER_BUILD)/rate/plain
	$(PYTHON) $(PARSER_TOOL) rate --kind dense --out $(PARSER_BUILD)/rate/dense
	for run in $(PARSER_RATE_RUNS); do \
	    kind=$${run%:*}; stub=$${run#*:}; \
	    $(IVERILOG) -g2012 -Pparser_rate_tb.STUB=$$stub \
	        -Pparser_rate_tb.STIMULUS=\"$(PARSER_BUILD)/rate/$$kind\" \
	        -o $(PARSER_BUILD)/rate/$${kind}_$$stub.vvp -s parser_rate_tb \
	        tb/parser_smoke/parser_rate_tb.v $(PARSER_SRC) $(PARSER_KEYS) $(PARSER_VALUE) || exit 1; \
	    timeout 300 vvp -n $(PARSER_BUILD)/rate/$${kind}_$$stub.vvp \
	        > $(PARSER_BUILD)/rate/$${kind}_$$stub.log || exit 1; \
	    echo "$$kind records, stub $$stub:"; grep '^parser_rate' $(PARSER_BUILD)/rate/$${kind}_$$stub.log; \
	done
	for kind in plain dense; do \
	    grep -q '^parser_rate: 32 of 32 verdicts true$$' $(PARSER_BUILD)/rate/$${kind}_0.log || exit 1; \
	    $(PYTHON) -c "import re, sys; \
	        text = open('$(PARSER_BUILD)/rate/'+'$$kind'+'_0.log').read(); \
	        found = re.search(r'records 8 to 31, (\d+) cycles a record taken, (\d+) cycles a verdict', text); \
	        sys.exit('parser-rate: no rate line') if not found else None; \
	        worst = max(int(found.group(1)), int(found.group(2))); \
	        print('parser-rate: $$kind records, %d cycles a record against %d' % (worst, $(PARSER_RATE_LIMIT))); \
	        sys.exit(worst > $(PARSER_RATE_LIMIT))" || exit 1; \
	done

# Rows of the per-record table, of L bytes with P padding pairs ahead of the
# tested value, under 18 string slots on that value. The spread rows of L bytes
# hold one short string on each of 16 paths and bind slot s to path s mod 16,
# so every value starts a walk. The short records hold nothing but short pairs.
# A second parser takes every record together with the first and shares its
# key store, which is the worst case for the store's read port.
PARSER_TABLE_ROWS  := bytes60pairs1 bytes80pairs1 bytes100pairs1 bytes120pairs1 bytes128pairs1 \
                      bytes128pairs3 bytes128pairs5 bytes120spread bytes128spread
PARSER_TABLE_BUILD := $(PARSER_BUILD)/table

# A row under the 188.2 MB/s of a port's full frames is a miss. A row of
# 2.5 C = 120 bytes or more (C = 48 for 18 slots) under 200 MB/s fails.
PARSER_TABLE_LIMITS := --port 188.2 --full 200 --bound 120

# Four 7-byte unmatched objects across block boundaries must carry a port's
# full frames, and the same record with strings in their place is shown beside.
PARSER_OBJECT_RUNS := objects strings
PARSER_OBJECT_LIMIT := --rate objects_0_1:188.2 strings_0_1 --true objects_0_1:32 strings_0_1:32

parser-rate-table: tb/parser_smoke/parser_rate_tb.v $(PARSER_SRC) $(PARSER_KEYS) $(PARSER_VALUE)
	mkdir -p $(PARSER_TABLE_BUILD)
	for kind in $(PARSER_TABLE_ROWS) short $(PARSER_OBJECT_RUNS); do \
	    $(PYTHON) $(PARSER_TOOL) rate --kind $$kind --slots 18 --out $(PARSER_TABLE_BUILD)/$$kind || exit 1; \
	    $(IVERILOG) -g2012 -Pparser_rate_tb.PAIR=1 -Pparser_rate_tb.SLOTS=18 \
	        -Pparser_rate_tb.STIMULUS=\"$(PARSER_TABLE_BUILD)/$$kind\" \
	        -o $(PARSER_TABLE_BUILD)/$${kind}_0_1.vvp -s parser_rate_tb \
	        tb/parser_smoke/parser_rate_tb.v $(PARSER_SRC) $(PARSER_KEYS) $(PARSER_VALUE) || exit 1; \
	    timeout 300 vvp -n $(PARSER_TABLE_BUILD)/$${kind}_0_1.vvp > $(PARSER_TABLE_BUILD)/$${kind}_0_1.log || exit 1; \
	done
	$(PYTHON) tb/parser_smoke/rate_check.py $(PARSER_TABLE_BUILD) --rate short_0_1 --true short_0_1:0 \
	    --table $(addsuffix _0_1,$(PARSER_TABLE_ROWS)) $(PARSER_TABLE_LIMITS)
	grep -h '^parser_rate: records 8 to 31, .* in a skip$$' \
	    $(addprefix $(PARSER_TABLE_BUILD)/,$(addsuffix _0_1.log,$(PARSER_OBJECT_RUNS)))
	$(PYTHON) tb/parser_smoke/rate_check.py $(PARSER_TABLE_BUILD) $(PARSER_OBJECT_LIMIT)

# The table must fail on a slow row at the bound and on a row without its rate
# line, and must pass a slow row below the bound as a miss. The object run must
# fail when it is slow.
parser-rate-table-bad: parser-rate-table
	rm -rf $(PARSER_TABLE_BUILD)_bad
	mkdir -p $(PARSER_TABLE_BUILD)_bad
	sed -E 's/, [0-9]+ cycles from take to take/, 99999 cycles from take to take/' \
	    $(PARSER_TABLE_BUILD)/bytes128pairs1_0_1.log > $(PARSER_TABLE_BUILD)_bad/bytes128pairs1_0_1.log
	sed -E 's/, [0-9]+ cycles from take to take/, 99999 cycles from take to take/' \
	    $(PARSER_TABLE_BUILD)/bytes60pairs1_0_1.log > $(PARSER_TABLE_BUILD)_bad/bytes60pairs1_0_1.log
	grep -v '^parser_rate: records 8 to 30,' \
	    $(PARSER_TABLE_BUILD)/bytes80pairs1_0_1.log > $(PARSER_TABLE_BUILD)_bad/bytes80pairs1_0_1.log
	! cmp -s $(PARSER_TABLE_BUILD)/bytes128pairs1_0_1.log $(PARSER_TABLE_BUILD)_bad/bytes128pairs1_0_1.log
	! cmp -s $(PARSER_TABLE_BUILD)/bytes60pairs1_0_1.log $(PARSER_TABLE_BUILD)_bad/bytes60pairs1_0_1.log
	! cmp -s $(PARSER_TABLE_BUILD)/bytes80pairs1_0_1.log $(PARSER_TABLE_BUILD)_bad/bytes80pairs1_0_1.log
	! $(PYTHON) tb/parser_smoke/rate_check.py $(PARSER_TABLE_BUILD)_bad --table bytes128pairs1_0_1 $(PARSER_TABLE_LIMITS)
	! $(PYTHON) tb/parser_smoke/rate_check.py $(PARSER_TABLE_BUILD)_bad --table bytes80pairs1_0_1 $(PARSER_TABLE_LIMITS)
	$(PYTHON) tb/parser_smoke/rate_check.py $(PARSER_TABLE_BUILD)_bad --table bytes60pairs1_0_1 $(PARSER_TABLE_LIMITS) \
	    > $(PARSER_TABLE_BUILD)_bad/miss.txt || { cat $(PARSER_TABLE_BUILD)_bad/miss.txt; exit 1; }
	cat $(PARSER_TABLE_BUILD)_bad/miss.txt
	grep -q '^rate_check: table, 60 bytes, 1 pairs, .*  miss$$' $(PARSER_TABLE_BUILD)_bad/miss.txt
	sed -E 's/, [0-9]+ cycles from take to take/, 3542 cycles from take to take/' \
	    $(PARSER_TABLE_BUILD)/objects_0_1.log > $(PARSER_TABLE_BUILD)_bad/objects_0_1.log
	cp $(PARSER_TABLE_BUILD)/strings_0_1.log $(PARSER_TABLE_BUILD)_bad/
	! cmp -s $(PARSER_TABLE_BUILD)/objects_0_1.log $(PARSER_TABLE_BUILD)_bad/objects_0_1.log
	! $(PYTHON) tb/parser_smoke/rate_check.py $(PARSER_TABLE_BUILD)_bad $(PARSER_OBJECT_LIMIT)
	@echo "parser-rate-table-bad: slow row at the bound and row without a rate line caught, slow short row a miss, slow object run caught"

# Each unit is synthesized as the card flow does it and placed alone. The
# parser is instantiated eight times and the key store four times, so both are
# held to the core target on their own.
PARSER_SEED ?= 1

define parser_ooc_unit
	mkdir -p $(PARSER_BUILD)/ooc/$(1)
	rm -f $(PARSER_BUILD)/ooc/$(1)/$(1).json $(PARSER_BUILD)/ooc/$(1)/report.json
	TMPDIR=/tmp $(YOSYS) -q -l $(PARSER_BUILD)/ooc/$(1)/yosys.log \
	    -p "read_verilog $(2); synth_ecp5 -top $(1) -nowidelut -json $(PARSER_BUILD)/ooc/$(1)/$(1).json; tee -o $(PARSER_BUILD)/ooc/$(1)/stat.txt stat"
	@test -s $(PARSER_BUILD)/ooc/$(1)/stat.txt || { echo "parser-ooc: no cell statistics for $(1)"; exit 1; }
	@! grep -q MULT18X18D $(PARSER_BUILD)/ooc/$(1)/stat.txt \
	    || { echo "parser-ooc: $(1) maps to a multiplier"; exit 1; }
	$(NEXTPNR) $(DEVICE_FLAGS) --out-of-context --freq $(PARSER_MHZ) --placer $(3) --seed $(PARSER_SEED) \
	    --json $(PARSER_BUILD)/ooc/$(1)/$(1).json --report $(PARSER_BUILD)/ooc/$(1)/report.json \
	    -l $(PARSER_BUILD)/ooc/$(1)/nextpnr.log -q
	$(PYTHON) flow/timing.py $(PARSER_BUILD)/ooc/$(1)/report.json --log $(PARSER_BUILD)/ooc/$(1)/nextpnr.log
	$(PYTHON) flow/utilization.py nextpnr $(PARSER_BUILD)/ooc/$(1)/report.json
endef

# The key store is placed with the heap placer, because the static placer
# kept iterating for minutes on it without settling.
parser-ooc: $(PARSER_SRC) $(PARSER_KEYS)
	$(call parser_ooc_unit,parser,$(PARSER_SRC),static)
	$(call parser_ooc_unit,key_store,$(PARSER_KEYS),heap)

LINT_TARGETS += parser-lint
TEST_TARGETS += parser-smoke parser-smoke-bad parser-rate
FULL_TARGETS += parser-rate-table parser-rate-table-bad
OOC_TARGETS  += parser-ooc
