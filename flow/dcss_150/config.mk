# ==========================================================================
# config.mk: flow settings of the top, 150 MHz grade
# ==========================================================================
# Release 2.0's settings (floorplan, pins, grid, scan, clock trunk, spares,
# the Metal5 rule over the slots' spine-side SRAMs, the final stage) on the
# grade's slot, with the grade's netlist and constraints.

include $(dir $(DESIGN_CONFIG))../dcss_r2/config.mk

SLOT := $(REPO)/build/slot_150/results
export SYNTH_NETLIST_FILES = $(REPO)/build/dcss_150/synth/dcss_150.v
export SDC_FILE            = $(REPO)/constraints/g150/dcss_func.sdc
