# ==========================================================================
# config.mk: flow settings of the slot, 150 MHz grade
# ==========================================================================
# Release 2.0's settings (floorplan, pins, grid, scan, spares, routing),
# with the grade's netlist and constraints, and the SRAM read clocks set
# ahead of their capture registers after the tree (plan section 8.7).

include $(dir $(DESIGN_CONFIG))../slot_r2/config.mk

export SYNTH_NETLIST_FILES = $(REPO)/build/slot_150/synth/slot_150.v
export SDC_FILE            = $(REPO)/constraints/g150/slot_func.sdc

# --------------------------------------------------------------------------
# SRAM read clocks
# --------------------------------------------------------------------------
# The read port's clock pin of each SRAM leads the mean clock arrival of
# the registers that capture its data by 0.35 ns, within 0.15 ns: the read
# budget of plan section 8.7. The two-port SRAMs' write clocks stay on
# their leaves.
export POST_CTS_TCL          = $(REPO)/flow/g150/slot_post_cts.tcl
export G150_RELEASED_POST_CTS = $(REPO)/flow/scripts/post_cts.tcl
export G150_SRAM_PINS        = u_dec_state/u_macro/B_CLK u_int_state/u_macro/B_CLK u_coef/u_macro/A_CLK
export G150_SRAM_ADVANCE     = 0.35
export G150_SRAM_TOLERANCE   = 0.15
export G150_SRAM_BRANCH      = 0.12
export G150_SRAM_BUFFER      = sg13g2_buf_8

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Release 2.0's pins, read from its layout (scripts/g150_pin_list.py)
export PRE_IO_PLACEMENT_TCL = $(REPO)/flow/g150/pins.tcl
export G150_PIN_LIST        = $(REPO)/flow/g150/slot_pins.tsv
