# Scan-offload card build
#
# Each unit adds its own rules in mk/*.mk and appends its targets to the lists
# below. build/ may be a link to a cache folder.

BUILD      ?= build
PYTHON     ?= python3
VERILATOR  ?= verilator
IVERILOG   ?= iverilog
YOSYS      ?= yosys
NEXTPNR    ?= nextpnr-ecp5
ECPPACK    ?= ecppack
RUMUR      ?= rumur

DEVICE_FLAGS = --85k --package CABGA381 --speed 8

LIB_SRC   = $(wildcard rtl/lib/*.v)
PRIM_SIM  = $(wildcard sim/prims/*.v)

LINT_TARGETS   :=
TEST_TARGETS   :=
FULL_TARGETS   :=
MODEL_TARGETS  :=
OOC_TARGETS    :=

.PHONY: all lint test ci model full ooc docs clean

all: test

# The card testbench comes first, because the coverage, rate and gate-level
# rules name its build in their prerequisites
include mk/top_tb.mk $(filter-out mk/top_tb.mk,$(sort $(wildcard mk/*.mk)))

docs:
	$(PYTHON) tools/check_rst.py $(wildcard doc/*.rst)

lint: $(LINT_TARGETS)

test: docs lint $(TEST_TARGETS)

model: $(MODEL_TARGETS)

ooc: $(OOC_TARGETS)

# A listed miss must not stop the checks that are still to start, so a run of
# full always keeps going and fails at the end
ifneq ($(filter full,$(MAKECMDGOALS)),)
MAKEFLAGS += --keep-going
endif

# checks of single units that a release runs with the rest
FULL_TARGETS += capture-delays rx-area rx-area-fault engine-pair-ooc \
                value-ooc io-training-text

full: $(FULL_TARGETS)

clean:
	rm -rf $(BUILD)/*

CI_STAGES ?= docs lint test-units synth pack mutants

.PHONY: ci test-units
test-units: $(TEST_TARGETS)

ci:
	tools/ci.sh $(CI_STAGES)
