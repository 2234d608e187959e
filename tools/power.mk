# ============================================================================
# power.mk : whole-block power of the workloads (poppy, laypnr)
# ============================================================================

ifndef PNR_BATCH
include tools/tools.mk
endif

POWER_DIR          := build/power
POWER_TOP_NETLIST  ?= build/sabal_mxu/final/sabal_mxu.v
POWER_TILE_NETLIST ?= build/mxu_tile/final/mxu_tile.v
POWER_TOP_SPEF     ?= build/signoff/sabal_mxu/parasitics/TT.spef
POWER_TILE_SPEF    ?= build/signoff/mxu_tile/parasitics/TT.spef
POWER_CASES        ?= workload quarter_load idle
POWER_PERIODS      ?= 889 800
POWER_THREADS      ?= 4

# Release 2.1's sign-off figures at full rate, against which the layout's
# own are held
POWER_REFERENCE ?= 889=109.42 800=121.46

POWER_SIM := $(POWER_DIR)/sim/obj/sim
POWER_RUNS := $(foreach case,$(POWER_CASES),$(foreach period,$(POWER_PERIODS),$(case)_$(period)))

TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))

.PHONY: power power-sim

# ============================================================================
# Gate-level bench of the routed netlists (poppy)
# ============================================================================

# Random start state, as sign-off's gate-level runs take it
POWER_SIM_ARGS := +verilator+rand+reset+2

# The layouts' outputs are read but are no prerequisites, because make would
# redo the layout for them. A stamp of their content builds the simulation
# again when they change; without it, run r35 reused a simulation of an
# earlier layout's netlists.
$(POWER_DIR)/stamps/netlists.sum: FORCE
	$(call refresh_sum,$@,$(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST),power simulation)

$(POWER_SIM): $(POWER_DIR)/stamps/netlists.sum $(CELL_MODELS) tb/mxu_tb_pkg.sv tb/sabal_mxu_tb.sv tb/power_tb.sv
	@for input in $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) $(POWER_TOP_SPEF) $(POWER_TILE_SPEF); do \
	  [ -s $$input ] || { echo "power: FAIL, $$input is missing" ; exit 1 ; } ; \
	done
	rm -rf $(POWER_DIR)/sim
	mkdir -p $(POWER_DIR)/sim
	poppy verilate --timing --binary --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP --trace-saif --trace-underscore --x-initial unique --x-assign unique -j $(POWER_THREADS) \
	  -Itb -Irtl --Mdir $(POWER_DIR)/sim/obj --top-module power_tb -o sim \
	  $(CELL_MODELS) rtl/mxu_pkg.sv $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) \
	  tb/mxu_tb_pkg.sv tb/sabal_mxu_tb.sv tb/power_tb.sv > $(POWER_DIR)/sim/build.log 2>&1 || \
	  { tail -20 $(POWER_DIR)/sim/build.log ; exit 1 ; }

power-sim: $(POWER_SIM)

# The whole case first, which must pass and gives the window, then the case
# stopped at each end of the window with its activity written
$(POWER_DIR)/%/window.txt: $(POWER_SIM) tests/cases
	@mkdir -p $(@D)
	@run=$* ; case=$${run%_*} ; period=$${run##*_} ; \
	$(POWER_SIM) +test=play +case=$$case +period_ns=0.$$period $(POWER_SIM_ARGS) > $(@D)/check.log 2>&1 ; status=$$? ; \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(@D)/check.log ; then \
	  grep -m3 "BENCH FAIL\|Error" $(@D)/check.log ; echo "power: $$run FAIL on the netlist (exit $$status)" ; exit 1 ; \
	fi ; \
	grep "^POWER WINDOW" $(@D)/check.log | awk '{ print $$3, $$4 }' > $@.part ; \
	[ -s $@.part ] || { echo "power: $$run printed no window" ; exit 1 ; } ; \
	mv $@.part $@

$(POWER_DIR)/%/activity.saif: $(POWER_DIR)/%/window.txt scripts/activity_window.py
	@run=$* ; case=$${run%_*} ; period=$${run##*_} ; \
	read start end < $< ; \
	for edge in start end ; do \
	  stop=$$( [ $$edge = start ] && echo $$start || echo $$end ) ; \
	  $(POWER_SIM) +test=play +case=$$case +period_ns=0.$$period $(POWER_SIM_ARGS) +stop_ns=$$stop \
	    +activity=$(@D)/$$edge.saif > $(@D)/$$edge.log 2>&1 ; \
	  grep -q "^POWER STOP" $(@D)/$$edge.log || { echo "power: $$run did not stop at $$stop ns" ; exit 1 ; } ; \
	done ; \
	python3 scripts/activity_window.py --keep power_tb/bench/dut --start $(@D)/start.saif --end $(@D)/end.saif --out $@.part && \
	mv $@.part $@ && rm -f $(@D)/start.saif $(@D)/end.saif

# ============================================================================
# Power at the typical corner (laypnr)
# ============================================================================

power_sdc = $(if $(filter 889,$(1)),constraints/sabal_mxu.func.sdc,constraints/sabal_mxu_1250.func.sdc)

$(POWER_DIR)/%/power.rpt: $(POWER_DIR)/%/activity.saif flow/scripts/block_power.tcl
	@run=$* ; period=$${run##*_} ; \
	TYPICAL_LIB_FILES="$(TYPICAL_LIBS)" TILE_NETLIST=$(POWER_TILE_NETLIST) TOP_NETLIST=$(POWER_TOP_NETLIST) \
	TOP_SPEF=$(POWER_TOP_SPEF) TILE_SPEF=$(POWER_TILE_SPEF) POWER_SDC=$(call power_sdc,$$period) \
	ACTIVITY_SCOPE=dut ACTIVITY_FILE=$< REPORT_FILE=$@.part \
	$(PNR_EXE) -no_init -no_splash -threads 1 -exit flow/scripts/block_power.tcl > $(@D)/power.log 2>&1 ; \
	status=$$? ; \
	if [ $$status -ne 0 ] || ! grep -q "^power_mw" $@.part ; then \
	  tail -5 $(@D)/power.log ; echo "power: $$run FAIL in the power analysis (exit $$status)" ; exit 1 ; \
	fi ; \
	mv $@.part $@

# ============================================================================
# Ratios against the targets
# ============================================================================

power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/power.rpt)
	python3 scripts/power_ratios.py --dir $(POWER_DIR) --cases $(POWER_CASES) --periods $(POWER_PERIODS) \
	  --reference $(POWER_REFERENCE) --signoff 889=build/signoff/sabal_mxu/report.json \
	  --signoff 800=build/signoff/sabal_mxu_1250/report.json

# Each step's output stays, so that a later step can be redone alone
.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/window.txt $(POWER_DIR)/$(run)/activity.saif)
