# Clock crossings of the routed design against the specification's table

CROSSINGS_RUN     ?= $(BUILD)/pnr/$(PNR_KEY)/seed$(PNR_SEED)
CROSSINGS_NETLIST ?= $(SYNTH_DIR)/$(TOP).json
CROSSINGS_DIR     := $(BUILD)/timing/crossings
CROSSINGS_JSON    := $(CROSSINGS_DIR)/delays.json
CROSSINGS_CHECK    = $(PYTHON) flow/crossings.py --netlist $(CROSSINGS_NETLIST) --lpf $(LPF)

.PHONY: crossings crossings-delays crossings-fault

# The routed design is loaded without placing or routing it again, and the
# script writes the routed delay of every checked input.
# The committed seed is placed and routed first unless a run is named
CROSSINGS_DEPS := $(if $(filter command line environment,$(origin CROSSINGS_RUN)),,pnr)

crossings-delays: $(CROSSINGS_DEPS)
	@test -f $(CROSSINGS_RUN)/placed.json \
	    || { echo "crossings: no routed design in $(CROSSINGS_RUN), run make pnr first"; exit 1; }
	@test -f $(CROSSINGS_NETLIST) || { echo "crossings: no netlist $(CROSSINGS_NETLIST)"; exit 1; }
	mkdir -p $(CROSSINGS_DIR)
	rm -f $(CROSSINGS_JSON)
	CROSSINGS_OUT=$(abspath $(CROSSINGS_JSON)) $(NEXTPNR) $(DEVICE_FLAGS) \
	    --json $(CROSSINGS_RUN)/placed.json --run flow/crossings.py \
	    -l $(CROSSINGS_DIR)/nextpnr.log -q
	@test -s $(CROSSINGS_JSON) || { echo "crossings: no delays written"; exit 1; }

crossings: crossings-delays
	$(CROSSINGS_CHECK) $(CROSSINGS_JSON) --spec doc/spec.rst > $(CROSSINGS_DIR)/crossings.log; \
	    status=$$?; cat $(CROSSINGS_DIR)/crossings.log; exit $$status

# Copies of the table with one bound set below its routed figure and with one
# synchronizer renamed, and a copy of the delays with one hold slack below
# zero, must all fail. The copies go in a folder of their own, because
# crossings may write its log beside the delays at the same time.
CROSSINGS_FAULT := $(CROSSINGS_DIR)/fault

crossings-fault: crossings-delays
	@test -s $(CROSSINGS_JSON) || { echo "crossings-fault: no delays in $(CROSSINGS_JSON)"; exit 1; }
	rm -rf $(CROSSINGS_FAULT)
	mkdir -p $(CROSSINGS_FAULT)
	sed '/``storage\[\*\]\.receive\.write_pointer_sync``/{n;s/8 ns/0.1 ns/}' doc/spec.rst \
	    > $(CROSSINGS_FAULT)/spec_tight.rst
	@! $(CROSSINGS_CHECK) $(CROSSINGS_JSON) --spec $(CROSSINGS_FAULT)/spec_tight.rst \
	    > $(CROSSINGS_FAULT)/fault_tight.log
	@grep -q 'FAIL storage\[0\]\.receive\.write_pointer_sync: .* against a bound of 0.10 ns' \
	    $(CROSSINGS_FAULT)/fault_tight.log \
	    || { echo "crossings-fault: the tightened bound was not caught"; exit 1; }
	sed 's/output_side\.link\.host_credit\.line_sync/output_side.link.host_credit.line_gone/' doc/spec.rst \
	    > $(CROSSINGS_FAULT)/spec_renamed.rst
	@! $(CROSSINGS_CHECK) $(CROSSINGS_JSON) --spec $(CROSSINGS_FAULT)/spec_renamed.rst \
	    > $(CROSSINGS_FAULT)/fault_renamed.log
	@grep -q "FAIL row 'host credit stream' matches no routed net with output_side.link.host_credit.line_gone" \
	        $(CROSSINGS_FAULT)/fault_renamed.log \
	    && grep -q 'FAIL synchronizer output_side.link.host_credit.line_sync (sync_bit) is not in the table' \
	        $(CROSSINGS_FAULT)/fault_renamed.log \
	    || { echo "crossings-fault: the renamed synchronizer was not caught"; exit 1; }
	sed '0,/"slack_ps": [0-9]\+/s//"slack_ps": -50/' $(CROSSINGS_JSON) > $(CROSSINGS_FAULT)/delays_hold.json
	@! $(CROSSINGS_CHECK) $(CROSSINGS_FAULT)/delays_hold.json --spec doc/spec.rst \
	    > $(CROSSINGS_FAULT)/fault_hold.log
	@grep -q 'FAIL hold in .* fails by 0.050 ns' $(CROSSINGS_FAULT)/fault_hold.log \
	    || { echo "crossings-fault: the failing hold path was not caught"; exit 1; }
	@echo "crossings-fault: tightened bound, renamed synchronizer and failing hold path caught"

FULL_TARGETS += crossings crossings-fault
