# Synthesis, packing, place and route and bitstream of the whole card
#
# Stage folders are named after a hash of their inputs, so a stage is reused
# only when its inputs are the same, whatever the file dates.

TOP       := scan_card
RTL_SRC   := $(sort $(wildcard rtl/*/*.v))
LPF       := constraints/scan_card.lpf
SEEDS     ?= 2 1 3 4
PNR_SEED  ?= 2
PNR_FLAGS := --placer static

# The band floorplan holds the block RAMs in their bands, and the engines
# gather around them. FLOORPLAN=0 places without it.
FLOORPLAN ?= 1
ifeq ($(FLOORPLAN),1)
PNR_FLAGS += --pre-place $(abspath flow/floorplan.py)
PNR_FLOORPLAN := flow/floorplan.py
endif

hash_of    = $(shell cat $(1) 2>/dev/null | sha256sum | cut -c1-16)
SYNTH_KEY := $(call hash_of,$(RTL_SRC) flow/synth.tcl)
SYNTH_DIR := $(BUILD)/synth/$(SYNTH_KEY)
PNR_KEY    = $(call hash_of,$(SYNTH_DIR)/$(TOP).json $(LPF) mk/flow.mk $(PNR_FLOORPLAN))$(if $(PNR_FLOORPLAN),-floorplan)

.PHONY: synth pack pnr pnr-seeds bitstream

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

pnr: synth
	$(MAKE) --no-print-directory pnr-one SEED=$(PNR_SEED)

pnr-seeds: synth
	$(MAKE) --no-print-directory -j4 $(addprefix pnr-seed-,$(SEEDS))
	$(PYTHON) flow/timing.py --summary $(foreach s,$(SEEDS),$(BUILD)/pnr/$(PNR_KEY)/seed$(s)/report.json)

pnr-seed-%:
	$(MAKE) --no-print-directory pnr-one SEED=$*

pnr-one:
	mkdir -p $(BUILD)/pnr/$(PNR_KEY)/seed$(SEED)
	cd $(BUILD)/pnr/$(PNR_KEY)/seed$(SEED) && test -f done || ( \
	    $(NEXTPNR) $(DEVICE_FLAGS) --json $(abspath $(SYNTH_DIR)/$(TOP).json) \
	        --lpf $(abspath $(LPF)) --seed $(SEED) $(PNR_FLAGS) \
	        --textcfg $(TOP).config --report report.json --write placed.json \
	        -l nextpnr.log -q && touch done )
	$(PYTHON) flow/placement_png.py $(BUILD)/pnr/$(PNR_KEY)/seed$(SEED)/placed.json \
	    $(BUILD)/pnr/$(PNR_KEY)/seed$(SEED)/placement.png
	$(if $(PNR_FLOORPLAN),$(PYTHON) flow/band_report.py \
	    $(BUILD)/pnr/$(PNR_KEY)/seed$(SEED)/placed.json \
	    --regions $(BUILD)/pnr/$(PNR_KEY)/seed$(SEED)/floorplan.json)
	$(PYTHON) flow/timing.py $(BUILD)/pnr/$(PNR_KEY)/seed$(SEED)/report.json \
	    --log $(BUILD)/pnr/$(PNR_KEY)/seed$(SEED)/nextpnr.log

.PHONY: floorplan-check
floorplan-check:
	$(PYTHON) flow/floorplan.py --self-test

bitstream: pnr
	$(ECPPACK) --compress $(BUILD)/pnr/$(PNR_KEY)/seed$(PNR_SEED)/$(TOP).config \
	    $(BUILD)/pnr/$(PNR_KEY)/seed$(PNR_SEED)/$(TOP).bit

TEST_TARGETS += floorplan-check
FULL_TARGETS += pnr-seeds bitstream
