# Synthesis, packing, place and route and bitstream of the whole card
#
# Stage folders are named after a hash of their inputs, so a stage is reused
# only when its inputs are the same, whatever the file dates.

TOP       := scan_card
RTL_SRC   := $(sort $(wildcard rtl/*/*.v))
LPF       := constraints/scan_card.lpf
SEEDS     ?= 2 1 3 4

# Seed 4 is the committed seed of releases 2.0 and 2.1 (runs/pnr).
PNR_SEED  ?= 4
PNR_FLAGS := --placer static

# The 250 MHz capture logic of ports 2 and 3 is held next to its pins, with or
# without the floorplan.
PNR_FLAGS += --pre-place $(abspath flow/capture_place.py)

# The band floorplan holds the block RAMs in their bands, and the engines
# gather around them. FLOORPLAN=1 places with it. At the 91.7% fill of
# release 2.1 no band split keeps 10% of its LUTs free, and with the check at
# 100% seed 4 stalled in routing and seed 1 missed clk_rx[2], while all four
# seeds met every clock without it (runs/pnr), so it is off by default.
FLOORPLAN ?= 0
ifeq ($(FLOORPLAN),1)
PNR_FLAGS += --pre-place $(abspath flow/floorplan.py)
PNR_FLOORPLAN := flow/floorplan.py
endif

hash_of    = $(shell cat $(1) 2>/dev/null | sha256sum | cut -c1-16)
SYNTH_KEY := $(call hash_of,$(RTL_SRC) flow/synth.tcl)
SYNTH_DIR := $(BUILD)/synth/$(SYNTH_KEY)
PNR_KEY    = $(call hash_of,$(SYNTH_DIR)/$(TOP).json $(LPF) mk/flow.mk flow/capture_place.py $(PNR_FLOORPLAN))$(if $(PNR_FLOORPLAN),-floorplan)

.PHONY: synth pack pnr pnr-seeds pnr-other-seeds bitstream

synth: $(SYNTH_DIR)/$(TOP).json

$(SYNTH_DIR)/$(TOP).json: $(RTL_SRC) flow/synth.tcl
	mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp RTL_SRC="$(RTL_SRC)" TOP=$(TOP) OUT=$(SYNTH_DIR) \
	    $(YOSYS) -c flow/synth.tcl -l $(SYNTH_DIR)/yosys.log > /dev/null
	$(PYTHON) flow/utilization.py yosys $(SYNTH_DIR)/yosys.log

pack: synth
	mkdir -p $(SYNTH_DIR)/pack
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(SYNTH_DIR)/$(TOP).json --lpf $(LPF) \
	    --pack-only --report $(SYNTH_DIR)/pack/report.json \
	    -l $(SYNTH_DIR)/pack/nextpnr.log -q
	$(PYTHON) flow/utilization.py nextpnr $(SYNTH_DIR)/pack/report.json

# The seed folders are keyed on the netlist, which exists only after
# synthesis, so each run is made by a second make that computes the key anew.
pnr: synth
	$(MAKE) --no-print-directory pnr-one SEED=$(PNR_SEED)

# pnr-seeds takes the committed seed from pnr, so that bitstream and crossings
# in the same make share its run and never start a second nextpnr in its
# folder. A seed that misses or stops is judged by the summary, which needs
# the committed seed and one other.
OTHER_SEEDS = $(filter-out $(PNR_SEED),$(SEEDS))

pnr-seeds: pnr pnr-other-seeds
	$(PYTHON) flow/timing.py --summary \
	    $(foreach s,$(PNR_SEED) $(OTHER_SEEDS),$(BUILD)/pnr/$(PNR_KEY)/seed$(s)/report.json) \
	    $(foreach s,$(PNR_SEED) $(OTHER_SEEDS),--log $(BUILD)/pnr/$(PNR_KEY)/seed$(s)/nextpnr.log)

pnr-other-seeds: synth
	$(MAKE) --no-print-directory -k -j$(words $(OTHER_SEEDS)) $(addprefix pnr-seed-,$(OTHER_SEEDS)) \
	    || echo "pnr-seeds: at least one of seeds $(OTHER_SEEDS) missed or did not finish"

pnr-seed-%:
	$(MAKE) --no-print-directory pnr-one SEED=$*

# A seed that runs past PNR_TIME_LIMIT seconds, placement included, is
# stopped and fails as not finished, with the arcs left at its last router1
# line. The limit is about twice the 32 minutes of the slowest seed that
# finished in release 2.0. A stopped seed stays stopped for the same limit.
PNR_TIME_LIMIT ?= 3600

pnr-one: SEED_DIR = $(BUILD)/pnr/$(PNR_KEY)/seed$(SEED)
pnr-one:
	mkdir -p $(SEED_DIR)
	cd $(SEED_DIR) && test -f done || test "$$(cat stopped 2>/dev/null)" = "$(PNR_TIME_LIMIT)" || { \
	    rm -f stopped report.json placed.json; \
	    timeout --kill-after=60 $(PNR_TIME_LIMIT) \
	    $(NEXTPNR) $(DEVICE_FLAGS) --json $(abspath $(SYNTH_DIR)/$(TOP).json) \
	        --lpf $(abspath $(LPF)) --seed $(SEED) $(PNR_FLAGS) \
	        --textcfg $(TOP).config --report report.json --write placed.json \
	        -l nextpnr.log -q; \
	    status=$$?; \
	    if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	        echo "pnr-one: seed $(SEED) stopped at its limit of $(PNR_TIME_LIMIT) s"; \
	        echo $(PNR_TIME_LIMIT) > stopped; \
	    elif [ $$status -eq 0 ]; then touch done; fi; }
	test ! -f $(SEED_DIR)/done || $(PYTHON) flow/placement_png.py $(SEED_DIR)/placed.json \
	    $(SEED_DIR)/placement.png
	test ! -f $(SEED_DIR)/done || $(PYTHON) flow/unit_extent.py $(SEED_DIR)/placed.json \
	    > $(SEED_DIR)/unit_extent.txt
	$(if $(PNR_FLOORPLAN),test ! -f $(SEED_DIR)/done || $(PYTHON) flow/band_report.py \
	    $(SEED_DIR)/placed.json --regions $(SEED_DIR)/floorplan.json)
	$(PYTHON) flow/timing.py $(SEED_DIR)/report.json --log $(SEED_DIR)/nextpnr.log

.PHONY: floorplan-check capture-place-check
floorplan-check:
	$(PYTHON) flow/floorplan.py --self-test

capture-place-check:
	$(PYTHON) flow/capture_place.py --self-test

bitstream: pnr
	$(ECPPACK) --compress $(BUILD)/pnr/$(PNR_KEY)/seed$(PNR_SEED)/$(TOP).config \
	    $(BUILD)/pnr/$(PNR_KEY)/seed$(PNR_SEED)/$(TOP).bit

TEST_TARGETS += floorplan-check capture-place-check
FULL_TARGETS += pnr-seeds bitstream
