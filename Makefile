# ============================================================================
# Makefile : Sabal-MXU build, checks and sign-off
# ============================================================================

SHELL := /bin/bash

include flow/flow.mk
-include flow/sabal_mxu/top.mk
-include tools/checks.mk
-include tools/power.mk
-include flow/handoff.mk

SIGNOFF_CORES ?= 6
POWER_JOBS    ?= 6
SIGNOFF_FLAGS ?=
PYTHON        ?= python3

.PHONY: help signoff model-test cases function function-top function-tile function-1250 early-tile early-top \
        floorplan-tile floorplan-top floorplan-top-placed latency ci

help:
	@echo "make ci            checks run on every landing"
	@echo "make model-test    reference model tests"
	@echo "make cases         testbench vectors from the model"
	@echo "make tile-place    tile through placement"
	@echo "make signoff       every level to GDS and the whole sign-off"

# ============================================================================
# Model and vectors
# ============================================================================

model-test:
	$(PYTHON) -m unittest discover -s model -v

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# ============================================================================
# Function: lock, design, bench and mutants
# ============================================================================

function-top:
	signoff run signoff/sabal_mxu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/function_sabal_mxu

function-tile:
	signoff run signoff/mxu_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/function_mxu_tile

# Both levels at once, since each spends most of its time building the bench
function:
	$(MAKE) --no-print-directory -j 2 function-top function-tile

# The 1.25 GHz grade's configurations: lock, design and both benches at 800 ps
function-1250:
	signoff run signoff/mxu_tile_1250.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out build/signoff/function_mxu_tile_1250
	signoff run signoff/sabal_mxu_1250.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out build/signoff/function_sabal_mxu_1250

# ============================================================================
# Early sign-off of constraints and taps
# ============================================================================

TILE_CI_DB := $(call TILE_RESULTS,ci)/3_3_place_gp.odb

early-tile: tile-ci
	mkdir -p build/mxu_tile/ci
	DB_FILE=$(TILE_CI_DB) DEF_FILE=build/mxu_tile/ci/placed_gp.def $(PNR_BATCH) flow/scripts/write_def.tcl
	signoff run signoff/mxu_tile.toml --early build/mxu_tile/ci/placed_gp.def -j $(SIGNOFF_CORES)
	signoff run signoff/mxu_tile_1250.toml --early build/mxu_tile/ci/placed_gp.def -j $(SIGNOFF_CORES)

early-top: top-synth
	signoff run signoff/sabal_mxu.toml --early build/sabal_mxu/synth/sabal_mxu.v -j $(SIGNOFF_CORES)
	signoff run signoff/sabal_mxu_1250.toml --early build/sabal_mxu/synth/sabal_mxu.v -j $(SIGNOFF_CORES)

# ============================================================================
# Own checks
# ============================================================================

floorplan-tile: early-tile
	$(PYTHON) scripts/check_floorplan.py --level mxu_tile --def build/mxu_tile/ci/placed_gp.def \
	  --config flow/mxu_tile/config.mk --netlist $(TILE_NETLIST)

TOP_CHECK_DEF       ?= build/sabal_mxu/final/sabal_mxu.def
TOP_CHECK_FLOORPLAN ?= $(TOP_RECORD_FLOORPLAN)
TOP_CHECK_TILE_LEF  ?= build/mxu_tile/final/mxu_tile.lef
TOP_CHECK_TILE_V    ?= build/mxu_tile/final/mxu_tile.v
TOP_CHECK_CHAINS    ?= $(TOP_RECORD_CHAINS)
TOP_CHECK_LENGTHS   ?= 3896,3897

# The layouts' outputs are read but are no prerequisites, because make would
# redo the layout for them
floorplan-top:
	@for input in $(TOP_CHECK_DEF) $(TOP_CHECK_FLOORPLAN) $(TOP_CHECK_TILE_LEF) $(TOP_CHECK_TILE_V) \
	  $(TOP_CHECK_CHAINS); do \
	  [ -s $$input ] || { echo "floorplan-top: FAIL, $$input is missing" ; exit 1 ; } ; \
	done
	$(PYTHON) scripts/check_floorplan.py --level sabal_mxu --def $(TOP_CHECK_DEF) \
	  --floorplan-def $(TOP_CHECK_FLOORPLAN) --config flow/sabal_mxu/config.mk \
	  --tile-lef $(TOP_CHECK_TILE_LEF) --tile-netlist $(TOP_CHECK_TILE_V) --scan-chains $(TOP_CHECK_CHAINS) \
	  --chain-lengths $(TOP_CHECK_LENGTHS)

# The same holds on the top once its chains are stitched after placement,
# which is as far as CI takes the top
TOP_SCANNED_DEF := $(TOP_DIR)/scan/$(TOP).def

$(TOP_SCANNED_DEF): $(TOP_SCANNED) flow/scripts/write_def.tcl
	DB_FILE=$< DEF_FILE=$@ $(PNR_BATCH) flow/scripts/write_def.tcl > $(@D)/write_def.log

# The top's floorplan reads the routed tile's abstract and timing views, which
# are no prerequisites of the top's stages, so the tile is finished first
floorplan-top-placed:
	$(MAKE) --no-print-directory tile-final
	$(MAKE) --no-print-directory $(TOP_SCANNED_DEF)
	$(MAKE) --no-print-directory floorplan-top TOP_CHECK_DEF=$(TOP_SCANNED_DEF) \
	  TOP_CHECK_FLOORPLAN=$(TOP_DIR)/floorplan/$(TOP).def TOP_CHECK_CHAINS=$(TOP_SCAN_CHAINS)

latency: $(TILE_NETLIST) top-synth
	$(PYTHON) scripts/check_latency.py --top build/sabal_mxu/synth/sabal_mxu.v --tile $(TILE_NETLIST)

# ============================================================================
# Continuous integration
# ============================================================================

CI_STEPS ?= model-test reset-sim function function-1250 early-tile floorplan-tile \
            tile-equiv tile-scan-sim vt-share early-top latency floorplan-top-placed top-equiv

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step: FAIL"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Whole sign-off of both levels from a clean checkout
# ============================================================================

# The tile is signed off first, since the top's level check reads its report.
# One layout per level is signed off in the configurations of both grades.
# The project's own checks all run, each failure failing the target. A
# release is signed off with SIGNOFF_FLAGS=--release, sign-off's release bars.
# The top's configurations compare its routed netlist with a synthesis of the
# current RTL, which the top of record's stages do not build.
SIGNOFF_CONFIGS := mxu_tile mxu_tile_1250 sabal_mxu sabal_mxu_1250

signoff: tile-final top-synth top-final top-timing
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || exit 1; \
	done
	status=0 ; \
	$(MAKE) -k --no-print-directory reset-sim latency || status=1 ; \
	$(MAKE) --no-print-directory vt-share VT_DESIGN=build/sabal_mxu/final/sabal_mxu.v \
	  VT_BLOCKS=mxu_tile=build/mxu_tile/final/mxu_tile.v || status=1 ; \
	$(MAKE) --no-print-directory tile-scan-sim SCAN_NETLIST=build/mxu_tile/final/mxu_tile.v \
	  SCAN_ARGS="$$(awk 'NR > 1 { printf " +chain%s_inversions=%s", $$1, $$3 }' $(TOP_RECORD_TILE_CHAINS))" || status=1 ; \
	$(MAKE) -k --no-print-directory top-scan-sim top-flat-timing floorplan-top || status=1 ; \
	$(MAKE) --no-print-directory reset-edge-sim || status=1 ; \
	$(MAKE) --no-print-directory tile-equiv EQUIV_NETLIST=build/mxu_tile/final/mxu_tile.v || status=1 ; \
	$(MAKE) --no-print-directory top-equiv TOP_EQUIV_NETLIST=build/sabal_mxu/final/sabal_mxu.v || status=1 ; \
	$(MAKE) --no-print-directory -j $(POWER_JOBS) power || status=1 ; \
	exit $$status
