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
EQUIVALENCE_JOB = python3 tools/eqcheck_job.py --gatesyn $(GATESYN) --threads $(THREADS)
EQUIVALENCE = $(EQCHECK) --config
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(EQCHECK) --version
