# ============================================================================
# handoff.mk : views of both levels for chip integration
# ============================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_TOP     := $(HANDOFF_DIR)/$(TOP)
HANDOFF_TILE    := $(HANDOFF_DIR)/$(TILE)
HANDOFF_CORNERS := SS TT FF

# Final layouts and sign-off reports that the views are written from
HANDOFF_TOP_DIR    := $(TOP_FINAL_DIR)
HANDOFF_TOP_DB     := $(TOP_FINAL)
HANDOFF_TOP_CHAINS := $(TOP_RECORD_CHAINS)
HANDOFF_TOP_REPORT := build/signoff/$(TOP)/report.json

-include flow/handoff_timing.mk

KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# Same names at both levels
physical_views = $(addprefix $(1)/$(2),.gds .lef .v _pg.v $(HANDOFF_CORNERS:%=_%.spef) .scan.txt .power.txt)

HANDOFF_PHYSICAL := $(call physical_views,$(HANDOFF_TOP),$(TOP)) $(call physical_views,$(HANDOFF_TILE),$(TILE))

.PHONY: handoff handoff-physical

# The timing part may be missing from a checkout, and the rest is built
# without it
ifeq ($(wildcard flow/handoff_timing.mk),)
.PHONY: handoff-timing
handoff-timing:
	@echo "handoff-timing: flow/handoff_timing.mk is missing, timing views left out"
endif

handoff: tile-final top-final $(HANDOFF_DIR)/MANIFEST

handoff-physical: $(HANDOFF_PHYSICAL)

# ============================================================================
# Inputs written beside the stage that makes them
# ============================================================================

# Every view is written again when the content of a final result, a
# sign-off report or a constraint changes, whatever the files' dates
HANDOFF_SUM := $(HANDOFF_DIR:%=%_inputs.sum)

$(HANDOFF_SUM): FORCE
	$(call refresh_sum,$@,$(wildcard $(HANDOFF_TOP_DIR)/$(TOP).* $(TILE_FINAL_DIR)/$(TILE)*.* \
	  $(HANDOFF_TOP_REPORT) build/signoff/$(TILE)/report.json $(TOP_RECORD_BUMPS) \
	  $(HANDOFF_TOP_CHAINS) $(TOP_RECORD_TILE_CHAINS) constraints/*.sdc signoff/*.limits.toml),handoff)

$(HANDOFF_PHYSICAL) $(HANDOFF_TIMING_FILES): $(HANDOFF_SUM)

$(TILE_FINAL_DIR)/$(TILE).v: $(TILE_FINAL)
$(HANDOFF_TOP_DIR)/$(TOP).spef: $(HANDOFF_TOP_DB)
$(TOP_DIR)/bumps.csv: $(TOP_FLOORPLAN)
$(TOP_SCAN_CHAINS) $(TOP_TILE_CHAINS): $(TOP_SCANNED)

$(foreach corner,$(HANDOFF_CORNERS),$(TILE_FINAL_DIR)/$(TILE)_$(corner).spef): \
  $(TILE_FINAL_DIR)/$(TILE)_%.spef: $(TILE_FINAL_DIR)/$(TILE)_%.lib

# Sign-off takes too long to be a step of this target
$(HANDOFF_TOP_REPORT) build/signoff/$(TILE)/report.json:
	@echo "handoff: $@ is missing, run make signoff first" ; exit 1

# ============================================================================
# GDS
# ============================================================================

$(HANDOFF_TOP)/$(TOP).gds: $(HANDOFF_TOP_DIR)/$(TOP).gds $(HANDOFF_TOP_DIR)/$(TOP).v $(TILE_FINAL_DIR)/$(TILE).gds \
  scripts/handoff_gds.py
	mkdir -p $(@D)
	tiles=$$(grep -cE '^\s*$(TILE)\s' $(HANDOFF_TOP_DIR)/$(TOP).v) && \
	  $(KLAYOUT_PYTHON) scripts/handoff_gds.py $< --top-cell $(TOP) --block $(TILE_FINAL_DIR)/$(TILE).gds \
	    --block-cell $(TILE) --instances $$tiles
	cp $< $@.tmp && mv $@.tmp $@

$(HANDOFF_TILE)/$(TILE).gds: $(TILE_FINAL_DIR)/$(TILE).gds scripts/handoff_gds.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py $< --top-cell $(TILE)
	cp $< $@.tmp && mv $@.tmp $@

# ============================================================================
# Abstracts
# ============================================================================

# The top is blocked on every layer it uses and offers its supplies on M9 for
# the bumps. The tile's abstract is the one that the top was built with.
$(HANDOFF_TOP)/$(TOP).lef: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_DIR)/$(TOP).v flow/scripts/handoff_views.tcl \
  scripts/handoff_lef.py scripts/netlist.py
	mkdir -p $(@D)
	DB_FILE=$(HANDOFF_TOP_DB) LEF_VIEW=$@.tmp $(PNR_BATCH) flow/scripts/handoff_views.tcl
	$(PYTHON) scripts/handoff_lef.py $@.tmp --macro $(TOP) --netlist $(HANDOFF_TOP_DIR)/$(TOP).v \
	  --edges west,south --blocked M1-M7 --supply-layer M9
	mv $@.tmp $@

$(HANDOFF_TILE)/$(TILE).lef: $(TILE_FINAL_DIR)/$(TILE).lef $(TILE_FINAL_DIR)/$(TILE).v scripts/handoff_lef.py \
  scripts/netlist.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_lef.py $< --macro $(TILE) --netlist $(TILE_FINAL_DIR)/$(TILE).v \
	  --edges west,east,south --blocked M1-M6 --supply-layer M6
	cp $< $@.tmp && mv $@.tmp $@

# ============================================================================
# Netlists
# ============================================================================

$(HANDOFF_TOP)/$(TOP).v: $(HANDOFF_TOP_DIR)/$(TOP).v
	mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@

$(HANDOFF_TILE)/$(TILE).v: $(TILE_FINAL_DIR)/$(TILE).v
	mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@

$(HANDOFF_TOP)/$(TOP)_pg.v: $(HANDOFF_TOP_DB) flow/scripts/handoff_views.tcl
	mkdir -p $(@D)
	DB_FILE=$< PG_NETLIST=$@.tmp $(PNR_BATCH) flow/scripts/handoff_views.tcl
	mv $@.tmp $@

$(HANDOFF_TILE)/$(TILE)_pg.v: $(TILE_FINAL) flow/scripts/handoff_views.tcl
	mkdir -p $(@D)
	DB_FILE=$< PG_NETLIST=$@.tmp $(PNR_BATCH) flow/scripts/handoff_views.tcl
	mv $@.tmp $@

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, so every corner's file holds the
# same extraction of the final layout
$(HANDOFF_TOP)/$(TOP)_%.spef: $(HANDOFF_TOP_DIR)/$(TOP).spef
	mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@

$(HANDOFF_TILE)/$(TILE)_%.spef: $(TILE_FINAL_DIR)/$(TILE)_%.spef
	mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@

# ============================================================================
# Scan chains
# ============================================================================

# Traced through the final netlists and held against the lists of stitching
$(HANDOFF_TOP)/$(TOP).scan.txt: $(HANDOFF_TOP_DIR)/$(TOP).v $(TILE_FINAL_DIR)/$(TILE).v $(HANDOFF_TOP_CHAINS) \
  scripts/handoff_scan.py scripts/netlist.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_scan.py --netlist $< --module $(TOP) --tile-netlist $(TILE_FINAL_DIR)/$(TILE).v \
	  --tile-module $(TILE) --lef $(CELL_LEFS) --chain-list $(HANDOFF_TOP_CHAINS) --out $@.tmp
	mv $@.tmp $@

$(HANDOFF_TILE)/$(TILE).scan.txt: $(TILE_FINAL_DIR)/$(TILE).v $(TOP_RECORD_TILE_CHAINS) scripts/handoff_scan.py \
  scripts/netlist.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_scan.py --netlist $< --module $(TILE) --lef $(CELL_LEFS) \
	  --chain-list $(TOP_RECORD_TILE_CHAINS) --out $@.tmp
	mv $@.tmp $@

# ============================================================================
# Supplies
# ============================================================================

$(HANDOFF_TOP)/$(TOP).power.txt: $(HANDOFF_TOP_REPORT) build/signoff/$(TILE)/report.json \
  signoff/$(TOP).limits.toml $(HANDOFF_TOP_DIR)/$(TOP).def $(HANDOFF_TOP)/$(TOP).lef $(TOP_RECORD_BUMPS) \
  scripts/handoff_power.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_power.py --level $(TOP) --report $< --block-report build/signoff/$(TILE)/report.json \
	  --limits signoff/$(TOP).limits.toml --layout $(HANDOFF_TOP_DIR)/$(TOP).def --lef $(HANDOFF_TOP)/$(TOP).lef \
	  --bumps $(TOP_RECORD_BUMPS) --out $@.tmp
	mv $@.tmp $@

$(HANDOFF_TILE)/$(TILE).power.txt: build/signoff/$(TILE)/report.json signoff/$(TILE).limits.toml \
  $(TILE_FINAL_DIR)/$(TILE).def $(HANDOFF_TILE)/$(TILE).lef scripts/handoff_power.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_power.py --level $(TILE) --report $< --limits signoff/$(TILE).limits.toml \
	  --layout $(TILE_FINAL_DIR)/$(TILE).def --lef $(HANDOFF_TILE)/$(TILE).lef --out $@.tmp
	mv $@.tmp $@

# ============================================================================
# File list
# ============================================================================

# Written after the timing views, and anew on every run, since it covers
# whatever else stands in the folder
$(HANDOFF_DIR)/MANIFEST: handoff-physical handoff-timing FORCE
	@cd $(HANDOFF_DIR) && files=$$(find . -type f ! -name MANIFEST ! -name '*.tmp' -printf '%P\n' | LC_ALL=C sort) && \
	{ printf '%-34s %12s  %s\n' file bytes sha256 ; \
	  for file in $$files; do \
	    sum=$$(sha256sum $$file) && size=$$(stat -c %s $$file) || exit 1 ; \
	    printf '%-34s %12s  %s\n' $$file $$size $${sum%% *} ; \
	  done ; } > MANIFEST.tmp && mv MANIFEST.tmp MANIFEST
	@cat $@
