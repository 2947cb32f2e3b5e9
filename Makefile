# =====================================================================
# Makefile
# Alee-SGE build: synthesis, layout, checks and sign-off
# =====================================================================

BUILD   ?= build
LEVEL   ?= sge_engine
THREADS ?= 8

# Module stubs that stand in for RTL still missing (outside the tree)
RTL_STUBS ?=

B := $(BUILD)/$(LEVEL)

MEMORIES := fakeram7_64x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64

include tools/tools.mk

# ---------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------
COMMON_RTL := rtl/common/sge_pkg.sv $(filter-out rtl/common/sge_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
ENGINE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/engine/*.sv))
TOP_RTL    := $(ENGINE_RTL) $(sort $(wildcard rtl/top/*.sv))

ifeq ($(LEVEL),sge_engine)
LEVEL_RTL        := $(ENGINE_RTL)
LEVEL_CLOCKS     := eng_clk ring_clk
LEVEL_MACRO_LIBS :=
LEVEL_BLACKBOXES :=
LEVEL_VIEWS      :=
LEVEL_STUBS      :=
else
LEVEL_RTL        := $(TOP_RTL)
LEVEL_CLOCKS     := eng_clk mesh_clk ring_clk scan_clk
LEVEL_MACRO_LIBS := $(MEMORY_LIBS) $(BUILD)/sge_engine/sge_engine_slow.lib
LEVEL_BLACKBOXES := sge_engine
LEVEL_VIEWS      := partition-views
LEVEL_STUBS      := $(RTL_STUBS)
endif
LEVEL_SDC := sdc/$(LEVEL).func.sdc

LAYOUT_VARIABLES = PARTITION_VIEWS=$(abspath $(BUILD)/sge_engine)

# ---------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------
# A stamp is rewritten only when the content of its inputs changes, so
# a stage is redone for a change of content and never for a date alone.
define content_stamp
	@mkdir -p $(dir $@)
	@{ cat $(sort $(1)) | sha256sum; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

FORCE:
.PHONY: FORCE

$(B)/stamps/netlist: FORCE $(LEVEL_VIEWS)
	$(call content_stamp,$(LEVEL_RTL) $(LEVEL_STUBS) tools/synth.tcl $(LEVEL_SDC) $(LEVEL_MACRO_LIBS),$(LEVEL) $(SYNTH_DONT_USE))

$(B)/stamps/floorplan: $(B)/stamps/netlist FORCE
	$(call content_stamp,$< $(wildcard flow/$(LEVEL)/*) flow/scripts/scan_swap.tcl $(if $(LEVEL_VIEWS),$(LAYOUT_HOOKS) $(BUILD)/sge_engine/sge_engine.lef))

$(B)/stamps/place: $(B)/stamps/floorplan FORCE
	$(call content_stamp,$< flow/scripts/scan_stitch.tcl)

$(B)/stamps/cts: $(B)/stamps/place FORCE
	$(call content_stamp,$< flow/scripts/post_cts.tcl)

$(B)/stamps/route: $(B)/stamps/cts FORCE
	$(call content_stamp,$< $(ROUTE_HOOKS))

# ---------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------
.PHONY: synth floorplan place cts grt route final

synth: $(B)/stamps/synth.done
floorplan: $(B)/2_floorplan.odb
place: $(B)/3_place.odb
cts: $(B)/4_cts.odb
grt: $(B)/5_1_grt.odb
route: $(B)/5_route.odb
final: $(B)/6_final.gds

$(B)/stamps/synth.done: $(B)/stamps/netlist
	$(run_synthesis)

$(B)/2_floorplan.odb: $(B)/stamps/floorplan $(B)/stamps/synth.done
	$(LAYOUT) do-1_synth do-floorplan

$(B)/3_place.odb: $(B)/stamps/place $(B)/2_floorplan.odb
	$(LAYOUT) do-place

$(B)/4_cts.odb: $(B)/stamps/cts $(B)/3_place.odb
	$(LAYOUT) do-cts

$(B)/5_1_grt.odb: $(B)/4_cts.odb
	$(LAYOUT) do-5_1_grt

# Only the top has hooks of its own in the routing stage
$(B)/5_route.odb: $(if $(LEVEL_VIEWS),$(B)/stamps/route) $(B)/5_1_grt.odb
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# At the top, input ports that the routed repair left without a buffer
# get one again on the routed database (a scripted ECO, which leaves a
# database with no such port as it is). Then fill, final report with the
# extracted parasitics, DEF, netlist and GDS.
FILL_CELLS_ALL := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

$(B)/6_final.odb: $(B)/5_route.odb
	$(if $(LEVEL_VIEWS),ECO_LIBS="$(SLOW_STD_LIBS) $(abspath $(LEVEL_MACRO_LIBS))" ECO_ODB=$(abspath $<) \
	  ECO_REPORT=$(abspath $(B))/reports/eco_port_buffers_drc.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  FILL_CELLS="$(FILL_CELLS_ALL)" MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(LAYOUT_SCRIPT) -threads $(THREADS) flow/scripts/eco_port_buffers.tcl > $(B)/logs/eco_port_buffers.log 2>&1 \
	  || { tail -20 $(B)/logs/eco_port_buffers.log; exit 1; })
	$(LAYOUT) do-finish

$(B)/6_final.gds: $(B)/6_final.odb
	$(LAYOUT) do-gds

$(B)/%.def: $(B)/%.odb
	DEF_ODB=$(abspath $<) DEF_FILE=$(abspath $@) $(LAYOUT_SCRIPT) flow/scripts/write_def.tcl > $(B)/logs/$*_def.log 2>&1

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------
# The LEF abstract and the Liberty of each corner, written from the
# level's own routed database. The top's views see each partition
# through the partition's views of the same corner.
VIEW_STAGE   ?= 6_final
VIEW_CORNERS := slow typical fast

VIEW_LIBS_slow    = $(SLOW_STD_LIBS)
VIEW_LIBS_typical = $(subst _SS_,_TT_,$(SLOW_STD_LIBS))
VIEW_LIBS_fast    = $(subst _SS_,_FF_,$(SLOW_STD_LIBS))
view_libs = $(VIEW_LIBS_$(1)) $(if $(LEVEL_VIEWS),$(abspath $(MEMORY_LIBS) $(BUILD)/sge_engine/sge_engine_$(1).lib))

PARTITION_LIBS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/sge_engine/sge_engine_$(corner).lib)

# One corner a session, because with several corners loaded the fast
# view takes the slow clock-to-output and hides hold at the level above
define write_view
	VIEW_NAME=$(LEVEL) VIEW_CORNER=$(1) VIEW_LIBS="$(call view_libs,$(1))" VIEW_STAGE=$(VIEW_STAGE) \
	  VIEW_SDC=$(abspath $(B))/views.sdc RESULTS_DIR=$(abspath $(B)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_SCRIPT) flow/scripts/write_views.tcl > $(B)/logs/views_$(1).log 2>&1

endef

.PHONY: views partition-views
views: $(B)/$(LEVEL).lef

# The driving cell would count into every arc of the views
$(B)/$(LEVEL).lef: $(B)/$(VIEW_STAGE).odb $(if $(LEVEL_VIEWS),$(PARTITION_LIBS))
	@mkdir -p $(B)/logs
	grep -v set_driving_cell $(LEVEL_SDC) > $(B)/views.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call write_view,$(corner)))

partition-views:
	$(MAKE) --no-print-directory views LEVEL=sge_engine

# ---------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------
# The routed level as the next level up or the chip takes it. The SDC of
# each mode is written back from the routed database, so that every port
# budget names the register that stood at the mean clock arrival.
HANDOFF       := $(BUILD)/handoff/$(LEVEL)
HANDOFF_MODES := func shift

define write_mode_sdc
	SDC_LIBS="$(call view_libs,slow)" SDC_STAGE=6_final SDC_IN=$(abspath sdc/$(LEVEL).$(1).sdc) \
	  SDC_OUT=$(abspath $(HANDOFF))/$(LEVEL).$(1).sdc RESULTS_DIR=$(abspath $(B)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_SCRIPT) flow/scripts/write_mode_sdc.tcl > $(B)/logs/handoff_$(1).log 2>&1

endef

.PHONY: handoff
handoff: views $(B)/6_final.gds $(B)/6_final.v
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF) $(B)/logs
	$(foreach mode,$(HANDOFF_MODES),$(call write_mode_sdc,$(mode)))
	cp $(B)/6_final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(B)/6_final.v $(HANDOFF)/$(LEVEL).v
	cp $(B)/6_final.spef $(HANDOFF)/$(LEVEL).spef
	cp $(B)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(B)/$(LEVEL)_$(corner).lib) $(HANDOFF)
	@ls -l $(HANDOFF)

# ---------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------
.PHONY: check floorplan-check equiv report congestion picture

# Unconstrained endpoints, constraints that match nothing, illegal
# macros and open supplies fail the placed layout
check: $(B)/3_place.odb
	@mkdir -p $(B)/checks
	CHECK_ODB=$(abspath $(B))/3_place.odb CHECK_LIBS="$(SLOW_STD_LIBS) $(abspath $(LEVEL_MACRO_LIBS))" \
	  LEVEL_SDC=$(abspath $(LEVEL_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_REPORT=$(abspath $(B))/checks/setup.rpt \
	  $(LAYOUT_SCRIPT) flow/scripts/check_placed.tcl > $(B)/checks/placed.log 2>&1; \
	  status=$$?; grep -E "CHECK|not found" $(B)/checks/placed.log; \
	  if grep -q "not found" $(B)/checks/placed.log; then echo "CHECK FAIL: constraints that match nothing"; exit 1; fi; \
	  exit $$status

floorplan-check: $(B)/3_place.def
	python3 scripts/check_floorplan.py $(B)/3_place.def --config flow/$(LEVEL)/config.mk \
	  $(if $(LEVEL_VIEWS),--lef $(BUILD)/sge_engine/sge_engine.lef)

EQUIV_STAGE ?= 3_place
equiv: $(B)/$(EQUIV_STAGE).odb
	$(run_equivalence)

REPORT_STAGE ?= 3_place
report: $(B)/$(REPORT_STAGE).odb
	@mkdir -p $(B)/checks
	REPORT_ODB=$(abspath $(B))/$(REPORT_STAGE).odb REPORT_LIBS="$(SLOW_STD_LIBS) $(abspath $(LEVEL_MACRO_LIBS))" \
	  LEVEL_SDC=$(abspath $(LEVEL_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_SCRIPT) flow/scripts/report_timing.tcl > $(B)/checks/timing_$(REPORT_STAGE).log 2>&1
	@grep -E "^(clock|ports|design)" $(B)/checks/timing_$(REPORT_STAGE).log

# Overflow by region after a global route of a saved stage, with the
# route guides for a map of demand by layer
ROUTE_STAGE   ?= 3_place
ROUTE_REGIONS := spine 93.2 130.68 496.26 170.64 west_band 0 0 93.2 300.24 \
                 partitions_by_spine 93.2 110.68 496.26 190.64 \
                 north_partitions 93.2 170.64 496.26 298.08 south_partitions 93.2 3.24 496.26 130.68
congestion: $(B)/$(ROUTE_STAGE).odb
	@mkdir -p $(B)/reports $(B)/logs
	ROUTE_ODB=$(abspath $<) PLATFORM_DIR=$(PLATFORM_DIR) FASTROUTE_TCL=$(abspath flow/$(LEVEL)/fastroute.tcl) \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 ROUTE_REGIONS="$(ROUTE_REGIONS)" \
	  ROUTE_REPORT=$(abspath $(B))/reports/congestion_$(ROUTE_STAGE).rpt ROUTE_GUIDES=$(abspath $(B))/reports/route_$(ROUTE_STAGE).guide \
	  $(LAYOUT_SCRIPT) -threads $(THREADS) flow/scripts/route_congestion.tcl > $(B)/logs/congestion_$(ROUTE_STAGE).log 2>&1
	@grep -E "^congestion:|GRT-0096" -A0 $(B)/logs/congestion_$(ROUTE_STAGE).log
	@grep -A10 "GRT-0096" $(B)/logs/congestion_$(ROUTE_STAGE).log | tail -9

# The placed stage shows the density at the top, a routed stage its wires
PICTURE_STAGE ?= 3_place
picture: $(B)/$(PICTURE_STAGE).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(B))/$(PICTURE_STAGE).def PICTURE_FILE=$(abspath $(B))/$(LEVEL)_$(PICTURE_STAGE).png \
	  PICTURE_DENSITY=$(if $(filter 3_place,$(PICTURE_STAGE)),$(if $(LEVEL_VIEWS),1,0),0) \
	  PICTURE_WIRES=$(if $(filter 3_place,$(PICTURE_STAGE)),0,1) \
	  PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(if $(LEVEL_VIEWS),$(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef) $(abspath $(BUILD))/sge_engine/sge_engine.lef)" \
	  openroad -no_init -no_splash -exit flow/scripts/save_picture.tcl > $(B)/logs/picture.log 2>&1
	@ls -l $(B)/$(LEVEL)_$(PICTURE_STAGE).png

# ---------------------------------------------------------------------
# Model, bench, CI and sign-off
# ---------------------------------------------------------------------
.PHONY: model bench ci signoff

model:
	$(MAKE) -C murphi

BENCH_TOP   := alee_sge_tb
BENCH_FILES  = $(TOP_RTL) $(RTL_STUBS) $(sort $(wildcard rtl/macros/*.sv)) tb/alee_sge_tb.sv
BENCH_ARGS  ?= +test=workload
bench:
	$(run_bench)

# Every step runs whatever failed before it, so that one run lists all
# that fails; a step whose input is missing fails as well.
CI_STEPS := rtl-sge_engine rtl-alee_sge place-sge_engine check-sge_engine equiv-sge_engine \
            early-sge_engine floorplan-sge_engine synth-alee_sge early-alee_sge

ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/steps
	@start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then result=passed; else result=FAILED; fi; \
	  echo "--- $$step: $$result"; \
	  echo "$$step $$result" >> $(BUILD)/ci/steps; \
	done; \
	echo "ci: $$(grep -c ' passed' $(BUILD)/ci/steps) passed, $$(grep -c ' FAILED' $(BUILD)/ci/steps) failed, $$(( $$(date +%s) - start )) s"; \
	grep ' FAILED' $(BUILD)/ci/steps; \
	! grep -q ' FAILED' $(BUILD)/ci/steps

# Coverage joins the RTL checks from the RTL freeze on
ci-rtl-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage

ci-place-sge_engine:
	$(MAKE) --no-print-directory place LEVEL=sge_engine

ci-check-sge_engine:
	$(MAKE) --no-print-directory check LEVEL=sge_engine

ci-equiv-sge_engine:
	$(MAKE) --no-print-directory equiv LEVEL=sge_engine

ci-early-sge_engine:
	$(MAKE) --no-print-directory $(BUILD)/sge_engine/3_place.def LEVEL=sge_engine
	signoff run signoff/sge_engine.toml --early $(BUILD)/sge_engine/3_place.def

ci-floorplan-sge_engine:
	$(MAKE) --no-print-directory floorplan-check LEVEL=sge_engine

ci-synth-alee_sge:
	$(MAKE) --no-print-directory synth LEVEL=alee_sge

ci-early-alee_sge:
	test -f $(BUILD)/alee_sge/1_2_yosys.v
	signoff run signoff/alee_sge.toml --early $(BUILD)/alee_sge/1_2_yosys.v

# The whole flow of both levels to GDS, the sign-off command on each, then
# the project's own checks of both levels and the flat timing
ROUTED_CHECKS := CHECK_STAGE=6_final UTIL_STAGE=6_final SCAN_STAGE=6_final RESET_STAGE=6_final

signoff:
	$(MAKE) --no-print-directory final views LEVEL=sge_engine
	$(MAKE) --no-print-directory final LEVEL=alee_sge
	signoff run signoff/sge_engine.toml -j $(THREADS); \
	  status=$$?; signoff run signoff/alee_sge.toml -j $(THREADS) || status=1; \
	  $(MAKE) --no-print-directory checks LEVEL=sge_engine $(ROUTED_CHECKS) || status=1; \
	  $(MAKE) --no-print-directory checks flat-timing ir-cells LEVEL=alee_sge $(ROUTED_CHECKS) || status=1; \
	  exit $$status

include scripts/checks.mk
