# ==========================================================================
# config.mk: flow settings of the top, low-power revision
# ==========================================================================
# Release 3.0's settings and hooks (floorplan, pins, grid, scan, clock
# trunk, spares, the Metal5 rule over the slots' SRAMs) on the revision's
# slot.
include $(dir $(DESIGN_CONFIG))../dcss_150/config.mk

SLOT := $(REPO)/build/slot_lp/results
export SYNTH_NETLIST_FILES = $(REPO)/build/dcss_lp/synth/dcss_lp.v
