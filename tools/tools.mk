# Tool command lines

# Thread counts are fixed so that runs repeat. Detailed routing takes eight.
THREADS ?= 4
ROUTE_THREADS ?= 8

SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# Call pnr_with with a thread count; PNR runs at THREADS.
pnr_with = laypnr -threads $(1) -no_splash -exit
PNR = $(call pnr_with,$(THREADS))
PNR_LOG = -log
PNR_VERSION = laypnr -version
PNR_HOOK = tools/pnr_hook.tcl

# Timing repair on the routed design, which routes its own changes.
ROUTED_REPAIR = tools/routed_repair.tcl

SIM = poppy sim
SIM_VERSION = poppy --version

EQUIV = eqcheck
EQUIV_VERSION = eqcheck --version
