# INJECTION RESERVE ECO
# The base RTL, bench and scripts stay as they are. Revision 2 is a copy of the files that simulation
# and synthesis read, with the patches of eco/ applied in name order. A hunk that does not apply
# exactly stops the build.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPY = design.json rtl tb models constraints doc
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_SIGNOFF_JOBS ?= 4

eco_design = $(shell cd $(ECO_SRC) && $(PYTHON) -c 'import json; v = json.load(open("design.json"))$(1); print(v if isinstance(v, str) else " ".join(v))')

.PHONY: eco-src eco-bench eco-bench-broken eco-signoff-bench

eco-src: $(ECO_DIR)/src.done

$(ECO_DIR)/src.done: $(ECO_PATCHES) eco/relocate_design.py $(shell find $(ECO_COPY) -type f)
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPY) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "FAIL $$patch does not apply to the base"; exit 1; }; \
	done
	$(PYTHON) eco/relocate_design.py $(ECO_SRC) $(ECO_DESIGN)
	touch $@

# Every run of revision 2, each from the copy's own folder, passes when its last line is BENCH PASS.
eco-bench: eco-src
	@mkdir -p $(ECO_DIR)/bench
	@failed=""; \
	for run in $(call eco_design,["bench"]["plusargs"]); do \
	  name=$${run#+test=}; \
	  (cd $(ECO_SRC) && $(SIM) --top $(call eco_design,["bench"]["top"]) $(call eco_design,["files"]) \
	    $(patsubst $(ECO_SRC)/%,%,$(wildcard $(ECO_SRC)/models/*.sv)) $(addprefix -I,$(call eco_design,["bench"]["inc"])) \
	    $(call eco_design,["bench"]["files"]) $$run +period_ns=1.0) > $(ECO_DIR)/bench/$$name.log 2>&1; \
	  if grep -v '^FIGURE' $(ECO_DIR)/bench/$$name.log | tail -1 | grep -qx 'BENCH PASS'; then \
	    echo "pass $$name $$(grep '^FIGURE' $(ECO_DIR)/bench/$$name.log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL $$name, see $(ECO_DIR)/bench/$$name.log"; failed="$$failed $$name"; \
	  fi; \
	done; \
	test -z "$$failed"

# BROKEN VARIANTS
# Each patch in tests/cases/eco_bench-*.patch breaks the reserve in a copy of revision 2, or keeps
# the bench from reaching a case, and names the run that must fail on it and a line that the
# failure must print.
ECO_BROKEN = $(sort $(wildcard tests/cases/eco_bench-*.patch))

eco-bench-broken: eco-src
	@mkdir -p $(ECO_DIR)/broken
	@failed=""; \
	for case in $(ECO_BROKEN); do \
	  name=$$(basename $$case .patch); name=$${name#eco_bench-}; \
	  run=$$(sed -n 's/^Run: //p' $$case); expect=$$(sed -n 's/^Expect: //p' $$case); \
	  copy=$(ECO_DIR)/broken/$$name; \
	  rm -rf $$copy; cp -r $(ECO_SRC) $$copy; \
	  if ! patch -s -p1 -d $$copy --batch --fuzz=0 --no-backup-if-mismatch < $$case; then \
	    echo "FAIL $$name: patch does not apply"; failed="$$failed $$name"; continue; \
	  fi; \
	  (cd $$copy && $(SIM) --top $(call eco_design,["bench"]["top"]) $(call eco_design,["files"]) \
	    $(patsubst $(ECO_SRC)/%,%,$(wildcard $(ECO_SRC)/models/*.sv)) $(addprefix -I,$(call eco_design,["bench"]["inc"])) \
	    $(call eco_design,["bench"]["files"]) +test=$$run +period_ns=1.0) > $$copy/$$run.log 2>&1; \
	  if grep -q -x 'BENCH PASS' $$copy/$$run.log; then \
	    echo "FAIL $$name: $$run passes"; failed="$$failed $$name"; \
	  elif grep -q -F "$$expect" $$copy/$$run.log; then \
	    echo "pass $$name: $$run fails with \"$$(grep -m1 -F "$$expect" $$copy/$$run.log)\""; \
	  else \
	    echo "FAIL $$name: \"$$expect\" not printed, see $$copy/$$run.log"; failed="$$failed $$name"; \
	  fi; \
	done; \
	test -z "$$failed"

# The bench-related sign-off checks of revision 2, on the patched copy.
eco-signoff-bench: eco-src
	$(SIGNOFF) run signoff/rtr_core_eco.toml -j $(ECO_SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(ECO_DIR)/signoff_bench
