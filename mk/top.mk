# Top level: lint of the whole card with the primitive models
.PHONY: lint-top

lint-top:
	$(VERILATOR) --lint-only -Wall -Wno-TIMESCALEMOD --top-module scan_card \
	    $(sort $(wildcard rtl/*/*.v)) $(PRIM_SIM)

LINT_TARGETS += lint-top
