# Release 1.2: HALT_ON_ERROR, a metal-only ECO on the spare cells of the release 1.1 layout
#
# The release 1.1 sources, scripts and database stay as they are. The patch is applied to a copy of
# the sources, which is synthesized again for the equivalence proof, and the layout change is a
# script on the release 1.1 final database.

HALT_DIR ?= build/halt
HALT_SRC := $(HALT_DIR)/src
HALT_START := $(BUILD_DIR)/eco.odb
HALT_RTL_FILES = $(HALT_SRC)/rtl/dsc_pkg.sv $(filter-out $(HALT_SRC)/rtl/dsc_pkg.sv,$(sort $(wildcard $(HALT_SRC)/rtl/*.sv)))
HALT_PATCHED = rtl model tb tests design.json
HALT_FLOW = $(FLOW_COMMON) flow/route_checks.tcl flow/halt_patch.tcl flow/halt_route.tcl flow/halt_finish.tcl scripts/splice_def.py

# Routing layers of the new wires: the lowest that reach, with M1 for pin access only
HALT_LAYERS := M2-M4

.PHONY: halt halt-src halt-synth halt-layout halt-views halt-views-bad halt-own-checks halt-equivalence
halt: halt-src halt-synth halt-layout $(HALT_DIR)/eco_summary.txt $(HALT_DIR)/paths.txt $(HALT_DIR)/final.gds

# Each stage reruns when the content of its inputs changes
HALT_INPUTS_src = eco/halt.patch scripts/patched_design.py $(shell find $(HALT_PATCHED) -type f | sort)
HALT_INPUTS_synth = $(HALT_SRC)/design.json $(HALT_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl
HALT_INPUTS_layout = $(BUILD_DIR)/eco.def $(HALT_FLOW)
HALT_INPUTS_rc = $(HALT_DIR)/eco.def flow/settings.tcl flow/lib.tcl flow/extract.tcl
HALT_INPUTS_report = $(HALT_DIR)/eco.def $(HALT_DIR)/eco_SS.spef $(BUILD_DIR)/eco_SS.spef $(CONSTRAINTS) $(FLOW_COMMON) \
  flow/route_checks.tcl flow/eco_report.tcl flow/halt_paths.tcl
HALT_INPUTS_gds = $(HALT_DIR)/eco.def scripts/stream_gds.py

$(HALT_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(HALT_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "halt $*: inputs changed"; fi

$(HALT_DIR)/synth.sum: $(HALT_SRC)/design.json
$(HALT_DIR)/layout.sum: $(HALT_START)
$(HALT_DIR)/rc.sum: $(HALT_DIR)/eco.odb
$(HALT_DIR)/report.sum: $(HALT_DIR)/eco_SS.spef $(BUILD_DIR)/eco_SS.spef
$(HALT_DIR)/gds.sum: $(HALT_DIR)/eco.odb

# Patched sources: a copy of the RTL, model, bench and cases with the patch applied, described by
# its own design.json
halt-src: $(HALT_SRC)/design.json
$(HALT_SRC)/design.json: $(HALT_DIR)/src.sum
	rm -rf $(HALT_SRC)
	mkdir -p $(HALT_SRC)
	cp -r $(HALT_PATCHED) $(HALT_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(HALT_SRC) < eco/halt.patch
	python3 scripts/patched_design.py $(HALT_SRC)

# Synthesis of the patched RTL: the reference for the equivalence of the ECO netlist
halt-synth: $(HALT_DIR)/synth.v
$(HALT_DIR)/synth.v: $(HALT_DIR)/synth.sum
	$(SYNTHESIZE) $(HALT_DIR) $(HALT_RTL_FILES) 2>&1 | tee $(HALT_DIR)/synth.log

# The layout change: spare cells rewired on the release 1.1 database, the touched nets routed in a
# scratch session that holds every other wire, their wiring spliced into the patched layout, and a
# rule check round them
halt-layout: $(HALT_DIR)/eco.odb
$(HALT_DIR)/eco.odb: $(HALT_DIR)/layout.sum
	HALT_START=$(HALT_START) HALT_DIR=$(HALT_DIR) $(LAYOUT) flow/halt_patch.tcl 2>&1 | tee $(HALT_DIR)/patch.log
	HALT_DIR=$(HALT_DIR) HALT_LAYERS=$(HALT_LAYERS) $(LAYOUT) flow/halt_route.tcl 2>&1 | tee $(HALT_DIR)/route.log
	python3 scripts/splice_def.py $(HALT_DIR)/patched.def $(HALT_DIR)/route_scratch.def $(HALT_DIR)/touched_nets.txt \
	  --drc $(HALT_DIR)/route_drc.rpt --out $(HALT_DIR)/eco.def 2>&1 | tee $(HALT_DIR)/splice.log
	HALT_DIR=$(HALT_DIR) $(LAYOUT) flow/halt_finish.tcl 2>&1 | tee $(HALT_DIR)/finish.log
	cp $(BUILD_DIR)/scan_chains.txt $(HALT_DIR)/scan_chains.txt

$(HALT_DIR)/eco.def $(HALT_DIR)/eco.v $(HALT_DIR)/used_spares.txt $(HALT_DIR)/register_names.txt $(HALT_DIR)/scan_chains.txt: $(HALT_DIR)/eco.odb ;

# Extraction, timing against release 1.1 and the paths that the change touches
$(HALT_DIR)/eco_SS.spef: $(HALT_DIR)/rc.sum
	EXTRACT_STAGE=eco BUILD_DIR=$(HALT_DIR) $(EXTRACT) flow/extract.tcl 2>&1 | tee $(HALT_DIR)/eco_rc.log

$(HALT_DIR)/eco_FF.spef: $(HALT_DIR)/eco_SS.spef ;

$(HALT_DIR)/eco_summary.txt $(HALT_DIR)/paths.txt &: $(HALT_DIR)/report.sum
	@cat $(HALT_DIR)/patch.log $(HALT_DIR)/route.log $(HALT_DIR)/splice.log $(HALT_DIR)/finish.log | grep -E "^(ECO|splice)" > $(HALT_DIR)/eco_notes.txt
	BUILD_DIR=$(HALT_DIR) $(LAYOUT) flow/eco_report.tcl 2>&1 | tee $(HALT_DIR)/eco_report.log
	PATHS_STAGE="release 1.1" PATHS_OUT=$(HALT_DIR)/paths_start.txt BUILD_DIR=$(BUILD_DIR) $(LAYOUT) flow/halt_paths.tcl \
	  2>&1 | tee $(HALT_DIR)/paths_start.log
	PATHS_STAGE="release 1.2" PATHS_OUT=$(HALT_DIR)/paths_eco.txt BUILD_DIR=$(HALT_DIR) $(LAYOUT) flow/halt_paths.tcl \
	  2>&1 | tee $(HALT_DIR)/paths_eco.log
	cat $(HALT_DIR)/paths_start.txt $(HALT_DIR)/paths_eco.txt > $(HALT_DIR)/paths.txt

$(HALT_DIR)/final.gds: $(HALT_DIR)/gds.sum
	$(KLAYOUT_PYTHON) scripts/stream_gds.py $(HALT_DIR)/eco.def $@ 2>&1 | tee $(HALT_DIR)/gds.log

# The level's own targets on the ECO's folder. The stages that made it are not remade from there, in
# that make or in the ones that it calls.
HALT_BUILT := $(addprefix $(HALT_DIR)/,eco.odb eco.def eco.v eco_SS.spef eco_FF.spef final.gds scan_chains.txt synth.v)
halt_make = $(MAKE) --no-print-directory HALT_NESTED=1 BUILD_DIR=$(HALT_DIR) RTL_FILES="$(HALT_RTL_FILES)" \
  SPARES_USED=$(HALT_DIR)/used_spares.txt EQUIVALENCE_ARGS="--rename $(HALT_DIR)/register_names.txt" \
  NESTED_MAKE_FLAGS="$(addprefix -o ,$(HALT_BUILT))" $(addprefix -o ,$(HALT_BUILT))

halt-equivalence: halt
	$(halt_make) equivalence-final

# The guards make the ECO's files count as old, so views of an earlier ECO layout would stand: the
# views are cleared whenever the layout is newer than the last views run
halt-views: halt
	@if [ ! -f $(HALT_DIR)/views/made ] || [ $(HALT_DIR)/eco.odb -nt $(HALT_DIR)/views/made ]; then \
	  echo "halt-views: the ECO layout is newer than its views, which are made again"; rm -rf $(HALT_DIR)/views; fi
	$(halt_make) views
	touch $(HALT_DIR)/views/made

halt-views-bad: halt
	$(halt_make) views-bad

# The own checks on the ECO's layout, and the four-state reset check on its netlist as well as on the
# patched RTL
halt-own-checks: halt
	$(halt_make) CHECK_STAGE=eco own-checks
	$(halt_make) CHECK_STAGE=eco x-check-netlist

# Spare cells of the ECO layout: the used ones marked, and a used one left tied among the damages
.PHONY: halt-check-spares halt-check-spares-bad
halt-check-spares: halt
	$(halt_make) SPARES_DEF=$(HALT_DIR)/eco.def check-spares

halt-check-spares-bad: halt
	$(halt_make) SPARES_DEF=$(HALT_DIR)/eco.def SPARE_DAMAGES="$(SPARE_DAMAGES) used-tied" check-spares-bad

# The picture of the ECO in runs/: its wires and the spare cells that it uses over the floorplan
.PHONY: halt-picture
halt-picture: halt
	$(KLAYOUT_PYTHON) scripts/floorplan_picture.py $(HALT_DIR)/eco.def runs/eco-halt.png \
	  --nets $(HALT_DIR)/touched_nets.txt --used $(HALT_DIR)/used_spares.txt
