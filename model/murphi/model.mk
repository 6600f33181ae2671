RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_SRC := model/murphi
MODEL_BUILD := build/model

.PHONY: model model-credit model-request model-release model-credit-ahead model-stale-request model-back-to-back

model: model-credit model-request model-release model-credit-ahead model-stale-request model-back-to-back

# a copy of a model with constants changed, given as NAME=value
define model_variant
	@mkdir -p $(MODEL_BUILD)
	sed $(foreach setting,$(2),-e 's/^  $(word 1,$(subst =, ,$(setting))): .*;$$/  $(subst =,: ,$(setting));/') $(1) > $@
	@$(foreach setting,$(2),grep -q '^  $(subst =,: ,$(setting));$$' $@ || { echo "$@: no constant for $(setting)"; exit 1; };)
endef

$(MODEL_BUILD)/credit_release.m: $(MODEL_SRC)/credit_protocol.m
	$(call model_variant,$<,READY_RULE=false)

$(MODEL_BUILD)/credit_ahead.m: $(MODEL_SRC)/credit_protocol.m
	$(call model_variant,$<,CREDIT_AFTER_READY=false)

$(MODEL_BUILD)/stale_request.m: $(MODEL_SRC)/request_pipeline.m
	$(call model_variant,$<,GRANT_WINDOW=0)

$(MODEL_BUILD)/back_to_back.m: $(MODEL_SRC)/request_pipeline.m
	$(call model_variant,$<,RUN_LIMIT=5)

# verifiers
$(MODEL_BUILD)/%.c: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run that must pass: no error, within the time limit
define model_pass
	@echo "model $(1)"
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1).bin > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log || true; \
	if [ $$status -eq 124 ]; then echo "$(1): not finished within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): failed, see $(MODEL_BUILD)/$(1).log"; exit 1; fi
endef

# a run that must fail with one given message
define model_fail
	@echo "model $(1), expected to fail"
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1).bin > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(1): not finished within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -qF '$(2)' $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): expected failure '$(2)' not seen, see $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
	echo "$(1): fails as expected ($(2))"
endef

model-credit: $(MODEL_BUILD)/credit_protocol.bin
	$(call model_pass,credit_protocol)

# the runs go one after another, because each takes MODEL_THREADS threads
model-request: $(MODEL_BUILD)/request_pipeline.bin | model-credit
	$(call model_pass,request_pipeline)

model-release: $(MODEL_BUILD)/credit_release.bin | model-request
	$(call model_fail,credit_release,credits conserved)

model-credit-ahead: $(MODEL_BUILD)/credit_ahead.bin | model-release
	$(call model_fail,credit_ahead,credits conserved)

model-stale-request: $(MODEL_BUILD)/stale_request.bin | model-credit-ahead
	$(call model_fail,stale_request,flit granted that is not buffered)

model-back-to-back: $(MODEL_BUILD)/back_to_back.bin | model-stale-request
	$(call model_fail,back_to_back,no input vc granted in RUN_LIMIT consecutive cycles)
