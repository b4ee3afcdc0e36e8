# Tool commands for the Makefile. Synthesis is gatesyn, layout laypnr, simulation poppy and
# equivalence eqcheck; pictures come from OpenROAD's own GUI library, headless.
SYNTH_VERSION  := gatesyn 0.19.0
LAYOUT_VERSION := laypnr 0.25.0

SYNTH_COMMAND  = gatesyn tools/synth.tcl
LAYOUT_COMMAND = laypnr -threads $(THREADS) -no_splash -exit
SIM_COMMAND    = poppy sim
EQUIV_COMMAND  = eqcheck --config
VIEW_COMMAND   = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
include tools/equivalence.mk

# layout settings that only this layout tool takes, sourced by the flow's stage script
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS
LAYOUT_ECO := tools/layout_eco.tcl
export LAYOUT_ECO
