# REPAIRS
# Revision 1.3 is the base with the credit fix and the repairs of eco/repair in its RTL, laid out
# by a new run of the base's flow, and revision 2.3 is the injection reserve ECO on revision 1.3's
# layout, as revision 2 is on the base. Each revision's sources are a copy of the sources of its
# revision 1.1 or 2.1 with eco/repair's patches applied in name order, and its layout is timed
# with the constraints of its copy.
REPAIR_PATCHES = $(sort $(wildcard eco/repair/*.patch))
REPAIR_BASE_DIR = build/rtr_core_repair
REPAIR_ECO_DIR = build/rtr_core_eco_repair
REPAIR_SDC_FILES = rtr_core_func.sdc rtr_core_common.sdc rtr_core_scan.sdc rtr_core_shift.sdc

# SOURCES
# $(1) revision name, $(2) folder of the sources it patches, $(3) what makes them
define repair_sources
$(1)_RTL := $(addprefix build/$(1)/src/,$(RTL))
$(1)_SDC := $(addprefix build/$(1)/src/constraints/,$(REPAIR_SDC_FILES))

build/$(1)/src.done: $(REPAIR_PATCHES) eco/relocate_design.py $(3)
	rm -rf build/$(1)/src $$@
	mkdir -p build/$(1)/src
	cp -r $(addprefix $(2)/,$(ECO_COPY)) build/$(1)/src/
	for patch in $(REPAIR_PATCHES); do \
	  echo "applying $$$$patch"; \
	  patch -p1 -d build/$(1)/src --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$$$patch \
	    || { echo "FAIL $$$$patch does not apply to $(2)"; exit 1; }; \
	done
	$(PYTHON) eco/relocate_design.py build/$(1)/src build/$(1)/design.json
	touch $$@

$$($(1)_RTL) $$($(1)_SDC): build/$(1)/src.done ;
endef

$(eval $(call repair_sources,repair,build/credit/src,build/credit/src.done))
$(eval $(call repair_sources,eco_repair,build/eco_credit/src,build/eco_credit/src.done))

# LAYOUT
# Each layout is made by a make of its own, with the base's build folder, sources and constraints
# set to those of revision 1.3, so that the base's rules and the reserve ECO's rules serve as they
# are. The two copies' constraints are the same, and both layouts are timed with revision 1.3's,
# so that revision 2.3's make finds revision 1.3's stages up to date.
REPAIR_MAKE = $(MAKE) BUILD_DIR=$(REPAIR_BASE_DIR) RTL="$(repair_RTL)" SDC_DIR=build/repair/src/constraints
# Where the base drives a net that the reserve patch re-drives through a buffer or inverter of its
# timing repair, the patch drives that cell's input, and the cell keeps its fan-out.
REPAIR_ECO_MAKE = $(REPAIR_MAKE) RESERVE_DIR=$(REPAIR_ECO_DIR) ECO_SRC=build/eco_repair/src \
  RESERVE_SRC_DONE=build/eco_repair/src.done RESERVE_RTL="$(eco_repair_RTL)" RESERVE_PATCH_FLAGS=--keep-buffers

.PHONY: eco-repair eco-repair2
eco-repair: build/repair/src.done
	+$(REPAIR_MAKE) gds

eco-repair2: eco-repair build/eco_repair/src.done
	+$(REPAIR_ECO_MAKE) eco-reserve

# CHECKS
# The own checks of each revision's final layout, as for the released revisions, and its hand-off
# views. Revision 1.3's equivalence with its RTL is sign-off's; revision 2.3's patch is proved
# against its RTL as revision 2's is.
.PHONY: eco-repair-checks eco-repair2-checks eco-repair-views eco-repair2-views eco-repair2-equiv
eco-repair-checks: eco-repair
	+$(REPAIR_MAKE) -k scan-shift NETLIST=$(REPAIR_BASE_DIR)/final.v SCAN_DIR=$(CHECKS_DIR)/scan_shift_repair \
	  xstate XSTATE_RTL="$(repair_RTL)" XSTATE_DIR=$(CHECKS_DIR)/xstate_repair \
	  vt-share DEF=$(REPAIR_BASE_DIR)/final.def skew

eco-repair2-equiv: EQUIV_DIR = $(REPAIR_ECO_DIR)/equiv
eco-repair2-equiv: EQUIV_NETLIST = $(REPAIR_ECO_DIR)/final_logic.v
eco-repair2-equiv: EQUIV_STAGES = $(REPAIR_ECO_DIR)/stages
eco-repair2-equiv: RTL = $(eco_repair_RTL)
eco-repair2-equiv: eco-repair2
	$(run_equiv)

eco-repair2-checks: eco-repair2
	$(MAKE) -k eco-repair2-equiv -o eco-repair2 scan-shift NETLIST=$(REPAIR_ECO_DIR)/final.v \
	  SCAN_DIR=$(CHECKS_DIR)/scan_shift_eco_repair xstate XSTATE_RTL="$(eco_repair_RTL)" \
	  XSTATE_DIR=$(CHECKS_DIR)/xstate_eco_repair vt-share DEF=$(REPAIR_ECO_DIR)/final.def skew \
	  SKEW_DEF=$(REPAIR_ECO_DIR)/final.def SDC_DIR=build/repair/src/constraints

eco-repair-views: eco-repair
	+$(REPAIR_MAKE) views

.PHONY: eco-repair-picture
eco-repair-picture: eco-repair
	+$(REPAIR_MAKE) picture-final

eco-repair2-views: eco-repair2
	$(MAKE) views BUILD_DIR=$(REPAIR_ECO_DIR) SDC_DIR=build/repair/src/constraints \
	  -o $(REPAIR_ECO_DIR)/final.odb -o $(REPAIR_ECO_DIR)/final.gds

# BENCH
# Every run of a repaired revision, from the copy's own folder, and its broken copies: each patch
# in tests/cases/repair_bench-*.patch breaks a repair in a copy of the revision, and names the run
# that must fail on it and a line that the failure must print.
.PHONY: eco-repair-bench eco-repair2-bench eco-repair-broken eco-repair2-broken
eco-repair-bench eco-repair-broken: CREDIT_SRC = build/repair/src
eco-repair2-bench eco-repair2-broken: CREDIT_SRC = build/eco_repair/src
eco-repair-broken eco-repair2-broken: CREDIT_BROKEN = $(sort $(wildcard tests/cases/repair_bench-*.patch))
eco-repair-bench eco-repair-broken: build/repair/src.done
eco-repair2-bench eco-repair2-broken: build/eco_repair/src.done

eco-repair-bench eco-repair2-bench:
	$(run_credit_bench)

eco-repair-broken eco-repair2-broken:
	$(run_credit_broken)
