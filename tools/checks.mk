# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

ifndef PNR_BATCH
include tools/tools.mk
endif

CHECK_DIR     := build/checks
CHECK_THREADS ?= 4

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

.PHONY: tile-equiv top-equiv reset-sim vt-share tile-scan-sim top-scan-sim reset-edge-sim

# ============================================================================
# Netlist of the tile's CI flow
# ============================================================================

TILE_CI_DB      ?= build/mxu_tile/orfs/results/asap7/mxu_tile/ci/3_3_place_gp.odb
TILE_CI_NETLIST := $(CHECK_DIR)/tile_ci/mxu_tile.v

$(TILE_CI_NETLIST): NUM_CORES = $(CHECK_THREADS)
$(TILE_CI_NETLIST): $(TILE_CI_DB) flow/scripts/write_netlist.tcl
	mkdir -p $(@D)
	DB_FILE=$< NETLIST_FILE=$@ $(PNR_BATCH) flow/scripts/write_netlist.tcl > $(@D)/write_netlist.log

# ============================================================================
# Tile equivalence (eqcheck)
# ============================================================================

EQUIV_RTL      ?= $(call design_files,mxu_tile)
EQUIV_NETLIST  ?= $(TILE_CI_NETLIST)
EQUIV_BUDGET_S ?= 600

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs in in/. Scan
# shifts nothing with scan_en held low, and scan_out goes from both sides.
tile-equiv: $(EQUIV_NETLIST)
	@work=$$(mkdir -p $(CHECK_DIR)/tile_equiv && cd $(CHECK_DIR)/tile_equiv && pwd -P) || exit 1 ; \
	rm -rf $$work/in $$work/report.json $$work/eqcheck.log ; \
	mkdir -p $$work/in ; \
	gatesyn ref --top mxu_tile $(addprefix --lib ,$(SLOW_LIBS)) --threads $(CHECK_THREADS) \
	  --remove-port scan_out --findings $$work/in/findings.txt -o $$work/in/ref.v \
	  $(EQUIV_RTL) > $$work/ref.log 2>&1 || { cat $$work/ref.log ; exit 1 ; } ; \
	python3 tools/equiv_job.py --netlist $(EQUIV_NETLIST) --work $$work --top mxu_tile \
	  --clock clk --hold scan_en=0 --remove-port scan_out --libs $(SLOW_LIBS) \
	  --findings $$work/in/findings.txt --threads $(CHECK_THREADS) --budget $(EQUIV_BUDGET_S) || exit 1 ; \
	start=$$(date +%s) ; \
	(cd $$work && eqcheck --config job.yaml > equiv.log 2>&1) ; status=$$? ; \
	grep -h "Verdict" $$work/equiv.log | sed 's/^.*\] //' ; \
	echo "tile-equiv: exit $$status after $$(( $$(date +%s) - start )) s, log in $$work/equiv.log" ; \
	exit $$status

# ============================================================================
# Top equivalence (eqcheck), the tiles as boxes
# ============================================================================

TOP_CI_NETLIST     := $(CHECK_DIR)/top_ci/sabal_mxu.v
TOP_EQUIV_NETLIST  ?= $(TOP_CI_NETLIST)
TOP_EQUIV_RTL      ?= $(call design_files,sabal_mxu)

$(TOP_CI_NETLIST): $(TOP_SCANNED) flow/scripts/write_netlist.tcl
	mkdir -p $(@D)
	DB_FILE=$< NETLIST_FILE=$@ $(PNR_BATCH) flow/scripts/write_netlist.tcl > $(@D)/write_netlist.log

# The RTL ties the tiles' scan inputs low and the stitched netlist drives
# them from the chains, so the copy ties them low too; scan shift simulation
# covers the chains. The reference's x findings are default arms of
# multiplexers under an enable, which golden_x: free leaves to the proof.
top-equiv: $(TOP_EQUIV_NETLIST)
	@work=$$(mkdir -p $(CHECK_DIR)/top_equiv && cd $(CHECK_DIR)/top_equiv && pwd -P) || exit 1 ; \
	rm -rf $$work/in $$work/report.json $$work/eqcheck.log ; \
	mkdir -p $$work/in ; \
	gatesyn ref --top sabal_mxu --blackbox mxu_tile $(addprefix --lib ,$(SLOW_LIBS)) --threads $(CHECK_THREADS) \
	  --remove-port scan_out --findings $$work/in/findings.txt -o $$work/in/ref.v \
	  $(TOP_EQUIV_RTL) > $$work/ref.log 2>&1 || { cat $$work/ref.log ; exit 1 ; } ; \
	python3 tools/equiv_job.py --netlist $(TOP_EQUIV_NETLIST) --work $$work --top sabal_mxu \
	  --clock clk reg_clk --hold scan_en=0 scan_mode=0 --remove-port scan_out --tie-box-input mxu_tile.scan_in \
	  --accept-x --libs $(SLOW_LIBS) --findings $$work/in/findings.txt --threads $(CHECK_THREADS) \
	  --budget $(EQUIV_BUDGET_S) || exit 1 ; \
	start=$$(date +%s) ; \
	(cd $$work && eqcheck --config job.yaml > equiv.log 2>&1) ; status=$$? ; \
	grep -h "Verdict" $$work/equiv.log | sed 's/^.*\] //' ; \
	echo "top-equiv: exit $$status after $$(( $$(date +%s) - start )) s, log in $$work/equiv.log" ; \
	exit $$status

# ============================================================================
# Reset from X (poppy)
# ============================================================================

RESET_SIM_RTL    ?= $(call design_files,sabal_mxu)
RESET_SIM_MODELS := tb/models/asap7_cells.sv

# Delays of the first clk and reg_clk edges after the resets, in ps
RESET_SIM_PHASES ?= 300:1700 50:4950 850:20 444:2600

reset-sim:
	@mkdir -p $(CHECK_DIR)/reset_sim
	@for phases in $(RESET_SIM_PHASES); do \
	  log=$(CHECK_DIR)/reset_sim/phase_$$phases.log ; \
	  poppy sim --threads 1 --build-threads $(CHECK_THREADS) --top reset_x_tb \
	    $(RESET_SIM_MODELS) $(RESET_SIM_RTL) tb/reset_x_tb.sv \
	    +clk_phase_ps=$${phases%:*} +reg_phase_ps=$${phases#*:} > $$log 2>&1 ; status=$$? ; \
	  if [ $$status -ne 0 ] || ! grep -q "^RESET-X PASS" $$log; then \
	    head -20 $$log ; echo "reset-sim: FAIL at phases $$phases (exit $$status), log in $$log" ; exit 1 ; \
	  fi ; \
	  grep "^RESET-X PASS" $$log ; \
	done

# ============================================================================
# SLVT share
# ============================================================================

# A DEF or a netlist; VT_BLOCKS lists hardened blocks as NAME=FILE
VT_DESIGN ?= $(TILE_CI_NETLIST)
VT_BLOCKS ?=
VT_LIMIT  ?=

vt-share: $(VT_DESIGN)
	python3 scripts/check_vt.py $(VT_DESIGN) $(addprefix --block ,$(VT_BLOCKS)) $(if $(VT_LIMIT),--limit $(VT_LIMIT))

# ============================================================================
# Scan shift through the tile's chains (poppy)
# ============================================================================

SCAN_NETLIST ?= $(TILE_CI_NETLIST)
SCAN_ARGS    ?=

# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same functions, so their models are the RVT ones under their names.
CELL_MODELS     := $(CHECK_DIR)/models/asap7_cells.v
CELL_MODELS_DIR := $(PLATFORM_DIR)/verilog/stdcell

$(CELL_MODELS):
	mkdir -p $(@D)
	for flavour in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CELL_MODELS_DIR)/asap7sc7p5t_*_RVT_*.v $(CELL_MODELS_DIR)/empty.v ; \
	done > $@

tile-scan-sim: $(SCAN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/scan_sim
	@flops=$$(grep -cE '^\s*SDF' $(SCAN_NETLIST)) ; log=$(CHECK_DIR)/scan_sim/mxu_tile.log ; \
	poppy sim -nospecify --threads 1 --build-threads $(CHECK_THREADS) --top scan_shift_tb \
	  $(CELL_MODELS) rtl/mxu_pkg.sv $(SCAN_NETLIST) tb/scan_shift_tb.sv \
	  +scan_flops=$$flops $(SCAN_ARGS) > $$log 2>&1 ; status=$$? ; \
	cat $$log ; \
	if [ $$status -ne 0 ] || ! grep -q "^SCAN-SHIFT PASS" $$log; then \
	  echo "tile-scan-sim: FAIL on $(SCAN_NETLIST) (exit $$status)" ; exit 1 ; \
	fi

# ============================================================================
# Scan shift through the top's chains (poppy)
# ============================================================================

TOP_SCAN_NETLIST      ?= build/sabal_mxu/final/sabal_mxu.v
TOP_SCAN_TILE_NETLIST ?= build/mxu_tile/final/mxu_tile.v
TOP_SCAN_CHAIN_LIST   ?= $(TOP_RECORD_CHAINS)

# The layouts' outputs are read but are no prerequisites, because make would
# redo the layout for them. Lengths and inversions of each chain come from
# the chain list written at stitching.
top-scan-sim: $(CELL_MODELS)
	@for input in $(TOP_SCAN_NETLIST) $(TOP_SCAN_TILE_NETLIST) $(TOP_SCAN_CHAIN_LIST); do \
	  [ -s $$input ] || { echo "top-scan-sim: FAIL, $$input is missing" ; exit 1 ; } ; \
	done
	@mkdir -p $(CHECK_DIR)/scan_sim
	@top_flops=$$(grep -cE '^\s*SDF' $(TOP_SCAN_NETLIST)) ; \
	tiles=$$(grep -cE '^\s*mxu_tile\s' $(TOP_SCAN_NETLIST)) ; \
	tile_flops=$$(grep -cE '^\s*SDF' $(TOP_SCAN_TILE_NETLIST)) ; \
	chains=$$(awk '$$2 == "total" { printf " +chain%s_length=%s +chain%s_inversions=%s", $$1, $$(NF-1), $$1, $$NF }' $(TOP_SCAN_CHAIN_LIST)) ; \
	[ -n "$$chains" ] || { echo "top-scan-sim: FAIL, no chain totals in $(TOP_SCAN_CHAIN_LIST)" ; exit 1 ; } ; \
	log=$(CHECK_DIR)/scan_sim/sabal_mxu.log ; start=$$(date +%s) ; \
	echo "top-scan-sim: $$top_flops scan flops in the top and $$tiles tiles of $$tile_flops" ; \
	poppy sim -nospecify --threads 1 --build-threads $(CHECK_THREADS) --top scan_shift_top_tb \
	  $(CELL_MODELS) rtl/mxu_pkg.sv $(TOP_SCAN_TILE_NETLIST) $(TOP_SCAN_NETLIST) \
	  tb/scan_shift_tb.sv tb/scan_shift_top_tb.sv \
	  +scan_flops=$$(( top_flops + tiles * tile_flops )) $$chains $(SCAN_ARGS) > $$log 2>&1 ; status=$$? ; \
	cat $$log ; \
	echo "top-scan-sim: exit $$status after $$(( $$(date +%s) - start )) s" ; \
	if [ $$status -ne 0 ] || ! grep -q "^SCAN-SHIFT PASS" $$log; then \
	  echo "top-scan-sim: FAIL on $(TOP_SCAN_NETLIST) (exit $$status)" ; exit 1 ; \
	fi

# ============================================================================
# Reset fall stepped across a register-loading edge (laypnr, poppy)
# ============================================================================

RESET_EDGE_DIR       := $(CHECK_DIR)/reset_edge
RESET_EDGE_TOP_DIR   ?= build/sabal_mxu/final
RESET_EDGE_TILE_DIR  ?= build/mxu_tile/final
RESET_EDGE_SDC       ?= constraints/sabal_mxu.func.sdc
RESET_EDGE_CORNERS   ?= slow fast
RESET_EDGE_STEP_PS   ?= 2
RESET_EDGE_MARGIN_PS ?= 50
RESET_EDGE_TIMEOUT_S ?= 600

# Registers of the word that each case checks, as named in the netlist
RESET_EDGE_WORDS ?= core=u_readout.res_data[,u_readout.res_tag[ reg=u_regs.staged_q[

FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))

# Every point is a run of its own from both resets. The routed top takes its
# delays from the SDF, and each tile's netlist runs without delays inside the
# clock-to-output and check times of its view. Timing checks report without
# making a register unknown. A violation at a register of the checked word
# fails the point, as that register's value is then unknown. Elsewhere the
# register keeps the value that it sampled, because one register, such as
# the acknowledge, feeds every bit of the word alike, and an unknown there
# would make each bit unknown on its own.
reset-edge-sim: $(CELL_MODELS)
	@for input in $(RESET_EDGE_TOP_DIR)/sabal_mxu.odb $(RESET_EDGE_TOP_DIR)/sabal_mxu.v \
	  $(foreach corner,$(RESET_EDGE_CORNERS),$(RESET_EDGE_TOP_DIR)/timing_$(corner).spef) \
	  $(RESET_EDGE_TILE_DIR)/mxu_tile.v $(RESET_EDGE_TILE_DIR)/mxu_tile_SS.lib $(RESET_EDGE_TILE_DIR)/mxu_tile_FF.lib; do \
	  [ -s $$input ] || { echo "reset-edge-sim: FAIL, $$input is missing" ; exit 1 ; } ; \
	done
	@rm -rf $(RESET_EDGE_DIR)
	@status=0 ; start=$$(date +%s) ; \
	for corner in $(RESET_EDGE_CORNERS) ; do \
	  work=$(abspath $(RESET_EDGE_DIR))/$$corner ; mkdir -p $$work ; \
	  case $$corner in \
	    slow) libs="$(SLOW_LIBS) $(RESET_EDGE_TILE_DIR)/mxu_tile_SS.lib" ;; \
	    fast) libs="$(FAST_LIBS) $(RESET_EDGE_TILE_DIR)/mxu_tile_FF.lib" ;; \
	    *) echo "reset-edge-sim: FAIL, no corner $$corner" ; exit 1 ;; \
	  esac ; \
	  TIMING_CORNER=$$corner LIB_FILES="$$libs" DB_FILE=$(RESET_EDGE_TOP_DIR)/sabal_mxu.odb \
	    SPEF_FILE=$(RESET_EDGE_TOP_DIR)/timing_$$corner.spef SDC_FILE=$(RESET_EDGE_SDC) \
	    SDF_FILE=$$work/sabal_mxu.sdf WINDOW_FILE=$$work/window.txt \
	    WINDOW_MARGIN_PS=$(RESET_EDGE_MARGIN_PS) WINDOW_STEP_PS=$(RESET_EDGE_STEP_PS) \
	    $(PNR_EXE) -no_init -no_splash -threads $(CHECK_THREADS) -exit flow/scripts/reset_edge_sdf.tcl \
	    > $$work/sdf.log 2>&1 || { tail -5 $$work/sdf.log ; echo "reset-edge-sim: FAIL, no SDF at $$corner" ; exit 1 ; } ; \
	  cat $$work/window.txt ; \
	  python3 tools/reset_edge_points.py rows --window $$work/window.txt --step $(RESET_EDGE_STEP_PS) \
	    > $$work/rows.txt || exit 1 ; \
	  poppy batch --plain --lanes $$work/rows.txt --out $$work/points -j $(CHECK_THREADS) \
	    --build-threads $(CHECK_THREADS) --timeout $(RESET_EDGE_TIMEOUT_S) --threads 1 --top reset_edge_tb \
	    -sdf max:reset_edge_tb.dut=$$work/sabal_mxu.sdf -sdf_port_wires +neg_tchk --violations warn \
	    -tchk_report tchk.txt $(abspath $(CELL_MODELS) rtl/mxu_pkg.sv $(RESET_EDGE_TILE_DIR)/mxu_tile.v \
	    $(RESET_EDGE_TOP_DIR)/sabal_mxu.v tb/mxu_tb_pkg.sv tb/reset_edge_tb.sv) > $$work/batch.log 2>&1 ; \
	  python3 tools/reset_edge_points.py verdict --corner $$corner --rows $$work/rows.txt --points $$work/points \
	    --words $(RESET_EDGE_WORDS) --step $(RESET_EDGE_STEP_PS) --out $$work/points.txt || status=1 ; \
	done ; \
	echo "reset-edge-sim: exit $$status after $$(( $$(date +%s) - start )) s" ; \
	exit $$status
