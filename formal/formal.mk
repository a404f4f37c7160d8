# Protocol models, outside CI

MODEL_CHECK := formal/check_model.sh
export MODEL_DIR := $(BUILD)/murphi
export MODEL_THREADS := 4
export MODEL_TIMEOUT := 300

.PHONY: model model-apb model-bank

model: model-apb model-bank
	@echo "make model: every model and variant gave its expected result"

# Handshake as fixed, then the plan rule alone, requests during the clk_adc reset status, reset holding registers,
# the status taken without a synchronizer (bus hang and wrong response) and response registers with reset
model-apb:
	@$(MODEL_CHECK) formal/apb_handshake.m apb_handshake pass
	@$(MODEL_CHECK) formal/apb_handshake.m apb_plan_rule "stale acknowledge reached an idle APB side" "SILENT_FINISH : false"
	@$(MODEL_CHECK) formal/apb_handshake.m apb_request_in_reset "performed after it had ended with PSLVERR" "REQUEST_IN_ADC_RESET : true"
	@$(MODEL_CHECK) formal/apb_handshake.m apb_hold_reset "captured after their reset" "HOLD_HAS_RESET : true"
	@$(MODEL_CHECK) formal/apb_handshake.m apb_status_race "so the bus can hang" "STATUS_SYNCHRONIZED : false"
	@$(MODEL_CHECK) formal/apb_handshake.m apb_status_race_response "response that is not its own" "STATUS_SYNCHRONIZED : false"
	@$(MODEL_CHECK) formal/apb_handshake.m apb_response_reset "response that is not its own" "RESPONSE_HAS_RESET : true"

# Bank as planned, then forwarding two and one writes deep
model-bank:
	@$(MODEL_CHECK) formal/bank_pipeline.m bank_pipeline pass
	@$(MODEL_CHECK) formal/bank_pipeline.m bank_forward_2 "read of undefined value in stage_c.value" "FORWARD_DEPTH : 2"
	@$(MODEL_CHECK) formal/bank_pipeline.m bank_forward_1 "readout returned a wrong count" "FORWARD_DEPTH : 1"
