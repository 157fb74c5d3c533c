# INJECTION RESERVE ECO
# The patched RTL is synthesized on its own, its change is found against the routed base by
# cut points and copied into the base database, which is then placed, routed and filled.
# The patch set's include, where present, makes the patched copy in build/eco/src, and this file
# reads it.
ECO_BASE ?= $(BUILD_DIR)
RESERVE_DIR ?= build/rtr_core_eco
ECO_SRC ?= build/eco/src
RESERVE_SRC_DONE ?= build/eco/src.done
RESERVE_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
RESERVE_LIMIT = 300
RESERVE_LIBS = $(foreach vt,LVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

.PHONY: eco-reserve eco-reserve-equiv eco-reserve-scan

eco-reserve: $(RESERVE_DIR)/final.gds

# PATCHED SOURCES
ifeq ($(wildcard eco/eco.mk),)
$(RESERVE_SRC_DONE): $(RTL) $(sort $(wildcard eco/*.patch))
	@test -n "$(wildcard eco/*.patch)" || { echo "eco: no RTL patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r design.json rtl tb models constraints doc $(ECO_SRC)/
	for patch in $(sort $(wildcard eco/*.patch)); do patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
endif

# SYNTHESIS
$(RESERVE_DIR)/synth.v: $(RESERVE_SRC_DONE) $(SYNTH_SDC) $(SYNTH_SCRIPT) flow/config.tcl
	@mkdir -p $(RESERVE_DIR)
	rm -rf $(RESERVE_DIR)/stages
	$(SYNTH) $(SYNTH_SCRIPT) $(RESERVE_DIR) constraints/rtr_core_func.sdc $(RESERVE_RTL) > $(RESERVE_DIR)/synth.log 2>&1 \
	  || { tail -20 $(RESERVE_DIR)/synth.log; exit 1; }
	@grep -A6 "^cells" $(RESERVE_DIR)/synth.log

# CUT POINTS
$(RESERVE_DIR)/base.v: $(ECO_BASE)/8_eco.odb flow/reserve_base.tcl
	@mkdir -p $(RESERVE_DIR)
	ECO_BASE=$(ECO_BASE) ECO_DIR=$(RESERVE_DIR) $(PNR) flow/reserve_base.tcl > $(RESERVE_DIR)/base.log 2>&1 \
	  || { tail -20 $(RESERVE_DIR)/base.log; exit 1; }

# Random patterns can miss a change behind a wide decode. Each round checks the patched base
# against the new netlist register by register, and a difference comes back as patterns for the
# next round.
RESERVE_ROUNDS = 10

$(RESERVE_DIR)/patch.tcl: $(RESERVE_DIR)/base.v $(RESERVE_DIR)/synth.v scripts/reserve_patch.py $(PAIR_WITNESS)
	rm -f $(RESERVE_DIR)/witness.jsonl $@
	@for round in $$(seq $(RESERVE_ROUNDS)); do \
	  $(PYTHON) scripts/reserve_patch.py --base $(RESERVE_DIR)/base.v --new $(RESERVE_DIR)/synth.v \
	    --places $(RESERVE_DIR)/base_places.txt --patch $@.part --report $(RESERVE_DIR)/patch.rpt \
	    --patterns $(RESERVE_DIR)/witness.jsonl --patched $(RESERVE_DIR)/patched.v \
	    --limit $(RESERVE_LIMIT) $(RESERVE_PATCH_FLAGS) $(RESERVE_LIBS) > $(RESERVE_DIR)/patch.log 2>&1 \
	    || { tail -20 $(RESERVE_DIR)/patch.log; exit 1; }; \
	  $(call pair_check,$(RESERVE_DIR)/synth.v,$(RESERVE_DIR)/patched.v,$(RESERVE_DIR)/pair); status=$$?; \
	  echo "patch round $$round: $$(grep -m1 "^cells added" $(RESERVE_DIR)/patch.rpt), check exit $$status"; \
	  if [ $$status -eq 0 ]; then mv $@.part $@; break; fi; \
	  [ $$status -eq 1 ] || { tail -20 $(RESERVE_DIR)/pair/run.log; exit 1; }; \
	  $(PYTHON) $(PAIR_WITNESS) $(RESERVE_DIR)/pair/report.json $(RESERVE_DIR)/witness.jsonl || exit 1; \
	done
	@test -f $@ || { echo "eco: the patched base still differs after $(RESERVE_ROUNDS) rounds"; exit 1; }
	@grep -v "^  " $(RESERVE_DIR)/patch.rpt

# LAYOUT
# The patch is placed and routed first, and repaired on its extracted wires in a second session.
$(RESERVE_DIR)/reserve_routed.odb: $(RESERVE_DIR)/patch.tcl flow/reserve_route.tcl flow/reserve_procs.tcl $(BACKEND)
	ECO_BASE=$(ECO_BASE) ECO_DIR=$(RESERVE_DIR) $(PNR) flow/reserve_route.tcl > $(RESERVE_DIR)/route.log 2>&1 \
	  || { grep -i "error" $(RESERVE_DIR)/route.log | tail -20; rm -f $@; exit 1; }

$(RESERVE_DIR)/final.odb: $(RESERVE_DIR)/reserve_routed.odb $(ECO_BASE)/final.odb flow/reserve_eco.tcl flow/reserve_procs.tcl $(BACKEND)
	ECO_BASE=$(ECO_BASE) ECO_DIR=$(RESERVE_DIR) $(PNR) flow/reserve_eco.tcl > $(RESERVE_DIR)/eco.log 2>&1 \
	  || { grep -i "error" $(RESERVE_DIR)/eco.log | tail -20; rm -f $@; exit 1; }
	@sed -n '1,8p' $(RESERVE_DIR)/reports/eco_reserve.rpt

$(RESERVE_DIR)/final.gds: $(RESERVE_DIR)/final.odb flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(RESERVE_DIR)/final.def -rd gds_file=$@ -rd top=$(TOP) \
	  -rd tech=$(GDS_TECH) -rd lefs="$(abspath $(GDS_LEFS))" -rd cells="$(GDS_CELLS)" -rd empty='$(GDS_EMPTY)' \
	  > $(RESERVE_DIR)/gds.log 2>&1 || { tail -20 $(RESERVE_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(RESERVE_DIR)/gds.log

# CHECKS
# The routed netlist against the patched RTL, and a shift through every chain with the new flop.
eco-reserve-equiv: EQUIV_DIR = $(RESERVE_DIR)/equiv
eco-reserve-equiv: EQUIV_NETLIST = $(RESERVE_DIR)/final_logic.v
eco-reserve-equiv: EQUIV_STAGES = $(RESERVE_DIR)/stages
eco-reserve-equiv: RTL = $(RESERVE_RTL)
eco-reserve-equiv: $(RESERVE_DIR)/final.odb
	$(run_equiv)

eco-reserve-scan: $(RESERVE_DIR)/final.odb
	$(MAKE) scan-shift NETLIST=$(RESERVE_DIR)/final.v SCAN_DIR=$(CHECKS_DIR)/scan_shift_eco

# HAND-OFF VIEWS
# The base's view rules, on the ECO's final layout.
.PHONY: eco-views
eco-views: $(RESERVE_DIR)/final.gds
	$(MAKE) views BUILD_DIR=$(RESERVE_DIR) -o $(RESERVE_DIR)/final.odb -o $(RESERVE_DIR)/final.gds
