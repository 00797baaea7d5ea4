# Layout flow settings for the eight-macro derivative: the full-rate derivative's, with six 256x256 line macros

include $(dir $(lastword $(MAKEFILE_LIST)))full.mk

export KEEPOUT_AREA = 258.93 135.864 325.296 204.93

# Line macros: in each tier a facing pair across one channel, then a third macro back to back with the second,
# its pins facing the open core to the east. The channel carries two pin edges of 523 signal pins each.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_m8.tcl
export LINE_CHANNEL ?= 24.0
