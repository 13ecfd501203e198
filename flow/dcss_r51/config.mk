# ==========================================================================
# config.mk: flow settings of the top, release 5.1
# ==========================================================================
# Release 5.0's settings and hooks on the mended netlist and slot.
include $(dir $(DESIGN_CONFIG))../dcss_lp/config.mk

SLOT := $(REPO)/build/slot_r51/results
export SYNTH_NETLIST_FILES = $(REPO)/build/dcss_r51/synth/dcss_r51.v
