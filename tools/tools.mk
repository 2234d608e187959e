# ============================================================================
# tools.mk : tool commands and shared variables
# ============================================================================

NUM_CORES    ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# ============================================================================
# Cell libraries
# ============================================================================

# LVT is the main flavour and comes first; SLVT is allowed up to the cap
slow_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz

SLOW_LIBS  := $(call slow_libs,LVT) $(call slow_libs,SLVT)
CELL_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
WIRE_RC    := $(PLATFORM_DIR)/setRC.tcl

# The platform's own bars, and the flops that have no scan twin
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# ============================================================================
# Synthesis (gatesyn)
# ============================================================================

SYNTH_EFFORT ?= medium

# $(call synthesize,TOP,RTL_FILES,SDC,OUT_DIR[,BLACKBOXES])
synthesize = mkdir -p $(4) && \
  NUM_CORES=$(NUM_CORES) SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) \
  SYNTH_OUT=$(4) SYNTH_BLACKBOXES="$(5)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(CELL_LEFS)" SYNTH_WIRE_RC=$(WIRE_RC) \
  SYNTH_DONT_USE="$(DONT_USE)" \
  gatesyn --run-record $(4)/run.json tools/synth.tcl > $(4)/synth.log 2>&1

# Settings that change the netlist, for content stamps
SYNTH_SETTINGS = gatesyn $(shell gatesyn --version 2>/dev/null) effort=$(SYNTH_EFFORT) $(DONT_USE)

# ============================================================================
# Place and route (laypnr, through OpenROAD-flow-scripts)
# ============================================================================

PNR_EXE := $(shell command -v laypnr)

# The flow's make, with the placer and router in place of OpenROAD
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES)

# One batch session of the placer and router on a Tcl script
PNR_BATCH = $(PNR_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit

# Sourced first by the router's sessions that write or check hand-off timing
PNR_TIMING_HOOK := tools/timing_hook.tcl

# Settings that change the layout, for content stamps
PNR_SETTINGS = $(shell $(PNR_EXE) -version 2>/dev/null) $(DONT_USE)

# ============================================================================
# Open tools
# ============================================================================

# Pictures read DEF, since the router's databases are its own
OPENROAD_BATCH = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(NUM_CORES) -exit
