# ============================================================================
# eco.mk : late change on the released top, built from its patch
# ============================================================================

ECO          := depth_tile
ECO_DIR      := build/eco/$(ECO)
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_RELEASED := rtl model tb tests designs constraints
ECO_DESIGN   := $(ECO_DIR)/$(TOP).json
ECO_NETLIST  := $(ECO_DIR)/synth/$(TOP).v

.PHONY: eco-src eco-synth

# ============================================================================
# Patched copy of the sources
# ============================================================================

# The released files are copied and patched under build/, never in place
eco-src: $(ECO_DESIGN)

$(ECO_DIR)/stamps/src.sum: FORCE
	$(call refresh_sum,$@,$(ECO_PATCHES) $(shell git ls-files $(ECO_RELEASED)),copy)

$(ECO_DESIGN): $(ECO_DIR)/stamps/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_RELEASED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --out tests/cases > /dev/null
	$(PYTHON) scripts/eco_design.py --design $(ECO_SRC)/designs/$(TOP).json --prefix $(ECO_SRC) --out $@

# ============================================================================
# Synthesis of the patched top
# ============================================================================

eco-synth: $(ECO_NETLIST)

$(ECO_DIR)/stamps/synth.sum: $(ECO_DESIGN) FORCE
	$(call refresh_sum,$@,$(ECO_DESIGN) $(wildcard $(ECO_SRC)/rtl/*.sv) tools/synth.tcl $(TOP_FUNC_SDC),$(SYNTH_SETTINGS))

$(ECO_NETLIST): $(ECO_DIR)/stamps/synth.sum
	$(call synthesize,$(TOP),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))"),$(TOP_FUNC_SDC),$(ECO_DIR)/synth,mxu_tile)
	@cat $(ECO_DIR)/synth/cells.txt

# ============================================================================
# Layout: the change on the released routed top
# ============================================================================

ECO_CHANGED   := eco/$(ECO)/changed_registers.txt
ECO_EDITS     := $(ECO_DIR)/layout/edits.txt
ECO_LAYOUT    := $(ECO_DIR)/layout/$(TOP).odb
ECO_CHAINS    := $(ECO_DIR)/scan_chains.txt
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FINAL     := $(ECO_FINAL_DIR)/$(TOP).odb
ECO_SCRIPTS   := flow/$(TOP)/eco_layout.tcl flow/scripts/top_scan_trace.tcl scripts/eco_cone.py scripts/netlist.py

ECO_WORK      := $(abspath $(ECO_DIR)/orfs)
ECO_RESULTS   := $(ECO_WORK)/results/asap7/$(TOP)/$(ECO)
ECO_REPORTS   := $(ECO_WORK)/reports/asap7/$(TOP)/$(ECO)
ECO_FLOW       = $(FLOW) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO) \
                 DONT_USE_CELLS="$(DONT_USE)"

.PHONY: eco-layout eco-timing eco-picture

eco-layout: $(ECO_FINAL) $(ECO_FINAL_DIR)/changes.rpt eco-timing eco-picture

# The released layout is only read here, and never built
$(ECO_DIR)/stamps/layout.sum: $(ECO_NETLIST) FORCE
	$(call refresh_sum,$@,$(ECO_NETLIST) $(ECO_CHANGED) $(addprefix $(TOP_FINAL_DIR)/$(TOP).,odb v sdc) \
	  $(TOP_SCAN_CHAINS) $(TOP_TILE_CHAINS) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_CONFIG) flow/$(TOP)/config.mk \
	  $(ECO_SCRIPTS),$(PNR_SETTINGS))

$(ECO_LAYOUT): $(ECO_DIR)/stamps/layout.sum
	mkdir -p $(@D) $(ECO_RESULTS)
	$(PYTHON) scripts/eco_cone.py --netlist $(ECO_NETLIST) --layout $(TOP_FINAL_DIR)/$(TOP).v \
	  --changed $(ECO_CHANGED) --lef $(CELL_LEFS) --out $(ECO_EDITS)
	cp $(TOP_FINAL_DIR)/$(TOP).odb $(ECO_RESULTS)/5_route.odb
	cp $(TOP_FINAL_DIR)/$(TOP).sdc $(ECO_RESULTS)/5_route.sdc
	ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_REPORT=$(abspath $(@D)/eco.rpt) \
	  RELEASED_CHAINS=$(abspath $(TOP_SCAN_CHAINS)) TILE_CHAINS_FILE=$(abspath $(TOP_TILE_CHAINS)) \
	  SCAN_CHAINS_FILE=$(abspath $(ECO_CHAINS)) \
	  $(ECO_FLOW) RUN_SCRIPT=$(abspath flow/$(TOP)/eco_layout.tcl) RUN_LOG_NAME_STEM=5_5_eco run
	cp $(TOP_FINAL_DIR)/$(TOP).sdc $(@D)/$(TOP).sdc
	cp $(ECO_REPORTS)/eco_drc.rpt $(@D)/drc.rpt
	cp $(ECO_RESULTS)/5_route_eco.odb $@

$(ECO_CHAINS): $(ECO_LAYOUT)

# ============================================================================
# Final database, DEF, netlist and GDS merged with the tile's
# ============================================================================

$(ECO_DIR)/stamps/final.sum: $(ECO_LAYOUT) FORCE
	$(call refresh_sum,$@,$(ECO_LAYOUT) $(TILE_FINAL_GDS) $(TOP_CONFIG) flow/$(TOP)/config.mk,$(PNR_SETTINGS))

$(ECO_FINAL): $(ECO_DIR)/stamps/final.sum
	mkdir -p $(@D)
	cp $(ECO_LAYOUT) $(ECO_RESULTS)/5_route.odb
	cp $(ECO_DIR)/layout/$(TOP).sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) do-finish do-gds
	for kind in def v sdc gds spef; do \
	  cp $(ECO_RESULTS)/6_final.$$kind $(@D)/$(TOP).$$kind || exit 1; \
	done
	cp $(ECO_RESULTS)/6_final.odb $@

$(ECO_FINAL_DIR)/$(TOP).def $(ECO_FINAL_DIR)/$(TOP).gds $(ECO_FINAL_DIR)/$(TOP).v: $(ECO_FINAL)

# Cells and nets against the released layout, from both final DEFs. The
# released DEF is no prerequisite, since its rule would check the released
# stages.
$(ECO_FINAL_DIR)/changes.rpt: $(ECO_FINAL_DIR)/$(TOP).def scripts/eco_report.py
	$(PYTHON) scripts/eco_report.py --released $(TOP_FINAL_DIR)/$(TOP).def --changed $< \
	  --fill "$$($(ECO_FLOW) print-FILL_CELLS | sed 's/^[A-Z_]*: //')" --out $@

# ============================================================================
# Routed timing at both corners
# ============================================================================

eco-timing: $(foreach corner,$(TOP_TIMING_CORNERS),$(ECO_FINAL_DIR)/timing_$(corner).rpt)

$(ECO_FINAL_DIR)/timing_%.rpt: $(ECO_FINAL) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) flow/scripts/top_timing.tcl \
  flow/scripts/top_clock.tcl
	TIMING_CORNER=$* REPORT_FILE=$(abspath $@) SDC_FILE=$(abspath $(TOP_FUNC_SDC)) \
	  SHIFT_SDC_FILE=$(abspath $(TOP_SHIFT_SDC)) \
	  DB_FILE=$(abspath $(ECO_FINAL)) $(ECO_FLOW) RUN_SCRIPT=$(abspath flow/scripts/top_timing.tcl) \
	  RUN_LOG_NAME_STEM=timing_$* run

# ============================================================================
# Picture
# ============================================================================

eco-picture: $(ECO_FINAL_DIR)/$(TOP).png $(ECO_FINAL_DIR)/$(TOP)_cells.png

$(ECO_FINAL_DIR)/$(TOP).png: $(ECO_FINAL_DIR)/$(TOP).def flow/scripts/top_image.tcl
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(ECO_FLOW) OPENROAD_EXE=$(shell command -v openroad) RUN_LOG_NAME_STEM=picture_final \
	  RUN_SCRIPT=$(abspath flow/scripts/top_image.tcl) run

# ============================================================================
# Flat timing of the changed top with the tiles
# ============================================================================

.PHONY: eco-flat-timing eco-checks

eco-flat-timing: $(foreach corner,$(TOP_TIMING_CORNERS),$(ECO_FINAL_DIR)/flat_$(corner).rpt)

$(ECO_FINAL_DIR)/flat_%.rpt: $(ECO_FINAL_DIR)/timing_%.rpt $(TOP_FUNC_SDC) flow/scripts/flat_timing.tcl \
  flow/scripts/top_clock.tcl
	rm -f $@ $(ECO_FINAL_DIR)/flat_$*.fail.rpt
	TIMING_CORNER=$* REPORT_FILE=$(abspath $(ECO_FINAL_DIR)/flat_$*.fail.rpt) SDC_FILE=$(abspath $(TOP_FUNC_SDC)) \
	  TOP_NETLIST=$(abspath $(ECO_FINAL_DIR)/$(TOP).v) TOP_SPEF=$(abspath $(ECO_FINAL_DIR)/timing_$*.spef) \
	  TILE_FINAL_DIR=$(abspath build/mxu_tile/final) FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) \
	  $(ECO_FLOW) RUN_SCRIPT=$(abspath flow/scripts/flat_timing.tcl) RUN_LOG_NAME_STEM=flat_$* run
	mv $(ECO_FINAL_DIR)/flat_$*.fail.rpt $@

# ============================================================================
# The project's own checks on the changed top
# ============================================================================

# Chain 6 takes the 14 new core flops, the others keep their lengths
ECO_CHAIN_LENGTHS := 4141,4142,4155

eco-checks: eco-layout
	status=0 ; \
	$(MAKE) --no-print-directory reset-sim \
	  RESET_SIM_RTL="$$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")" \
	  || status=1 ; \
	$(PYTHON) scripts/check_latency.py --top $(ECO_NETLIST) --tile $(TILE_NETLIST) || status=1 ; \
	$(MAKE) --no-print-directory vt-share VT_DESIGN=$(ECO_FINAL_DIR)/$(TOP).v \
	  VT_BLOCKS=mxu_tile=build/mxu_tile/final/mxu_tile.v || status=1 ; \
	$(MAKE) --no-print-directory top-scan-sim TOP_SCAN_NETLIST=$(ECO_FINAL_DIR)/$(TOP).v \
	  TOP_SCAN_CHAIN_LIST=$(ECO_CHAINS) || status=1 ; \
	$(MAKE) --no-print-directory eco-flat-timing || status=1 ; \
	$(MAKE) --no-print-directory floorplan-top TOP_CHECK_DEF=$(ECO_FINAL_DIR)/$(TOP).def \
	  TOP_CHECK_CHAINS=$(ECO_CHAINS) TOP_CHECK_LENGTHS=$(ECO_CHAIN_LENGTHS) || status=1 ; \
	exit $$status

# ============================================================================
# Picture of the new cells
# ============================================================================

$(ECO_FINAL_DIR)/$(TOP)_cells.png: $(ECO_FINAL_DIR)/$(TOP).def flow/scripts/eco_image.tcl
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(ECO_FLOW) OPENROAD_EXE=$(shell command -v openroad) RUN_LOG_NAME_STEM=picture_cells \
	  RUN_SCRIPT=$(abspath flow/scripts/eco_image.tcl) run
