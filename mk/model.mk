# Murphi models of the link protocol (make model, outside CI)

MODEL_DIR   = $(BUILD)/model_murphi
MODEL_CHECK = RUMUR=$(RUMUR) sh proto/check_model.sh

.PHONY: model-link model-core model-counterexamples

model-link: proto/link.m proto/check_model.sh
	$(MODEL_CHECK) proto/link.m $(MODEL_DIR) link pass

model-core: proto/core.m proto/check_model.sh
	$(MODEL_CHECK) proto/core.m $(MODEL_DIR) core pass
	$(MODEL_CHECK) proto/core.m $(MODEL_DIR) core_two_ports pass \
	    PORT0_RECORDS=1 PORT1_RECORDS=1 COMMITS=1 CHECK_LIVENESS=false

# Each rule that the models showed to be wrong must still give its
# counterexample, so the checks are seen to catch it. Two faults are enough for
# every link trace and keep the traces short.
model-counterexamples: proto/link.m proto/core.m proto/check_model.sh
	$(MODEL_CHECK) proto/link.m $(MODEL_DIR) link_credit_leak \
	    'liveness property "every record delivered or named" violated' GAP_CREDIT_RESYNC=false FAULTS=2
	$(MODEL_CHECK) proto/link.m $(MODEL_DIR) link_silent_tail \
	    'liveness property "every record delivered or named" violated' IDLE_SYNC=false FAULTS=2
	$(MODEL_CHECK) proto/link.m $(MODEL_DIR) link_second_down \
	    'frame header and record numbering disagree' RESET_IS_GAP=false FAULTS=2
	$(MODEL_CHECK) proto/link.m $(MODEL_DIR) link_marker_overrun \
	    'descriptor FIFO overrun' GAP_FLAG=false FAULTS=2
	$(MODEL_CHECK) proto/link.m $(MODEL_DIR) link_sync_tail \
	    'continuation bytes without an open record' SYNC_KEEPS_DROPPING=false FAULTS=2
	$(MODEL_CHECK) proto/core.m $(MODEL_DIR) core_early_flip \
	    'record evaluated under two queries' FLIP_AFTER_VERDICT=false
	$(MODEL_CHECK) proto/core.m $(MODEL_DIR) core_oversize_query \
	    'query ID went backwards on a port' OVERSIZE_PORT_QUERY=false

MODEL_TARGETS += model-link model-core model-counterexamples
FULL_TARGETS  += model-link model-core model-counterexamples
