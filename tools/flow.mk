# Place-and-route tool behind the stock flow

LAYPNR ?= $(shell command -v laypnr)

# laypnr takes OpenROAD's command line, Tcl and the flow's scripts.
PNR_TOOL_ARGS = OPENROAD_EXE=$(LAYPNR)
