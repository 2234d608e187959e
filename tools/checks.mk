# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

ifndef PNR_BATCH
include tools/tools.mk
endif

CHECK_DIR     := build/checks
CHECK_THREADS ?= 4

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

.PHONY: tile-equiv top-equiv reset-sim vt-share tile-scan-sim top-scan-sim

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
TOP_SCAN_CHAIN_LIST   ?= build/sabal_mxu/scan_chains.txt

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
