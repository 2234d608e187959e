# ============================================================================
# top.mk : top-level stages from synthesis through placement
# ============================================================================

TOP           := sabal_mxu
TOP_DIR       := build/$(TOP)
TOP_CONFIG    ?= flow/$(TOP)/config.mk
TOP_FUNC_SDC  := constraints/$(TOP).func.sdc
TOP_RTL       ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(TOP).json'))['files']))")
TOP_NETLIST   ?= $(TOP_DIR)/synth/$(TOP).v

TOP_WORK      := $(abspath $(TOP_DIR)/orfs)
TOP_RESULTS   := $(TOP_WORK)/results/asap7/$(TOP)/base
TOP_REPORTS   := $(TOP_WORK)/reports/asap7/$(TOP)/base
TOP_FLOW       = $(FLOW) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_WORK) \
                 DONT_USE_CELLS="$(DONT_USE)"

TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/$(TOP)/, plan.tcl floorplan.tcl tiles.tcl regions.tcl \
                         pins.tcl tapcell.tcl pdn.tcl) flow/scripts/top_bumps.tcl flow/scripts/tile_scan.tcl
TOP_PLACE_SCRIPTS     := $(addprefix flow/$(TOP)/, place_release.tcl place_repair.tcl place_report.tcl)

# The tile's views and the cell LEFs, as the flow's settings name them
TOP_VIEWS = $$($(TOP_FLOW) print-ADDITIONAL_LEFS print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //')

.PHONY: top-synth top-floorplan top-place top-picture

# ============================================================================
# Synthesis
# ============================================================================

# The tile is a black box in synthesis. Its views come in at the floorplan.
top-synth: $(TOP_NETLIST)

$(TOP_DIR)/stamps/synth.sum: FORCE
	$(call refresh_sum,$@,$(TOP_RTL) tools/synth.tcl $(TOP_FUNC_SDC),$(SYNTH_SETTINGS))

$(TOP_DIR)/synth/$(TOP).v: $(TOP_DIR)/stamps/synth.sum
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_FUNC_SDC),$(TOP_DIR)/synth,mxu_tile)
	@cat $(TOP_DIR)/synth/cells.txt

# ============================================================================
# Floorplan: die, tiles, pins, taps and power grid
# ============================================================================

TOP_FLOORPLAN := $(TOP_DIR)/floorplan/$(TOP).odb

top-floorplan: $(TOP_FLOORPLAN)

$(TOP_DIR)/stamps/floorplan.sum: $(TOP_NETLIST) FORCE
	$(call refresh_sum,$@,$(TOP_NETLIST) $(TOP_FUNC_SDC) $(TOP_CONFIG) flow/$(TOP)/config.mk \
	  $(TOP_FLOORPLAN_SCRIPTS) $(TOP_VIEWS),$(PNR_SETTINGS))

$(TOP_FLOORPLAN): $(TOP_DIR)/stamps/floorplan.sum
	mkdir -p $(TOP_RESULTS) $(@D)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FUNC_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.sdc $(@D)/$(TOP).sdc
	cp $(TOP_RESULTS)/2_floorplan.odb $@
	cp $(TOP_RESULTS)/bumps.csv $(TOP_DIR)/bumps.csv
	DB_FILE=$@ DEF_FILE=$(@D)/$(TOP).def $(PNR_BATCH) flow/scripts/write_def.tcl

# ============================================================================
# Placement: global and detailed, with the tiles fixed
# ============================================================================

TOP_PLACED := $(TOP_DIR)/place/$(TOP).odb

top-place: $(TOP_PLACED)

$(TOP_DIR)/stamps/place.sum: $(TOP_FLOORPLAN) FORCE
	$(call refresh_sum,$@,$(TOP_FLOORPLAN) $(TOP_CONFIG) flow/$(TOP)/config.mk $(TOP_PLACE_SCRIPTS),$(PNR_SETTINGS))

$(TOP_PLACED): $(TOP_DIR)/stamps/place.sum
	mkdir -p $(@D)
	cp $(TOP_FLOORPLAN) $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_DIR)/floorplan/$(TOP).sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(TOP_FLOW) do-place
	cp $(TOP_RESULTS)/3_place.odb $@
	cp $(TOP_REPORTS)/3_place_timing.rpt $(@D)/timing.rpt
	DB_FILE=$@ DEF_FILE=$(@D)/$(TOP).def $(PNR_BATCH) flow/scripts/write_def.tcl

# ============================================================================
# Picture
# ============================================================================

# Drawn by the open tool from DEF, run through the flow so that it reads the
# same LEF files
top-picture: $(TOP_DIR)/place/$(TOP).png

$(TOP_DIR)/place/$(TOP).png: $(TOP_PLACED) flow/scripts/top_image.tcl
	DEF_FILE=$(abspath $(TOP_DIR)/place/$(TOP).def) IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(TOP_FLOW) OPENROAD_EXE=$(shell command -v openroad) RUN_LOG_NAME_STEM=top_picture \
	  RUN_SCRIPT=$(abspath flow/scripts/top_image.tcl) run
