MODEL_BUILD ?= build/model
MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))protocol
MODEL_NAMES := entry_messages entry_pipeline
MODEL_THREADS ?= 4
MODEL_LIMIT ?= 300
MODEL_CC ?= cc

.PHONY: model

model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -pthread -o $@ $<

# a run that hits the limit fails like a violation, and its log is kept for the trace
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $@.part 2>&1; status=$$?; \
	end=$$(date +%s); \
	echo "run time $$((end - start)) s, exit status $$status" >> $@.part; \
	grep -E "cover \".* hit|states, .* rules fired" $@.part; tail -n 1 $@.part; \
	if [ $$status -eq 124 ]; then echo "$*: time limit of $(MODEL_LIMIT) s reached"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then echo "$*: check failed, see $@.part"; exit 1; fi; \
	mv $@.part $@
