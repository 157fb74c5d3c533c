# CREDIT FIX ECO
# Revision 1.1 is the base's final layout with the wrong-VC credit fix of eco/credit, and revision
# 2.1 is revision 2's final layout with the same fix. Each revision's sources are a copy of the
# sources it patches with eco/credit's patches applied in name order, and its layout is made by
# the reserve ECO's scripts, started from the released layout it patches.
CREDIT_PATCHES = $(sort $(wildcard eco/credit/*.patch))
CREDIT_BASE_DIR = build/rtr_core_credit
CREDIT_ECO_DIR = build/rtr_core_eco_credit
CREDIT_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)

# SOURCES
# $(1) revision name, $(2) folder of the sources it patches, $(3) what makes them
define credit_sources
$(1)_RTL := $(addprefix build/$(1)/src/,$(RTL))

build/$(1)/src.done: $(CREDIT_PATCHES) eco/relocate_design.py $(3)
	rm -rf build/$(1)/src $$@
	mkdir -p build/$(1)/src
	cp -r $(addprefix $(2)/,$(ECO_COPY)) build/$(1)/src/
	for patch in $(CREDIT_PATCHES); do \
	  echo "applying $$$$patch"; \
	  patch -p1 -d build/$(1)/src --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$$$patch \
	    || { echo "FAIL $$$$patch does not apply to $(2)"; exit 1; }; \
	done
	$(PYTHON) eco/relocate_design.py build/$(1)/src build/$(1)/design.json
	touch $$@

# The copy's RTL comes with the marker, and synthesis depends on its content.
$$($(1)_RTL): build/$(1)/src.done ;
endef

$(eval $(call credit_sources,credit,.,$(shell find $(ECO_COPY) -type f)))
$(eval $(call credit_sources,eco_credit,$(ECO_SRC),$(ECO_DIR)/src.done))

# LAYOUT
# $(1) revision name, $(2) layout folder, $(3) released layout folder, $(4) start database,
# $(5) its routing guides, made with it, $(6) prefix of new fill cells
define credit_layout
$(1)_ENV = ECO_BASE=$(3) ECO_DIR=$(2) ECO_START=$(4) ECO_GUIDE=$(5) ECO_FILL_DEF=$(3)/final.def \
  ECO_PREFIX="credit_eco credit_cut" ECO_FILL_PREFIX=$(6) ECO_REPORT=eco_credit \
  ECO_SETUP_MARGIN=40

$(2)/synth.v: $(call hashed,$($(1)_RTL) $(SYNTH_SDC) $(SYNTH_SCRIPT) flow/config.tcl)
	@mkdir -p $(2)
	rm -rf $(2)/stages
	$(SYNTH) $(SYNTH_SCRIPT) $(2) constraints/rtr_core_func.sdc $$($(1)_RTL) > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	@grep -A6 "^cells" $(2)/synth.log

$(2)/base.v: $(call hashed,$(4) flow/reserve_base.tcl)
	@mkdir -p $(2)
	$$($(1)_ENV) $(PNR) flow/reserve_base.tcl > $(2)/base.log 2>&1 || { tail -20 $(2)/base.log; exit 1; }

# The change is written gate by gate for the receive links and the injection port. Where
# synthesis folded the credit term into a count's adder, a second pass of the cut-point search
# copies the new logic of the bits that still differ, until the patched layout's netlist matches
# the new synthesis register by register.
$(2)/patch.tcl: $(call hashed,$(2)/base.v $(2)/synth.v scripts/credit_patch.py scripts/reserve_patch.py $(PAIR_WITNESS))
	rm -f $$@ $(2)/witness.jsonl
	$(PYTHON) scripts/credit_patch.py --base $(2)/base.v --places $(2)/base_places.txt --prefix credit_eco \
	  --patch $(2)/hand.tcl --report $(2)/hand.rpt --patched $(2)/hand.v --patched-places $(2)/hand_places.txt \
	  --limit $(RESERVE_LIMIT) $(RESERVE_LIBS) > $(2)/hand.log 2>&1 || { tail -20 $(2)/hand.log; exit 1; }
	@grep -v "^  \|^flop" $(2)/hand.rpt
	@for round in $$$$(seq $(RESERVE_ROUNDS)); do \
	  $(PYTHON) scripts/reserve_patch.py --base $(2)/hand.v --new $(2)/synth.v --prefix credit_cut \
	    --places $(2)/hand_places.txt --patch $(2)/cut.tcl --report $(2)/patch.rpt \
	    --patterns $(2)/witness.jsonl --patched $(2)/patched.v \
	    --limit $(RESERVE_LIMIT) $(RESERVE_LIBS) > $(2)/patch.log 2>&1 \
	    || { tail -20 $(2)/patch.log; exit 1; }; \
	  $$(call pair_check,$(2)/synth.v,$(2)/patched.v,$(2)/pair); status=$$$$?; \
	  echo "patch round $$$$round: $$$$(grep -m1 "^cells added" $(2)/patch.rpt), check exit $$$$status"; \
	  if [ $$$$status -eq 0 ]; then cat $(2)/hand.tcl $(2)/cut.tcl > $$@; break; fi; \
	  [ $$$$status -eq 1 ] || { tail -20 $(2)/pair/run.log; exit 1; }; \
	  $(PYTHON) $(PAIR_WITNESS) $(2)/pair/report.json $(2)/witness.jsonl || exit 1; \
	done
	@test -f $$@ || { echo "eco: the patched layout still differs after $(RESERVE_ROUNDS) rounds"; exit 1; }
	@grep -v "^  " $(2)/patch.rpt

$(2)/reserve_routed.odb: $(call hashed,$(2)/patch.tcl $(4) flow/reserve_route.tcl flow/reserve_procs.tcl $(BACKEND))
	$$($(1)_ENV) $(PNR) flow/reserve_route.tcl > $(2)/route.log 2>&1 \
	  || { grep -i "error" $(2)/route.log | tail -20; rm -f $$@; exit 1; }

$(2)/final.odb: $(call hashed,$(2)/reserve_routed.odb $(3)/final.odb flow/reserve_eco.tcl flow/reserve_procs.tcl $(BACKEND))
	$$($(1)_ENV) $(PNR) flow/reserve_eco.tcl > $(2)/eco.log 2>&1 \
	  || { grep -i "error" $(2)/eco.log | tail -20; rm -f $$@; exit 1; }
	@sed -n '1,8p' $(2)/reports/eco_credit.rpt

$(2)/final.gds: $(call hashed,$(2)/final.odb flow/merge_gds.py)
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(2)/final.def -rd gds_file=$$@ -rd top=$(TOP) \
	  -rd tech=$(GDS_TECH) -rd lefs="$$(abspath $(GDS_LEFS))" -rd cells="$(GDS_CELLS)" -rd empty='$(GDS_EMPTY)' \
	  > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; rm -f $$@; exit 1; }
	@tail -1 $(2)/gds.log
endef

$(eval $(call credit_layout,credit,$(CREDIT_BASE_DIR),$(BUILD_DIR),$(BUILD_DIR)/8_eco.odb,$(BUILD_DIR)/6_global.guide,CREDIT_FILLER_))
$(eval $(call credit_layout,eco_credit,$(CREDIT_ECO_DIR),$(RESERVE_DIR),$(RESERVE_DIR)/final.odb,$(RESERVE_DIR)/reserve_routed.guide,CREDIT_FILLER_))

# TARGETS
# Layout, equivalence with the patched RTL, scan shift and hand-off views of each revision.
# $(1) target name, $(2) revision name, $(3) layout folder
define credit_targets
.PHONY: $(1) $(1)-equiv $(1)-scan $(1)-views $(1)-bench $(1)-checks
$(1): $(3)/final.gds

$(1)-equiv: EQUIV_DIR = $(3)/equiv
$(1)-equiv: EQUIV_NETLIST = $(3)/final_logic.v
$(1)-equiv: EQUIV_STAGES = $(3)/stages
$(1)-equiv: RTL = $$($(2)_RTL)
$(1)-equiv: $(3)/final.odb
	$$(run_equiv)

$(1)-scan: $(3)/final.odb
	$(MAKE) scan-shift NETLIST=$(3)/final.v SCAN_DIR=$(CHECKS_DIR)/scan_shift_$(2)

$(1)-views: $(3)/final.gds
	$(MAKE) views BUILD_DIR=$(3) -o $(3)/final.odb -o $(3)/final.gds

# The own checks of the layout, as for the released revisions.
$(1)-checks: $(3)/final.gds
	$(MAKE) -k $(1)-equiv $(1)-scan xstate XSTATE_RTL="$$($(2)_RTL)" XSTATE_DIR=$(CHECKS_DIR)/xstate_$(2) \
	  vt-share DEF=$(3)/final.def skew SKEW_DEF=$(3)/final.def
endef

$(eval $(call credit_targets,eco-credit,credit,$(CREDIT_BASE_DIR)))
$(eval $(call credit_targets,eco-credit2,eco_credit,$(CREDIT_ECO_DIR)))

# BENCH
# Every run of a fixed revision, from the copy's own folder, passes when its last line is
# BENCH PASS. Each patch in tests/cases/credit_bench-*.patch breaks the fix in a copy of the
# revision, names the run that must fail on it and a line that the failure must print.
CREDIT_BROKEN = $(sort $(wildcard tests/cases/credit_bench-*.patch))
credit_design = $(shell cd $(CREDIT_SRC) && $(PYTHON) -c 'import json; v = json.load(open("design.json"))$(1); print(v if isinstance(v, str) else " ".join(v))')
credit_sim = $(SIM) --top $(call credit_design,["bench"]["top"]) $(call credit_design,["files"]) \
  $(patsubst $(CREDIT_SRC)/%,%,$(wildcard $(CREDIT_SRC)/models/*.sv)) $(addprefix -I,$(call credit_design,["bench"]["inc"])) \
  $(call credit_design,["bench"]["files"])

.PHONY: eco-credit-bench eco-credit2-bench eco-credit-broken eco-credit2-broken
eco-credit-bench eco-credit-broken: CREDIT_SRC = build/credit/src
eco-credit2-bench eco-credit2-broken: CREDIT_SRC = build/eco_credit/src
eco-credit-bench eco-credit-broken: build/credit/src.done
eco-credit2-bench eco-credit2-broken: build/eco_credit/src.done

define run_credit_bench
@mkdir -p $(CREDIT_SRC)/../bench
@failed=""; \
for run in $(call credit_design,["bench"]["plusargs"]); do \
  name=$${run#+test=}; \
  (cd $(CREDIT_SRC) && $(credit_sim) $$run +period_ns=1.0) > $(CREDIT_SRC)/../bench/$$name.log 2>&1; \
  if grep -v '^FIGURE' $(CREDIT_SRC)/../bench/$$name.log | tail -1 | grep -qx 'BENCH PASS'; then \
    echo "pass $$name $$(grep '^FIGURE' $(CREDIT_SRC)/../bench/$$name.log | tr '\n' ' ')"; \
  else \
    echo "FAIL $$name, see $(CREDIT_SRC)/../bench/$$name.log"; failed="$$failed $$name"; \
  fi; \
done; \
test -z "$$failed"
endef

define run_credit_broken
@mkdir -p $(CREDIT_SRC)/../broken
@test -n "$(CREDIT_BROKEN)" || { echo "FAIL no broken copy in tests/cases"; exit 1; }
@failed=""; \
for case in $(CREDIT_BROKEN); do \
  name=$$(basename $$case .patch); name=$${name#credit_bench-}; \
  run=$$(sed -n 's/^Run: //p' $$case); expect=$$(sed -n 's/^Expect: //p' $$case); \
  copy=$(CREDIT_SRC)/../broken/$$name; \
  rm -rf $$copy; cp -r $(CREDIT_SRC) $$copy; \
  if ! patch -s -p1 -d $$copy --batch --fuzz=0 --no-backup-if-mismatch < $$case; then \
    echo "FAIL $$name: patch does not apply"; failed="$$failed $$name"; continue; \
  fi; \
  (cd $$copy && $(credit_sim) +test=$$run +period_ns=1.0) > $$copy/$$run.log 2>&1; \
  if grep -q -x 'BENCH PASS' $$copy/$$run.log; then \
    echo "FAIL $$name: $$run passes"; failed="$$failed $$name"; \
  elif grep -q -F "$$expect" $$copy/$$run.log; then \
    echo "pass $$name: $$run fails with \"$$(grep -m1 -F "$$expect" $$copy/$$run.log)\""; \
  else \
    echo "FAIL $$name: \"$$expect\" not printed, see $$copy/$$run.log"; failed="$$failed $$name"; \
  fi; \
done; \
test -z "$$failed"
endef

eco-credit-bench eco-credit2-bench:
	$(run_credit_bench)

eco-credit-broken eco-credit2-broken:
	$(run_credit_broken)
