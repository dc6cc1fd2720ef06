# synthesis, layout, simulation and equivalence tools
THREADS := 8

GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck
TOOL_COMMANDS := $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)

SYNTHESIZE = $(GATESYN) tools/synth.tcl
ROUTER = $(LAYPNR) -threads $(THREADS) -no_splash -exit
SIMULATE = $(POPPY) sim
# a unit bench from a file list: $(call UNIT_BENCH,FILE_LIST,TOP)
UNIT_BENCH = $(SIMULATE) -f $(1) --top $(2)
EQUIVALENCE_JOB = python3 tools/equivalence_job.py --gatesyn $(GATESYN) --threads $(THREADS)
EQUIVALENCE = $(EQCHECK) --config
# the ECO stage's proof before routing: the stage appends the netlist and the output folder
ECO_EQUIVALENCE_HOOK := tools/eco_equivalence.sh
ECO_EQUIVALENCE_FILES := tools/eco_equivalence.sh tools/equivalence_job.py
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(EQCHECK) --version

# the router's own options for the tree builder
ROUTER_HOOK_FILES := tools/tree_options.tcl
ROUTER_HOOKS = TREE_HOOK=tools/tree_options.tcl

# four-state simulation of the final netlist
FOUR_STATE_SIM := tools/four_state_sim.sh
