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

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# With release 2.0's settings the tree builder hung the register file's
# clock gates eight levels below the east tap and built both taps' trees
# 1.2 ns deeper than release 2.0's (registers at 3.6 to 4.0 ns, lane 2's
# tree 0.54 ns of skew), so that the slot branches were delayed to 4.0 ns
# and the slots' registers came out past the 5.1 ns insertion limit. At a
# repeat distance of 200 um the same placement gives taps' trees that end
# at 2.9 ns (run 22; 250 and 300 um gave 3.7 and 3.8 ns).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 200 -max_skew 0.15

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
# Release 2.0's clusters and rules, but a spread cluster with no free
# place near the middle of its square is left to the cover clusters.
export POST_GLOBAL_PLACE_TCL = $(REPO)/flow/g150/dcss_spares.tcl
