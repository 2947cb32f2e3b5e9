# =====================================================================
# checks.mk
# The project's own checks of each level
# =====================================================================

# Each check prints one PASS or FAIL line with its figure and limit, and
# fails the target on a FAIL. checks-bad runs each on its faulty case in
# tests/cases and fails unless every one of them fails.

.PHONY: checks hold-buffers slvt-share clock-tree utilization ir-cells flat-timing scan-shift reset-state shift-waivers checks-bad

CHECK_STAGE ?= 4_cts
C := $(B)/checks

ifeq ($(LEVEL),sge_engine)
HOLD_LIMIT_PCT     := 8
INSERTION_LIMIT_PS := 350
SKEW_LIMIT_PS      := 80
SCAN_DEFINES       :=
PARTITION_TREE      =
WAIVER_PAIRS       := ring eng eng ring
else
HOLD_LIMIT_PCT     := 10
INSERTION_LIMIT_PS := 600
SKEW_LIMIT_PS      := 100
SCAN_DEFINES       := BLOCK_TOP
PARTITION_TREE      = $(abspath $(BUILD))/sge_engine/checks/clock_tree_$$corner.txt
WAIVER_PAIRS       := eng mesh mesh eng ring eng eng ring
endif
SLVT_LIMIT_PCT := 35

FAST_STD_LIBS := $(subst _SS_,_FF_,$(SLOW_STD_LIBS))
CHECK_LIBS     = $(SLOW_STD_LIBS) $(abspath $(LEVEL_MACRO_LIBS))

checks: hold-buffers slvt-share clock-tree utilization scan-shift reset-state shift-waivers

# ---------------------------------------------------------------------
# Cells of a database with its tree
# ---------------------------------------------------------------------
hold-buffers: $(B)/$(CHECK_STAGE).odb
	@mkdir -p $(C)
	CHECK_ODB=$(abspath $<) CHECK_LIBS="$(CHECK_LIBS)" LEVEL_SDC=$(abspath $(LEVEL_SDC)) CHECK_LEVEL=$(LEVEL) \
	  HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) $(LAYOUT_SCRIPT) scripts/check_hold_buffers.tcl > $(C)/hold_buffers.log 2>&1; \
	  status=$$?; grep -E "^(hold_buffers|PASS|FAIL)" $(C)/hold_buffers.log || tail -5 $(C)/hold_buffers.log; exit $$status

slvt-share: $(B)/$(CHECK_STAGE).odb
	@mkdir -p $(C)
	CHECK_ODB=$(abspath $<) CHECK_LEVEL=$(LEVEL) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(LAYOUT_SCRIPT) scripts/check_vt_share.tcl > $(C)/slvt_share.log 2>&1; \
	  status=$$?; grep -E "^(slvt_share|PASS|FAIL)" $(C)/slvt_share.log || tail -5 $(C)/slvt_share.log; exit $$status

# Hold waivers of the shift constraints, held to the scan data pins
shift-waivers: $(B)/$(CHECK_STAGE).odb
	@mkdir -p $(C)
	CHECK_ODB=$(abspath $<) CHECK_LIBS="$(CHECK_LIBS)" SHIFT_SDC=$(abspath sdc/$(LEVEL).shift.sdc) CHECK_LEVEL=$(LEVEL) \
	  WAIVER_PAIRS="$(WAIVER_PAIRS)" $(LAYOUT_SCRIPT) scripts/check_shift_waivers.tcl > $(C)/shift_waivers.log 2>&1; \
	  status=$$?; grep -E "^(shift_waivers|PASS|FAIL)" $(C)/shift_waivers.log || { tail -5 $(C)/shift_waivers.log; status=1; }; exit $$status

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------
# Propagated clocks, held to the plan at the slow corner and reported at
# the fast one. The top adds each partition's own insertion of the same
# corner, so the partition's check runs first.
clock-tree: $(B)/$(CHECK_STAGE).odb $(if $(PARTITION_TREE),partition-clock-tree)
	@mkdir -p $(C)
	@status=0; for corner in slow fast; do \
	  case $$corner in slow) libs="$(SLOW_STD_LIBS)"; verdict=1;; *) libs="$(FAST_STD_LIBS)"; verdict=0;; esac; \
	  CHECK_ODB=$(abspath $<) CHECK_LIBS="$$libs $(abspath $(LEVEL_MACRO_LIBS))" LEVEL_SDC=$(abspath $(LEVEL_SDC)) \
	  CHECK_LEVEL=$(LEVEL) TREE_CORNER=$$corner TREE_VERDICT=$$verdict PLATFORM_DIR=$(PLATFORM_DIR) \
	  TREE_SPEF=$(abspath $(B))/$(CHECK_STAGE).spef TREE_RESULT=$(abspath $(C))/clock_tree_$$corner.txt \
	  PARTITION_TREE="$(PARTITION_TREE)" INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
	  $(LAYOUT_SCRIPT) scripts/check_clock_tree.tcl > $(C)/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -E "^(clock_tree|PASS|FAIL|REPORT)" $(C)/clock_tree_$$corner.log || { tail -5 $(C)/clock_tree_$$corner.log; status=1; }; \
	done; exit $$status

partition-clock-tree:
	$(MAKE) --no-print-directory clock-tree LEVEL=sge_engine

# ---------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------
# The floorplan check's own measure, on the DEF of the stage
UTIL_STAGE ?= 3_place
utilization: $(B)/$(UTIL_STAGE).def
	python3 scripts/check_floorplan.py $< --config flow/$(LEVEL)/config.mk --only utilization \
	  $(if $(LEVEL_VIEWS),--lef $(BUILD)/sge_engine/sge_engine.lef) $(if $(filter 6_final,$(UTIL_STAGE)),--final)

# ---------------------------------------------------------------------
# Static drop at the top's own cells
# ---------------------------------------------------------------------
# From the voltage files of the level's last whole sign-off run, whose
# analysis runs at the slow corner: 2% of its 0.63 V rail is 12.6 mV
IR_OUT       ?= $(BUILD)/signoff/$(LEVEL)/ir
IR_SUPPLY_V  := 0.63
IR_LIMIT_PCT := 2.0

ir-cells:
	python3 scripts/check_ir_cells.py --level $(LEVEL) --supply $(IR_SUPPLY_V) --limit-pct $(IR_LIMIT_PCT) \
	  --net VDD=$(IR_OUT)/VDD.voltage.csv --net VSS=$(IR_OUT)/VSS.voltage.csv --exclude 'u_engine_[0-7]'

# ---------------------------------------------------------------------
# Netlists of saved stages
# ---------------------------------------------------------------------
# The stitched chains are in the database from placement on
$(B)/%.v: $(B)/%.odb
	NETLIST_ODB=$(abspath $<) NETLIST_FILE=$(abspath $@) $(LAYOUT_SCRIPT) scripts/write_netlist.tcl > $(B)/logs/$*_netlist.log 2>&1

# ---------------------------------------------------------------------
# Flat timing across the hierarchy
# ---------------------------------------------------------------------
# One corner a session, both modes. The routed stage is the default;
# FLAT_STAGE=3_place times the placed netlists, without parasitics.
FLAT_STAGE ?= 6_final
FLAT_TOP   := $(BUILD)/alee_sge/$(FLAT_STAGE)
FLAT_PART  := $(BUILD)/sge_engine/$(FLAT_STAGE)
FLAT_LOGS  := $(BUILD)/alee_sge/checks

# The port budgets are those of the top's own sign-off: each mode's SDC
# as applied to the top's stage at each corner names the register that
# stood at the mean clock arrival there. In the flat netlist
# the helper would take the mean over the partitions' registers as well,
# a later reference than the block's budgets have. The exceptions still
# come from the project's SDC, which finds the partitions' registers.
FLAT_SDC_DIR := $(FLAT_LOGS)/sdc

$(FLAT_SDC_DIR)/alee_sge.%.sdc: $(FLAT_TOP).odb $(PARTITION_LIBS) sdc/alee_sge.func.sdc sdc/alee_sge.shift.sdc
	@mkdir -p $(dir $@) $(B)/logs
	SDC_LIBS="$(call view_libs,$(lastword $(subst ., ,$*)))" SDC_STAGE=$(FLAT_STAGE) \
	  SDC_IN=$(abspath sdc/alee_sge.$(firstword $(subst ., ,$*)).sdc) \
	  SDC_OUT=$(abspath $@) RESULTS_DIR=$(abspath $(BUILD)/alee_sge) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_SCRIPT) flow/scripts/write_mode_sdc.tcl > $(B)/logs/flat_sdc_$*.log 2>&1

flat-timing: $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT_SDC_DIR)/alee_sge.$(mode).$(corner).sdc))
	@mkdir -p $(FLAT_LOGS)
	@status=0; for corner in slow fast; do for mode in func shift; do \
	  case $$corner in slow) libs="$(SLOW_STD_LIBS)";; *) libs="$(FAST_STD_LIBS)";; esac; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs $(abspath $(MEMORY_LIBS))" \
	  FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP)).v FLAT_TOP_SPEF=$(abspath $(FLAT_TOP)).spef \
	  FLAT_PARTITION_NETLIST=$(abspath $(FLAT_PART)).v FLAT_PARTITION_SPEF=$(abspath $(FLAT_PART)).spef \
	  FLAT_SDC=$(abspath sdc/alee_sge.$$mode.sdc) FLAT_PORT_SDC=$(abspath $(FLAT_SDC_DIR))/alee_sge.$$mode.$$corner.sdc \
	  $(LAYOUT_SCRIPT) -threads $(THREADS) scripts/check_flat_timing.tcl > $(FLAT_LOGS)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E "^(flat_timing|PASS|FAIL)|STA-3440" $(FLAT_LOGS)/flat_$${mode}_$$corner.log || { tail -5 $(FLAT_LOGS)/flat_$${mode}_$$corner.log; status=1; }; \
	done; done; exit $$status

# ---------------------------------------------------------------------
# Scan shift simulation
# ---------------------------------------------------------------------
# The kit's cell models, rewritten for every threshold voltage into the
# build folder. At the top each partition instance runs its own netlist.
SCAN_STAGE  ?= 3_place
SCAN_CYCLES ?= 2500
CELL_MODELS := $(BUILD)/cells/cells.v

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(dir $@)
	python3 scripts/cell_models.py $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
	  $(PLATFORM_DIR)/verilog/stdcell/empty.v -o $@

SCAN_NETLISTS = $(B)/$(SCAN_STAGE).v $(if $(LEVEL_VIEWS),$(BUILD)/sge_engine/$(SCAN_STAGE).v $(sort $(wildcard rtl/macros/*.sv)))

scan-shift: $(CELL_MODELS) $(B)/$(SCAN_STAGE).v $(B)/$(SCAN_STAGE).def \
            $(if $(LEVEL_VIEWS),$(BUILD)/sge_engine/$(SCAN_STAGE).v $(BUILD)/sge_engine/$(SCAN_STAGE).def)
	@mkdir -p $(C)
	$(call check_simulation,scan_shift_tb,$(abspath $(CELL_MODELS) $(SCAN_NETLISTS) scripts/scan_shift_tb.sv) +cycles=$(SCAN_CYCLES),$(SCAN_DEFINES)) \
	  > $(C)/scan_shift.log 2>&1 || { tail -5 $(C)/scan_shift.log; exit 1; }
	python3 scripts/check_scan_shift.py $(C)/scan_shift.log $(B)/$(SCAN_STAGE).def \
	  $(if $(LEVEL_VIEWS),--partition-def $(BUILD)/sge_engine/$(SCAN_STAGE).def)

# ---------------------------------------------------------------------
# Four-state reset simulation
# ---------------------------------------------------------------------
# On the RTL, and on the placed netlist with the kit's cell models
RESET_STAGE ?= 3_place
RESET_RTL      = $(LEVEL_RTL) $(if $(LEVEL_VIEWS),$(sort $(wildcard rtl/macros/*.sv)))
RESET_NETLISTS = $(B)/$(RESET_STAGE).v $(if $(LEVEL_VIEWS),$(BUILD)/sge_engine/$(RESET_STAGE).v $(sort $(wildcard rtl/macros/*.sv)))

reset-state: $(CELL_MODELS) $(B)/$(RESET_STAGE).v $(if $(LEVEL_VIEWS),$(BUILD)/sge_engine/$(RESET_STAGE).v)
	@mkdir -p $(C)
	@status=0; \
	$(call check_simulation,reset_state_tb,$(abspath $(RESET_RTL) scripts/reset_state_tb.sv) +view=rtl,$(SCAN_DEFINES)) \
	  > $(C)/reset_rtl.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|reset_state)" $(C)/reset_rtl.log || { tail -5 $(C)/reset_rtl.log; status=1; }; \
	$(call check_simulation,reset_state_tb,$(abspath $(CELL_MODELS) $(RESET_NETLISTS) scripts/reset_state_tb.sv) +view=$(RESET_STAGE),$(SCAN_DEFINES)) \
	  > $(C)/reset_$(RESET_STAGE).log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|reset_state)" $(C)/reset_$(RESET_STAGE).log || { tail -5 $(C)/reset_$(RESET_STAGE).log; status=1; }; \
	exit $$status

# ---------------------------------------------------------------------
# Faulty cases
# ---------------------------------------------------------------------
# Each check must fail on its case, with a FAIL line; the output is kept
# in the build folder. Small netlists become DEF for their connections.
CASES     := $(BUILD)/cases
CASE_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELLS_CASE = CHECK_DEF=$(abspath $(CASES))/cells_bad.def CHECK_LEFS="$(CASE_LEFS)" CHECK_LIBS="$(SLOW_STD_LIBS)" \
             LEVEL_SDC=$(abspath tests/cases/cells_bad/sge_engine.sdc) CHECK_LEVEL=sge_engine PLATFORM_DIR=$(PLATFORM_DIR)

define expect_failure
	@echo "--- $(1) on its faulty case"; \
	if $(2) > $(CASES)/$(1).log 2>&1; then cat $(CASES)/$(1).log; echo "$(1) passed a case that it must fail"; exit 1; fi; \
	grep -E "^FAIL" $(CASES)/$(1).log || { tail -5 $(CASES)/$(1).log; echo "$(1) failed without a FAIL line"; exit 1; }
endef

$(CASES)/%.def: tests/cases/%/sge_engine.v
	@mkdir -p $(CASES)
	NETLIST_LEFS="$(CASE_LEFS)" NETLIST_FILE=$< NETLIST_TOP=sge_engine NETLIST_DEF=$@ \
	  $(LAYOUT_SCRIPT) scripts/netlist_def.tcl > $(CASES)/$*_def.log 2>&1

checks-bad: $(CELL_MODELS) $(CASES)/cells_bad.def $(CASES)/scan_bad.def $(CASES)/waiver_bad.def
	$(call expect_failure,hold_buffers,$(CELLS_CASE) HOLD_LIMIT_PCT=8 $(LAYOUT_SCRIPT) scripts/check_hold_buffers.tcl)
	$(call expect_failure,slvt_share,$(CELLS_CASE) SLVT_LIMIT_PCT=35 $(LAYOUT_SCRIPT) scripts/check_vt_share.tcl)
	$(call expect_failure,clock_tree,$(CELLS_CASE) TREE_CORNER=slow TREE_VERDICT=1 INSERTION_LIMIT_PS=350 SKEW_LIMIT_PS=80 \
	  $(LAYOUT_SCRIPT) scripts/check_clock_tree.tcl)
	$(call expect_failure,utilization,python3 scripts/check_floorplan.py tests/cases/floorplan_bad/sge_engine.def \
	  --config tests/cases/floorplan_bad/config.mk --only utilization)
	$(call expect_failure,flat_timing,FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(SLOW_STD_LIBS)" \
	  FLAT_TOP_NETLIST=$(abspath tests/cases/flat_bad/alee_sge.v) FLAT_TOP_SPEF=$(abspath tests/cases/flat_bad/alee_sge.spef) \
	  FLAT_PARTITION_NETLIST=$(abspath tests/cases/scan_bad/sge_engine.v) FLAT_PARTITION_SPEF=$(abspath tests/cases/flat_bad/sge_engine.spef) \
	  FLAT_SDC=$(abspath sdc/alee_sge.func.sdc) $(LAYOUT_SCRIPT) scripts/check_flat_timing.tcl)
	-$(call check_simulation,scan_shift_tb,$(abspath $(CELL_MODELS) tests/cases/scan_bad/sge_engine.v scripts/scan_shift_tb.sv) +cycles=200) \
	  > $(CASES)/scan_bad_simulation.log 2>&1
	$(call expect_failure,scan_shift,python3 scripts/check_scan_shift.py $(CASES)/scan_bad_simulation.log $(CASES)/scan_bad.def)
	$(call expect_failure,ir_cells,python3 scripts/check_ir_cells.py --level alee_sge --supply $(IR_SUPPLY_V) \
	  --limit-pct $(IR_LIMIT_PCT) --net VDD=tests/cases/ir_bad/VDD.voltage.csv --net VSS=tests/cases/ir_bad/VSS.voltage.csv \
	  --exclude 'u_engine_[0-7]')
	@grep -q "^FAIL ir_cells alee_sge VDD: 3.02% (19.0 mV) at rebuffer200" $(CASES)/ir_cells.log
	@grep -q "^FAIL ir_cells alee_sge VSS: .*unparsed voltage" $(CASES)/ir_cells.log
	$(call expect_failure,ir_rail,python3 scripts/check_ir_cells.py --level alee_sge --supply $(IR_SUPPLY_V) \
	  --limit-pct $(IR_LIMIT_PCT) --net VDD=tests/cases/ir_rail_bad/VDD.voltage.csv \
	  --net VSS=tests/cases/ir_rail_bad/VSS.voltage.csv --exclude 'u_engine_[0-7]')
	@grep -q "^FAIL ir_cells alee_sge VDD: .*above the 0.630 V rail" $(CASES)/ir_rail.log
	$(call expect_failure,reset_state,$(call check_simulation,reset_state_tb,$(abspath tests/cases/reset_bad/sge_engine.sv scripts/reset_state_tb.sv) +view=rtl))
	$(call expect_failure,shift_waivers,CHECK_DEF=$(abspath $(CASES))/waiver_bad.def CHECK_LEFS="$(CASE_LEFS)" \
	  CHECK_LIBS="$(SLOW_STD_LIBS)" SHIFT_SDC=$(abspath tests/cases/waiver_bad/sge_engine.shift.sdc) CHECK_LEVEL=sge_engine \
	  WAIVER_PAIRS="ring eng" $(LAYOUT_SCRIPT) scripts/check_shift_waivers.tcl)
	@echo "checks-bad: every check failed on its faulty case"
