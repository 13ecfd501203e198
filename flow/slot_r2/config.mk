# ==========================================================================
# config.mk: flow settings of the slot, release 2.0
# ==========================================================================
# Release 1.0's settings, with spare cells and the release's own netlist.

include $(dir $(DESIGN_CONFIG))../slot/config.mk

export SYNTH_NETLIST_FILES = $(REPO)/build/slot_r2/synth/slot_r2.v

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
# Clusters go in after the full global placement, once the chains are
# stitched, so that the tree and the router treat them as placed logic.
export POST_GLOBAL_PLACE_TCL = $(REPO)/flow/r2/spares.tcl
export SPARE_MIN_CELLS       = 500
export SPARE_DENSE_PATTERNS  = ^u_down_nco\. ^u_up_nco\. ^u_down_mixer\. ^u_up_mixer\. \
  ^u_fir_decimator\.(cycle|first_pipe|last_pipe|read_valid_pipe|newest|write_count|written) \
  ^u_fir_interpolator\.(cycle|first_pipe|last_pipe|read_valid_pipe|newest|write_count|written|half) ^coef_

# --------------------------------------------------------------------------
# ECO on the routed layout
# --------------------------------------------------------------------------
# Release 2.0 holds 0.05 ns of hold at sign-off; the ECO reads hold up to
# 16 ps better than sign-off does (run 08).
export ECO_HOLD_MARGIN = 0.07
