SHELL   := /bin/bash
BUILD   ?= ../build/model
THREADS ?= 4
MODELS  := link_credit link_debt turn_loop

# A model that runs past five minutes has to be cut down.
TIME_LIMIT := 300

.PHONY: all broken $(MODELS)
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

# BROKEN VARIANTS
# Each patch in tests/cases breaks one model in one way, and passes only when
# the check named on its Expect line fails. A variant can trip several checks,
# and the first one reported depends on the threads, so the run explores the
# whole space without traces and keeps one count for each failed check.
CASES  := ../tests/cases
BROKEN := $(patsubst $(CASES)/%.patch,%,$(wildcard $(CASES)/turn_loop-*.patch $(CASES)/link_credit-*.patch $(CASES)/link_debt-*.patch))

broken: $(addprefix broken-,$(BROKEN))

broken-%: $(CASES)/%.patch | $(BUILD)
	@mkdir -p $(BUILD)/broken
	@model=$$(echo $* | sed 's/-.*//'); \
	expect=$$(sed -n 's/^Expect: //p' $<); \
	if [ -z "$$expect" ]; then echo "FAIL $*: no Expect line in $<"; exit 1; fi; \
	patch -s -o - $$model.m $< > $(BUILD)/broken/$*.m || { echo "FAIL $*: patch does not apply"; exit 1; }; \
	rumur --threads $(THREADS) --deadlock-detection stuck --max-errors 1000000000 \
	  --counterexample-trace off --output $(BUILD)/broken/$*.c $(BUILD)/broken/$*.m \
	  && $(CC) -O2 -mcx16 -o $(BUILD)/broken/$* $(BUILD)/broken/$*.c -lpthread \
	  || { echo "FAIL $*: does not build"; exit 1; }; \
	timeout $(TIME_LIMIT) $(BUILD)/broken/$* 2>&1 \
	  | awk '/error trace for the error/ { pending = 1; next } \
	         pending && NF { sub(/^[ \t]+/, ""); sub(/^Assertion failed: [^ ]*: /, ""); count[$$0]++; pending = 0; next } \
	         /error\(s\) found|states, / { print } \
	         END { for (kind in count) print count[kind], "x", kind }' \
	  > $(BUILD)/broken/$*.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 124 ]; then echo "FAIL $*: stopped after $(TIME_LIMIT) s"; exit 1; fi; \
	if grep -q -F "x $$expect" $(BUILD)/broken/$*.log || grep -q -F "x invariant \"$$expect\" failed" $(BUILD)/broken/$*.log; then \
	  echo "PASS $*: caught by \"$$expect\""; \
	else \
	  echo "FAIL $*: \"$$expect\" not reported, see $(BUILD)/broken/$*.log"; exit 1; \
	fi
