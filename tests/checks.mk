include tools/checks.mk

CHECKS_DIR = build/checks
CHECK_THREADS ?= 3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NETLIST ?= $(BUILD_DIR)/4_placed.v
DEF ?= $(BUILD_DIR)/4_placed.def

.PHONY: scan-shift xstate vt-share

# SCAN SHIFT
# Cell models come from the slow Liberty files of every threshold flavour.
SCAN_DIR ?= $(CHECKS_DIR)/scan_shift
SCAN_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

scan-shift:
	@tclsh scripts/scan_shift.tcl $(NETLIST) $(SCAN_DIR) $(CHECK_THREADS) $(SCAN_LIBS)

# FOUR-STATE RESET
XSTATE_DIR ?= $(CHECKS_DIR)/xstate
XSTATE_RTL ?= $(RTL)
XSTATE_SEED ?= 1

xstate:
	@mkdir -p $(XSTATE_DIR)
	@printf '%s\n' $(XSTATE_RTL) $(wildcard models/*.sv) tests/xstate/rtr_xstate_tb.sv > $(XSTATE_DIR)/files.f
	@echo "xstate: simulating $(words $(XSTATE_RTL)) RTL files, the models and the bench, seed $(XSTATE_SEED)"
	@$(call four_state_sim,$(XSTATE_DIR)/files.f,rtr_xstate_tb,$(XSTATE_SEED)) > $(XSTATE_DIR)/run.log 2>&1; \
	  status=$$?; \
	  grep -E "^unknown|xstate(:| PASS| FAIL)" $(XSTATE_DIR)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q "xstate PASS" $(XSTATE_DIR)/run.log; then \
	    echo "xstate FAIL: exit status $$status, see $(XSTATE_DIR)/run.log"; exit 1; \
	  fi

# SLVT SHARE
# The specification's limit, counted over every cell of the DEF, or of NETLIST when only that is
# given.
SLVT_LIMIT_PCT = 25
VT_DESIGN = $(if $(filter command line,$(origin DEF)),$(DEF),$(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(DEF)))

vt-share:
	@tclsh scripts/vt_share.tcl $(VT_DESIGN) $(SLVT_LIMIT_PCT)
