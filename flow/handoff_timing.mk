# ============================================================================
# handoff_timing.mk : hand-off constraints and timing models, with checks
# ============================================================================

ifndef PNR_BATCH
include tools/tools.mk
endif

HANDOFF_TIMING_TOP     := build/handoff/sabal_mxu
HANDOFF_TIMING_TILE    := build/handoff/mxu_tile
HANDOFF_TIMING_WORK    := build/handoff_timing
HANDOFF_TIMING_MODES   := func func_1250 shift
HANDOFF_TIMING_CORNERS := SS TT FF
HANDOFF_MODEL_CORNERS  := SS FF
HANDOFF_MODEL_LIMIT_PS ?= 5
HANDOFF_TIME_LIMIT_S   ?= 1800
HANDOFF_CORES          ?= 4

TOP_TIMING_WORK  := $(HANDOFF_TIMING_WORK)/sabal_mxu
TILE_TIMING_WORK := $(HANDOFF_TIMING_WORK)/mxu_tile

# Cell libraries of a corner
handoff_cell_libs = $(subst _SS_,_$(1)_,$(SLOW_LIBS))

# Every session has a time limit, and its output goes to a log whose end is
# shown if it fails
HANDOFF_RUN = timeout $(HANDOFF_TIME_LIMIT_S) env
logged      = > $(1) 2>&1 || { tail -n 30 $(1) ; echo "failed, log in $(1)" ; exit 1 ; }

.PHONY: handoff-timing handoff-timing-views handoff-timing-checks

# ============================================================================
# Layout results
# ============================================================================

# Final folders that exist are named by their absolute paths, which no rule
# makes, so that make compares the dates of their files but never starts a
# layout stage for them. A folder that is missing comes from its own rules.
layout_result = $(if $(wildcard $(1)),$(abspath $(1)),$(1))

TOP_FINAL_RESULTS  := $(call layout_result,build/sabal_mxu/final)
TILE_FINAL_RESULTS := $(call layout_result,build/mxu_tile/final)

TOP_HANDOFF_DB    := $(TOP_FINAL_RESULTS)/sabal_mxu.odb
TOP_HANDOFF_SPEF  := $(TOP_FINAL_RESULTS)/sabal_mxu.spef
TOP_HANDOFF_V     := $(TOP_FINAL_RESULTS)/sabal_mxu.v
TILE_HANDOFF_DB   := $(TILE_FINAL_RESULTS)/mxu_tile.odb
TILE_HANDOFF_V    := $(TILE_FINAL_RESULTS)/mxu_tile.v
TILE_HANDOFF_LEF  := $(TILE_FINAL_RESULTS)/mxu_tile.lef
HANDOFF_TECH_LEF  := $(word 1,$(CELL_LEFS))
tile_handoff_spef  = $(TILE_FINAL_RESULTS)/mxu_tile_$(1).spef

# Files that the final stages write beside their databases and views. They
# are written first, so their dates are not compared.
$(TOP_HANDOFF_SPEF) $(TOP_HANDOFF_V): | $(TOP_HANDOFF_DB) ;
$(TILE_HANDOFF_V): | $(TILE_HANDOFF_DB) ;
$(TILE_FINAL_RESULTS)/mxu_tile_%.spef: | $(TILE_FINAL_RESULTS)/mxu_tile_%.lib ;

# ============================================================================
# Tile timing views
# ============================================================================

TILE_HANDOFF_LIBS := $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(HANDOFF_TIMING_TILE)/mxu_tile_$(corner).lib)

$(HANDOFF_TIMING_TILE)/mxu_tile_%.lib: $(TILE_FINAL_RESULTS)/mxu_tile_%.lib
	mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Self-contained constraints
# ============================================================================

# Each reference pin is chosen once with every corner loaded, so that it
# suits all of them. The same constraints with the pins written out as
# latency figures, one file a corner, serve the model check.
# The 1.25 GHz grade's functional constraints are handed off as the mode
# func_1250 of the same layout
handoff_source = constraints/$(1)$(if $(filter func_1250,$(2)),_1250.func,.$(2)).sdc

HANDOFF_SDCS := $(foreach mode,$(HANDOFF_TIMING_MODES),$(HANDOFF_TIMING_TOP)/sabal_mxu.$(mode).sdc \
                  $(HANDOFF_TIMING_TILE)/mxu_tile.$(mode).sdc)

.SECONDEXPANSION:

$(HANDOFF_TIMING_TOP)/sabal_mxu.%.sdc $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(TOP_TIMING_WORK)/sabal_mxu.%.$(corner).sdc): \
  $$(call handoff_source,sabal_mxu,$$*) $(TOP_HANDOFF_DB) $(TOP_HANDOFF_SPEF) $(TILE_HANDOFF_LIBS) flow/scripts/handoff_sdc.tcl
	mkdir -p $(@D) $(TOP_TIMING_WORK)
	CORNERS="$(HANDOFF_TIMING_CORNERS)" \
	  $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(corner)_LIB_FILES="$(call handoff_cell_libs,$(corner)) \
	    $(HANDOFF_TIMING_TILE)/mxu_tile_$(corner).lib" $(corner)_SPEF_FILE=$(TOP_HANDOFF_SPEF)) \
	  DB_FILE=$(TOP_HANDOFF_DB) SDC_FILE=$< DRAFT_SDC=$(TOP_TIMING_WORK)/sabal_mxu.$*.draft.sdc \
	  HANDOFF_SDC=$(HANDOFF_TIMING_TOP)/sabal_mxu.$*.sdc CORNER_SDC_STEM=$(TOP_TIMING_WORK)/sabal_mxu.$* \
	  $(HANDOFF_RUN) $(PNR_BATCH) flow/scripts/handoff_sdc.tcl $(call logged,$(TOP_TIMING_WORK)/sabal_mxu.$*.sdc.log)
	@grep -h FLW-0975 $(TOP_TIMING_WORK)/sabal_mxu.$*.sdc.log

$(HANDOFF_TIMING_TILE)/mxu_tile.%.sdc $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(TILE_TIMING_WORK)/mxu_tile.%.$(corner).sdc): \
  $$(call handoff_source,mxu_tile,$$*) $(TILE_HANDOFF_DB) $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(call tile_handoff_spef,$(corner))) \
  flow/scripts/handoff_sdc.tcl
	mkdir -p $(@D) $(TILE_TIMING_WORK)
	CORNERS="$(HANDOFF_TIMING_CORNERS)" \
	  $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(corner)_LIB_FILES="$(call handoff_cell_libs,$(corner))" \
	    $(corner)_SPEF_FILE=$(call tile_handoff_spef,$(corner))) \
	  DB_FILE=$(TILE_HANDOFF_DB) SDC_FILE=$< DRAFT_SDC=$(TILE_TIMING_WORK)/mxu_tile.$*.draft.sdc \
	  HANDOFF_SDC=$(HANDOFF_TIMING_TILE)/mxu_tile.$*.sdc CORNER_SDC_STEM=$(TILE_TIMING_WORK)/mxu_tile.$* \
	  $(HANDOFF_RUN) $(PNR_BATCH) flow/scripts/handoff_sdc.tcl $(call logged,$(TILE_TIMING_WORK)/mxu_tile.$*.sdc.log)
	@grep -h FLW-0975 $(TILE_TIMING_WORK)/mxu_tile.$*.sdc.log

# ============================================================================
# Top timing models
# ============================================================================

# Written like the tile's views, one corner a session, from the functional
# constraints without set_driving_cell, so that no driver on a clock port
# enters the model's arcs
TOP_HANDOFF_LIBS := $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(HANDOFF_TIMING_TOP)/sabal_mxu_$(corner).lib)

$(TOP_TIMING_WORK)/sabal_mxu.views.sdc: $(HANDOFF_TIMING_TOP)/sabal_mxu.func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@.part
	! cmp -s $< $@.part
	mv $@.part $@

$(HANDOFF_TIMING_TOP)/sabal_mxu_%.lib: $(TOP_HANDOFF_DB) $(TOP_HANDOFF_SPEF) $(TOP_TIMING_WORK)/sabal_mxu.views.sdc \
  $(HANDOFF_TIMING_TILE)/mxu_tile_%.lib flow/scripts/handoff_lib.tcl $(PNR_TIMING_HOOK)
	TIMING_HOOK=$(PNR_TIMING_HOOK) \
	  LIB_FILES="$(call handoff_cell_libs,$*) $(HANDOFF_TIMING_TILE)/mxu_tile_$*.lib" DB_FILE=$(TOP_HANDOFF_DB) \
	  SPEF_FILE=$(TOP_HANDOFF_SPEF) SDC_FILE=$(TOP_TIMING_WORK)/sabal_mxu.views.sdc MODEL_NAME=sabal_mxu_$* \
	  LIB_FILE=$(TOP_TIMING_WORK)/sabal_mxu_$*.lib \
	  $(HANDOFF_RUN) $(PNR_BATCH) flow/scripts/handoff_lib.tcl $(call logged,$(TOP_TIMING_WORK)/sabal_mxu_$*.lib.log)
	mv $(TOP_TIMING_WORK)/sabal_mxu_$*.lib $@

handoff-timing-views: $(HANDOFF_SDCS) $(TILE_HANDOFF_LIBS) $(TOP_HANDOFF_LIBS)

# ============================================================================
# Constraint check
# ============================================================================

# The kit's clock gates give their enabled falling arc a condition and their
# rising arc none. With SE held at 1 in shift, the open timer takes that
# condition as met, drops the rising arc and leaves every register behind a
# gate without a clock edge. The check reads run-time copies of the
# sequential libraries without that condition.
CHECK_LIBERTY := $(HANDOFF_TIMING_WORK)/liberty
CHECK_LIBS    := $(foreach library,$(SLOW_LIBS),$(if $(findstring _SEQ_,$(library)), \
                   $(CHECK_LIBERTY)/$(notdir $(library)),$(library)))

$(CHECK_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@.part
	! cmp -s $< $@.part
	mv $@.part $@

SDC_CHECKS := $(foreach mode,$(HANDOFF_TIMING_MODES),$(TOP_TIMING_WORK)/sabal_mxu.$(mode).sdc_check.txt \
                $(TILE_TIMING_WORK)/mxu_tile.$(mode).sdc_check.txt)

# $(call sdc_check,LEVEL,LEF_FILES,LIB_FILES,NETLIST,SPEF)
sdc_check = LEF_FILES="$(2)" LIB_FILES="$(3)" NETLIST_FILE=$(4) DESIGN_NAME=$(1) SPEF_FILE=$(5) \
  SDC_FILE=$< REPORT_FILE=$@.part $(HANDOFF_RUN) $(OPENROAD_BATCH) flow/scripts/handoff_sdc_check.tcl \
  > $(@:.txt=.log) 2>&1 ; status=$$? ; grep -hE '^(FAIL|SDC-CHECK)|^Error' $(@:.txt=.log) ; \
  [ $$status -eq 0 ] && mv $@.part $@

$(TOP_TIMING_WORK)/sabal_mxu.%.sdc_check.txt: $(HANDOFF_TIMING_TOP)/sabal_mxu.%.sdc $(CHECK_LIBS) \
  $(HANDOFF_TIMING_TILE)/mxu_tile_SS.lib $(TILE_HANDOFF_LEF) $(TOP_HANDOFF_V) $(TOP_HANDOFF_SPEF) \
  flow/scripts/handoff_sdc_check.tcl
	@mkdir -p $(@D)
	@$(call sdc_check,sabal_mxu,$(CELL_LEFS) $(TILE_HANDOFF_LEF),$(CHECK_LIBS) $(HANDOFF_TIMING_TILE)/mxu_tile_SS.lib,$(TOP_HANDOFF_V),$(TOP_HANDOFF_SPEF))

$(TILE_TIMING_WORK)/mxu_tile.%.sdc_check.txt: $(HANDOFF_TIMING_TILE)/mxu_tile.%.sdc $(CHECK_LIBS) \
  $(TILE_HANDOFF_V) $(call tile_handoff_spef,SS) flow/scripts/handoff_sdc_check.tcl
	@mkdir -p $(@D)
	@$(call sdc_check,mxu_tile,$(CELL_LEFS),$(CHECK_LIBS),$(TILE_HANDOFF_V),$(call tile_handoff_spef,SS))

# ============================================================================
# Model check
# ============================================================================

# Port slacks of the routed top, timed by the router as the model was
# written, and by the open timer, against those of one instance of the
# model, under the same port constraints at each corner. The router's
# sessions take the timer settings that make it agree with the open timer.
MODEL_CHECK_FIGURES := $(foreach corner,$(HANDOFF_MODEL_CORNERS), \
  $(foreach side,layout open model,$(TOP_TIMING_WORK)/ports_$(side)_$(corner).tsv))

$(TOP_TIMING_WORK)/ports_%.sdc: $(TOP_TIMING_WORK)/sabal_mxu.func.%.sdc
	sed '/^set_driving_cell/d' $< > $@.part
	! cmp -s $< $@.part
	mv $@.part $@

$(TOP_TIMING_WORK)/ports_layout_%.tsv: $(TOP_HANDOFF_DB) $(TOP_HANDOFF_SPEF) $(TOP_HANDOFF_V) \
  $(TOP_TIMING_WORK)/ports_%.sdc $(HANDOFF_TIMING_TILE)/mxu_tile_%.lib flow/scripts/handoff_timing_ports.tcl \
  $(PNR_TIMING_HOOK)
	TIMING_HOOK=$(PNR_TIMING_HOOK) ROLE=layout DESIGN_NAME=sabal_mxu NETLIST_FILE=$(TOP_HANDOFF_V) DB_FILE=$(TOP_HANDOFF_DB) \
	  LIB_FILES="$(call handoff_cell_libs,$*) $(HANDOFF_TIMING_TILE)/mxu_tile_$*.lib" SPEF_FILE=$(TOP_HANDOFF_SPEF) \
	  SDC_FILE=$(TOP_TIMING_WORK)/ports_$*.sdc FIGURES_FILE=$@ \
	  $(HANDOFF_RUN) $(PNR_BATCH) flow/scripts/handoff_timing_ports.tcl $(call logged,$(@:.tsv=.log))

$(TOP_TIMING_WORK)/ports_open_%.tsv: $(TOP_HANDOFF_SPEF) $(TOP_HANDOFF_V) $(TILE_HANDOFF_LEF) \
  $(TOP_TIMING_WORK)/ports_%.sdc $(HANDOFF_TIMING_TILE)/mxu_tile_%.lib flow/scripts/handoff_timing_ports.tcl
	ROLE=layout DESIGN_NAME=sabal_mxu NETLIST_FILE=$(TOP_HANDOFF_V) LEF_FILES="$(CELL_LEFS) $(TILE_HANDOFF_LEF)" \
	  LIB_FILES="$(call handoff_cell_libs,$*) $(HANDOFF_TIMING_TILE)/mxu_tile_$*.lib" SPEF_FILE=$(TOP_HANDOFF_SPEF) \
	  SDC_FILE=$(TOP_TIMING_WORK)/ports_$*.sdc FIGURES_FILE=$@ \
	  $(HANDOFF_RUN) $(OPENROAD_BATCH) flow/scripts/handoff_timing_ports.tcl $(call logged,$(@:.tsv=.log))

$(TOP_TIMING_WORK)/ports_model_%.tsv: $(HANDOFF_TIMING_TOP)/sabal_mxu_%.lib $(TOP_HANDOFF_V) \
  $(TOP_TIMING_WORK)/ports_%.sdc flow/scripts/handoff_timing_ports.tcl
	ROLE=model DESIGN_NAME=sabal_mxu NETLIST_FILE=$(TOP_HANDOFF_V) LEF_FILES=$(HANDOFF_TECH_LEF) \
	  LIB_FILES=$< SDC_FILE=$(TOP_TIMING_WORK)/ports_$*.sdc FIGURES_FILE=$@ \
	  $(HANDOFF_RUN) $(OPENROAD_BATCH) flow/scripts/handoff_timing_ports.tcl $(call logged,$(@:.tsv=.log))

# The report stays in the work folder when the check fails
$(HANDOFF_TIMING_TOP)/model_check.txt: $(MODEL_CHECK_FIGURES) scripts/handoff_timing_compare.py
	python3 scripts/handoff_timing_compare.py --design sabal_mxu --limit $(HANDOFF_MODEL_LIMIT_PS) \
	  --command "make handoff-timing" --out $(TOP_TIMING_WORK)/model_check.txt \
	  $(foreach corner,$(HANDOFF_MODEL_CORNERS),--corner $(corner):$(TOP_TIMING_WORK)/ports_layout_$(corner).tsv:$(TOP_TIMING_WORK)/ports_model_$(corner).tsv:$(TOP_TIMING_WORK)/ports_open_$(corner).tsv) \
	  > /dev/null || { grep -E '^(FAIL|MODEL-CHECK)' $(TOP_TIMING_WORK)/model_check.txt ; exit 1 ; }
	cp $(TOP_TIMING_WORK)/model_check.txt $@

handoff-timing-checks: $(SDC_CHECKS) $(HANDOFF_TIMING_TOP)/model_check.txt

# ============================================================================
# Views and checks
# ============================================================================

HANDOFF_TIMING_FILES := $(HANDOFF_SDCS) $(TILE_HANDOFF_LIBS) $(TOP_HANDOFF_LIBS) $(SDC_CHECKS) \
  $(HANDOFF_TIMING_TOP)/model_check.txt $(MODEL_CHECK_FIGURES) $(TOP_TIMING_WORK)/sabal_mxu.views.sdc

$(HANDOFF_TIMING_FILES): NUM_CORES = $(HANDOFF_CORES)

# Kept for reading, though only the checks use them
.SECONDARY: $(foreach mode,$(HANDOFF_TIMING_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS), \
              $(TOP_TIMING_WORK)/sabal_mxu.$(mode).$(corner).sdc $(TILE_TIMING_WORK)/mxu_tile.$(mode).$(corner).sdc)) \
            $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(TOP_TIMING_WORK)/ports_$(corner).sdc)

# Each verdict is shown again when everything is up to date
handoff-timing: handoff-timing-views handoff-timing-checks
	@tail -q -n 1 $(SDC_CHECKS)
	@awk '/^Largest difference/ { shown = 1 } shown && /^$$/ { blanks++ } shown && blanks < 2' \
	  $(HANDOFF_TIMING_TOP)/model_check.txt
	@tail -n 1 $(HANDOFF_TIMING_TOP)/model_check.txt
