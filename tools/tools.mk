# Tools of the flow

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# Synthesis: the script takes the output folder, then the sources in order
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# Layout: each stage is an OpenROAD script, run by the layout tool from the project's root. The
# hook file gives the options of the layout tool's own that the scripts add to OpenROAD's commands.
LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYPNR) -exit

# Extraction of the routed layout: OpenROAD's, with the kit's rules, as sign-off extracts. The
# layout tool's own extraction read 8 to 13% more capacitance from the same rules, which left the
# flow 8 ps pessimistic in setup and 3.6 ps optimistic in hold against sign-off.
EXTRACT = $(OPENROAD) -no_init -exit

# Warnings of the layout tool's own that a clean read of the timing netlist gives: LPN-0068 says that
# the design is linked from Liberty alone, as a chip's timer reads a netlist view
NETLIST_READ_EXPECTED = LPN-0068

# Pictures: OpenROAD's viewer, without a display
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui

# Simulation, for the targets that use it
SIMULATE = $(POPPY) sim

# Simulation of a file list with its top modules and plusargs, in four states, for the own checks:
# $(call simulate,FILES,TOPS,PLUSARGS) for RTL, and simulate_netlist with the cell models untimed
simulate = $(SIMULATE) --threads 4 --seed 1 -f $(1) $(foreach top,$(2),--top $(top)) $(3)
simulate_netlist = $(SIMULATE) -nospecify --threads 4 --seed 1 -f $(1) $(foreach top,$(2),--top $(top)) $(3)

# Equivalence: the script writes the reference without the scan outputs, a copy of the netlist and
# the job, then runs the checker in the resolved build folder
EQUIVALENCE = python3 tools/equivalence.py --checker $(EQCHECK) --elaborator $(GATESYN)

.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) $(OPENROAD); do \
	  command -v $$tool >/dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
	@echo "tools present: $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) $(OPENROAD)"
