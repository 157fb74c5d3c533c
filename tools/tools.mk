# SYNTHESIS
# gatesyn runs its Tcl script with the output folder, the SDC and the RTL files as words.
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# PLACE AND ROUTE
# laypnr takes OpenROAD's command line and Tcl, so the stages in flow/ run on it unchanged.
PNR = laypnr -exit

# SIMULATION
SIM = poppy sim

# EQUIVALENCE
# gatesyn writes the RTL as a word-level reference, and eqcheck proves the netlist against it with
# the synthesis stages as hints, scan_en held low and both resets applied. The reference has x where
# the RTL leaves a value open (its findings list them), so an x there may take any value. eqcheck
# refuses inputs reached through a link or lying in its working folder, so it runs in the real
# folder with the inputs one level below.
EQUIV = eqcheck
EQUIV_REF = gatesyn ref
EQUIV_BUDGET_S = 900
comma = ,
space = $(empty) $(empty)

define run_equiv
rm -rf $(EQUIV_DIR)
mkdir -p $(EQUIV_DIR)/in
$(EQUIV_REF) --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1
cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(TOP)'" \
  "verilog_design2_top: '$(TOP)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: dont_care" \
  "coarse_cells: true" \
  "clock: ['core_clk', 'cfg_clk']" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "reset: {core_rst_n: 0, cfg_rst_n: 0}" \
  "reset_cycles: 8" \
  "threads: 8" \
  "hints: ['in/stages']" \
  "budget_wall_s: $(EQUIV_BUDGET_S)" \
  "report_json: 'report.json'" \
  "log_file: 'equiv.log'" > $(EQUIV_DIR)/job.yaml
cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml
endef

# NETLIST AGAINST NETLIST
# Two netlists with the same register names, compared register by register with scan_en held low
# and, as in run_equiv, without the rule against new readers of clock gate enables and other
# controls. Exit 0 is equal and 1 a difference, whose witness the report keeps and PAIR_WITNESS turns into
# simulation patterns. It runs in a subshell in the real folder, with its inputs one level below,
# for the reasons above, so that a recipe can call it inside a loop.
PAIR_CHECK = eqcheck
PAIR_BUDGET_S = 900
PAIR_WITNESS = tools/hooks/witness.py

pair_check = (rm -rf $(3) && mkdir -p $(3)/in && cp $(1) $(3)/in/golden.v && cp $(2) $(3)/in/candidate.v \
  && printf '%s\n' \
    "input_paths: ['in/golden.v', 'in/candidate.v']" \
    "verilog_design1_top: '$(TOP)'" \
    "verilog_design2_top: '$(TOP)'" \
    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
    "registers: paired" \
    "clock: ['core_clk', 'cfg_clk']" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "threads: 8" \
    "budget_wall_s: $(PAIR_BUDGET_S)" \
    "report_json: 'report.json'" \
    "log_file: 'check.log'" > $(3)/job.yaml \
  && cd $$(realpath $(3)) && $(PAIR_CHECK) --config job.yaml > run.log 2>&1)
