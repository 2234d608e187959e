# ============================================================================
# metal_eco.mk : revision bit changed in metal on the routed top
# ============================================================================

METAL_DIR      := build/$(TOP)_metal
METAL_SRC      := $(METAL_DIR)/src
METAL_PATCH    := eco/metal_revision.patch
METAL_DESIGN   := $(METAL_DIR)/$(TOP)_metal.json
METAL_CONFIG   := signoff/$(TOP)_metal.toml
METAL_THREADS  ?= 4

# Revision bit 8 is bit 0 of METAL
METAL_BIT      ?= 8
METAL_VALUE    ?= 1

METAL_VARIANT  := metal
METAL_WORK     := $(abspath $(METAL_DIR)/orfs)
METAL_RESULTS  := $(METAL_WORK)/results/asap7/$(TOP)/$(METAL_VARIANT)
METAL_FLOW      = $(FLOW) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(METAL_WORK) \
                  FLOW_VARIANT=$(METAL_VARIANT) DONT_USE_CELLS="$(DONT_USE)"

# The global router's layers, as the flow's settings give them
METAL_ROUTE_ENV = $$($(METAL_FLOW) print-FASTROUTE_TCL print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
                  print-MIN_CLK_ROUTING_LAYER | sed 's/: /=/')

METAL_RTL       = $(addprefix $(METAL_SRC)/,$(call design_files,$(TOP)))

.PHONY: metal-eco metal-eco-check metal-eco-frozen metal-eco-equiv metal-eco-gatesim

metal-eco: $(METAL_DESIGN) $(METAL_DIR)/$(TOP).gds

# ============================================================================
# Patched sources
# ============================================================================

# The patch is applied to a copy, and the design file of the copy names its
# own sources, so that sign-off builds the patched RTL and bench
$(METAL_SRC)/patched.stamp: $(METAL_PATCH) $(wildcard rtl/*.sv tb/*.sv model/*.py designs/*.json)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb model designs $(METAL_SRC)/
	patch -d $(METAL_SRC) -p1 --forward --no-backup-if-mismatch < $(METAL_PATCH)
	touch $@

$(METAL_DESIGN): $(METAL_SRC)/patched.stamp
	python3 -c 'import json, os; \
	  design = json.load(open("$(METAL_SRC)/designs/$(TOP)_1250.json")); \
	  own = lambda path: os.path.join("$(METAL_SRC)", path) if os.path.exists(os.path.join("$(METAL_SRC)", path)) else path; \
	  design["files"] = [own(path) for path in design["files"]]; \
	  design["bench"]["files"] = [own(path) for path in design["bench"]["files"]]; \
	  design["model"] = own(design["model"]); \
	  json.dump(design, open("$@", "w"), indent=2)'

# ============================================================================
# Strap on a copy of the final database
# ============================================================================

# The release's layout is read but is no prerequisite, because make would
# redo the layout for it
$(METAL_DIR)/$(TOP).odb $(METAL_DIR)/$(TOP).gds: NUM_CORES = $(METAL_THREADS)

$(METAL_DIR)/$(TOP).odb: flow/$(TOP)/metal_strap.tcl
	@for input in $(TOP_FINAL) $(TOP_FINAL_DIR)/$(TOP).def $(TOP_FINAL_DIR)/$(TOP).sdc; do \
	  [ -s $$input ] || { echo "metal-eco: $$input is missing" ; exit 1 ; } ; \
	done
	mkdir -p $(@D)
	cp $(TOP_FINAL) $(@D)/start.odb
	start=$$(date +%s) ; \
	env $(METAL_ROUTE_ENV) DB_FILE=$(@D)/start.odb STRAP_BIT=$(METAL_BIT) STRAP_VALUE=$(METAL_VALUE) \
	  STRAP_THREADS=$(METAL_THREADS) DRC_FILE=$(@D)/drc.rpt ODB_FILE=$@ DEF_FILE=$(@D)/$(TOP).def \
	  NETLIST_FILE=$(@D)/$(TOP).v $(PNR_BATCH) flow/$(TOP)/metal_strap.tcl > $(@D)/metal_strap.log 2>&1 || { tail -n 20 $(@D)/metal_strap.log ; rm -f $@ ; exit 1 ; } ; \
	grep -h "FLW-099[36]" $(@D)/metal_strap.log ; \
	echo "metal-eco: strap routed in $$(( $$(date +%s) - start )) s, log in $(@D)/metal_strap.log"

$(METAL_DIR)/$(TOP).def $(METAL_DIR)/$(TOP).v: $(METAL_DIR)/$(TOP).odb

# ============================================================================
# GDS merged with the tile's
# ============================================================================

# The flow's final report and GDS merge run on the strapped database as the
# filled one of a variant of their own. The DEF that the merge reads must be
# the one written beside the database.
$(METAL_DIR)/$(TOP).gds: $(METAL_DIR)/$(TOP).odb
	mkdir -p $(METAL_RESULTS)
	rm -f $(METAL_RESULTS)/6_*
	cp $(METAL_DIR)/$(TOP).odb $(METAL_RESULTS)/6_1_fill.odb
	cp $(TOP_FINAL_DIR)/$(TOP).sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(TOP_FINAL_DIR)/$(TOP).sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_FLOW) do-6_report do-gds > $(METAL_DIR)/gds.log 2>&1 || { tail -n 20 $(METAL_DIR)/gds.log ; exit 1 ; }
	diff -q <(grep -v '^#' $(METAL_RESULTS)/6_final.def) <(grep -v '^#' $(METAL_DIR)/$(TOP).def)
	cp $(METAL_RESULTS)/6_final.gds $@

# ============================================================================
# Checks
# ============================================================================

# $(call metal_verdict,REPORT,CHECK,STATUS) prints a check's status, figures
# and first failures from a sign-off report, and fails unless the status is
# the one given
metal_verdict = python3 -c 'import json, sys; \
  check = json.load(open("$(1)"))["checks"]["$(2)"]; \
  figures = ["%s %s" % (name, figure["value"]) for name, figure in check.get("figures", {}).items()]; \
  failed = [item["name"] + ": " + item.get("text", "") for item in check.get("items", []) if item["status"] != "pass"]; \
  print("$(2): " + ", ".join([check["status"]] + figures)); \
  [print("  " + line[:400]) for line in failed[:3]]; \
  sys.exit(check["status"] != "$(3)")'

# Each check runs in a folder of its own under the ECO's. Equivalence and
# gate simulation run both ways round: the ECO's views must pass with the
# patched sources and fail with the release's.
metal-eco-check:
	@status=0 ; \
	for check in metal-eco-frozen metal-eco-equiv metal-eco-gatesim; do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL" ; status=1 ; } ; \
	done ; \
	exit $$status

metal-eco-frozen: $(METAL_DIR)/$(TOP).def $(METAL_DIR)/$(TOP).gds $(METAL_DESIGN)
	signoff run $(METAL_CONFIG) --only frozen -j $(METAL_THREADS) --out $(METAL_DIR)/signoff/frozen \
	  > $(METAL_DIR)/frozen.log 2>&1 ; tail -n 2 $(METAL_DIR)/frozen.log
	@$(call metal_verdict,$(METAL_DIR)/signoff/frozen/report.json,frozen,pass)

metal-eco-equiv: $(METAL_DIR)/$(TOP).v $(METAL_DESIGN)
	$(MAKE) --no-print-directory top-equiv CHECK_DIR=$(METAL_DIR)/equiv_patched \
	  TOP_EQUIV_NETLIST=$(METAL_DIR)/$(TOP).v TOP_EQUIV_RTL="$(METAL_RTL)"
	@$(MAKE) --no-print-directory top-equiv CHECK_DIR=$(METAL_DIR)/equiv_release \
	  TOP_EQUIV_NETLIST=$(METAL_DIR)/$(TOP).v > $(METAL_DIR)/equiv_release.log 2>&1 ; status=$$? ; \
	grep -v "^make" $(METAL_DIR)/equiv_release.log ; \
	if [ $$status -eq 0 ] || ! grep -q "NOT-EQUIVALENT" $(METAL_DIR)/equiv_release.log; then \
	  echo "metal-eco-equiv: FAIL, the ECO netlist is not told apart from the release's RTL" ; exit 1 ; \
	fi ; \
	echo "metal-eco-equiv: the ECO netlist differs from the release's RTL, as it must"

# With the release's design file, both the RTL and the bench are the
# release's, whose bench expects METAL = 0 in every run
metal-eco-gatesim: $(METAL_DIR)/$(TOP).def $(METAL_DIR)/$(TOP).v $(METAL_DESIGN)
	signoff run $(METAL_CONFIG) --only gatesim -j $(METAL_THREADS) --out $(METAL_DIR)/signoff/gatesim \
	  > $(METAL_DIR)/gatesim.log 2>&1 ; tail -n 2 $(METAL_DIR)/gatesim.log
	@$(call metal_verdict,$(METAL_DIR)/signoff/gatesim/report.json,gatesim,pass)
	signoff run $(METAL_CONFIG) --only gatesim -j $(METAL_THREADS) -D design=designs/$(TOP)_1250.json \
	  --out $(METAL_DIR)/signoff/gatesim_release > $(METAL_DIR)/gatesim_release.log 2>&1 ; \
	tail -n 2 $(METAL_DIR)/gatesim_release.log
	@$(call metal_verdict,$(METAL_DIR)/signoff/gatesim_release/report.json,gatesim,fail)
	@grep -q "REVISION reads" $(METAL_DIR)/gatesim_release.log || \
	  { echo "metal-eco-gatesim: FAIL, the release's bench fails for another reason than REVISION" ; exit 1 ; }
	@echo "metal-eco-gatesim: the release's bench fails on REVISION with the ECO netlist, as it must"
