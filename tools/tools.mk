# tool invocations for the flow; the rest of the Makefile names no tool

THREADS ?= 4

# synthesis: the script reads its settings from the environment
SYNTH = gatesyn tools/synth.tcl

# layout: OpenROAD Tcl scripts, one session each
PNR = laypnr -exit -no_init -threads $(THREADS)

# the router's extraction hands its wires to the timer only when asked to
EXTRACT_OPTIONS := -for_timing

# the router does not draw, so pictures come from OpenROAD on the DEF
IMAGE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS)

# the router's messages that tell of a congested trial route
CONGESTION_MESSAGES := GRT-0115|GRT-9012

# the router's own options, sourced by the layout stages after placement
HOOKS_DIR := tools/hooks
STAGE_HOOKS = $(wildcard $(HOOKS_DIR)/*.tcl)

# tool invocations of the project's own checks
include $(sort $(wildcard tools/checks_*.mk))
