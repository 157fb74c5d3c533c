# INJECTION RESERVE ECO
# The patched RTL is synthesized on its own, its change is found against the routed base by
# cut points and copied into the base database, which is then placed, routed and filled.
ECO_BASE ?= $(BUILD_DIR)
ECO_DIR ?= build/rtr_core_eco
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SRC ?= build/eco/src
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_LIMIT = 300
ECO_SETUP_REPAIR ?= 0
ECO_LIBS = $(foreach vt,LVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

.PHONY: eco-reserve eco-reserve-src eco-reserve-equiv eco-reserve-scan

eco-reserve: $(ECO_DIR)/final.gds

# PATCHED SOURCES
eco-reserve-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(RTL) $(ECO_PATCHES)
	@test -n "$(ECO_PATCHES)" || { echo "eco: no RTL patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	for patch in $(abspath $(ECO_PATCHES)); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# SYNTHESIS
$(ECO_DIR)/synth.v: $(ECO_SRC)/.patched $(SYNTH_SDC) $(SYNTH_SCRIPT) flow/config.tcl
	@mkdir -p $(ECO_DIR)
	rm -rf $(ECO_DIR)/stages
	$(SYNTH) $(SYNTH_SCRIPT) $(ECO_DIR) constraints/rtr_core_func.sdc $(ECO_RTL) > $(ECO_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/synth.log; exit 1; }
	@grep -A6 "^cells" $(ECO_DIR)/synth.log

# CUT POINTS
$(ECO_DIR)/base.v: $(ECO_BASE)/8_eco.odb flow/reserve_base.tcl
	@mkdir -p $(ECO_DIR)
	ECO_BASE=$(ECO_BASE) ECO_DIR=$(ECO_DIR) $(PNR) flow/reserve_base.tcl > $(ECO_DIR)/base.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/base.log; exit 1; }

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/base.v $(ECO_DIR)/synth.v scripts/reserve_patch.py
	$(PYTHON) scripts/reserve_patch.py --base $(ECO_DIR)/base.v --new $(ECO_DIR)/synth.v \
	  --places $(ECO_DIR)/base_places.txt --patch $@.part --report $(ECO_DIR)/patch.rpt \
	  --limit $(ECO_LIMIT) $(ECO_LIBS) > $(ECO_DIR)/patch.log 2>&1 || { tail -20 $(ECO_DIR)/patch.log; exit 1; }
	mv $@.part $@
	@grep -v "^  " $(ECO_DIR)/patch.rpt

# LAYOUT
$(ECO_DIR)/final.odb: $(ECO_DIR)/patch.tcl flow/reserve_eco.tcl $(BACKEND)
	ECO_BASE=$(ECO_BASE) ECO_DIR=$(ECO_DIR) ECO_SETUP_REPAIR=$(ECO_SETUP_REPAIR) $(PNR) flow/reserve_eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || { grep -i "error" $(ECO_DIR)/eco.log | tail -20; exit 1; }
	@sed -n '1,8p' $(ECO_DIR)/reports/eco_reserve.rpt

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(ECO_DIR)/final.def -rd gds_file=$@ -rd top=$(TOP) \
	  -rd tech=$(GDS_TECH) -rd lefs="$(abspath $(GDS_LEFS))" -rd cells="$(GDS_CELLS)" -rd empty='$(GDS_EMPTY)' \
	  > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_DIR)/gds.log

# CHECKS
# The routed netlist against the patched RTL, and a shift through every chain with the new flop.
eco-reserve-equiv: EQUIV_DIR = $(ECO_DIR)/equiv
eco-reserve-equiv: EQUIV_NETLIST = $(ECO_DIR)/final_logic.v
eco-reserve-equiv: EQUIV_STAGES = $(ECO_DIR)/stages
eco-reserve-equiv: RTL = $(ECO_RTL)
eco-reserve-equiv: $(ECO_DIR)/final.odb
	$(run_equiv)

eco-reserve-scan: $(ECO_DIR)/final.odb
	$(MAKE) scan-shift NETLIST=$(ECO_DIR)/final.v SCAN_DIR=$(CHECKS_DIR)/scan_shift_eco
