# Gate-level smoke runs of the card testbench on the netlists of synthesis

GATE_BUILD   := $(BUILD)/gate
GATE_SHARE   := $(shell $(YOSYS)-config --datdir 2>/dev/null)
GATE_JOBS    ?= 8
GATE_DEFINES := +define+NO_INCLUDES +define+SCAN_CARD_NETLIST +incdir+$(GATE_SHARE)/ecp5

.PHONY: top-gate top-gate-fault top-gate-modules

# Cell models
# The I/O primitives, PLLs and block RAMs are black boxes in both netlists and
# take their models from sim/prims. The installed cells_sim.v declares DP16KD
# as an empty black box, so we compile a copy without it. NO_INCLUDES keeps
# cells_sim.v from reading the flip-flop and I/O wrappers, which the netlists
# do not use. simcells.v holds the tristate buffer of spi_miso.
GATE_CELLS := $(GATE_BUILD)/cells_sim.v $(GATE_SHARE)/simcells.v

$(GATE_BUILD)/cells_sim.v: $(GATE_SHARE)/ecp5/cells_sim.v
	mkdir -p $(GATE_BUILD)
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text, count = re.subn(r"\(\* blackbox \*\)\nmodule DP16KD\(.*?\nendmodule\n", "", text, flags=re.S); \
	    sys.exit("no DP16KD black box in " + sys.argv[1]) if count != 1 else open(sys.argv[2], "w").write(text)' \
	    $< $@

# Netlist mapped module by module
# This netlist is mapped apart from the one that is placed and no check links
# the two, but it builds in a fraction of the time. Every engine and receive
# port is a Verilator hierarchical block, so each compiles once. We verilate
# first and build from the generated makefile afterwards, because with
# --build the parallel make verilates every block twice at once and one run
# can rewrite headers that the other is compiling.
GATE_NET    := $(GATE_BUILD)/scan_card_netlist.v
GATE_VL     := $(GATE_BUILD)/vl/scan_card_tb
GATE_BLOCKS := engine rx_port
GATE_VFLAGS := --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs \
               --top-module scan_card_tb --hierarchical -j $(GATE_JOBS)

$(GATE_NET): $(TOP_TB_RTL) flow/gate_netlist.tcl
	mkdir -p $(GATE_BUILD)
	TMPDIR=/tmp RTL_SRC="$(TOP_TB_RTL)" TOP=scan_card OUT=$(GATE_BUILD) \
	    $(YOSYS) -c flow/gate_netlist.tcl -l $(GATE_BUILD)/yosys.log > /dev/null

$(GATE_VL): $(TOP_TB_SRC) $(GATE_NET) $(PRIM_SIM) $(GATE_CELLS)
	ls $(GATE_CELLS)
	rm -rf $(GATE_BUILD)/vl
	mkdir -p $(GATE_BUILD)/vl
	printf '`verilator_config\n' > $(GATE_BUILD)/vl/blocks.vlt
	printf 'hier_block -module "%s"\n' $(GATE_BLOCKS) >> $(GATE_BUILD)/vl/blocks.vlt
	$(VERILATOR) $(GATE_VFLAGS) --Mdir $(GATE_BUILD)/vl -o scan_card_tb \
	    $(GATE_DEFINES) $(GATE_BUILD)/vl/blocks.vlt $(TOP_TB_SRC) $(GATE_NET) $(PRIM_SIM) $(GATE_CELLS) \
	    > $(GATE_BUILD)/build.log 2>&1 || { tail -20 $(GATE_BUILD)/build.log; exit 1; }
	$(MAKE) -j $(GATE_JOBS) -C $(GATE_BUILD)/vl -f Vscan_card_tb_hier.mk hier_build \
	    >> $(GATE_BUILD)/build.log 2>&1 || { tail -20 $(GATE_BUILD)/build.log; exit 1; }

top-gate-modules: $(GATE_VL)
	$(TOP_TB_RUN) tests/cases/smoke $(GATE_BUILD)/smoke $(GATE_VL)

# Placed netlist
# The flat netlist of synth is the one that nextpnr places. Its folder is
# keyed on the inputs of synthesis, the testbench, the cell models and this
# file, and Verilator builds it without hierarchy.
# We split the generated functions at 2,000 statements and leave the files
# ungrouped, because the default split gives functions of about 10,000
# statements, one of which took the compiler 17 minutes alone.
# Arguments: folder, netlist.
define gate_flat_build
	rm -rf $(1)/vl
	mkdir -p $(1)/vl
	@start=$$(date +%s); \
	$(VERILATOR) --binary -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs --top-module scan_card_tb \
	    -j $(GATE_JOBS) --output-groups 0 --output-split-cfuncs 2000 --Mdir $(1)/vl -o scan_card_tb $(GATE_DEFINES) \
	    $(TOP_TB_SRC) $(2) $(PRIM_SIM) $(GATE_CELLS) > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; exit 1; }; \
	echo "top-gate: Verilator build of $(2) took $$(( $$(date +%s) - start )) s" | tee $(1)/build_time.txt
endef

GATE_FLAT_KEY := $(call hash_of,$(RTL_SRC) flow/synth.tcl $(TOP_TB_SRC) $(PRIM_SIM) \
                 $(GATE_SHARE)/ecp5/cells_sim.v $(wildcard $(GATE_SHARE)/ecp5/*.vh) mk/gate.mk)
GATE_FLAT_DIR := $(BUILD)/gate_flat/$(GATE_FLAT_KEY)
GATE_FLAT_NET := $(GATE_FLAT_DIR)/$(TOP)_flat.v
GATE_FLAT_VL  := $(GATE_FLAT_DIR)/vl/scan_card_tb

$(GATE_FLAT_NET): $(SYNTH_DIR)/$(TOP).json
	mkdir -p $(GATE_FLAT_DIR)
	TMPDIR=/tmp $(YOSYS) -q -l $(GATE_FLAT_DIR)/yosys.log \
	    -p "read_json $<; delete t:\$$scopeinfo; tee -o $(GATE_FLAT_DIR)/stat.txt stat; write_verilog -noattr $@"
	@grep -q ' LUT4$$' $(GATE_FLAT_DIR)/stat.txt || { rm -f $@; echo "top-gate: no LUT4 in $@"; exit 1; }

$(GATE_FLAT_VL): $(TOP_TB_SRC) $(GATE_FLAT_NET) $(PRIM_SIM) $(GATE_CELLS)
	$(call gate_flat_build,$(GATE_FLAT_DIR),$(GATE_FLAT_NET))

top-gate: $(GATE_FLAT_VL)
	$(TOP_TB_RUN) tests/cases/smoke $(GATE_FLAT_DIR)/smoke $(GATE_FLAT_VL)

# The same run on a copy of the flat netlist with the LUT that ends a key in
# the first engine of port 0 inverted must fail in the checker
GATE_FAULT_DIR := $(GATE_FLAT_DIR)/fault
GATE_FAULT_NET := \storage[0].engines.engines[0].unit.parse.key.key_end

top-gate-fault: $(GATE_FLAT_NET) $(TOP_TB_SRC) $(PRIM_SIM) $(GATE_CELLS)
	rm -rf $(GATE_FAULT_DIR)
	mkdir -p $(GATE_FAULT_DIR)
	$(PYTHON) tb/top/flip_lut.py $(GATE_FLAT_NET) $(GATE_FAULT_DIR)/$(TOP)_flat.v '$(GATE_FAULT_NET)'
	@test "$$(cmp -l $(GATE_FLAT_NET) $(GATE_FAULT_DIR)/$(TOP)_flat.v | wc -l)" -le 4 \
	    || { echo "top-gate-fault: the copy differs in more than one INIT"; exit 1; }
	$(call gate_flat_build,$(GATE_FAULT_DIR),$(GATE_FAULT_DIR)/$(TOP)_flat.v)
	! $(TOP_TB_RUN) tests/cases/smoke $(GATE_FAULT_DIR)/smoke $(GATE_FAULT_DIR)/vl/scan_card_tb \
	    > $(GATE_FAULT_DIR)/run.log
	@cat $(GATE_FAULT_DIR)/run.log
	@grep -q ' [1-9][0-9]* failed$$' $(GATE_FAULT_DIR)/smoke/check.log \
	    || { echo "top-gate-fault: the checker found no wrong record"; exit 1; }
	@echo "top-gate-fault: inverted LUT caught"

FULL_TARGETS += top-gate top-gate-fault
