BUILD   ?= ../build/model
THREADS ?= 2
MODELS  := link_credit turn_loop

# A model that runs past five minutes has to be cut down.
TIME_LIMIT := 300

.PHONY: all $(MODELS)
.SECONDARY:
all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Pass only on a clean exit that reports no error. A time-out, crash or
# missing summary fails.
$(MODELS): %: $(BUILD)/%
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -A2 'State Space Explored' $(BUILD)/$@.log | tail -n 1 | sed 's/^[[:space:]]*//; s/ states,.*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "FAIL $@: stopped after $(TIME_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  echo "FAIL $@: exit $$status, see $(BUILD)/$@.log"; exit 1; \
	else \
	  echo "PASS $@: $$states states in $$seconds s"; \
	fi
