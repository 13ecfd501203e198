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

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Release 2.0's pins, read from its layout (scripts/g150_pin_list.py)
export PRE_IO_PLACEMENT_TCL = $(REPO)/flow/g150/pins.tcl
export G150_PIN_LIST        = $(REPO)/flow/g150/dcss_pins.tsv

# --------------------------------------------------------------------------
# ECO on the routed layout
# --------------------------------------------------------------------------
# The grade's goal is 0.2 ns of setup at sign-off; the routed top reads
# within 50 ps of it, so the ECO repairs setup up to 0.3 ns.
export ECO_SETUP_MARGIN = 0.30
