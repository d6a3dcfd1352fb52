# Command lines of the synthesis, layout, simulation and equivalence tools.
# Every other file names only the step.

THREADS ?= 4

SYNTH_EFFORT ?= medium
export SYNTH_EFFORT
SYNTHESIZE = gatesyn tools/synth.tcl
REFERENCE = gatesyn ref
PNR = laypnr -exit -no_splash -threads $(THREADS)
EQUIVALENCE = eqcheck --config
SIMULATE = poppy sim
SIMULATE_BENCH = $(abspath tools/simulate.sh)
# Left to itself the simulator builds and runs on about five cores.
SIMULATE_THREADS = --threads 1 --build-threads 4
EQUIVALENCE_RUN = tools/equivalence.sh
EQUIVALENCE_NETLISTS = tools/equivalence_netlists.sh
export LAYOUT_HOOKS := $(abspath tools/layout_hooks.tcl)
export MAXNUM_HOOKS := $(abspath tools/maxnum_hooks.tcl)
