# Tool command lines

# Thread counts are fixed so that runs repeat.
THREADS ?= 4

SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_LOG = -log
PNR_VERSION = laypnr -version
PNR_HOOK = tools/pnr_hook.tcl

SIM = poppy sim
SIM_VERSION = poppy --version

EQUIV = eqcheck
EQUIV_VERSION = eqcheck --version
