# ============================================================================
# top.mk : top-level stages from synthesis to GDS
# ============================================================================

TOP           := sabal_mxu
TOP_DIR       := build/$(TOP)
TOP_CONFIG    ?= flow/$(TOP)/config.mk
TOP_FUNC_SDC  := constraints/$(TOP)_1250.func.sdc
TOP_RTL       ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(TOP).json'))['files']))")
TOP_NETLIST   ?= $(TOP_DIR)/synth/$(TOP).v

TOP_WORK      := $(abspath $(TOP_DIR)/orfs)
TOP_RESULTS   := $(TOP_WORK)/results/asap7/$(TOP)/base
TOP_REPORTS   := $(TOP_WORK)/reports/asap7/$(TOP)/base
TOP_FLOW       = $(FLOW) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_WORK) \
                 DONT_USE_CELLS="$(DONT_USE)"

TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/$(TOP)/, plan.tcl floorplan.tcl revision_keep.tcl tiles.tcl regions.tcl \
                         pins.tcl tapcell.tcl pdn.tcl) flow/scripts/top_bumps.tcl flow/scripts/tile_scan.tcl
TOP_PLACE_SCRIPTS     := $(addprefix flow/$(TOP)/, place_release.tcl revision_place.tcl spares.tcl place_repair.tcl \
                         place_report.tcl) flow/scripts/spare_cells.tcl

# The tile's views and the cell libraries, as the flow's settings name them
TOP_VIEWS = $$($(TOP_FLOW) print-ADDITIONAL_LEFS print-SLOW_LIB_FILES print-FAST_LIB_FILES | sed 's/^[A-Z_]*: //; s|$(CURDIR)/||g')

.PHONY: top-synth top-floorplan top-place top-scan top-stages top-cts top-cts-stages top-gate-leads top-grt top-route top-eco top-final top-timing \
        top-picture top-final-picture top-congestion-map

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
# Scan: chains through the tiles and the scan enable tree
# ============================================================================

# The tile's chain lengths are read from its routed database, which is the
# tile's own output and is never rebuilt from here
TILE_FINAL_DB     := build/mxu_tile/final/mxu_tile.odb
TILE_FINAL_GDS    := build/mxu_tile/final/mxu_tile.gds
TOP_SCANNED       := $(TOP_DIR)/scan/$(TOP).odb
TOP_SCAN_CHAINS   := $(TOP_DIR)/scan_chains.txt
TOP_TILE_CHAINS   := $(TOP_DIR)/scan/tile_chains.txt
TOP_SCAN_SCRIPTS  := $(addprefix flow/scripts/, top_scan.tcl top_scan_trace.tcl top_tile_chains.tcl) \
                     flow/$(TOP)/strip_registers.tcl

top-scan: $(TOP_SCANNED)

$(TOP_DIR)/stamps/scan.sum: $(TOP_PLACED) FORCE
	$(call refresh_sum,$@,$(TOP_PLACED) $(TOP_DIR)/floorplan/$(TOP).sdc $(TILE_FINAL_DB) $(TOP_CONFIG) \
	  flow/$(TOP)/config.mk $(TOP_SCAN_SCRIPTS),$(PNR_SETTINGS))

$(TOP_SCANNED): $(TOP_DIR)/stamps/scan.sum
	mkdir -p $(@D)
	DB_FILE=$(TILE_FINAL_DB) CHAINS_FILE=$(TOP_TILE_CHAINS) $(PNR_BATCH) flow/scripts/top_tile_chains.tcl
	cp $(TOP_PLACED) $(TOP_RESULTS)/3_place.odb
	cp $(TOP_DIR)/floorplan/$(TOP).sdc $(TOP_RESULTS)/3_place.sdc
	TILE_CHAINS_FILE=$(abspath $(TOP_TILE_CHAINS)) SCAN_CHAINS_FILE=$(abspath $(TOP_SCAN_CHAINS)) \
	  $(TOP_FLOW) RUN_SCRIPT=$(abspath flow/scripts/top_scan.tcl) RUN_LOG_NAME_STEM=3_6_scan run
	cp $(TOP_RESULTS)/3_6_scan.odb $@

# ============================================================================
# Stage timing of the placed top
# ============================================================================

# Worst setup path of each interface and stage, with the tile's timing view
TILE_SLOW_VIEW := build/mxu_tile/final/mxu_tile_SS.lib

top-stages: $(TOP_DIR)/scan/stages.rpt

$(TOP_DIR)/scan/stages.rpt: $(TOP_SCANNED) $(TOP_FUNC_SDC) flow/scripts/stage_timing.tcl flow/$(TOP)/stages.tcl \
  flow/$(TILE)/stages.tcl
	DB_FILE=$< SDC_FILE=$(TOP_FUNC_SDC) LIB_FILES="$(SLOW_LIBS) $(TILE_SLOW_VIEW)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  RC_FILE=flow/$(TOP)/layer_rc.tcl STAGES_FILE=flow/$(TOP)/stages.tcl REPORT_FILE=$@ \
	  $(PNR_BATCH) flow/scripts/stage_timing.tcl

# ============================================================================
# Clock tree: tile clocks, register tree, port budgets on it, repair
# ============================================================================

TOP_CTS         := $(TOP_DIR)/cts/$(TOP).odb
TILE_CLOCK_FILES := build/mxu_tile/final/mxu_tile_SS.clock.txt build/mxu_tile/final/mxu_tile_FF.clock.txt
TOP_SHIFT_SDC   := constraints/$(TOP).shift.sdc
TOP_CTS_SCRIPTS := $(addprefix flow/$(TOP)/, layer_rc.tcl clock_tree.tcl post_cts.tcl modes.tcl) \
                   flow/scripts/top_clock.tcl

top-cts: $(TOP_CTS)

$(TOP_DIR)/stamps/cts.sum: $(TOP_SCANNED) $(TILE_CLOCK_FILES) FORCE
	$(call refresh_sum,$@,$(TOP_SCANNED) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_CONFIG) flow/$(TOP)/config.mk \
	  $(TOP_CTS_SCRIPTS) $(TILE_CLOCK_FILES),$(PNR_SETTINGS))

$(TOP_CTS): $(TOP_DIR)/stamps/cts.sum
	mkdir -p $(@D)
	cp $(TOP_SCANNED) $(TOP_RESULTS)/3_place.odb
	cp $(TOP_FUNC_SDC) $(TOP_RESULTS)/3_place.sdc
	$(TOP_FLOW) do-cts
	cp $(TOP_RESULTS)/4_cts.sdc $(@D)/$(TOP).sdc
	cp $(TOP_RESULTS)/4_cts.odb $@

# The same after the clock tree, with the tree's own clock arrivals
top-cts-stages: $(TOP_DIR)/cts/stages.rpt

$(TOP_DIR)/cts/stages.rpt: $(TOP_CTS) $(TOP_FUNC_SDC) flow/scripts/stage_timing.tcl flow/$(TOP)/stages.tcl \
  flow/$(TILE)/stages.tcl
	DB_FILE=$< SDC_FILE=$(TOP_FUNC_SDC) LIB_FILES="$(SLOW_LIBS) $(TILE_SLOW_VIEW)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  CLOCK_TREE_BUILT=1 RC_FILE=flow/$(TOP)/layer_rc.tcl STAGES_FILE=flow/$(TOP)/stages.tcl REPORT_FILE=$@ \
	  $(PNR_BATCH) flow/scripts/stage_timing.tcl > $(@:.rpt=.log) 2>&1 || { tail -n 20 $(@:.rpt=.log) ; exit 1 ; }

# ============================================================================
# Global route with repair
# ============================================================================

TOP_GRT := $(TOP_DIR)/grt/$(TOP).odb

top-grt: $(TOP_GRT)

$(TOP_DIR)/stamps/grt.sum: $(TOP_CTS) FORCE
	$(call refresh_sum,$@,$(TOP_CTS) $(TOP_SHIFT_SDC) $(TOP_CONFIG) flow/$(TOP)/config.mk \
	  flow/$(TOP)/modes.tcl flow/$(TOP)/global_route.tcl,$(PNR_SETTINGS))

# The router writes a congestion report only for a route that overflows, so
# the old reports go first and a route without one had no overflow
$(TOP_GRT): $(TOP_DIR)/stamps/grt.sum
	mkdir -p $(@D)
	rm -f $(TOP_REPORTS)/congestion*.rpt $(@D)/congestion*.rpt
	cp $(TOP_CTS) $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_DIR)/cts/$(TOP).sdc $(TOP_RESULTS)/4_cts.sdc
	$(TOP_FLOW) do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.sdc $(@D)/$(TOP).sdc
	cp $(TOP_RESULTS)/5_1_grt.odb $@
	for report in $(TOP_REPORTS)/congestion*.rpt; do \
	  [ ! -f $$report ] || cp $$report $(@D)/ || exit 1; \
	done

# ============================================================================
# Detailed route and filler cells
# ============================================================================

TOP_ROUTED := $(TOP_DIR)/route/$(TOP).odb

top-route: $(TOP_ROUTED)

$(TOP_DIR)/stamps/route.sum: $(TOP_GRT) FORCE
	$(call refresh_sum,$@,$(TOP_GRT) $(TOP_CONFIG) flow/$(TOP)/config.mk,$(PNR_SETTINGS))

$(TOP_ROUTED): $(TOP_DIR)/stamps/route.sum
	mkdir -p $(@D)
	cp $(TOP_GRT) $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP_DIR)/grt/$(TOP).sdc $(TOP_RESULTS)/5_1_grt.sdc
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(@D)/$(TOP).sdc
	cp $(TOP_RESULTS)/5_route.odb $@
	cp $(TOP_REPORTS)/5_route_drc.rpt $(@D)/drc.rpt

# ============================================================================
# Clock buffer sizes and hold repair on the routed layout
# ============================================================================

TOP_ECO := $(TOP_DIR)/eco/$(TOP).odb

top-eco: $(TOP_ECO)

$(TOP_DIR)/stamps/eco.sum: $(TOP_ROUTED) FORCE
	$(call refresh_sum,$@,$(TOP_ROUTED) $(TOP_CONFIG) flow/$(TOP)/config.mk flow/$(TOP)/routed_setup.tcl \
	  flow/$(TOP)/clock_sizes.tcl flow/$(TOP)/clock_eco.tcl flow/$(TOP)/strip_registers.tcl flow/scripts/top_clock.tcl \
	  $(TILE_CLOCK_FILES),$(PNR_SETTINGS))

$(TOP_ECO): $(TOP_DIR)/stamps/eco.sum
	mkdir -p $(@D)
	cp $(TOP_ROUTED) $(TOP_RESULTS)/5_route.odb
	cp $(TOP_DIR)/route/$(TOP).sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_FLOW) RUN_SCRIPT=$(abspath flow/$(TOP)/clock_sizes.tcl) RUN_LOG_NAME_STEM=5_4_clock_sizes run
	$(TOP_FLOW) RUN_SCRIPT=$(abspath flow/$(TOP)/clock_eco.tcl) RUN_LOG_NAME_STEM=5_5_clock_eco run
	cp $(TOP_DIR)/route/$(TOP).sdc $(@D)/$(TOP).sdc
	cp $(TOP_REPORTS)/clock_eco_trim_drc.rpt $(@D)/drc.rpt
	cp $(TOP_RESULTS)/5_route_eco.odb $@

# ============================================================================
# Release 2.2's routed top with its metal-only changes
# ============================================================================

# The top of record is release 2.2's routed database with the reset mends
# wired to spare gates and METAL bit 0 strapped high, in metal alone. Make
# rebuilds that database from the release commit's own sources and scripts,
# so the commit must be in the checkout's history.
RELEASE_COMMIT := dace0b4f4ddc8ded0b4201a4cb804dc432dc8609
RELEASE_DIR    := $(TOP_DIR)/release
RELEASE_SRC    := $(RELEASE_DIR)/src
RELEASE_FINAL  := $(RELEASE_SRC)/build/$(TOP)/final/$(TOP).odb

# Views of the release's layout that the checks and the hand-off read with it
TOP_RECORD_CHAINS      := $(RELEASE_SRC)/build/$(TOP)/scan_chains.txt
TOP_RECORD_TILE_CHAINS := $(RELEASE_SRC)/build/$(TOP)/scan/tile_chains.txt
TOP_RECORD_FLOORPLAN   := $(RELEASE_SRC)/build/$(TOP)/floorplan/$(TOP).def
TOP_RECORD_BUMPS       := $(RELEASE_SRC)/build/$(TOP)/bumps.csv

$(TOP_RECORD_CHAINS) $(TOP_RECORD_TILE_CHAINS) $(TOP_RECORD_FLOORPLAN) $(TOP_RECORD_BUMPS): $(RELEASE_FINAL)

$(RELEASE_SRC)/Makefile:
	rm -rf $(RELEASE_SRC)
	mkdir -p $(RELEASE_SRC)/build
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_SRC)

$(RELEASE_FINAL): $(RELEASE_SRC)/Makefile
	$(MAKE) -C $(RELEASE_SRC) --no-print-directory NUM_CORES=$(NUM_CORES) tile-final top-final \
	  > $(RELEASE_DIR)/build.log 2>&1 || { tail -n 20 $(RELEASE_DIR)/build.log ; exit 1 ; }

ECO_VARIANT := eco
ECO_RESULTS := $(TOP_WORK)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_FLOW     = $(FLOW) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_WORK) \
               FLOW_VARIANT=$(ECO_VARIANT) DONT_USE_CELLS="$(DONT_USE)"

# The global router's layers, as the flow's settings give them
ECO_ROUTE_ENV = $$($(ECO_FLOW) print-FASTROUTE_TCL print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
                print-MIN_CLK_ROUTING_LAYER | sed 's/: /=/')

# Reset mends
RESET_ECO := $(TOP_DIR)/reset_eco/$(TOP).odb

$(TOP_DIR)/stamps/reset_eco.sum: $(RELEASE_FINAL) FORCE
	$(call refresh_sum,$@,$(RELEASE_FINAL) flow/$(TOP)/reset_eco.tcl $(TOP_CONFIG) flow/$(TOP)/config.mk,$(PNR_SETTINGS))

$(RESET_ECO): $(TOP_DIR)/stamps/reset_eco.sum
	mkdir -p $(@D)
	env $(ECO_ROUTE_ENV) DB_FILE=$(RELEASE_FINAL) DRC_FILE=$(@D)/drc.rpt ODB_FILE=$@ \
	  $(PNR_BATCH) flow/$(TOP)/reset_eco.tcl > $(@D)/reset_eco.log 2>&1 || \
	  { tail -n 20 $(@D)/reset_eco.log ; rm -f $@ ; exit 1 ; }
	grep -h "FLW-097[45]\|FLW-0982" $(@D)/reset_eco.log

# REVISION bit 8 is bit 0 of METAL. Its load moves from the pair's tie-low
# to its tie-high, after the reset mends.
REVISION_STRAP       := $(TOP_DIR)/revision_strap/$(TOP).odb
REVISION_STRAP_BIT   := 8
REVISION_STRAP_VALUE := 1

$(TOP_DIR)/stamps/revision_strap.sum: $(RESET_ECO) FORCE
	$(call refresh_sum,$@,$(RESET_ECO) flow/$(TOP)/metal_strap.tcl $(TOP_CONFIG) flow/$(TOP)/config.mk,$(PNR_SETTINGS) bit $(REVISION_STRAP_BIT)=$(REVISION_STRAP_VALUE))

$(REVISION_STRAP): $(TOP_DIR)/stamps/revision_strap.sum
	mkdir -p $(@D)
	env $(ECO_ROUTE_ENV) DB_FILE=$(RESET_ECO) STRAP_BIT=$(REVISION_STRAP_BIT) STRAP_VALUE=$(REVISION_STRAP_VALUE) \
	  STRAP_THREADS=$(NUM_CORES) DRC_FILE=$(@D)/drc.rpt ODB_FILE=$@ DEF_FILE=$(@D)/$(TOP).def \
	  NETLIST_FILE=$(@D)/$(TOP).v $(PNR_BATCH) flow/$(TOP)/metal_strap.tcl > $(@D)/metal_strap.log 2>&1 || \
	  { tail -n 20 $(@D)/metal_strap.log ; rm -f $@ ; exit 1 ; }
	grep -h "FLW-099[36]" $(@D)/metal_strap.log

# ============================================================================
# Final database, DEF, netlist and GDS merged with the tile's
# ============================================================================

TOP_FINAL_DIR := $(TOP_DIR)/final
TOP_FINAL     := $(TOP_FINAL_DIR)/$(TOP).odb

top-final: $(TOP_FINAL) top-timing top-final-picture

$(TOP_DIR)/stamps/final.sum: $(REVISION_STRAP) FORCE
	$(call refresh_sum,$@,$(REVISION_STRAP) $(TILE_FINAL_GDS) $(TOP_CONFIG) flow/$(TOP)/config.mk,$(PNR_SETTINGS))

# The flow's final report and GDS merge run on the edited database as the
# filled one of a variant of their own
$(TOP_FINAL): $(TOP_DIR)/stamps/final.sum
	mkdir -p $(@D) $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_*
	cp $(REVISION_STRAP) $(ECO_RESULTS)/6_1_fill.odb
	cp $(RELEASE_SRC)/build/$(TOP)/final/$(TOP).sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RELEASE_SRC)/build/$(TOP)/final/$(TOP).sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds
	for kind in def v sdc gds spef; do \
	  cp $(ECO_RESULTS)/6_final.$$kind $(@D)/$(TOP).$$kind || exit 1; \
	done
	cp $(ECO_RESULTS)/6_final.odb $@

$(TOP_FINAL_DIR)/$(TOP).def $(TOP_FINAL_DIR)/$(TOP).gds $(TOP_FINAL_DIR)/$(TOP).v: $(TOP_FINAL)

# ============================================================================
# Routed timing at both corners
# ============================================================================

# Extracted parasitics and the committed constraints of both modes, one
# corner a session, as sign-off times them
TOP_TIMING_CORNERS := slow fast

top-timing: $(foreach corner,$(TOP_TIMING_CORNERS),$(TOP_FINAL_DIR)/timing_$(corner).rpt)

$(TOP_FINAL_DIR)/timing_%.rpt: $(TOP_FINAL) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) flow/scripts/top_timing.tcl \
  flow/scripts/top_clock.tcl
	TIMING_CORNER=$* REPORT_FILE=$(abspath $@) SDC_FILE=$(abspath $(TOP_FUNC_SDC)) \
	  SHIFT_SDC_FILE=$(abspath $(TOP_SHIFT_SDC)) \
	  DB_FILE=$(abspath $(TOP_FINAL)) $(TOP_FLOW) RUN_SCRIPT=$(abspath flow/scripts/top_timing.tcl) \
	  RUN_LOG_NAME_STEM=timing_$* run

# ============================================================================
# Pictures
# ============================================================================

# Drawn by the open tool from DEF, run through the flow so that it reads the
# same LEF files
top-picture: $(TOP_DIR)/place/$(TOP).png

top-final-picture: $(TOP_FINAL_DIR)/$(TOP).png

$(TOP_DIR)/place/$(TOP).def: $(TOP_PLACED)

$(TOP_DIR)/%/$(TOP).png: $(TOP_DIR)/%/$(TOP).def flow/scripts/top_image.tcl
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(TOP_FLOW) OPENROAD_EXE=$(shell command -v openroad) RUN_LOG_NAME_STEM=picture_$* \
	  RUN_SCRIPT=$(abspath flow/scripts/top_image.tcl) run

# Global route's overflow over the layout at the clock tree stage, drawn from
# the first route's report and from the report after the last repair, which
# detailed routing starts from
TOP_CONGESTION_REPORTS := congestion congestion_post_recover_power

top-congestion-map: $(foreach report,$(TOP_CONGESTION_REPORTS),$(TOP_DIR)/grt/$(report).png)

$(TOP_DIR)/grt/$(TOP).def: $(TOP_GRT)
	DB_FILE=$< DEF_FILE=$@ $(PNR_BATCH) flow/scripts/write_def.tcl > $(@D)/write_def.log

$(TOP_DIR)/grt/%.png: $(TOP_DIR)/grt/$(TOP).def $(TOP_GRT) scripts/congestion_map.py
	report=$(TOP_DIR)/grt/$*.rpt ; \
	if [ ! -f $$report ]; then report=$(TOP_DIR)/grt/$*.no_overflow.rpt ; : > $$report ; fi ; \
	$(PYTHON) scripts/congestion_map.py $< $$report $@ --width 1400 --cells \
	  $(addprefix --lef ,$(TILE_FINAL_DIR)/mxu_tile.lef $(filter-out %tech_1x_201209.lef,$(CELL_LEFS)))

# ============================================================================
# Flat timing of both levels
# ============================================================================

# Both netlists linked flat, each tile copy with the routed tile's own
# parasitics, so the crossings are timed without the tile's abstract views.
# The one layout is timed at the period of each grade.
FLAT_SKEW_LIMIT_PS ?= 15
FLAT_PERIODS       := 800 889
flat_sdc            = $(if $(filter 889,$(1)),constraints/$(TOP).func.sdc,$(TOP_FUNC_SDC))
FLAT_REPORTS       := $(foreach corner,$(TOP_TIMING_CORNERS),$(foreach period,$(FLAT_PERIODS), \
                        $(TOP_FINAL_DIR)/flat_$(corner)_$(period).rpt))

top-flat-timing: $(FLAT_REPORTS)

# Lead of each clock gate over its registers, on the routed top
top-gate-leads: $(TOP_FINAL_DIR)/gate_leads.rpt

$(TOP_FINAL_DIR)/gate_leads.rpt: $(TOP_FINAL) flow/scripts/gate_leads.tcl flow/scripts/top_clock.tcl
	cp $(TOP_FINAL) $(TOP_RESULTS)/gate_leads.odb
	cp $(TOP_FINAL_DIR)/$(TOP).sdc $(TOP_RESULTS)/gate_leads.sdc
	LEAD_DB=gate_leads.odb LEAD_SDC=gate_leads.sdc REPORT_FILE=$(abspath $@) \
	  $(TOP_FLOW) RUN_SCRIPT=$(abspath flow/scripts/gate_leads.tcl) RUN_LOG_NAME_STEM=gate_leads run

# A failing report stays as flat_CORNER_PERIOD.fail.rpt, so that make never
# takes it for a result. The constraints go by a name of their own, since the
# flow's settings export SDC_FILE over the environment.
# $(call flat_rule,CORNER,PERIOD)
define flat_rule
$(TOP_FINAL_DIR)/flat_$(1)_$(2).rpt: $(TOP_FINAL_DIR)/timing_$(1).rpt $(call flat_sdc,$(2)) flow/scripts/flat_timing.tcl \
  flow/scripts/top_clock.tcl
	rm -f $$@ $(TOP_FINAL_DIR)/flat_$(1)_$(2).fail.rpt
	TIMING_CORNER=$(1) REPORT_FILE=$$(abspath $(TOP_FINAL_DIR)/flat_$(1)_$(2).fail.rpt) \
	  FLAT_SDC_FILE=$$(abspath $(call flat_sdc,$(2))) \
	  TOP_NETLIST=$$(abspath $(TOP_FINAL_DIR)/$(TOP).v) TOP_SPEF=$$(abspath $(TOP_FINAL_DIR)/timing_$(1).spef) \
	  TILE_FINAL_DIR=$$(abspath build/mxu_tile/final) FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) \
	  $$(TOP_FLOW) RUN_SCRIPT=$$(abspath flow/scripts/flat_timing.tcl) RUN_LOG_NAME_STEM=flat_$(1)_$(2) run
	mv $(TOP_FINAL_DIR)/flat_$(1)_$(2).fail.rpt $$@
endef

$(foreach corner,$(TOP_TIMING_CORNERS),$(foreach period,$(FLAT_PERIODS),$(eval $(call flat_rule,$(corner),$(period)))))

# ============================================================================
# Paths short of the 1.25 GHz grade
# ============================================================================

# Every path of the routed top, and of both levels flat, with under 89 ps of
# setup slack at 889 ps, with its slack on the same layout under the 800 ps
# constraints. The 800 ps runs list every path, so that each one is found.
GRADE_MARGIN_PS := 89
RELEASED_SDC    := constraints/$(TOP).func.sdc
SLACK_INPUTS    := $(TOP_FINAL_DIR)/timing_slow.rpt $(TOP_FUNC_SDC) $(RELEASED_SDC) flow/scripts/stage_timing.tcl \
                   flow/$(TOP)/stages.tcl flow/$(TILE)/stages.tcl

slack_sdc   = $(if $(filter 800,$(1)),$(TOP_FUNC_SDC),$(RELEASED_SDC))
slack_limit = $(if $(filter 800,$(1)),100000,$(GRADE_MARGIN_PS))

# Worst path of each interface and stage of the routed top with the tile's
# view, at the period of each grade
.PHONY: top-slack-list top-final-stages

top-final-stages: $(TOP_FINAL_DIR)/stages_top_800.rpt $(TOP_FINAL_DIR)/stages_top_889.rpt

top-slack-list: $(TOP_FINAL_DIR)/slack_top.txt $(TOP_FINAL_DIR)/slack_flat.txt

$(TOP_FINAL_DIR)/stages_top_%.rpt: $(SLACK_INPUTS)
	DB_FILE=$(TOP_FINAL) SPEF_FILE=$(TOP_FINAL_DIR)/timing_slow.spef SDC_FILE=$(call slack_sdc,$*) \
	  LIB_FILES="$(SLOW_LIBS) $(TILE_SLOW_VIEW)" STAGES_FILE=flow/$(TOP)/stages.tcl \
	  SLACK_LIMIT_PS=$(call slack_limit,$*) REPORT_FILE=$@ $(PNR_BATCH) flow/scripts/stage_timing.tcl \
	  > $(@:.rpt=.log) 2>&1 || { tail -n 20 $(@:.rpt=.log) ; exit 1 ; }

$(TOP_FINAL_DIR)/stages_flat_%.rpt: $(SLACK_INPUTS)
	FLAT_TILE_DIR=build/$(TILE)/final TOP_NETLIST=$(TOP_FINAL_DIR)/$(TOP).v \
	  SPEF_FILE=$(TOP_FINAL_DIR)/timing_slow.spef SDC_FILE=$(call slack_sdc,$*) LIB_FILES="$(SLOW_LIBS)" \
	  STAGES_FILE=flow/$(TOP)/stages.tcl SLACK_LIMIT_PS=$(call slack_limit,$*) REPORT_FILE=$@ \
	  $(PNR_BATCH) flow/scripts/stage_timing.tcl > $(@:.rpt=.log) 2>&1 || { tail -n 20 $(@:.rpt=.log) ; exit 1 ; }

$(TOP_FINAL_DIR)/slack_%.txt: $(TOP_FINAL_DIR)/stages_%_889.rpt $(TOP_FINAL_DIR)/stages_%_800.rpt scripts/slack_list.py
	$(PYTHON) scripts/slack_list.py --base $< --other $(word 2,$^) --margin $(GRADE_MARGIN_PS) \
	  --title "Paths of the $* timing under $(GRADE_MARGIN_PS) ps of setup slack at 889 ps (before), timed at 800 ps (after), SS" \
	  --out $@

.SECONDARY: $(foreach view,top flat,$(foreach period,889 800,$(TOP_FINAL_DIR)/stages_$(view)_$(period).rpt))
