# ============================================================================
# top.mk : layout stages of the top level
# ============================================================================

# PNR_EXE, the place-and-route program that runs the flow's stages, comes
# from the tools include, as does the rule for the synthesized netlist.

TOP_CONFIG    ?= flow/sabal_mxu/config.mk
TOP_SYNTH     ?= build/sabal_mxu/synth/sabal_mxu.v
TOP_BUILD     := build/sabal_mxu
TOP_WORK      := $(TOP_BUILD)/flow
TOP_RESULTS   := $(TOP_WORK)/results/asap7/sabal_mxu/base
TOP_REPORTS   := $(TOP_WORK)/reports/asap7/sabal_mxu/base
TOP_THREADS   := 4

TOP_FLOW       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
                 WORK_HOME=$(abspath $(TOP_WORK)) \
                 NUM_CORES=$(TOP_THREADS)

TOP_SETTINGS  := $(sort $(TOP_CONFIG) flow/sabal_mxu/config.mk)

TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/sabal_mxu/,plan.tcl floorplan.tcl tiles.tcl strips.tcl \
                         pins.tcl tapcell.tcl pdn.tcl) flow/scripts/top_bumps.tcl
TOP_PLACE_SCRIPTS     := flow/sabal_mxu/place_report.tcl

# ============================================================================
# Content stamps
# ============================================================================

# A stage's stamp holds the hash of its inputs and is rewritten only when the
# hash changes, so a stage is redone for new content, never for a new date.
# The second argument names flow variables whose files count as inputs too.
define top_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) $(if $(2),$$($(TOP_FLOW) $(addprefix print-,$(2)) | sed 's/^[A-Z_]*: //')) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ============================================================================
# Floorplan: die, tiles, pins, taps and power grid
# ============================================================================

$(TOP_BUILD)/floorplan.hash: $(TOP_SYNTH) FORCE
	$(call top_stamp,$(TOP_SETTINGS) $(TOP_FLOORPLAN_SCRIPTS),SYNTH_NETLIST_FILES SDC_FILE ADDITIONAL_LEFS ADDITIONAL_LIBS)

$(TOP_BUILD)/floorplan/sabal_mxu.odb: $(TOP_BUILD)/floorplan.hash
	$(TOP_FLOW) OPENROAD_EXE=$(PNR_EXE) do-yosys do-1_synth do-floorplan
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/2_floorplan.odb $@
	cp $(TOP_RESULTS)/bumps.csv $(TOP_BUILD)/bumps.csv
	ODB_FILE=$(abspath $@) DEF_FILE=$(abspath $(@:.odb=.def)) $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

# ============================================================================
# Placement: global and detailed, with the tiles fixed
# ============================================================================

$(TOP_BUILD)/place.hash: $(TOP_BUILD)/floorplan/sabal_mxu.odb FORCE
	$(call top_stamp,$(TOP_BUILD)/floorplan/sabal_mxu.odb $(TOP_SETTINGS) $(TOP_PLACE_SCRIPTS))

$(TOP_BUILD)/place/sabal_mxu.odb: $(TOP_BUILD)/place.hash
	$(TOP_FLOW) OPENROAD_EXE=$(PNR_EXE) do-place
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/3_place.odb $@
	cp $(TOP_REPORTS)/3_place_timing.rpt $(@D)/timing.rpt
	ODB_FILE=$(abspath $@) DEF_FILE=$(abspath $(@:.odb=.def)) $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

# The router's own program draws no pictures, so the open one reads the DEF
$(TOP_BUILD)/sabal_mxu_place.png: $(TOP_BUILD)/place/sabal_mxu.odb flow/scripts/top_image.tcl
	DEF_FILE=$(abspath $(TOP_BUILD)/place/sabal_mxu.def) IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(TOP_FLOW) OPENROAD_EXE=$(shell command -v openroad) RUN_LOG_NAME_STEM=top_image \
	  RUN_SCRIPT=$(abspath flow/scripts/top_image.tcl) run

# ============================================================================
# Targets
# ============================================================================

.PHONY: top_floorplan top_place top_image FORCE
top_floorplan: $(TOP_BUILD)/floorplan/sabal_mxu.odb
top_place: $(TOP_BUILD)/place/sabal_mxu.odb
top_image: $(TOP_BUILD)/sabal_mxu_place.png
FORCE:
