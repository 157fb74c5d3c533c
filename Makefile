SHELL = /bin/bash

include tools/tools.mk
include tests/checks.mk
include tests/unit/Makefile.buffers
include tests/unit/Makefile.switch
include tests/unit/Makefile.cfg
include tests/formal/formal.mk

TOP = rtr_core
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD_DIR ?= build/$(TOP)
PYTHON ?= python3
OPENROAD ?= openroad
CONVERT ?= convert
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

design = $(shell $(PYTHON) -c 'import json; v = json.load(open("design.json"))$(1); print(v if isinstance(v, str) else " ".join(v))')
RTL ?= $(call design,["files"])
BENCH_TOP = $(call design,["bench"]["top"])
BENCH_FILES = $(call design,["bench"]["files"])
BENCH_ARGS = $(firstword $(call design,["bench"]["plusargs"]))
# A revision made from patched sources is laid out with the constraints of its copy.
export SDC_DIR ?= constraints
SDC = $(wildcard $(SDC_DIR)/*.sdc)
SYNTH_SDC = constraints/rtr_core_func.sdc constraints/rtr_core_common.sdc
FLOW = flow/config.tcl flow/common.tcl $(SDC)
LIBS = $(foreach vt,LVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

.PHONY: all synth floorplan scan global place report picture picture-final check-floorplan early equiv bench bench-broken model model-broken ci ci-bench FORCE
all: report

# CONTENT HASHES
# Each stage depends on the hashes of its inputs, which change only with their content, so a stage is
# redone when an input changes and not when it is merely touched or rebuilt alike.
HASH = $(BUILD_DIR)/hash
hashed = $(addprefix $(HASH)/,$(addsuffix .sha,$(1)))

$(HASH)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@

FORCE:

# SYNTHESIS
synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.v: $(call hashed,design.json $(RTL) $(SYNTH_SDC) $(SYNTH_SCRIPT) flow/config.tcl)
	@mkdir -p $(BUILD_DIR)
	rm -rf $(BUILD_DIR)/stages
	$(SYNTH) $(SYNTH_SCRIPT) $(BUILD_DIR) constraints/rtr_core_func.sdc $(RTL) > $(BUILD_DIR)/synth.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/synth.log; exit 1; }
	@grep -A6 "^cells" $(BUILD_DIR)/synth.log

# LAYOUT
# Each stage writes a database and a DEF, and starts from the one before it.
floorplan: $(BUILD_DIR)/1_floorplan.odb
scan: $(BUILD_DIR)/2_scan.odb
global: $(BUILD_DIR)/3_global.odb
place: $(BUILD_DIR)/4_placed.odb

define run_stage
$(PNR) flow/$(1).tcl > $(BUILD_DIR)/$(1).log 2>&1 || { grep -i "error" $(BUILD_DIR)/$(1).log | tail -20; exit 1; }
endef

$(BUILD_DIR)/1_floorplan.odb: $(call hashed,$(BUILD_DIR)/synth.v flow/floorplan.tcl $(FLOW))
	$(call run_stage,floorplan)

$(BUILD_DIR)/2_scan.odb: $(call hashed,$(BUILD_DIR)/1_floorplan.odb flow/scan_swap.tcl flow/scan.tcl $(FLOW))
	$(call run_stage,scan_swap)

$(BUILD_DIR)/3_global.odb: $(call hashed,$(BUILD_DIR)/2_scan.odb flow/place_global.tcl flow/scan.tcl $(FLOW))
	$(call run_stage,place_global)

$(BUILD_DIR)/4_placed.odb: $(call hashed,$(BUILD_DIR)/3_global.odb flow/place_detail.tcl $(FLOW))
	$(call run_stage,place_detail)

# REPORTS
report: $(BUILD_DIR)/reports/summary.rpt

$(BUILD_DIR)/reports/summary.rpt: $(call hashed,$(BUILD_DIR)/4_placed.odb flow/report.tcl $(FLOW))
	$(call run_stage,report)
	@cat $@

picture: $(BUILD_DIR)/placed.png
picture-final: $(BUILD_DIR)/final.png

# The cells show only at 0.25 um a pixel, so the image is drawn there and then shrunk.
$(BUILD_DIR)/placed.png: $(call hashed,$(BUILD_DIR)/4_placed.odb flow/picture.tcl flow/config.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/4_placed.def PICTURE_PNG=$(BUILD_DIR)/placed_full.png \
	  PICTURE_RESOLUTION=0.25 $(OPENROAD) -exit -no_init flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1
	$(CONVERT) $(BUILD_DIR)/placed_full.png -resize 60% -colors 16 $@

$(BUILD_DIR)/final.png: $(call hashed,$(BUILD_DIR)/final.odb flow/picture.tcl flow/config.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_PNG=$(BUILD_DIR)/final_full.png \
	  PICTURE_RESOLUTION=0.25 $(OPENROAD) -exit -no_init flow/picture.tcl > $(BUILD_DIR)/picture_final.log 2>&1
	$(CONVERT) $(BUILD_DIR)/final_full.png -resize 60% -colors 16 $@

# CHECKS
check-floorplan: $(BUILD_DIR)/4_placed.odb
	CHECK_DEF=$(BUILD_DIR)/4_placed.def $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 \
	  | grep -v "^\[INFO\|^OpenROAD\|^Features\|icense"; exit $${PIPESTATUS[0]}

early: $(BUILD_DIR)/4_placed.odb
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/4_placed.def --out build/flow/early

EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_NETLIST = $(BUILD_DIR)/4_placed_logic.v
EQUIV_STAGES = $(BUILD_DIR)/stages
EQUIV_LIBS = $(LIBS)

equiv: $(BUILD_DIR)/4_placed.odb
	$(run_equiv)

# SIMULATION AND MODELS
# The simulator's exit status does not carry the bench's verdict, so the last line decides.
bench:
	@mkdir -p build/bench
	$(SIM) --top $(BENCH_TOP) $(RTL) $(wildcard models/*.sv) $(BENCH_FILES) $(BENCH_ARGS) > build/bench/run.log 2>&1; \
	  status=$$?; grep -v '^FIGURE' build/bench/run.log | tail -3; \
	  [ $$status -eq 0 ] && grep -v '^FIGURE' build/bench/run.log | grep -qx 'BENCH PASS'

model:
	$(MAKE) -C model

# Broken variants of the models, each of which must fail its named check
model-broken:
	$(MAKE) -C model -k -j2 broken

# Broken copies of the bench's cycle model, each of which must fail its named run with its named line
BENCH_BROKEN = $(sort $(wildcard tests/cases/bench_model-*.patch))
BENCH_BROKEN_DIR = build/bench/broken

bench-broken:
	@mkdir -p $(BENCH_BROKEN_DIR)
	@failed=""; \
	for case in $(BENCH_BROKEN); do \
	  name=$$(basename $$case .patch); name=$${name#bench_model-}; \
	  run=$$(sed -n 's/^Run: //p' $$case); expect=$$(sed -n 's/^Expect: //p' $$case); \
	  copy=$(BENCH_BROKEN_DIR)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r design.json rtl tb models $$copy/; \
	  if ! patch -s -p1 -d $$copy --batch --fuzz=0 --no-backup-if-mismatch < $$case; then \
	    echo "FAIL $$name: patch does not apply"; failed="$$failed $$name"; continue; \
	  fi; \
	  (cd $$copy && $(SIM) --top $(BENCH_TOP) $(RTL) $(wildcard models/*.sv) $(BENCH_FILES) +test=$$run) \
	    > $$copy/$$run.log 2>&1; \
	  if grep -q -x 'BENCH PASS' $$copy/$$run.log; then \
	    echo "FAIL $$name: $$run passes"; failed="$$failed $$name"; \
	  elif grep -q -F "$$expect" $$copy/$$run.log; then \
	    echo "pass $$name: $$run fails with \"$$(grep -m1 -F "$$expect" $$copy/$$run.log)\""; \
	  else \
	    echo "FAIL $$name: \"$$expect\" not printed, see $$copy/$$run.log"; failed="$$failed $$name"; \
	  fi; \
	done; \
	test -n "$(BENCH_BROKEN)" && test -z "$$failed"

# Each turn buffer's own writes and reads, from a second build of the bench that probes them, and
# the bench's checks run once on inputs that they must reject
.PHONY: turn-flow bench-faults
turn-flow:
	$(MAKE) -f tb/Makefile.bench bench-turn-flow

bench-faults:
	$(MAKE) -f tb/Makefile.bench bench-faults

# Unit benches of the buffers, the switch and the configuration unit
unit: buffers-check switch-check cfg-check buffers-credit buffers-credit-broken

# CONTINUOUS INTEGRATION
# Every check runs even when an earlier one fails, so that one landing shows all that it breaks.
ci:
	$(MAKE) -k ci-bench equiv early check-floorplan formal buffers-credit buffers-credit-broken

ci-bench:
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/flow/bench

# CLOCK TREE, ROUTING AND HAND-OFF
include backend.mk
include eco/eco.mk

# INJECTION RESERVE ECO
include eco_reserve.mk

# CREDIT FIX ECO
include eco_credit.mk

# REPAIRS
include eco_repair.mk

# SIGN-OFF
# Release 1.3: both repaired revisions from the sources. Revision 1.3 is a new run of the flow on
# its sources and revision 2.3 the reserve ECO on its layout. Each gets its sign-off run, its bench
# runs and broken copies in the simulator, the project's own checks on its final layout and its
# hand-off views. With make -j 2 the two sign-off runs go side by side.
.PHONY: signoff signoff-repair signoff-eco-repair signoff-repair-run signoff-eco-repair-run
signoff: signoff-repair signoff-eco-repair

signoff-repair: signoff-repair-run
	$(MAKE) -k eco-repair-checks eco-repair-views eco-repair-bench eco-repair-broken

signoff-eco-repair: signoff-eco-repair-run
	$(MAKE) -k eco-repair2-checks eco-repair2-views eco-repair2-bench eco-repair2-broken

signoff-repair-run: eco-repair build/repair/src.done
	$(SIGNOFF) run signoff/$(TOP)_repair.toml -j $(SIGNOFF_JOBS) --record --out $(REPAIR_BASE_DIR)/signoff

signoff-eco-repair-run: eco-repair2 build/eco_repair/src.done
	$(SIGNOFF) run signoff/$(TOP)_eco_repair.toml -j $(SIGNOFF_JOBS) --record --out $(REPAIR_ECO_DIR)/signoff

# Release 1.1: the credit fix on each 1.0 layout, its sign-off run, bench runs, broken copies and
# own checks.
.PHONY: signoff-1.1 signoff-credit signoff-eco-credit signoff-credit-run signoff-eco-credit-run
signoff-1.1: signoff-credit signoff-eco-credit

signoff-credit: signoff-credit-run
	$(MAKE) -k eco-credit-checks eco-credit-bench eco-credit-broken

signoff-eco-credit: signoff-eco-credit-run
	$(MAKE) -k eco-credit2-checks eco-credit2-bench eco-credit2-broken

signoff-credit-run: eco-credit build/credit/src.done
	$(SIGNOFF) run signoff/$(TOP)_credit.toml -j $(SIGNOFF_JOBS) --record --out $(CREDIT_BASE_DIR)/signoff

signoff-eco-credit-run: eco-credit2 build/eco_credit/src.done
	$(SIGNOFF) run signoff/$(TOP)_eco_credit.toml -j $(SIGNOFF_JOBS) --record --out $(CREDIT_ECO_DIR)/signoff

# Release 1.0: the base's whole sign-off run and the project's own checks on its final layout,
# then the reserve ECO on that layout, its sign-off run and the same checks on it.
.PHONY: signoff-1.0 signoff-base signoff-eco signoff-eco-run
signoff-1.0: signoff-base signoff-eco

signoff-base: signoff-run
	$(MAKE) -k scan-shift NETLIST=$(BUILD_DIR)/final.v xstate vt-share DEF=$(BUILD_DIR)/final.def skew

signoff-eco: signoff-eco-run
	$(MAKE) -k eco-reserve-equiv eco-reserve-scan xstate XSTATE_RTL="$(RESERVE_RTL)" XSTATE_DIR=$(CHECKS_DIR)/xstate_eco \
	  vt-share DEF=$(RESERVE_DIR)/final.def skew SKEW_DEF=$(RESERVE_DIR)/final.def

signoff-eco-run: eco-reserve eco-src
	$(SIGNOFF) run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) --record --out $(RESERVE_DIR)/signoff
