# Murphi models of the link protocol and the lookup pipeline (make model, not in CI)

MODEL_DIR = build/murphi
MODEL_THREADS = 4
MODEL_SECONDS = 300

MURPHI_MODELS = mmb_messages mmb_lookup

.PHONY: model $(MURPHI_MODELS:%=model-%)

# One model at a time, so that a parallel make keeps to the thread count
model:
	for name in $(MURPHI_MODELS); do $(MAKE) --no-print-directory model-$$name || exit 1; done

$(MURPHI_MODELS:%=$(MODEL_DIR)/%.c): $(MODEL_DIR)/%.c: model/murphi/%.m model/murphi/model.mk
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MURPHI_MODELS:%=$(MODEL_DIR)/%): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash, an error trace or a missing summary line fails the model.
$(MURPHI_MODELS:%=model-%): model-%: $(MODEL_DIR)/%
	@echo "model $*: running, limit $(MODEL_SECONDS) s"
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -v '^	 thread' $(MODEL_DIR)/$*.log | grep -A2 'error trace for the error' ; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, time-out after $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model $*: FAIL, verifier exit status $$status"; exit 1; fi; \
	grep -q '^	No error found\.' $(MODEL_DIR)/$*.log || { echo "model $*: FAIL, no clean summary"; exit 1; }; \
	states=$$(sed -n 's/^	\([0-9]*\) states, .*/\1/p' $(MODEL_DIR)/$*.log); \
	[ -n "$$states" ] || { echo "model $*: FAIL, no state count"; exit 1; }; \
	echo "model $*: PASS, $$states states in $$((end - start)) s, $$(date -u '+%Y-%m-%d')"
