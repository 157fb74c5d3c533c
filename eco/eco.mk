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

.PHONY: eco-src eco-bench eco-signoff-bench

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

# The bench-related sign-off checks of revision 2, on the patched copy.
eco-signoff-bench: eco-src
	$(SIGNOFF) run signoff/rtr_core_eco.toml -j $(ECO_SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(ECO_DIR)/signoff_bench
