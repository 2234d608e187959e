# ============================================================================
# flow.mk : tile stages from synthesis to GDS and views
# ============================================================================

include tools/tools.mk

# ============================================================================
# Tile and its constraints
# ============================================================================

# One layout serves both grades. It is built to the 800 ps constraints of
# the 1.25 GHz grade, and sign-off times the same layout at 889 ps too.
TILE          := mxu_tile
TILE_DIR      := build/$(TILE)
TILE_CONFIG   := flow/$(TILE)/config.mk
TILE_FUNC_SDC := constraints/$(TILE)_1250.func.sdc
TILE_SDCS     := $(TILE_FUNC_SDC) constraints/$(TILE).func.sdc constraints/$(TILE).shift.sdc
TILE_RTL      ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(TILE).json'))['files']))")
TILE_NETLIST  := $(TILE_DIR)/synth/$(TILE).v

TILE_WORK     := $(abspath $(TILE_DIR)/orfs)
TILE_RESULTS   = $(TILE_WORK)/results/asap7/$(TILE)/$(1)
TILE_FLOW      = $(FLOW) DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) WORK_HOME=$(TILE_WORK) \
                 FLOW_VARIANT=$(1) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: tile-synth tile-floorplan tile-place tile-views tile-cts tile-route tile-final \
        tile-final-views tile-timing tile-stages tile-cts-stages tile-gate-leads tile-final-stages tile-picture tile-final-picture tile-signoff tile-ci FORCE

# ============================================================================
# Content stamps
# ============================================================================

# A stage's sum file is rewritten only when the content of its inputs or its
# settings change, so that dates alone never start a stage again
# $(call refresh_sum,SUM_FILE,INPUT_FILES,SETTINGS)
define refresh_sum
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "settings: $(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# ============================================================================
# Synthesis
# ============================================================================

tile-synth: $(TILE_NETLIST)

$(TILE_DIR)/stamps/synth.sum: FORCE
	$(call refresh_sum,$@,$(TILE_RTL) tools/synth.tcl $(TILE_FUNC_SDC),$(SYNTH_SETTINGS))

$(TILE_NETLIST): $(TILE_DIR)/stamps/synth.sum
	$(call synthesize,$(TILE),$(TILE_RTL),$(TILE_FUNC_SDC),$(TILE_DIR)/synth)
	@cat $(TILE_DIR)/synth/cells.txt

# ============================================================================
# Floorplan: outline, pins, scan flops, taps and power grid
# ============================================================================

TILE_FLOORPLAN := $(TILE_DIR)/floorplan/$(TILE).odb
FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/, tile_outline.tcl tile_pins.tcl tile_scan.tcl tile_pdn.tcl)

tile-floorplan: $(TILE_FLOORPLAN)

$(TILE_DIR)/stamps/floorplan.sum: $(TILE_NETLIST) FORCE
	$(call refresh_sum,$@,$(TILE_NETLIST) $(TILE_FUNC_SDC) $(TILE_CONFIG) $(FLOORPLAN_SCRIPTS),$(PNR_SETTINGS))

$(TILE_FLOORPLAN): $(TILE_DIR)/stamps/floorplan.sum
	mkdir -p $(call TILE_RESULTS,base) $(@D)
	cp $(TILE_NETLIST) $(call TILE_RESULTS,base)/1_2_yosys.v
	cp $(TILE_FUNC_SDC) $(call TILE_RESULTS,base)/1_2_yosys.sdc
	$(call TILE_FLOW,base) do-1_synth do-floorplan
	cp $(call TILE_RESULTS,base)/2_floorplan.sdc $(@D)/$(TILE).sdc
	cp $(call TILE_RESULTS,base)/2_floorplan.odb $@

# ============================================================================
# Placement: global placement, repair and detailed placement
# ============================================================================

TILE_PLACED := $(TILE_DIR)/place/$(TILE).odb
PLACE_SCRIPTS := $(addprefix flow/scripts/, tile_stitch.tcl tile_spares.tcl spare_cells.tcl tile_rc.tcl)

tile-place: $(TILE_PLACED) $(TILE_DIR)/place/$(TILE).def

$(TILE_DIR)/stamps/place.sum: $(TILE_FLOORPLAN) FORCE
	$(call refresh_sum,$@,$(TILE_FLOORPLAN) $(TILE_CONFIG) $(PLACE_SCRIPTS),$(PNR_SETTINGS))

$(TILE_PLACED): $(TILE_DIR)/stamps/place.sum
	mkdir -p $(@D)
	cp $(TILE_FLOORPLAN) $(call TILE_RESULTS,base)/2_floorplan.odb
	cp $(TILE_DIR)/floorplan/$(TILE).sdc $(call TILE_RESULTS,base)/2_floorplan.sdc
	$(call TILE_FLOW,base) do-place
	cp $(call TILE_RESULTS,base)/3_place.odb $@

$(TILE_DIR)/place/$(TILE).def: $(TILE_PLACED)
	DB_FILE=$< DEF_FILE=$@ $(PNR_BATCH) flow/scripts/write_def.tcl

# ============================================================================
# Constraint variants
# ============================================================================

# Both are derived from the functional constraints at build time. From the
# clock tree on, the flow times the scan enable as a free input, so that
# repair also covers the shift paths that sign-off checks in its own mode.
# Views leave out set_driving_cell, because the timing model would otherwise
# count the port's driver into every arc.
TILE_SDC_DIR  := $(TILE_DIR)/sdc
TILE_FLOW_SDC := $(TILE_SDC_DIR)/$(TILE).flow.sdc
TILE_VIEW_SDC := $(TILE_SDC_DIR)/$(TILE).views.sdc

$(TILE_FLOW_SDC): $(TILE_FUNC_SDC)
	mkdir -p $(@D)
	sed '/^set_case_analysis 0 \[get_ports scan_en\]/d' $< > $@
	! cmp -s $< $@

$(TILE_VIEW_SDC): $(TILE_FUNC_SDC)
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! cmp -s $< $@

# ============================================================================
# Early views from the placed tile
# ============================================================================

TILE_VIEWS_DIR := $(TILE_DIR)/views

tile-views: $(TILE_VIEWS_DIR)/$(TILE).lef $(TILE_VIEWS_DIR)/$(TILE)_SS.lib

$(TILE_VIEWS_DIR)/$(TILE).lef: $(TILE_PLACED) flow/scripts/tile_views.tcl
	mkdir -p $(@D)
	DB_FILE=$< LEF_VIEW=$@ $(PNR_BATCH) flow/scripts/tile_views.tcl

$(TILE_VIEWS_DIR)/$(TILE)_SS.lib: $(TILE_PLACED) $(TILE_VIEW_SDC) flow/scripts/tile_views.tcl
	mkdir -p $(@D)
	DB_FILE=$< SDC_FILE=$(TILE_VIEW_SDC) LIB_FILES="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  PARASITICS=placement VIEW_NAME=$(TILE)_SS LIB_VIEW=$@ $(PNR_BATCH) flow/scripts/tile_views.tcl

# ============================================================================
# Clock tree: built tree, port budgets on it, repair
# ============================================================================

TILE_CTS    := $(TILE_DIR)/cts/$(TILE).odb
CTS_SCRIPTS := flow/scripts/tile_post_cts.tcl

tile-cts: $(TILE_CTS)

$(TILE_DIR)/stamps/cts.sum: $(TILE_PLACED) $(TILE_FLOW_SDC) FORCE
	$(call refresh_sum,$@,$(TILE_PLACED) $(TILE_FLOW_SDC) $(TILE_CONFIG) $(CTS_SCRIPTS),$(PNR_SETTINGS))

$(TILE_CTS): $(TILE_DIR)/stamps/cts.sum
	mkdir -p $(@D)
	cp $(TILE_PLACED) $(call TILE_RESULTS,base)/3_place.odb
	cp $(TILE_FLOW_SDC) $(call TILE_RESULTS,base)/3_place.sdc
	$(call TILE_FLOW,base) do-cts
	cp $(call TILE_RESULTS,base)/4_cts.sdc $(@D)/$(TILE).sdc
	cp $(call TILE_RESULTS,base)/4_cts.odb $@

# ============================================================================
# Routing: global route with repair, detailed route, filler cells
# ============================================================================

TILE_ROUTED := $(TILE_DIR)/route/$(TILE).odb

tile-route: $(TILE_ROUTED)

$(TILE_DIR)/stamps/route.sum: $(TILE_CTS) FORCE
	$(call refresh_sum,$@,$(TILE_CTS) $(TILE_CONFIG),$(PNR_SETTINGS))

$(TILE_ROUTED): $(TILE_DIR)/stamps/route.sum
	mkdir -p $(@D)
	cp $(TILE_CTS) $(call TILE_RESULTS,base)/4_cts.odb
	cp $(TILE_DIR)/cts/$(TILE).sdc $(call TILE_RESULTS,base)/4_cts.sdc
	$(call TILE_FLOW,base) do-route
	cp $(call TILE_RESULTS,base)/5_route.sdc $(@D)/$(TILE).sdc
	cp $(call TILE_RESULTS,base)/5_route.odb $@

# ============================================================================
# Final database, DEF, netlist and GDS
# ============================================================================

TILE_FINAL_DIR := $(TILE_DIR)/final
TILE_FINAL     := $(TILE_FINAL_DIR)/$(TILE).odb

tile-final: $(TILE_FINAL) tile-final-views tile-final-picture

$(TILE_DIR)/stamps/final.sum: $(TILE_ROUTED) FORCE
	$(call refresh_sum,$@,$(TILE_ROUTED) $(TILE_CONFIG),$(PNR_SETTINGS))

$(TILE_FINAL): $(TILE_DIR)/stamps/final.sum
	mkdir -p $(@D)
	cp $(TILE_ROUTED) $(call TILE_RESULTS,base)/5_route.odb
	cp $(TILE_DIR)/route/$(TILE).sdc $(call TILE_RESULTS,base)/5_route.sdc
	$(call TILE_FLOW,base) do-finish do-gds
	for kind in def v sdc gds; do \
	  cp $(call TILE_RESULTS,base)/6_final.$$kind $(@D)/$(TILE).$$kind || exit 1; \
	done
	cp $(call TILE_RESULTS,base)/6_final.odb $@

$(TILE_FINAL_DIR)/$(TILE).def $(TILE_FINAL_DIR)/$(TILE).gds: $(TILE_FINAL)

# ============================================================================
# Final views
# ============================================================================

# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow clock-to-output times
TILE_CORNERS := SS TT FF
corner_libs   = $(subst _SS_,_$(1)_,$(SLOW_LIBS))

tile-final-views: $(TILE_FINAL_DIR)/$(TILE).lef $(foreach corner,$(TILE_CORNERS),$(TILE_FINAL_DIR)/$(TILE)_$(corner).lib) \
  $(foreach corner,$(TILE_CORNERS),$(TILE_FINAL_DIR)/$(TILE)_$(corner).clock.txt)

$(TILE_FINAL_DIR)/$(TILE).lef: $(TILE_FINAL) flow/scripts/tile_views.tcl
	DB_FILE=$< LEF_VIEW=$@ $(PNR_BATCH) flow/scripts/tile_views.tcl

$(TILE_FINAL_DIR)/$(TILE)_%.lib: $(TILE_FINAL) $(TILE_VIEW_SDC) flow/scripts/tile_views.tcl
	DB_FILE=$< SDC_FILE=$(TILE_VIEW_SDC) LIB_FILES="$(call corner_libs,$*)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  PARASITICS=extraction VIEW_NAME=$(TILE)_$* LIB_VIEW=$@ $(PNR_BATCH) flow/scripts/tile_views.tcl

# The boundary registers' clock arrival against the view's insertion delay,
# for the top, which lines its crossing registers up with them
$(TILE_FINAL_DIR)/$(TILE)_%.clock.txt: $(TILE_FINAL_DIR)/$(TILE)_%.lib $(TILE_VIEW_SDC) flow/scripts/tile_boundary_clock.tcl
	DB_FILE=$(TILE_FINAL) SPEF_FILE=$(TILE_FINAL_DIR)/$(TILE)_$*.spef SDC_FILE=$(TILE_VIEW_SDC) \
	  LIB_FILES="$(call corner_libs,$*)" REPORT_FILE=$@ $(PNR_BATCH) flow/scripts/tile_boundary_clock.tcl

# ============================================================================
# Placed timing and pictures
# ============================================================================

tile-timing: $(TILE_DIR)/place/timing.rpt

$(TILE_DIR)/place/timing.rpt: $(TILE_PLACED) $(TILE_FUNC_SDC) flow/scripts/tile_timing.tcl
	DB_FILE=$< SDC_FILE=$(TILE_FUNC_SDC) LIB_FILES="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT_FILE=$@ $(PNR_BATCH) flow/scripts/tile_timing.tcl

# Worst setup path of each pipeline stage, S0 to S11
tile-stages: $(TILE_DIR)/place/stages.rpt

$(TILE_DIR)/place/stages.rpt: $(TILE_PLACED) $(TILE_FUNC_SDC) flow/scripts/stage_timing.tcl flow/$(TILE)/stages.tcl
	DB_FILE=$< SDC_FILE=$(TILE_FUNC_SDC) LIB_FILES="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  RC_FILE=flow/scripts/tile_rc.tcl STAGES_FILE=flow/$(TILE)/stages.tcl REPORT_FILE=$@ \
	  $(PNR_BATCH) flow/scripts/stage_timing.tcl

# The same after the clock tree, with the tree's own clock arrivals
tile-cts-stages: $(TILE_DIR)/cts/stages.rpt

$(TILE_DIR)/cts/stages.rpt: $(TILE_CTS) $(TILE_FUNC_SDC) flow/scripts/stage_timing.tcl flow/$(TILE)/stages.tcl
	DB_FILE=$< SDC_FILE=$(TILE_FUNC_SDC) LIB_FILES="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_TREE_BUILT=1 \
	  RC_FILE=flow/scripts/tile_rc.tcl STAGES_FILE=flow/$(TILE)/stages.tcl REPORT_FILE=$@ \
	  $(PNR_BATCH) flow/scripts/stage_timing.tcl > $(@:.rpt=.log) 2>&1 || { tail -n 20 $(@:.rpt=.log) ; exit 1 ; }

# Lead of each clock gate over its registers, on the routed tile
tile-gate-leads: $(TILE_FINAL_DIR)/gate_leads.rpt

$(TILE_FINAL_DIR)/gate_leads.rpt: $(TILE_FINAL) flow/scripts/gate_leads.tcl flow/scripts/top_clock.tcl
	cp $(TILE_FINAL) $(call TILE_RESULTS,base)/gate_leads.odb
	cp $(TILE_FINAL:.odb=.sdc) $(call TILE_RESULTS,base)/gate_leads.sdc
	LEAD_DB=gate_leads.odb LEAD_SDC=gate_leads.sdc REPORT_FILE=$(abspath $@) \
	  $(call TILE_FLOW,base) RUN_SCRIPT=$(abspath flow/scripts/gate_leads.tcl) RUN_LOG_NAME_STEM=gate_leads run

# The same on the routed tile with its extracted wires, at the period of
# each grade
tile-final-stages: $(TILE_FINAL_DIR)/stages_800.rpt $(TILE_FINAL_DIR)/stages_889.rpt

tile_grade_sdc = $(if $(filter 889,$(1)),constraints/$(TILE).func.sdc,$(TILE_FUNC_SDC))

$(TILE_FINAL_DIR)/stages_%.rpt: $(TILE_FINAL) $(TILE_FINAL_DIR)/$(TILE)_SS.lib $(TILE_FUNC_SDC) constraints/$(TILE).func.sdc \
  flow/scripts/stage_timing.tcl flow/$(TILE)/stages.tcl
	DB_FILE=$(TILE_FINAL) SPEF_FILE=$(TILE_FINAL_DIR)/$(TILE)_SS.spef SDC_FILE=$(call tile_grade_sdc,$*) \
	  LIB_FILES="$(SLOW_LIBS)" STAGES_FILE=flow/$(TILE)/stages.tcl REPORT_FILE=$@ \
	  $(PNR_BATCH) flow/scripts/stage_timing.tcl > $(@:.rpt=.log) 2>&1 || { tail -n 20 $(@:.rpt=.log) ; exit 1 ; }

tile-picture: $(TILE_DIR)/place/$(TILE).png

tile-final-picture: $(TILE_FINAL_DIR)/$(TILE).png

%/$(TILE).png: %/$(TILE).def flow/scripts/layout_image.tcl
	DEF_FILE=$< LEF_FILES="$(CELL_LEFS)" IMAGE_FILE=$@ $(OPENROAD_BATCH) flow/scripts/layout_image.tcl

# ============================================================================
# Sign-off
# ============================================================================

tile-signoff: $(TILE_FINAL) $(TILE_FINAL_DIR)/$(TILE).def
	signoff run signoff/$(TILE).toml -j $(NUM_CORES)
	signoff run signoff/$(TILE)_1250.toml -j $(NUM_CORES)

# ============================================================================
# Continuous integration: through global placement
# ============================================================================

# Fails on an unconstrained endpoint, a constraint that matches nothing or
# an unconnected supply, in each mode
tile-ci: $(TILE_FLOORPLAN)
	mkdir -p $(call TILE_RESULTS,ci)
	cp $(TILE_FLOORPLAN) $(call TILE_RESULTS,ci)/2_floorplan.odb
	cp $(TILE_DIR)/floorplan/$(TILE).sdc $(call TILE_RESULTS,ci)/2_floorplan.sdc
	$(call TILE_FLOW,ci) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	for sdc in $(TILE_SDCS); do \
	  DB_FILE=$(call TILE_RESULTS,ci)/3_3_place_gp.odb SDC_FILE=$$sdc \
	    LIB_FILES="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_BATCH) flow/scripts/placement_checks.tcl || exit 1; \
	done
