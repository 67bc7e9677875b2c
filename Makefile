# Die-shift compensator

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# The grade, dsc (1.0 GHz) or dsc_fast (1.2 GHz), and beside it the outline, landscape or portrait.
# Each configuration has its build folder and sign-off configuration: dsc and dsc_fast in the
# landscape outline, and dsc_tall, the 1.0 GHz grade in the portrait outline.
GRADE ?= dsc
ifeq ($(filter $(GRADE),dsc dsc_fast),)
$(error GRADE must be dsc or dsc_fast)
endif
OUTLINE ?= landscape
ifeq ($(OUTLINE),landscape)
CONFIG := $(GRADE)
else ifeq ($(OUTLINE)-$(GRADE),portrait-dsc)
CONFIG := dsc_tall
else
$(error OUTLINE must be landscape, or portrait with GRADE=dsc)
endif
DSC_GRADE := $(GRADE)
DSC_OUTLINE := $(OUTLINE)
export DSC_GRADE DSC_OUTLINE
BUILD_DIR ?= build/$(CONFIG)
RTL_FILES ?= rtl/dsc_pkg.sv $(filter-out rtl/dsc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/settings.tcl flow/outlines.toml flow/lib.tcl $(LAYOUT_HOOKS)
export BUILD_DIR

.PHONY: synth floorplan place groute early check-floorplan check-floorplan-bad pictures layout-picture clean FORCE
.PHONY: equivalence equivalence-final equivalence-bad ci ci-bad-inputs

synth: $(BUILD_DIR)/synth.v $(BUILD_DIR)/synth_units.txt
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb $(BUILD_DIR)/place_units.txt $(BUILD_DIR)/place.v
groute: $(BUILD_DIR)/groute_m6.txt

# Each stage reruns when the content of its inputs changes, not their dates
INPUTS_synth = $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/hold/$(GRADE).choices
INPUTS_floorplan = $(BUILD_DIR)/synth.v $(CONSTRAINTS) $(FLOW_COMMON) flow/floorplan.tcl flow/floorplan_$(OUTLINE).tcl \
  $(if $(filter landscape,$(OUTLINE)),flow/pin_places.tcl,flow/pin_places_portrait.tcl) flow/macro_check.tcl flow/pdn.tcl flow/scan_swap.tcl flow/spares.tcl
INPUTS_place = $(BUILD_DIR)/floorplan.def $(CONSTRAINTS) $(FLOW_COMMON) flow/place.tcl flow/fences_$(OUTLINE).tcl flow/scan_stitch.tcl
INPUTS_groute = $(BUILD_DIR)/place.def $(CONSTRAINTS) $(FLOW_COMMON) flow/groute.tcl

$(BUILD_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "grade $(GRADE), outline $(OUTLINE)"; sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(BUILD_DIR)/floorplan.sum: $(BUILD_DIR)/synth.v
$(BUILD_DIR)/place.sum: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/groute.sum: $(BUILD_DIR)/place.odb

# Synthesis. The portrait outline takes the 1.0 GHz grade's netlist as it stands, with the stage
# records that equivalence reads, so that both outlines lay out one netlist.
ifeq ($(OUTLINE),portrait)
SHARED_NETLIST_DIR ?= build/dsc
$(BUILD_DIR)/synth.v: $(SHARED_NETLIST_DIR)/synth.v
	@mkdir -p $(@D)
	rm -rf $(BUILD_DIR)/synth_stages
	cp -r $(SHARED_NETLIST_DIR)/synth_stages $(BUILD_DIR)/synth_stages
	cp $(SHARED_NETLIST_DIR)/synth.log $(BUILD_DIR)/synth.log
	cp $< $@

# A make that builds the 1.0 GHz grade beside this one passes SHARED_NETLIST_BUILD=0, so that two
# makes never check that netlist at once
SHARED_NETLIST_BUILD ?= 1
ifeq ($(SHARED_NETLIST_BUILD),1)
$(SHARED_NETLIST_DIR)/synth.v: FORCE
	$(MAKE) --no-print-directory GRADE=dsc OUTLINE=landscape BUILD_DIR=$(SHARED_NETLIST_DIR) synth
endif
else
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sum
	$(SYNTHESIZE) $(BUILD_DIR) $(RTL_FILES) 2>&1 | tee $(BUILD_DIR)/synth.log
endif

$(BUILD_DIR)/synth_units.txt: $(BUILD_DIR)/synth.v scripts/cell_counts.py
	python3 scripts/cell_counts.py $< --title "Cells by unit at synthesis" > $@
	cat $@

# Floorplan, power grid, pins and the scan flop swap
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.sum
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/floorplan.log

$(BUILD_DIR)/floorplan.def: $(BUILD_DIR)/floorplan.odb ;

# Global placement and repair
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.sum
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/place.log

$(BUILD_DIR)/place.def: $(BUILD_DIR)/place.odb ;

$(BUILD_DIR)/place.v: $(BUILD_DIR)/place.odb flow/netlist.tcl
	$(LAYOUT) flow/netlist.tcl 2>&1 | tee $(BUILD_DIR)/netlist.log

$(BUILD_DIR)/place_units.txt: $(BUILD_DIR)/place.def scripts/cell_counts.py
	python3 scripts/cell_counts.py $< --title "Cells by unit at placement" > $@
	cat $@

# Global route for the congestion map and the M6 use over each SRAM
$(BUILD_DIR)/groute_segments.txt: $(BUILD_DIR)/groute.sum
	$(LAYOUT) flow/groute.tcl 2>&1 | tee $(BUILD_DIR)/groute.log

$(BUILD_DIR)/groute_m6.txt: $(BUILD_DIR)/groute_segments.txt scripts/sram_m6_use.py
	python3 scripts/sram_m6_use.py $(BUILD_DIR)/place.def $< > $@
	cat $@

# Placement density by region of the outline, and each unit's area in each region
.PHONY: regions
regions: $(BUILD_DIR)/place_regions.txt
$(BUILD_DIR)/place_regions.txt: $(BUILD_DIR)/place.def scripts/region_density.py scripts/outline_regions.py flow/outlines.toml
	python3 scripts/region_density.py $< --outline $(OUTLINE) > $@
	cat $@

# Clock tree, with setup and hold repair at the slow and fast corners
.PHONY: cts
cts: $(BUILD_DIR)/cts.odb

INPUTS_cts = $(BUILD_DIR)/place.def $(CONSTRAINTS) $(FLOW_COMMON) flow/cts.tcl flow/scan_restitch.tcl

$(BUILD_DIR)/cts.sum: $(BUILD_DIR)/place.odb

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.sum
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/cts.log

$(BUILD_DIR)/cts.def: $(BUILD_DIR)/cts.odb ;

# The scan chains are stitched in the placement stage, and again along the tree
$(BUILD_DIR)/scan_chains.txt: $(BUILD_DIR)/cts.odb ;

# Routing, finishing, the ECO stage and the GDS
.PHONY: route finish eco gds bump-sites
route: $(BUILD_DIR)/route.odb
finish: $(BUILD_DIR)/final.odb
eco: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco_summary.txt
gds: $(BUILD_DIR)/final.gds

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

INPUTS_route = $(BUILD_DIR)/cts.def $(CONSTRAINTS) $(FLOW_COMMON) flow/route_checks.tcl flow/route.tcl
INPUTS_finish = $(BUILD_DIR)/route.def $(CONSTRAINTS) $(FLOW_COMMON) flow/route_checks.tcl flow/finish.tcl
INPUTS_eco = $(BUILD_DIR)/final.def $(BUILD_DIR)/final_SS.spef $(BUILD_DIR)/final_FF.spef $(CONSTRAINTS) $(FLOW_COMMON) \
  flow/route_checks.tcl flow/eco.tcl
INPUTS_eco_report = $(BUILD_DIR)/eco.def $(BUILD_DIR)/eco_SS.spef $(BUILD_DIR)/eco_FF.spef $(CONSTRAINTS) $(FLOW_COMMON) \
  flow/route_checks.tcl flow/eco_report.tcl
INPUTS_final_rc = $(BUILD_DIR)/final.def flow/settings.tcl flow/lib.tcl flow/extract.tcl
INPUTS_eco_rc = $(BUILD_DIR)/eco.def flow/settings.tcl flow/lib.tcl flow/extract.tcl
INPUTS_gds = $(BUILD_DIR)/eco.def scripts/stream_gds.py

$(BUILD_DIR)/route.sum: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/finish.sum: $(BUILD_DIR)/route.odb
$(BUILD_DIR)/final_rc.sum: $(BUILD_DIR)/final.odb
$(BUILD_DIR)/eco.sum: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final_SS.spef
$(BUILD_DIR)/eco_rc.sum: $(BUILD_DIR)/eco.odb
$(BUILD_DIR)/eco_report.sum: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco_SS.spef
$(BUILD_DIR)/gds.sum: $(BUILD_DIR)/eco.odb

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.sum
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/route.log

$(BUILD_DIR)/route.def: $(BUILD_DIR)/route.odb ;

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/finish.sum
	$(LAYOUT) flow/finish.tcl 2>&1 | tee $(BUILD_DIR)/finish.log

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb ;

# Extraction of the finished layout and of the ECO stage's, one file for each corner
$(BUILD_DIR)/%_SS.spef: $(BUILD_DIR)/%_rc.sum
	EXTRACT_STAGE=$* $(EXTRACT) flow/extract.tcl 2>&1 | tee $(BUILD_DIR)/$*_rc.log

$(BUILD_DIR)/%_FF.spef: $(BUILD_DIR)/%_SS.spef ;

# Repair of what the finished layout misses, on its extraction, and the timing of the result
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.sum
	$(LAYOUT) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco.log

$(BUILD_DIR)/eco.def $(BUILD_DIR)/eco.v: $(BUILD_DIR)/eco.odb ;

$(BUILD_DIR)/eco_summary.txt: $(BUILD_DIR)/eco_report.sum
	$(LAYOUT) flow/eco_report.tcl 2>&1 | tee $(BUILD_DIR)/eco_report.log

# The GDS of the last stage, with the kit's cell layouts merged in
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.sum
	$(KLAYOUT_PYTHON) scripts/stream_gds.py $(BUILD_DIR)/eco.def $@ 2>&1 | tee $(BUILD_DIR)/gds.log

# Views for chip integration, from the final layout, each read back by its check. The netlist's
# equivalence with the RTL is the target equivalence-final.
.PHONY: views views-bad
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_SPEF_SS ?= $(BUILD_DIR)/eco_SS.spef
VIEWS_SPEF_FF ?= $(BUILD_DIR)/eco_FF.spef
VIEW_CORNERS := SS FF
VIEW_MODES := func shift
FUNC_MODELS := $(VIEW_CORNERS:%=$(VIEWS_DIR)/dsc_%.lib)
SHIFT_MODELS := $(VIEW_CORNERS:%=$(VIEWS_DIR)/dsc_shift_%.lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS_DIR)/dsc_$(mode)_%.sdc))
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,dsc.gds dsc.lef dsc.v dsc_timing.v dsc_SS.spef dsc_FF.spef dsc_scan_chains.txt dsc_spares.txt) \
  $(FUNC_MODELS) $(SHIFT_MODELS) $(VIEW_SDCS)
LEF_DAMAGES := drop-pin pin-side supply-m8 shrink-outline drop-symmetry symmetry-xy
port_driver_lib = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_2*.lib*)

# The kit's Liberty at one corner, the files that the flow's settings name at SS, and the SRAM models,
# which have one corner only
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_libs = $(subst _SS_,_$(1)_,$(foreach vt,L R SL,$(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)))) \
  $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram_256x64.lib

# $(call view_model,MODE,CORNER), $(call check_liberty,MODE,CORNER,SUFFIX), $(call check_netlist,NETLIST,MODE,CORNER,SUFFIX)
view_model = $(VIEWS_DIR)/dsc_$(if $(filter shift,$(1)),shift_)$(2).lib
check_lef = python3 scripts/check_lef.py $(VIEWS_DIR)/dsc.lef --def $(BUILD_DIR)/eco.def --netlist $(VIEWS_DIR)/dsc.v
check_liberty = python3 scripts/check_liberty.py $(call view_model,$(1),$(2)) --mode $(1) --corner $(2) --sdc $(VIEWS_DIR)/dsc_$(1)_$(2).sdc \
  --limits signoff/$(CONFIG).limits.toml --config signoff/$(CONFIG).toml \
  --driver-lib $(call port_driver_lib,$(2)) --work $(VIEWS_DIR)/check_$(1)_$(2)$(3)
check_netlist = python3 scripts/check_netlist.py $(1) --corner $(3) --sdc $(VIEWS_DIR)/dsc_$(2)_$(3).sdc --spef $(VIEWS_DIR)/dsc_$(3).spef \
  --lib $(call kit_libs,$(3)) --timer "$(LAYOUT)" --expected $(NETLIST_READ_EXPECTED) --work $(VIEWS_DIR)/netlist_$(2)_$(3)$(4)

NESTED_MAKE_FLAGS ?=
views: $(VIEW_FILES) equivalence-final
	$(check_lef)
	$(MAKE) --no-print-directory $(NESTED_MAKE_FLAGS) orientation-check
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(call check_liberty,$(mode),$(corner)) && )) true
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(call check_netlist,$(VIEWS_DIR)/dsc_timing.v,$(mode),$(corner)) && )) true

# Each check on damaged views, which it must fail. The netlist check also reads the layout's own
# netlist, whose taps and fillers have no Liberty model.
views-bad: $(VIEW_FILES)
	@for damage in $(LEF_DAMAGES); do \
	  status=0; $(check_lef) --damage $$damage > $(VIEWS_DIR)/check_lef_$$damage.txt || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "views-bad: LEF $$damage not caught (exit $$status)"; exit 1; fi; \
	  echo "views-bad: LEF $$damage caught"; grep MISS $(VIEWS_DIR)/check_lef_$$damage.txt | head -2; \
	done
	@$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),for damage in output-arc input-setup; do \
	  status=0; $(call check_liberty,$(mode),$(corner),_$$damage) --damage $$damage > $(VIEWS_DIR)/check_$(mode)_$(corner)_$$damage.txt || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "views-bad: $(mode) $(corner) $$damage not caught (exit $$status)"; exit 1; fi; \
	  echo "views-bad: $(mode) $(corner) $$damage caught"; grep -E "^Damage|^MISS" $(VIEWS_DIR)/check_$(mode)_$(corner)_$$damage.txt | head -2; \
	done && )) true
	@status=0; $(call check_netlist,$(VIEWS_DIR)/dsc.v,func,SS,_fillers) > $(VIEWS_DIR)/netlist_fillers.txt || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "views-bad: netlist with fillers not caught (exit $$status)"; exit 1; fi; \
	  echo "views-bad: netlist with fillers caught"; grep MISS $(VIEWS_DIR)/netlist_fillers.txt | cut -c1-160
	@status=0; $(call check_netlist,$(VIEWS_DIR)/dsc_timing.v,func,SS,_drop-net) --damage drop-net > $(VIEWS_DIR)/netlist_drop-net.txt || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "views-bad: netlist drop-net not caught (exit $$status)"; exit 1; fi; \
	  echo "views-bad: netlist drop-net caught"; grep -E "^Damage|^MISS" $(VIEWS_DIR)/netlist_drop-net.txt | cut -c1-160
	$(MAKE) --no-print-directory orientation-check-bad

$(VIEWS_DIR)/dsc.lef $(VIEWS_DIR)/dsc_timing.v &: $(BUILD_DIR)/eco.odb $(FLOW_COMMON) flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/views.log

# Models and constraints, one session for each mode and corner. With both corners loaded the fast
# model takes the slow clock-to-output, and the constraints take their reference registers from
# every scene in the session.
run_view = VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SPEF=$(VIEWS_SPEF_$(2)) \
  $(LAYOUT) flow/views_$(3).tcl 2>&1 | tee $(VIEWS_DIR)/$(3)_$(1)_$(2).log
$(addprefix $(VIEWS_DIR)/,dsc_SS.lib dsc_shift_SS.lib dsc_func_SS.sdc dsc_shift_SS.sdc): $(VIEWS_SPEF_SS)
$(addprefix $(VIEWS_DIR)/,dsc_FF.lib dsc_shift_FF.lib dsc_func_FF.sdc dsc_shift_FF.sdc): $(VIEWS_SPEF_FF)
$(FUNC_MODELS): $(VIEWS_DIR)/dsc_%.lib: $(BUILD_DIR)/eco.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/views_session.tcl flow/views_timing.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call run_view,func,$*,timing)
$(SHIFT_MODELS): $(VIEWS_DIR)/dsc_shift_%.lib: $(BUILD_DIR)/eco.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/views_session.tcl flow/views_timing.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call run_view,shift,$*,timing)
$(VIEW_SDCS): $(VIEWS_DIR)/dsc_%.sdc: $(BUILD_DIR)/eco.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/views_session.tcl flow/views_sdc.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call run_view,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),sdc)

# The spare cell clusters of the final layout, listed by the check that holds them to their plan. An
# ECO's make passes the cells that it uses.
SPARES_USED ?=
spares_used = $(if $(SPARES_USED),--used $(SPARES_USED))
$(VIEWS_DIR)/dsc_spares.txt: $(BUILD_DIR)/eco.def scripts/check_spares.py scripts/outline_regions.py flow/outlines.toml
	@mkdir -p $(VIEWS_DIR)
	python3 scripts/check_spares.py $< --outline $(OUTLINE) --report $@ $(spares_used)

$(VIEWS_DIR)/dsc.gds: $(BUILD_DIR)/final.gds
$(VIEWS_DIR)/dsc.v: $(BUILD_DIR)/eco.v
$(VIEWS_DIR)/dsc_SS.spef: $(VIEWS_SPEF_SS)
$(VIEWS_DIR)/dsc_FF.spef: $(VIEWS_SPEF_FF)
$(VIEWS_DIR)/dsc_scan_chains.txt: $(BUILD_DIR)/scan_chains.txt
$(VIEWS_DIR)/dsc.gds $(VIEWS_DIR)/dsc.v $(VIEWS_DIR)/dsc_SS.spef $(VIEWS_DIR)/dsc_FF.spef $(VIEWS_DIR)/dsc_scan_chains.txt:
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Models against flat timing of the layout. Each corner runs in sessions of its own, since with both
# corners loaded the fast model takes the slow clock-to-output. The target reads what stands in
# VIEWS_DIR and builds nothing, so that VIEWS_DIR=views compares the committed models. The bad run
# slows the clock-to-output arcs of pix_valid by 20 ps and must fail.
.PHONY: model-compare model-compare-bad
MODEL_COMPARE_DIR ?= $(BUILD_DIR)/model-compare
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
kit_lefs = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF_DIR)/fakeram_256x128.lef $(KIT_LEF_DIR)/fakeram_256x64.lef
model_compare = python3 scripts/model_compare.py --views $(VIEWS_DIR) --corner $(1) --netlist $(BUILD_DIR)/eco.v \
  --spef $(BUILD_DIR)/eco_$(1).spef $(addprefix --lib ,$(call kit_libs,$(1))) $(addprefix --lef ,$(kit_lefs)) --timer "$(LAYOUT)"

model-compare:
	$(foreach corner,$(VIEW_CORNERS),$(call model_compare,$(corner)) --work $(MODEL_COMPARE_DIR) && ) true

model-compare-bad:
	@status=0; $(call model_compare,SS) --modes func --damage pix_valid --work $(MODEL_COMPARE_DIR)-bad || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "model-compare-bad: slowed pix_valid not caught (exit $$status)"; exit 1; fi; \
	  echo "model-compare-bad: slowed pix_valid caught"

# Orientation check of the abstract: one copy in each orientation that it allows, placed on the
# chip's grid in an empty floorplan, must have every signal pin on its track and reached cleanly by
# the router. The release 1.0 abstract, taken from git, must fail it in MY.
.PHONY: orientation-check orientation-check-bad
ORIENT_DIR ?= $(BUILD_DIR)/orientation
RELEASE_1_0 := 1956fe3
orientation_check = layout_status=0; \
  ORIENT_LEF=$(1) ORIENT_OUT=$(2) $(LAYOUT) flow/orientation_check.tcl > $(2)/check.log 2>&1 || layout_status=$$?; \
  python3 scripts/orientation_check.py $(1) --out $(2) --status $$layout_status

orientation-check: $(VIEWS_DIR)/dsc.lef
	@mkdir -p $(ORIENT_DIR)/views
	$(call orientation_check,$<,$(ORIENT_DIR)/views) | tee $(ORIENT_DIR)/views/report.txt

orientation-check-bad:
	@mkdir -p $(ORIENT_DIR)/release-1.0
	@git show $(RELEASE_1_0):views/dsc.lef > $(ORIENT_DIR)/release-1.0/dsc.lef \
	  || { echo "orientation-check-bad: FAIL, cannot run: no views/dsc.lef of commit $(RELEASE_1_0)"; exit 2; }
	@status=0; $(call orientation_check,$(ORIENT_DIR)/release-1.0/dsc.lef,$(ORIENT_DIR)/release-1.0) \
	  > $(ORIENT_DIR)/release-1.0/report.txt || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^MISS  MY" $(ORIENT_DIR)/release-1.0/report.txt; then \
	  cat $(ORIENT_DIR)/release-1.0/report.txt; echo "orientation-check-bad: release 1.0 abstract not caught in MY (exit $$status)"; exit 1; \
	fi; \
	echo "orientation-check-bad: release 1.0 abstract caught"; grep "^MISS" $(ORIENT_DIR)/release-1.0/report.txt

# Supply bump sites for the sign-off drop check, from the M9 straps of the floorplan, one file for
# each outline
BUMP_SITES := signoff/$(if $(filter portrait,$(OUTLINE)),dsc_tall,dsc).bumps.toml
bump-sites: $(BUILD_DIR)/floorplan.def scripts/bump_sites.py
	python3 scripts/bump_sites.py $< --out $(BUMP_SITES)

# Constraints and taps of the placed design, by the sign-off command
EARLY_OUT ?= $(BUILD_DIR)/signoff-early
early: $(BUILD_DIR)/place.def
	signoff run signoff/$(CONFIG).toml --early $< --out $(EARLY_OUT)

# Equivalence of the synthesized and the placed netlist with the RTL
equivalence: $(BUILD_DIR)/synth.v $(BUILD_DIR)/place.v
	$(EQUIVALENCE) --netlist $(BUILD_DIR)/synth.v --hints $(BUILD_DIR)/synth_stages --out $(BUILD_DIR)/equivalence/synth $(RTL_FILES)
	$(EQUIVALENCE) --netlist $(BUILD_DIR)/place.v --hints $(BUILD_DIR)/synth_stages --out $(BUILD_DIR)/equivalence/place $(RTL_FILES)

# The same check on the netlist of the finished layout, with its clock tree, hold cells, scan chains and fill
EQUIVALENCE_ARGS ?=
equivalence-final: $(BUILD_DIR)/eco.v
	$(EQUIVALENCE) --netlist $(BUILD_DIR)/eco.v --hints $(BUILD_DIR)/synth_stages --out $(BUILD_DIR)/equivalence/eco $(EQUIVALENCE_ARGS) $(RTL_FILES)

# The same check on a copy of the placed netlist with one output inverted, which it must fail
equivalence-bad: $(BUILD_DIR)/synth.v $(BUILD_DIR)/place.v
	$(EQUIVALENCE) --netlist $(BUILD_DIR)/place.v --hints $(BUILD_DIR)/synth_stages --out $(BUILD_DIR)/equivalence/place-bad --damage $(RTL_FILES)

# Worst setup path to each end of a stage at SS, grouped by the pipeline's edges, the units beside it
# and the port groups, as the grade trial lists them
TRIAL_STAGE ?= cts
TRIAL_DIR ?= $(BUILD_DIR)/trial
.PHONY: trial-paths
trial-paths: $(BUILD_DIR)/$(TRIAL_STAGE).odb
	@mkdir -p $(TRIAL_DIR)
	TRIAL_DB=$< TRIAL_OUT=$(TRIAL_DIR)/$(TRIAL_STAGE)_paths.txt $(if $(filter eco final,$(TRIAL_STAGE)),TRIAL_SPEF=$(BUILD_DIR)/$(TRIAL_STAGE)_SS.spef) \
	  $(LAYOUT) scripts/trial_paths.tcl > $(TRIAL_DIR)/$(TRIAL_STAGE)_paths.log 2>&1 || { tail -5 $(TRIAL_DIR)/$(TRIAL_STAGE)_paths.log; exit 1; }
	python3 scripts/trial_paths.py $(TRIAL_DIR)/$(TRIAL_STAGE)_paths.txt --title "$(CONFIG), $(TRIAL_STAGE) stage" | tee $(TRIAL_DIR)/$(TRIAL_STAGE)_classes.txt

# Proof that the loader's product mutant cannot reach an output, with damaged copies that must fail
PROOF_DIR ?= build/proof
.PHONY: mutant-proof
mutant-proof:
	python3 tests/formal/product_mutant/run.py --out $(PROOF_DIR)

# The flow's checks on damaged copies of its inputs, each of which must stop the layout
ci-bad-inputs: $(BUILD_DIR)/synth.v
	python3 scripts/flow_bad_inputs.py --netlist $< --out $(BUILD_DIR)/bad-inputs

# Continuous integration: every step in order, stopping at the first failure
CI_DIR ?= build/ci
CI_JOBS ?= 8
ci:
	CI_DIR=$(CI_DIR) CI_JOBS=$(CI_JOBS) bash scripts/ci.sh

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD_DIR)/place.def $(BUILD_DIR)/synth.v
	python3 scripts/check_floorplan.py $< --netlist $(BUILD_DIR)/synth.v --limits signoff/$(CONFIG).limits.toml --outline $(OUTLINE)

# The same check on damaged copies of the placed design, each of which it must fail
check-floorplan-bad: $(BUILD_DIR)/place.def $(BUILD_DIR)/synth.v
	@for damage in turn-sram pin-side plain-flop supply-layer utilization halo; do \
	  status=0; \
	  python3 scripts/check_floorplan.py $< --netlist $(BUILD_DIR)/synth.v --limits signoff/$(CONFIG).limits.toml --outline $(OUTLINE) --perturb $$damage \
	    > $(BUILD_DIR)/check_floorplan_$$damage.txt || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check-floorplan: $$damage not caught (exit $$status)"; exit 1; fi; \
	  echo "check-floorplan: $$damage caught"; grep MISS $(BUILD_DIR)/check_floorplan_$$damage.txt | head -2; \
	done
ifeq ($(OUTLINE),portrait)
	@status=0; \
	python3 scripts/check_floorplan.py $(SHARED_NETLIST_DIR)/place.def --netlist $(SHARED_NETLIST_DIR)/synth.v --limits signoff/$(CONFIG).limits.toml \
	  --outline portrait > $(BUILD_DIR)/check_floorplan_landscape.txt || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check-floorplan: the landscape layout read against the portrait rules not caught (exit $$status)"; exit 1; fi; \
	echo "check-floorplan: the landscape layout read against the portrait rules caught"; grep MISS $(BUILD_DIR)/check_floorplan_landscape.txt | head -3
endif

# Spare cell clusters against their plan, on the latest of the placed and final layouts, and the same
# check on damaged copies, each of which it must fail
SPARES_DEF ?= $(or $(wildcard $(BUILD_DIR)/eco.def),$(BUILD_DIR)/place.def)
SPARE_DAMAGES := no-spares drop-cluster drop-kind move-cluster unfix untie
.PHONY: check-spares check-spares-bad
check-spares:
	python3 scripts/check_spares.py $(SPARES_DEF) --outline $(OUTLINE) $(spares_used)

check-spares-bad:
	@for damage in $(SPARE_DAMAGES); do \
	  status=0; python3 scripts/check_spares.py $(SPARES_DEF) --outline $(OUTLINE) $(spares_used) --damage $$damage > $(BUILD_DIR)/check_spares_$$damage.txt || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check-spares: $$damage not caught (exit $$status)"; exit 1; fi; \
	  echo "check-spares: $$damage caught"; grep MISS $(BUILD_DIR)/check_spares_$$damage.txt | head -2; \
	done

# Layout, placement density and congestion pictures. The viewer leaves with status 0 even after an
# error, so the pictures are removed first and must be there afterwards.
PICTURES = $(addprefix $(BUILD_DIR)/,place.png place_density.png groute_congestion.png)
pictures: $(BUILD_DIR)/place.def
	rm -f $(PICTURES)
	$(PICTURE) flow/pictures.tcl 2>&1 | tee $(BUILD_DIR)/pictures.log
	@for picture in $(PICTURES); do test -s $$picture || { echo "pictures: FAIL, no $$picture"; exit 1; }; done

# The README's picture: the floorplan of the last stage, with the standard cells coloured by unit
LAYOUT_PICTURE_DEF ?= $(or $(wildcard $(BUILD_DIR)/eco.def),$(BUILD_DIR)/final.def)
LAYOUT_PICTURE ?= runs/layout$(if $(filter dsc_fast,$(CONFIG)),-fast)$(if $(filter dsc_tall,$(CONFIG)),-tall).png
layout-picture: $(LAYOUT_PICTURE_DEF)
	$(KLAYOUT_PYTHON) scripts/floorplan_picture.py $< $(LAYOUT_PICTURE)

clean:
	rm -rf $(BUILD_DIR)

# Own checks of the targets that the sign-off command does not measure. They read the latest
# stage that has been built, or CHECK_STAGE, and never start the flow themselves.
CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECK_STAGE ?= $(lastword $(foreach stage,place cts route final eco,$(if $(wildcard $(BUILD_DIR)/$(stage).odb),$(stage))))
CHECK_DB ?= $(BUILD_DIR)/$(CHECK_STAGE).odb
CHECK_DEF ?= $(BUILD_DIR)/$(CHECK_STAGE).def
CHECK_NETLIST ?= $(CHECKS_DIR)/stage.v
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
CLOCK_CORNERS ?= SS FF
OWN_CHECKS := utilization slvt-share x-check scan-shift idle-power power-targets clock-ports control-slack
KIT_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
POWER_DIR = $(CHECKS_DIR)/idle-power
CHECK_SPEF ?= $(BUILD_DIR)/$(CHECK_STAGE)_SS.spef

# The core period of the grade, from the grade table of the constraints, for the power runs' bench
BENCH_PERIOD_NS := $(shell awk '$$1 == "$(GRADE)" && $$3 == "set" { print $$5 / 1000 }' constraints/dsc_grade.sdc)
ifeq ($(BENCH_PERIOD_NS),)
$(error no core period for the grade $(GRADE) in constraints/dsc_grade.sdc)
endif

# Power targets of each configuration: standard-cell power at full load and at idle, SS, in mW. The
# 1.2 GHz grade's full-load target is release 1.2's energy per run at its clock, and its idle power
# is held to the specification's share of full load alone. The portrait layout's full load may take
# 3% more than sign-off run 10's 19.261 mW, for its longer wires.
ifeq ($(CONFIG),dsc)
POWER_LOAD_TARGET ?= 19.4
POWER_IDLE_TARGET ?= 1.99
else ifeq ($(CONFIG),dsc_tall)
POWER_LOAD_TARGET ?= 19.84
POWER_IDLE_TARGET ?= 2.0
else
POWER_LOAD_TARGET ?= 24.9
POWER_IDLE_TARGET ?=
endif

.PHONY: own-checks own-checks-bad $(OWN_CHECKS)

# Every own check, whatever the others give
own-checks:
	@passed=0; failed=0; open=0; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  elif grep -q "^$(CONFIG)-$$check " tb/pending 2>/dev/null; then open=$$((open + 1)); echo "own-checks: $$check is open in tb/pending"; \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$open open, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each own check on a damaged input, which it must fail
own-checks-bad:
	MAKE="$(MAKE)" scripts/own_checks_bad.sh $(CHECKS_DIR) $(CHECK_DEF) $(CHECK_DB) $(SCAN_CHAINS)

# Utilization of the placed core and the SLVT share of the cells
utilization:
	python3 scripts/utilization.py $(CHECK_DEF)

slvt-share:
	python3 scripts/slvt_share.py $(CHECK_DEF)

# Control outputs known after reset, in a four-state simulation of the RTL with unknown SRAMs
x-check:
	@mkdir -p $(CHECKS_DIR)/x-check
	printf "%s\n" $(RTL_FILES) tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv $(KIT_CELL_MODELS) tb/dsc_xcheck_tb.sv \
	  > $(CHECKS_DIR)/x-check/files.f
	status=0; $(call simulate,$(CHECKS_DIR)/x-check/files.f,dsc_xcheck_tb,$(XCHECK_ARGS)) > $(CHECKS_DIR)/x-check/run.log 2>&1 || status=$$?; \
	  python3 scripts/x_check.py $(CHECKS_DIR)/x-check/run.log --status $$status

# The same four-state check on the netlist of the stage under check, with the kit's cell models
.PHONY: x-check-netlist
x-check-netlist: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)/x-check-netlist
	python3 scripts/gate_netlist.py $(CHECK_NETLIST) --out $(CHECKS_DIR)/x-check-netlist --bench tb/dsc_xcheck_tb.sv
	status=0; $(call simulate_netlist,$(CHECKS_DIR)/x-check-netlist/files.f,dsc_xcheck_tb,$(XCHECK_ARGS)) \
	  > $(CHECKS_DIR)/x-check-netlist/run.log 2>&1 || status=$$?; \
	  python3 scripts/x_check.py $(CHECKS_DIR)/x-check-netlist/run.log --status $$status

# The bench's core-reset run on the RTL with the bridge probe bound in, which must pass and measure the
# core-reset flag's edges. The bad run forces the bridge's request high after each core reset caught at
# a setup edge, and must fail on the RTL's request assertion.
.PHONY: bridge-probe bridge-probe-bad
BRIDGE_PROBE_FILES = $(RTL_FILES) tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv $(KIT_CELL_MODELS) \
  tb/dsc_tb.sv tb/dsc_bridge_probe.sv
BRIDGE_PROBE_ARGS = +test=core_reset +then=bridge_reset +probe +period_ns=$(BENCH_PERIOD_NS)

bridge-probe:
	@mkdir -p $(CHECKS_DIR)/bridge-probe
	printf "%s\n" $(BRIDGE_PROBE_FILES) > $(CHECKS_DIR)/bridge-probe/files.f
	@echo "bridge-probe: running $(BRIDGE_PROBE_ARGS)"
	@log=$(CHECKS_DIR)/bridge-probe/run.log; status=0; \
	$(call simulate,$(CHECKS_DIR)/bridge-probe/files.f,dsc_tb,$(BRIDGE_PROBE_ARGS)) > $$log 2>&1 || status=$$?; \
	measured=$$(grep -c "flag seen \(set\|clear\) at pclk edge" $$log); \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
	  grep "ERROR" $$log | head -5; echo "bridge-probe: FAIL (exit $$status, last line: $$(tail -1 $$log)), see $$log"; exit 1; \
	fi; \
	if [ $$measured -eq 0 ]; then echo "bridge-probe: FAIL, no edge of the core-reset flag was measured, see $$log"; exit 1; fi; \
	echo "bridge-probe: PASS, $$measured edges of the core-reset flag measured"

bridge-probe-bad:
	@mkdir -p $(CHECKS_DIR)/bridge-probe-bad
	printf "%s\n" $(BRIDGE_PROBE_FILES) > $(CHECKS_DIR)/bridge-probe-bad/files.f
	@echo "bridge-probe-bad: running $(BRIDGE_PROBE_ARGS) +split_request"
	@log=$(CHECKS_DIR)/bridge-probe-bad/run.log; status=0; \
	$(call simulate,$(CHECKS_DIR)/bridge-probe-bad/files.f,dsc_tb,$(BRIDGE_PROBE_ARGS) +split_request) > $$log 2>&1 || status=$$?; \
	if ! grep -q "request forced high in RESPOND" $$log; then \
	  echo "bridge-probe-bad: FAIL, the request was never forced (exit $$status), see $$log"; exit 1; \
	fi; \
	if [ "$$(tail -1 $$log)" != "BENCH FAIL" ] || ! grep -q "APB request held outside a transfer" $$log; then \
	  echo "bridge-probe-bad: FAIL, the run did not fail on the request assertion (exit $$status, last line: $$(tail -1 $$log)), see $$log"; \
	  exit 1; \
	fi; \
	echo "bridge-probe-bad: split request caught"; grep -m 1 "APB request held outside a transfer" $$log

# Netlist of the stage under check, written anew on every run
$(CHECKS_DIR)/stage.v: FORCE
	@mkdir -p $(@D)
	@test -f $(CHECK_DB) || { echo "own checks: FAIL, cannot run: no layout database $(CHECK_DB)"; exit 2; }
	NETLIST_DB=$(CHECK_DB) NETLIST_OUT=$@ $(LAYOUT) scripts/stage_netlist.tcl > $@.log 2>&1

# Shift through every scan chain of the netlist
scan-shift: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)/scan-shift
	@test -f $(SCAN_CHAINS) || { echo "scan-shift: FAIL, cannot run: no chain table $(SCAN_CHAINS)"; exit 2; }
	python3 scripts/gate_netlist.py $(CHECK_NETLIST) --out $(CHECKS_DIR)/scan-shift --bench tb/dsc_scan_tb.sv
	python3 scripts/scan_shift.py prepare --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS_DIR)/scan-shift
	status=0; $(call simulate_netlist,$(CHECKS_DIR)/scan-shift/files.f,dsc_scan_tb,+chains=$(CHECKS_DIR)/scan-shift/chains.memh) \
	  > $(CHECKS_DIR)/scan-shift/shift.log 2>&1 || status=$$?; \
	  python3 scripts/scan_shift.py judge --out $(CHECKS_DIR)/scan-shift --log $(CHECKS_DIR)/scan-shift/shift.log --status $$status

# Idle and full-load power of the standard cells, from the testbench's idle and workload runs on the netlist
idle-power: $(CHECK_NETLIST)
	@mkdir -p $(POWER_DIR)
	python3 scripts/gate_netlist.py $(CHECK_NETLIST) --out $(POWER_DIR) --bench tb/dsc_tb.sv tb/dsc_activity_window.sv
	$(call simulate_netlist,$(POWER_DIR)/files.f,dsc_tb dsc_activity_window,+test=idle +period_ns=$(BENCH_PERIOD_NS) \
	  +activity_file=$(POWER_DIR)/idle.vcd +activity_start_ns=0 +activity_end_ns=1000000) > $(POWER_DIR)/idle.log 2>&1 \
	  || { echo "idle-power: FAIL, cannot run: the idle run failed"; tail -5 $(POWER_DIR)/idle.log; exit 2; }
	$(call simulate_netlist,$(POWER_DIR)/files.f,dsc_tb dsc_activity_window,+test=workload +period_ns=$(BENCH_PERIOD_NS) \
	  +activity_file=$(POWER_DIR)/workload.vcd +activity_streak=1000 +activity_cycles=2000) > $(POWER_DIR)/workload.log 2>&1 \
	  || { echo "idle-power: FAIL, cannot run: the workload run failed"; tail -5 $(POWER_DIR)/workload.log; exit 2; }
	POWER_DB=$(CHECK_DB) POWER_VCD=$(POWER_DIR)/idle.vcd POWER_LOG=$(POWER_DIR)/idle.log POWER_WINDOW=idle POWER_OUT=$(POWER_DIR)/idle \
	  $(LAYOUT) scripts/activity_power.tcl > $(POWER_DIR)/idle_power.log 2>&1 \
	  || { echo "idle-power: FAIL, cannot run: the power of the idle window"; tail -5 $(POWER_DIR)/idle_power.log; exit 2; }
	POWER_DB=$(CHECK_DB) POWER_VCD=$(POWER_DIR)/workload.vcd POWER_LOG=$(POWER_DIR)/workload.log POWER_WINDOW=activity POWER_OUT=$(POWER_DIR)/workload \
	  $(LAYOUT) scripts/activity_power.tcl > $(POWER_DIR)/workload_power.log 2>&1 \
	  || { echo "idle-power: FAIL, cannot run: the power of the workload window"; tail -5 $(POWER_DIR)/workload_power.log; exit 2; }
	rm -f $(POWER_DIR)/idle.vcd $(POWER_DIR)/workload.vcd
	python3 scripts/power_breakdown.py $(CHECK_DEF) --idle $(POWER_DIR)/idle --workload $(POWER_DIR)/workload > $(POWER_DIR)/breakdown.txt
	python3 scripts/idle_power.py --idle $(POWER_DIR)/idle --workload $(POWER_DIR)/workload \
	  --idle-log $(POWER_DIR)/idle.log --workload-log $(POWER_DIR)/workload.log

# Release 1.3's power targets, from the reports of the idle-power check, which runs first
power-targets:
	@test -f $(POWER_DIR)/workload.json || { echo "power-targets: FAIL, cannot run: no reports of the idle-power check in $(POWER_DIR)"; exit 2; }
	python3 scripts/idle_power.py --idle $(POWER_DIR)/idle --workload $(POWER_DIR)/workload \
	  --idle-log $(POWER_DIR)/idle.log --workload-log $(POWER_DIR)/workload.log \
	  --load-target $(POWER_LOAD_TARGET) $(if $(POWER_IDLE_TARGET),--idle-target $(POWER_IDLE_TARGET))

# The power check on a copy of the layout with every cell outside the clock tree at RVT, timing aside,
# which bounds what threshold swaps can still give
BOUND_DIR ?= $(BUILD_DIR)/threshold-bound
.PHONY: threshold-bound
threshold-bound: $(BUILD_DIR)/eco.odb
	@mkdir -p $(BOUND_DIR)
	BOUND_SOURCE=$< BOUND_OUT=$(BOUND_DIR) $(LAYOUT) scripts/threshold_bound.tcl 2>&1 | tee $(BOUND_DIR)/bound.log
	$(MAKE) --no-print-directory idle-power BUILD_DIR=$(BOUND_DIR) CHECK_STAGE=eco

# Clock arrival at the port registers against the mean, at each corner
clock-ports:
	@mkdir -p $(CHECKS_DIR)/clock-ports
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  status=0; \
	  CLOCK_DB=$(CHECK_DB) CLOCK_CORNER=$$corner CLOCK_DAMAGE=$(CLOCK_DAMAGE) $(LAYOUT) scripts/clock_ports.tcl \
	    > $(CHECKS_DIR)/clock-ports/$$corner.log 2>&1 || status=$$?; \
	  grep "^clock-ports" $(CHECKS_DIR)/clock-ports/$$corner.log || echo "clock-ports: FAIL, no result at $$corner"; \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# Setup slack of the control paths at SS, on the extraction of the stage under check
CONTROL_DAMAGE ?=
control-slack:
	@mkdir -p $(CHECKS_DIR)
	@status=0; CONTROL_DB=$(CHECK_DB) CONTROL_SPEF=$(CHECK_SPEF) CONTROL_DAMAGE=$(CONTROL_DAMAGE) CONTROL_GRADE=$(GRADE) $(LAYOUT) scripts/control_slack.tcl \
	  > $(CHECKS_DIR)/control-slack.log 2>&1 || status=$$?; \
	grep "^control-slack" $(CHECKS_DIR)/control-slack.log || echo "control-slack: FAIL, no result"; \
	exit $$status

# The design from RTL to GDS with its views, then the sign-off command and the own checks, for one
# configuration with signoff-grade and for all three with signoff. The configurations are built side
# by side, the portrait layout from the 1.0 GHz grade's netlist once that is made, and signed off one
# after the other, each one's own checks running beside the next one's sign-off. A sign-off failure
# that the pending list does not hold, or a failed own check, fails the target once every
# configuration has been judged, since the release bars fail the 1.2 GHz grade on its open item.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
CONFIGS := dsc dsc_fast dsc_tall
config_args = $(if $(filter dsc_tall,$(1)),GRADE=dsc OUTLINE=portrait SHARED_NETLIST_DIR=build/dsc SHARED_NETLIST_BUILD=0,GRADE=$(1))
.PHONY: signoff signoff-grade signoff-run grade-checks build-grade $(CONFIGS:%=build-%) $(CONFIGS:%=signoff-run-%) $(CONFIGS:%=grade-checks-%)
build-grade:
	$(MAKE) synth floorplan place cts route finish eco gds views

signoff-run:
	signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_JOBS) $(if $(filter dsc_fast,$(CONFIG)),-D core_period_ns=$(BENCH_PERIOD_NS)) $(SIGNOFF_ARGS)

grade-checks:
	$(MAKE) own-checks
	$(MAKE) x-check-netlist

signoff-grade: signoff-run
	$(MAKE) grade-checks

$(CONFIGS:%=build-%): build-%:
	$(MAKE) --no-print-directory $(call config_args,$*) BUILD_DIR=build/$* build-grade > build/$*.log 2>&1 \
	  || { tail -20 build/$*.log; echo "signoff: the $* build failed, see build/$*.log"; exit 1; }

$(CONFIGS:%=signoff-run-%): signoff-run-%:
	$(MAKE) --no-print-directory $(call config_args,$*) BUILD_DIR=build/$* signoff-run

$(CONFIGS:%=grade-checks-%): grade-checks-%:
	$(MAKE) --no-print-directory $(call config_args,$*) BUILD_DIR=build/$* grade-checks

signoff:
	@mkdir -p build
	$(MAKE) --no-print-directory GRADE=dsc BUILD_DIR=build/dsc synth > build/dsc-synth.log 2>&1 \
	  || { tail -20 build/dsc-synth.log; echo "signoff: the 1.0 GHz synthesis failed, see build/dsc-synth.log"; exit 1; }
	$(MAKE) -j 3 build-dsc build-dsc_fast build-dsc_tall
	@status=0; \
	$(MAKE) signoff-run-dsc || status=1; \
	$(MAKE) -j 2 -O grade-checks-dsc signoff-run-dsc_tall || status=1; \
	$(MAKE) -j 2 -O grade-checks-dsc_tall signoff-run-dsc_fast || status=1; \
	$(MAKE) grade-checks-dsc_fast || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a sign-off run or own check failed, see above"; fi; \
	exit $$status
