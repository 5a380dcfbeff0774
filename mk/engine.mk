# Engine: lint of every engine file, the ring's smoke test, out-of-context timing of the ring
# and of the engine pair

ENGINE_SRC       := $(sort $(wildcard rtl/engine/*.v))
ENGINE_RING_SRC  := $(sort $(wildcard rtl/engine/ring_*.v rtl/engine/indexer*.v rtl/engine/copy_out*.v))
ENGINE_RING_DIR  := $(BUILD)/engine_ring
ENGINE_RING_MHZ  := 120

.PHONY: lint-engine engine-smoke engine-smoke-fault engine-ooc engine-pair-ooc engine-pair-ooc-check \
        engine-pair-ooc-bad engine-pair-ooc-seeds ring-queue-proof ring-queue-proof-bad

lint-engine:
	@test -n "$(ENGINE_SRC)" || { echo "lint-engine: no files in rtl/engine"; exit 1; }
	@failed=0; \
	for file in $(ENGINE_SRC); do \
	    module=$$(basename $$file .v); \
	    $(VERILATOR) --lint-only -Wall -Irtl/engine -Irtl/lib --top-module $$module $$file \
	        || { echo "lint-engine: $$file failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "lint-engine: $$failed of $(words $(ENGINE_SRC)) files failed"; \
	test $$failed -eq 0

$(ENGINE_RING_DIR)/smoke.vvp: tb/engine_smoke/engine_smoke.v $(ENGINE_RING_SRC)
	mkdir -p $(ENGINE_RING_DIR)
	$(IVERILOG) -g2012 -o $@ -y rtl/engine tb/engine_smoke/engine_smoke.v

engine-smoke: $(ENGINE_RING_DIR)/smoke.vvp
	vvp -n $< > $(ENGINE_RING_DIR)/smoke.log
	@cat $(ENGINE_RING_DIR)/smoke.log
	@grep -q '^PASS engine_smoke' $(ENGINE_RING_DIR)/smoke.log
	@! grep -q '^FAIL' $(ENGINE_RING_DIR)/smoke.log
	@! grep -q '^ERROR' $(ENGINE_RING_DIR)/smoke.log

# The same run with one expected ring byte flipped must fail, and so must a
# copy of the ring that ends an oversize record while a whole chunk is left.
# A copy that reads the ring at the word being written must trip the
# collision check of ring_ram.
ENGINE_RING_PLANT := $(ENGINE_RING_DIR)/chunk_fault
ENGINE_RING_COLLIDE := $(ENGINE_RING_DIR)/collision_fault

engine-smoke-fault: $(ENGINE_RING_DIR)/smoke.vvp
	vvp -n $< +corrupt > $(ENGINE_RING_DIR)/smoke_fault.log
	@grep -q '^FAIL ring word (7)' $(ENGINE_RING_DIR)/smoke_fault.log \
	    || { echo "engine-smoke-fault: the flipped byte was not caught"; exit 1; }
	@! grep -q '^PASS' $(ENGINE_RING_DIR)/smoke_fault.log
	rm -rf $(ENGINE_RING_PLANT)
	mkdir -p $(ENGINE_RING_PLANT)
	cp $(ENGINE_RING_SRC) $(ENGINE_RING_PLANT)/
	sed -i 's/end_remaining >= CHUNK_BYTES/end_remaining > CHUNK_BYTES/' $(ENGINE_RING_PLANT)/ring_control.v
	! cmp -s rtl/engine/ring_control.v $(ENGINE_RING_PLANT)/ring_control.v
	$(IVERILOG) -g2012 -o $(ENGINE_RING_PLANT)/smoke.vvp -y $(ENGINE_RING_PLANT) tb/engine_smoke/engine_smoke.v
	vvp -n $(ENGINE_RING_PLANT)/smoke.vvp > $(ENGINE_RING_PLANT)/smoke.log
	@grep -q '^FAIL oversize final chunk with a whole chunk left' $(ENGINE_RING_PLANT)/smoke.log \
	    || { echo "engine-smoke-fault: the early final chunk was not caught"; exit 1; }
	@! grep -q '^PASS' $(ENGINE_RING_PLANT)/smoke.log
	rm -rf $(ENGINE_RING_COLLIDE)
	mkdir -p $(ENGINE_RING_COLLIDE)
	cp $(ENGINE_RING_SRC) $(ENGINE_RING_COLLIDE)/
	sed -i 's/\.read_addr    (ring_word),/.read_addr    (beat_pointer[13:3]),/' $(ENGINE_RING_COLLIDE)/ring_store.v
	! cmp -s rtl/engine/ring_store.v $(ENGINE_RING_COLLIDE)/ring_store.v
	$(IVERILOG) -g2012 -o $(ENGINE_RING_COLLIDE)/smoke.vvp -y $(ENGINE_RING_COLLIDE) tb/engine_smoke/engine_smoke.v
	vvp -n $(ENGINE_RING_COLLIDE)/smoke.vvp > $(ENGINE_RING_COLLIDE)/smoke.log || true
	@grep -q '^ERROR: .*ring_ram .* in the cycle of its write' $(ENGINE_RING_COLLIDE)/smoke.log \
	    || { echo "engine-smoke-fault: the ring read at the write word was not caught"; exit 1; }
	@echo "engine-smoke-fault: flipped byte, early final chunk and ring collision caught"

engine-ooc: $(ENGINE_RING_SRC)
	mkdir -p $(ENGINE_RING_DIR)
	TMPDIR=/tmp $(YOSYS) -q -l $(ENGINE_RING_DIR)/yosys.log \
	    -p "read_verilog $(ENGINE_RING_SRC); synth_ecp5 -top ring_store -json $(ENGINE_RING_DIR)/ring_store.json"
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(ENGINE_RING_DIR)/ring_store.json --out-of-context \
	    --freq $(ENGINE_RING_MHZ) --placer static --seed 1 \
	    --report $(ENGINE_RING_DIR)/report.json -l $(ENGINE_RING_DIR)/nextpnr.log -q
	@grep "Max frequency for clock 'clk'" $(ENGINE_RING_DIR)/nextpnr.log | tail -1 | \
	    grep "PASS at $(ENGINE_RING_MHZ).00 MHz" \
	    || { echo "engine-ooc: no passing clock figure in the nextpnr log"; exit 1; }

# The engine pair holds both hard loops of the core, the skip walk and the
# tokenizer state, so it is placed alone a third over the core clock.
ENGINE_PAIR_SRC := $(ENGINE_SRC)
ENGINE_PAIR_DIR := $(BUILD)/engine_pair_ooc
ENGINE_PAIR_MHZ := 120
ENGINE_PAIR_LOG ?= $(ENGINE_PAIR_DIR)/nextpnr.log

engine-pair-ooc: $(ENGINE_PAIR_SRC)
	mkdir -p $(ENGINE_PAIR_DIR)
	rm -f $(ENGINE_PAIR_DIR)/engine_pair.json $(ENGINE_PAIR_DIR)/report.json $(ENGINE_PAIR_DIR)/nextpnr.log
	TMPDIR=/tmp $(YOSYS) -q -l $(ENGINE_PAIR_DIR)/yosys.log \
	    -p "read_verilog $(ENGINE_PAIR_SRC); synth_ecp5 -top engine_pair -nowidelut -json $(ENGINE_PAIR_DIR)/engine_pair.json; tee -o $(ENGINE_PAIR_DIR)/stat.txt stat"
	@test -s $(ENGINE_PAIR_DIR)/stat.txt || { echo "engine-pair-ooc: no cell statistics"; exit 1; }
	-$(NEXTPNR) $(DEVICE_FLAGS) --json $(ENGINE_PAIR_DIR)/engine_pair.json --out-of-context \
	    --freq $(ENGINE_PAIR_MHZ) --placer static --seed 1 \
	    --report $(ENGINE_PAIR_DIR)/report.json -l $(ENGINE_PAIR_DIR)/nextpnr.log -q
	$(MAKE) --no-print-directory engine-pair-ooc-check

# The last figure of the clock must pass at the target, in a log that ran to its end
engine-pair-ooc-check:
	@test -s $(ENGINE_PAIR_LOG) || { echo "engine-pair-ooc: no nextpnr log $(ENGINE_PAIR_LOG)"; exit 1; }
	@grep -q "Program finished normally" $(ENGINE_PAIR_LOG) \
	    || { echo "engine-pair-ooc: nextpnr did not finish"; exit 1; }
	@grep "Max frequency for clock 'clk'" $(ENGINE_PAIR_LOG) | tail -1 | \
	    grep "PASS at $(ENGINE_PAIR_MHZ).00 MHz" \
	    || { echo "engine-pair-ooc: no passing clock figure in $(ENGINE_PAIR_LOG)"; exit 1; }

# Seeds 2 to 4 on the netlist of the last engine-pair-ooc, one target a seed so
# that make -j runs them side by side. Each seed is judged as seed 1 is.
ENGINE_PAIR_SEEDS := 2 3 4

engine-pair-ooc-seeds: $(addprefix engine-pair-ooc-seed-,$(ENGINE_PAIR_SEEDS))

engine-pair-ooc-seed-%:
	@test -s $(ENGINE_PAIR_DIR)/engine_pair.json || { echo "engine-pair-ooc-seeds: run engine-pair-ooc first"; exit 1; }
	rm -f $(ENGINE_PAIR_DIR)/report$*.json $(ENGINE_PAIR_DIR)/nextpnr$*.log
	-$(NEXTPNR) $(DEVICE_FLAGS) --json $(ENGINE_PAIR_DIR)/engine_pair.json --out-of-context \
	    --freq $(ENGINE_PAIR_MHZ) --placer static --seed $* \
	    --report $(ENGINE_PAIR_DIR)/report$*.json -l $(ENGINE_PAIR_DIR)/nextpnr$*.log -q
	$(MAKE) --no-print-directory engine-pair-ooc-check ENGINE_PAIR_LOG=$(ENGINE_PAIR_DIR)/nextpnr$*.log

# A copy of the log with the clock figure turned into a miss must fail the check
engine-pair-ooc-bad:
	@test -s $(ENGINE_PAIR_DIR)/nextpnr.log || { echo "engine-pair-ooc-bad: run engine-pair-ooc first"; exit 1; }
	sed "s/Max frequency for clock 'clk': .*/Max frequency for clock 'clk': 89.50 MHz (FAIL at $(ENGINE_PAIR_MHZ).00 MHz)/" \
	    $(ENGINE_PAIR_DIR)/nextpnr.log > $(ENGINE_PAIR_DIR)/nextpnr_missed.log
	! cmp -s $(ENGINE_PAIR_DIR)/nextpnr.log $(ENGINE_PAIR_DIR)/nextpnr_missed.log
	! $(MAKE) --no-print-directory engine-pair-ooc-check ENGINE_PAIR_LOG=$(ENGINE_PAIR_DIR)/nextpnr_missed.log
	@echo "engine-pair-ooc-bad: missed clock caught"

# Registered queue flags
# k-induction shows the empty and full flags of ring_queue equal to the count
# compares they replace, at the verdict queue's depth of 16 and at 4. A task
# passes only on its status file, so an undecided or crashed proof fails.
RING_PROOF_DIR := $(BUILD)/ring_proof

# Arguments: work folder, RTL file to prove
define ring_queue_prove
	rm -rf $(1)
	mkdir -p $(1)
	cp tb/formal/ring_queue.sby $(1)/
	cp $(2) $(1)/ring_queue.v
	cd $(1) && timeout 300 sby -f ring_queue.sby > sby.log 2>&1; true
	for task in verdict beats; do \
	    test -f $(1)/ring_queue_$$task/status || { echo "ring-queue-proof: no status for $$task in $(1)"; exit 1; }; \
	    echo "ring-queue-proof: $$task $$(cut -d' ' -f1 $(1)/ring_queue_$$task/status) in $(1)"; \
	done
endef

ring-queue-proof: tb/formal/ring_queue.sby rtl/engine/ring_queue.v
	$(call ring_queue_prove,$(RING_PROOF_DIR)/rtl,rtl/engine/ring_queue.v)
	for task in verdict beats; do \
	    grep -q '^PASS' $(RING_PROOF_DIR)/rtl/ring_queue_$$task/status || exit 1; \
	done

# A full flag that never rises and an empty flag that never rises again must
# each fail both tasks
ring-queue-proof-bad: tb/formal/ring_queue.sby rtl/engine/ring_queue.v
	mkdir -p $(RING_PROOF_DIR)
	sed 's/full  <= last_free;/full  <= 1'"'"'b0;/' rtl/engine/ring_queue.v > $(RING_PROOF_DIR)/never_full.v
	sed 's/empty <= last_one;/empty <= 1'"'"'b0;/' rtl/engine/ring_queue.v > $(RING_PROOF_DIR)/never_empty.v
	for fault in never_full never_empty; do \
	    ! cmp -s rtl/engine/ring_queue.v $(RING_PROOF_DIR)/$$fault.v || { echo "ring-queue-proof-bad: $$fault not planted"; exit 1; }; \
	done
	$(call ring_queue_prove,$(RING_PROOF_DIR)/never_full,$(RING_PROOF_DIR)/never_full.v)
	$(call ring_queue_prove,$(RING_PROOF_DIR)/never_empty,$(RING_PROOF_DIR)/never_empty.v)
	for fault in never_full never_empty; do \
	    for task in verdict beats; do \
	        grep -q '^FAIL' $(RING_PROOF_DIR)/$$fault/ring_queue_$$task/status \
	            || { echo "ring-queue-proof-bad: $$fault was not caught in $$task"; exit 1; }; \
	    done; \
	done
	@echo "ring-queue-proof-bad: both planted flags caught"

LINT_TARGETS += lint-engine
TEST_TARGETS += engine-smoke engine-smoke-fault
FULL_TARGETS += ring-queue-proof ring-queue-proof-bad
OOC_TARGETS  += engine-ooc engine-pair-ooc
