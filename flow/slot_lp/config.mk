# ==========================================================================
# config.mk: flow settings of the slot, low-power revision
# ==========================================================================
# Release 3.0's settings and hooks (floorplan, pins, grid, scan, spares,
# SRAM read clocks, routing) on the revision's netlist, whose clock gates
# the tree is built for.
include $(dir $(DESIGN_CONFIG))../slot_150/config.mk

export SYNTH_NETLIST_FILES = $(REPO)/build/slot_lp/synth/slot_lp.v
