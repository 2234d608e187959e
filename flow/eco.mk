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
