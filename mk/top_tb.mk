# Card testbench: every case in Verilator, the smoke case in Icarus and on
# the synthesized netlist, and the testbench's own capture and sender checks

TOP_TB_BUILD  := $(BUILD)/top_tb
TOP_TB_SRC    := tb/top/scan_card_tb.v tb/top/storage_sender.v
TOP_TB_RTL    := $(sort $(wildcard rtl/*/*.v))
TOP_TB_RUN    := tb/top/run_case.sh
TOP_TB_ENV    := PYTHONPATH=model PYTHONDONTWRITEBYTECODE=1
TOP_TB_CASES  := $(sort $(patsubst tests/cases/%/,%,$(dir $(wildcard tests/cases/*/spi.txt tests/cases/*/expect.txt))))

TOP_TB_VL     := $(TOP_TB_BUILD)/vl/scan_card_tb
TOP_TB_IVL    := $(TOP_TB_BUILD)/ivl/scan_card_tb.vvp
TOP_TB_VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs \
                 --top-module scan_card_tb -j 4

.PHONY: top-tb-lint top-smoke top-cases top-icarus top-gate top-tb-selftest

top-tb-lint:
	$(VERILATOR) --lint-only -Wall --timing --timescale 1ns/1fs --top-module scan_card_tb \
	    $(TOP_TB_SRC) $(TOP_TB_RTL) $(PRIM_SIM)

# builds
$(TOP_TB_VL): $(TOP_TB_SRC) $(TOP_TB_RTL) $(PRIM_SIM)
	mkdir -p $(TOP_TB_BUILD)/vl
	$(VERILATOR) $(TOP_TB_VFLAGS) --Mdir $(TOP_TB_BUILD)/vl -o scan_card_tb \
	    $(TOP_TB_SRC) $(TOP_TB_RTL) $(PRIM_SIM) > $(TOP_TB_BUILD)/vl/build.log 2>&1 \
	    || { tail -20 $(TOP_TB_BUILD)/vl/build.log; exit 1; }

$(TOP_TB_IVL): $(TOP_TB_SRC) $(TOP_TB_RTL) $(PRIM_SIM)
	mkdir -p $(TOP_TB_BUILD)/ivl
	$(IVERILOG) -g2012 -s scan_card_tb -o $@ $(TOP_TB_SRC) $(TOP_TB_RTL) $(PRIM_SIM)

# Gate-level netlist
# Every engine and receive port is a Verilator hierarchical block, so each
# compiles once. We verilate first and build from the generated makefile
# afterwards, because with --build the parallel make verilates every block
# twice at once and one run can rewrite headers that the other is compiling.
# The I/O primitives and PLLs are black boxes in the netlist and take their
# models from sim/prims. NO_INCLUDES keeps cells_sim.v from reading the
# flip-flop and I/O wrappers, which the netlist does not use.
GATE_BUILD  := $(BUILD)/gate
GATE_NET    := $(GATE_BUILD)/scan_card_netlist.v
GATE_VL     := $(GATE_BUILD)/vl/scan_card_tb
GATE_SHARE  := $(shell $(YOSYS)-config --datdir 2>/dev/null)
GATE_CELLS  := $(GATE_SHARE)/ecp5/cells_sim.v $(GATE_SHARE)/simcells.v
GATE_BLOCKS := engine rx_port
GATE_VFLAGS := --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs \
               --top-module scan_card_tb --hierarchical -j 8

$(GATE_NET): $(TOP_TB_RTL) flow/gate_netlist.tcl
	mkdir -p $(GATE_BUILD)
	TMPDIR=/tmp RTL_SRC="$(TOP_TB_RTL)" TOP=scan_card OUT=$(GATE_BUILD) \
	    $(YOSYS) -c flow/gate_netlist.tcl -l $(GATE_BUILD)/yosys.log > /dev/null

$(GATE_VL): $(TOP_TB_SRC) $(GATE_NET) $(PRIM_SIM)
	ls $(GATE_CELLS)
	rm -rf $(GATE_BUILD)/vl
	mkdir -p $(GATE_BUILD)/vl
	printf '`verilator_config\n' > $(GATE_BUILD)/vl/blocks.vlt
	printf 'hier_block -module "%s"\n' $(GATE_BLOCKS) >> $(GATE_BUILD)/vl/blocks.vlt
	$(VERILATOR) $(GATE_VFLAGS) --Mdir $(GATE_BUILD)/vl -o scan_card_tb \
	    +define+NO_INCLUDES +incdir+$(GATE_SHARE)/ecp5 $(GATE_BUILD)/vl/blocks.vlt \
	    $(TOP_TB_SRC) $(GATE_NET) $(PRIM_SIM) $(GATE_CELLS) \
	    > $(GATE_BUILD)/build.log 2>&1 || { tail -20 $(GATE_BUILD)/build.log; exit 1; }
	$(MAKE) -j 8 -C $(GATE_BUILD)/vl -f Vscan_card_tb_hier.mk hier_build \
	    >> $(GATE_BUILD)/build.log 2>&1 || { tail -20 $(GATE_BUILD)/build.log; exit 1; }

# The smoke run also dumps the storage lanes, which we decode against the case
top-smoke: $(TOP_TB_VL)
	rm -rf $(TOP_TB_BUILD)/smoke
	mkdir -p $(TOP_TB_BUILD)/smoke/lanes
	$(TOP_TB_RUN) tests/cases/smoke $(TOP_TB_BUILD)/smoke $(TOP_TB_VL) +lane_dump=$(TOP_TB_BUILD)/smoke/lanes
	$(TOP_TB_ENV) $(PYTHON) tb/top/sender_check.py tests/cases/smoke $(TOP_TB_BUILD)/smoke/lanes

# Every case runs even after a failure, and the target fails at the end
top-cases: $(TOP_TB_VL)
	@test -n "$(TOP_TB_CASES)" || { echo "top-cases: no case in tests/cases"; exit 1; }
	@failed=""; \
	for case in $(TOP_TB_CASES); do \
	    echo "=== $$case"; \
	    $(TOP_TB_RUN) tests/cases/$$case $(TOP_TB_BUILD)/cases/$$case $(TOP_TB_VL) || failed="$$failed $$case"; \
	done; \
	echo "top-cases: $(words $(TOP_TB_CASES)) cases, failed:$${failed:- none}"; \
	test -z "$$failed"

top-icarus: $(TOP_TB_IVL)
	$(TOP_TB_RUN) tests/cases/smoke $(TOP_TB_BUILD)/icarus vvp -n $(TOP_TB_IVL)

top-gate: $(GATE_VL)
	$(TOP_TB_RUN) tests/cases/smoke $(GATE_BUILD)/smoke $(GATE_VL)

# The golden capture replayed through the capture path must pass, and one with
# a flipped bit must fail. The replay run also reads a case copy whose ID
# value is wrong, which the testbench must report, and a sender lane dump
# with a flipped bit must fail the sender check.
TOP_TB_FLIP := $(PYTHON) -c 'import sys; lines = open(sys.argv[1]).read().split(); \
    i = int(sys.argv[3]); lines[i] = format(int(lines[i], 16) ^ int(sys.argv[4]), "0%dx" % len(lines[i])); \
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")'

top-tb-selftest: $(TOP_TB_VL) top-smoke
	rm -rf $(TOP_TB_BUILD)/selftest
	mkdir -p $(TOP_TB_BUILD)/selftest/bad_id $(TOP_TB_BUILD)/selftest/lanes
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
	@echo "top-tb-selftest: golden replay passed, flipped capture, wrong register value and flipped lane bit caught"

LINT_TARGETS += top-tb-lint
TEST_TARGETS += top-smoke
FULL_TARGETS += top-cases top-icarus top-gate top-tb-selftest
