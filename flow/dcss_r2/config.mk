# ==========================================================================
# config.mk: flow settings of the top, release 2.0
# ==========================================================================
# Release 1.0's settings on release 2.0's slot, with spare cells and the
# release's own netlist.

include $(dir $(DESIGN_CONFIG))../dcss/config.mk

SLOT := $(REPO)/build/slot_r2/results
export SYNTH_NETLIST_FILES = $(REPO)/build/dcss_r2/synth/dcss_r2.v

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL = $(REPO)/flow/r2/spares.tcl
export SPARE_MIN_CELLS       = 250
export SPARE_DENSE_CLUSTERS  = 4
export SPARE_DENSE_PATTERNS  = ^u_lane_aligner\. ^u_ahb_registers\.u_register_file\. ^u_input_crossbar\.

# --------------------------------------------------------------------------
# Routing over the slots
# --------------------------------------------------------------------------
# Metal5 keeps 2 um off each slot's spine-side SRAM (plan 8.3).
export PRE_GLOBAL_ROUTE_TCL = $(REPO)/flow/r2/dcss_global_route.tcl
export R2_SLOT_DEF          = $(SLOT)/6_final.def
export R2_SRAM_LEF          = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
export R2_SRAM_MARGIN       = 2.0
# The final stage also removes the blockage slabs between fixed clock
# cells that only a filler could use, and fills them; the flow clears
# FILL_CELLS at that stage, so the list goes under a name of its own.
export PRE_FINAL_REPORT_TCL = $(REPO)/flow/r2/dcss_final.tcl
export R2_FILL_CELLS        = $(FILL_CELLS)

# --------------------------------------------------------------------------
# ECO on the routed layout
# --------------------------------------------------------------------------
export ECO_HOLD_MARGIN = 0.07
