# Shared crossing library: lint and the Gray step assertion
LIB_DIR := $(BUILD)/lib

.PHONY: lint-lib lib-gray-step

lint-lib:
	for top in sync_bit reset_sync cdc_word gray_sync; do \
	    $(VERILATOR) --lint-only -Wall --top-module $$top $(LIB_SRC) || exit 1; \
	done

# Stepping by one must pass, and a jump of five must stop the run.
lib-gray-step: tb/lib/gray_step_tb.v rtl/lib/gray_sync.v rtl/lib/sync_bit.v
	mkdir -p $(LIB_DIR)
	$(IVERILOG) -g2012 -o $(LIB_DIR)/gray_step.vvp tb/lib/gray_step_tb.v rtl/lib/gray_sync.v rtl/lib/sync_bit.v
	vvp -n $(LIB_DIR)/gray_step.vvp | tee $(LIB_DIR)/gray_step.log
	grep -q "^PASS gray_step" $(LIB_DIR)/gray_step.log
	$(IVERILOG) -g2012 -Pgray_step_tb.JUMP=1 -o $(LIB_DIR)/gray_jump.vvp tb/lib/gray_step_tb.v rtl/lib/gray_sync.v rtl/lib/sync_bit.v
	! vvp -n $(LIB_DIR)/gray_jump.vvp > $(LIB_DIR)/gray_jump.log 2>&1
	grep -q "count stepped from" $(LIB_DIR)/gray_jump.log
	@echo "lib-gray-step: the jump was caught"

LINT_TARGETS += lint-lib
TEST_TARGETS += lib-gray-step
