# =====================================================================
# tools.mk
# Commands of the synthesis, layout, simulation and equivalence tools
# =====================================================================

SYNTH_EXE  ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE  ?= eqcheck
SIM_EXE    ?= poppy

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# ---------------------------------------------------------------------
# Libraries at the slow corner
# ---------------------------------------------------------------------
VT_LIST        := LVT RVT SLVT
SLOW_STD_LIBS  := $(foreach vt,$(VT_LIST),\
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MEMORY_LIBS    := $(foreach m,$(MEMORIES),$(LIB_DIR)/$(m).lib)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------
# The netlist replaces the previous one only when its content differs,
# so that the layout stages see no change otherwise.
define run_synthesis
	@mkdir -p $(B)/synth
	SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(abspath $(B)/synth) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(abspath $(LEVEL_RTL) $(LEVEL_STUBS))" SYNTH_STD_LIBS="$(SLOW_STD_LIBS)" \
	SYNTH_MACRO_LIBS="$(abspath $(LEVEL_MACRO_LIBS))" SYNTH_BLACKBOXES="$(LEVEL_BLACKBOXES)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(abspath $(LEVEL_SDC)) \
	$(SYNTH_EXE) tools/synth.tcl > $(B)/synth/synth.log 2>&1 || { tail -20 $(B)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(B)/synth/synth.log
	@cmp -s $(B)/synth/netlist.v $(B)/1_2_yosys.v || cp $(B)/synth/netlist.v $(B)/1_2_yosys.v
	@cmp -s $(LEVEL_SDC) $(B)/1_2_yosys.sdc || cp $(LEVEL_SDC) $(B)/1_2_yosys.sdc
	@touch $@
endef

# ---------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath flow/$(LEVEL)/config.mk) \
           OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
           WORK_HOME=$(abspath $(B))/work RESULTS_DIR=$(abspath $(B)) \
           LOG_DIR=$(abspath $(B))/logs REPORTS_DIR=$(abspath $(B))/reports \
           OBJECTS_DIR=$(abspath $(B))/objects \
           $(LAYOUT_VARIABLES)

# Hooks that use the router's own commands: settings kept in the top's
# database from the floorplan on, and the repair on the routed database
LAYOUT_HOOKS := tools/layout_parts.tcl
ROUTE_HOOKS  := tools/post_route_repair.tcl

# One script of OpenROAD commands in a session of its own
LAYOUT_SCRIPT = $(LAYOUT_EXE) -exit -no_init

# ---------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------
# The checker refuses inputs in its working folder and paths through a
# link, so it runs in the real folder with its inputs one level below.
# Scan outputs leave both sides, and scan_en is held at 0.
define run_equivalence
	rm -rf $(B)/equiv
	mkdir -p $(B)/equiv/in
	$(SYNTH_EXE) ref --top $(LEVEL) $(addprefix --lib ,$(SLOW_STD_LIBS) $(abspath $(LEVEL_MACRO_LIBS))) \
	  $(addprefix --blackbox ,$(LEVEL_BLACKBOXES)) --remove-port scan_out \
	  -o $(B)/equiv/in/ref.v $(abspath $(LEVEL_RTL) $(LEVEL_STUBS)) > $(B)/equiv/ref.log 2>&1
	EQUIV_ODB=$(abspath $(B))/$(EQUIV_STAGE).odb EQUIV_NETLIST=$(abspath $(B))/equiv/in/net.v \
	  $(LAYOUT_SCRIPT) tools/equiv_netlist.tcl > $(B)/equiv/netlist.log 2>&1
	cp -r $(B)/synth/stages $(B)/equiv/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(LEVEL)'" \
	  "verilog_design2_top: '$(LEVEL)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_STD_LIBS) $(abspath $(LEVEL_MACRO_LIBS))))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(LEVEL_CLOCKS))]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  "budget_wall_s: 1200" > $(B)/equiv/job.yaml
	cd $$(realpath $(B)/equiv) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; exit $$status
endef

# ---------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------
define run_bench
	mkdir -p $(B)/bench
	$(SIM_EXE) sim $(abspath $(BENCH_FILES)) --top $(BENCH_TOP) --seed 1 $(BENCH_ARGS) > $(B)/bench/bench.log 2>&1; \
	  status=$$?; tail -5 $(B)/bench/bench.log; exit $$status
endef

# One run of a check's bench, without delays: top, files and plusargs,
# macros to define
check_simulation = $(SIM_EXE) sim -nospecify --top $(1) $(addprefix +define+,$(3)) $(2)

empty :=
space := $(empty) $(empty)
comma := ,
