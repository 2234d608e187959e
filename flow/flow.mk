# ============================================================================
# flow.mk : tile stages from synthesis through placement
# ============================================================================

include tools/tools.mk

TILE          := mxu_tile
TILE_DIR      := build/$(TILE)
TILE_CONFIG   := flow/$(TILE)/config.mk
TILE_FUNC_SDC := constraints/$(TILE).func.sdc
TILE_SDCS     := $(TILE_FUNC_SDC) constraints/$(TILE).shift.sdc
TILE_RTL      ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(TILE).json'))['files']))")
TILE_NETLIST  := $(TILE_DIR)/synth/$(TILE).v

TILE_WORK     := $(abspath $(TILE_DIR)/orfs)
TILE_RESULTS   = $(TILE_WORK)/results/asap7/$(TILE)/$(1)
TILE_FLOW      = $(FLOW) DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) WORK_HOME=$(TILE_WORK) \
                 FLOW_VARIANT=$(1) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: tile-synth tile-floorplan tile-place tile-timing tile-picture tile-ci FORCE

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

tile-place: $(TILE_PLACED) $(TILE_DIR)/place/$(TILE).def

$(TILE_DIR)/stamps/place.sum: $(TILE_FLOORPLAN) FORCE
	$(call refresh_sum,$@,$(TILE_FLOORPLAN) $(TILE_CONFIG),$(PNR_SETTINGS))

$(TILE_PLACED): $(TILE_DIR)/stamps/place.sum
	mkdir -p $(@D)
	cp $(TILE_FLOORPLAN) $(call TILE_RESULTS,base)/2_floorplan.odb
	cp $(TILE_DIR)/floorplan/$(TILE).sdc $(call TILE_RESULTS,base)/2_floorplan.sdc
	$(call TILE_FLOW,base) do-place
	cp $(call TILE_RESULTS,base)/3_place.odb $@

$(TILE_DIR)/place/$(TILE).def: $(TILE_PLACED)
	DB_FILE=$< DEF_FILE=$@ $(PNR_BATCH) flow/scripts/write_def.tcl

# ============================================================================
# Placed timing and picture
# ============================================================================

tile-timing: $(TILE_DIR)/place/timing.rpt

$(TILE_DIR)/place/timing.rpt: $(TILE_PLACED) $(TILE_FUNC_SDC) flow/scripts/tile_timing.tcl
	DB_FILE=$< SDC_FILE=$(TILE_FUNC_SDC) LIB_FILES="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT_FILE=$@ $(PNR_BATCH) flow/scripts/tile_timing.tcl

tile-picture: $(TILE_DIR)/place/$(TILE).png

$(TILE_DIR)/place/$(TILE).png: $(TILE_DIR)/place/$(TILE).def flow/scripts/layout_image.tcl
	DEF_FILE=$< LEF_FILES="$(CELL_LEFS)" IMAGE_FILE=$@ $(OPENROAD_BATCH) flow/scripts/layout_image.tcl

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
