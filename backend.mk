# CLOCK TREE, ROUTING AND FINISH
# Each stage reads the database before it. The clock tree starts from BACKEND_INPUT, the placed
# database by default. Steps that only the router has come from the hooks of tools/tools.mk.
BACKEND_INPUT ?= $(BUILD_DIR)/4_placed.odb
BACKEND = flow/backend.tcl flow/scan.tcl $(FLOW)
PNR_HOOKS ?= tools/hooks
CLOCK_TREE_HOOK ?= $(PNR_HOOKS)/clock_tree.tcl

.PHONY: cts route eco finish gds views views-sdc skew hold-cells eco-room signoff-run

cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/7_routed.odb
eco: $(BUILD_DIR)/8_eco.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
views: $(BUILD_DIR)/views/$(TOP).lef

$(BUILD_DIR)/5_cts.odb: $(call hashed,$(BACKEND_INPUT) flow/cts.tcl $(CLOCK_TREE_HOOK) $(BACKEND))
	STAGE_INPUT=$(BACKEND_INPUT) CLOCK_TREE_HOOK=$(CLOCK_TREE_HOOK) $(call run_stage,cts)
	@cat $(BUILD_DIR)/reports/cts.rpt

# Global routing fails on overflow. The congestion report names the gcells.
$(BUILD_DIR)/6_global.odb: $(call hashed,$(BUILD_DIR)/5_cts.odb flow/route_global.tcl $(BACKEND))
	$(call run_stage,route_global)
	@cat $(BUILD_DIR)/reports/route_global.rpt

$(BUILD_DIR)/7_routed.odb: $(call hashed,$(BUILD_DIR)/6_global.odb flow/route_detail.tcl $(BACKEND))
	$(call run_stage,route_detail)

# The routed stage also writes its extracted SPEF, on which the ECO stage repairs hold and setup and
# routes its changes.
$(BUILD_DIR)/8_eco.odb: $(call hashed,$(BUILD_DIR)/7_routed.odb flow/eco.tcl $(BACKEND))
	$(call run_stage,eco)
	@cat $(BUILD_DIR)/reports/eco_after.rpt

$(BUILD_DIR)/final.odb: $(call hashed,$(BUILD_DIR)/8_eco.odb flow/finish.tcl $(BACKEND))
	$(call run_stage,finish)

# GDS
# KLayout streams the final DEF with the platform's layer map and merges the kit's cell layouts.
# The fakeram ships with a LEF and no layout, so it stays an empty cell.
KLAYOUT ?= klayout
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
GDS_EMPTY = fakeram7_.*

$(BUILD_DIR)/final.gds: $(call hashed,$(BUILD_DIR)/final.odb flow/merge_gds.py)
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(BUILD_DIR)/final.def -rd gds_file=$@ -rd top=$(TOP) \
	  -rd tech=$(GDS_TECH) -rd lefs="$(abspath $(GDS_LEFS))" -rd cells="$(GDS_CELLS)" -rd empty='$(GDS_EMPTY)' \
	  > $(BUILD_DIR)/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(BUILD_DIR)/gds.log

# HAND-OFF VIEWS
# A Liberty view and a SPEF for each corner, each in a session of its own, and the LEF abstract,
# netlist, pin order and SDC of each mode with the first. The GDS and the runs record join them.
# The SDC is written with its mean clock arrivals resolved, so that it needs no sign-off helper,
# and is then checked.
VIEW_CORNERS = ss tt ff

$(BUILD_DIR)/views/$(TOP).lef: $(call hashed,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds flow/views.tcl \
  scripts/check_views_sdc.tcl $(BACKEND))
	rm -rf $(BUILD_DIR)/views/sdc $(BUILD_DIR)/views/model
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) $(PNR) flow/views.tcl > $(BUILD_DIR)/views_$(corner).log 2>&1 \
	  || { grep -i error $(BUILD_DIR)/views_$(corner).log | tail -20; rm -f $@; exit 1; };)
	@$(call check_views_sdc,$(BUILD_DIR)) || { rm -f $@; exit 1; }
	cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/views/$(TOP).gds
	mkdir -p $(BUILD_DIR)/views/runs && cp runs/*.rst runs/signoff.csv $(BUILD_DIR)/views/runs/

# Each mode's SDC of the views is read alone, beside the views' netlist and SS parasitics, with no
# sign-off helper. Any warning or error while reading fails it, and so does a worst setup or hold
# slack apart from the one that the SS session measured with the project's SDC.
VIEW_MODES = model func shift scan
VIEW_CHECK_DIR ?= $(BUILD_DIR)

define check_views_sdc
status=0; for mode in $(VIEW_MODES); do \
  log=$(1)/views_sdc_$$mode.log; \
  VIEWS_DIR=$(1)/views VIEWS_MODE=$$mode VIEWS_LOG=$(1)/views_sdc_$$mode.read VIEWS_SLACK=$(1)/views_slack.csv \
    $(PNR) scripts/check_views_sdc.tcl > $$log 2>&1 || status=1; \
  grep -q "^views sdc $$mode: PASS" $$log || status=1; \
  grep -q "^views sdc" $$log && sed -n '/^views sdc/,$$p' $$log || { echo "views sdc $$mode: FAIL, see $$log"; tail -3 $$log; }; \
done; [ $$status -eq 0 ]
endef

views-sdc:
	@$(call check_views_sdc,$(VIEW_CHECK_DIR))

# CHECKS
# Clock offsets at the port registers and SRAMs, in OpenROAD, at each corner.
SKEW_DEF ?= $(BUILD_DIR)/final.def
# The logs go beside the layout that was measured.
SKEW_LOGS ?= $(dir $(SKEW_DEF))

skew:
	@status=0; for corner in ss ff; do \
	  SKEW_CORNER=$$corner SKEW_DEF=$(SKEW_DEF) $(OPENROAD) -exit -no_init scripts/clock_skew.tcl \
	    > $(SKEW_LOGS)skew_$$corner.log 2>&1; result=$$?; \
	  grep -v "^\[INFO\|^\[WARNING\|^OpenROAD\|^Features\|icense" $(SKEW_LOGS)skew_$$corner.log; \
	  grep -q "^clock skew at $$corner: all checks passed" $(SKEW_LOGS)skew_$$corner.log || result=1; \
	  [ $$result -eq 0 ] || status=1; \
	done; exit $$status

# Hold cells of the final layout by the start and the endpoints of the paths that they serve.
hold-cells:
	@HOLD_DEF=$(SKEW_DEF) $(OPENROAD) -exit -no_init scripts/hold_cells.tcl 2>&1 \
	  | sed -n '/^hold cells/,$$p'; exit $${PIPESTATUS[0]}

# Room that the injection-reserve ECO needs on the final layout: setup slack at SS on the injection
# request paths of turn buffers X to W, and free area beside them.
eco-room:
	@ROOM_DEF=$(SKEW_DEF) $(OPENROAD) -exit -no_init scripts/eco_room.tcl 2>&1 \
	  | grep -v "^\[INFO\|^\[WARNING\|^OpenROAD\|^Features\|icense"; exit $${PIPESTATUS[0]}

# The whole sign-off run. Its timing audit takes about three hours a mode on the routed block, and
# the run needs up to 36 GB at eight jobs. It writes its figures to runs/signoff.csv.
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff

signoff-run: $(BUILD_DIR)/final.gds
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)
