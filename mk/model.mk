# PROTOCOL MODELS

MODEL_OUT   := $(BUILD)/model
MODEL_CHECK := THREADS=$(THREADS) model/murphi/check.sh $(MODEL_OUT)
CREDIT_M    := model/murphi/credit_protocol.m
LINK_M      := model/murphi/link_scheduler.m
LINK_RUMUR  := --rumur "--deadlock-detection off"

.PHONY: model model-broken

model:
	$(MODEL_CHECK) credit_traffic $(CREDIT_M)
	$(MODEL_CHECK) credit_reset $(CREDIT_M) RESETS=1 MALFORMED=false
	$(MODEL_CHECK) link_pipeline $(LINK_M) $(LINK_RUMUR)

# Each run removes one rule and must fail with the error that the rule prevents.
model-broken:
	$(MODEL_CHECK) link_no_start_rule $(LINK_M) $(LINK_RUMUR) \
	  --expect "a started packet that fits the top queue waits for link credit" START_RULE=false
	$(MODEL_CHECK) link_no_charge $(LINK_M) $(LINK_RUMUR) \
	  --expect "a started packet that fits the top queue waits for link credit" CHARGE_CURRENT=false
	$(MODEL_CHECK) link_short_delay $(LINK_M) $(LINK_RUMUR) \
	  --expect "ingress credit counted before the top registered the word" CREDIT_DELAY=2
	$(MODEL_CHECK) link_no_bypass $(LINK_M) $(LINK_RUMUR) \
	  --expect "word read out of its packet" CLOSE_BYPASS=false
	$(MODEL_CHECK) link_no_reservation $(LINK_M) $(LINK_RUMUR) \
	  --expect "packet overtaken on its top queue" RESERVATION=false
	$(MODEL_CHECK) credit_no_reservation $(CREDIT_M) \
	  --expect "packet overtaken on its top queue" RESERVATION=false
	$(MODEL_CHECK) credit_at_launch $(CREDIT_M) \
	  --expect "word credit conserved" CREDIT_AT_TOP=false
	$(MODEL_CHECK) credit_close_at_last $(CREDIT_M) \
	  --expect "an open packet is the one its ingress writes" CLOSE_AT_LENGTH=false
	$(MODEL_CHECK) credit_early_ready $(CREDIT_M) \
	  --expect "credit pulse while fabric_ready is low" RESETS=1 MALFORMED=false READY_FALLS_AFTER_CLEAR=false
