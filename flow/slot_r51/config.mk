# ==========================================================================
# config.mk: flow settings of the slot, release 5.1
# ==========================================================================
# Release 5.0's settings and hooks on the mended netlist.
include $(dir $(DESIGN_CONFIG))../slot_lp/config.mk

export SYNTH_NETLIST_FILES = $(REPO)/build/slot_r51/synth/slot_r51.v
