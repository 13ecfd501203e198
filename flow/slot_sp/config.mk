# ==========================================================================
# config.mk: flow settings of the slot, single-port derivative
# ==========================================================================
# The grade's settings and hooks on the derivative's netlist, outline and
# pins. Every state memory is a single-port macro, so each SRAM's one clock
# pin leads its capture registers.
include $(dir $(DESIGN_CONFIG))../slot_150/config.mk

export SYNTH_NETLIST_FILES = $(REPO)/build/slot_sp/synth/slot_sp.v

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# Sizes from the derivative's synthesis (specification section 13.4):
#   standard cells         308,700 um2 (23,735 cells with buffers and ties)
#   SRAMs                  3 x 416.64 x 118.78 = 148,468 um2
#   core at 52 %           (308,700 + 148,468) / 0.52 = 879,200 um2, which
#                          would place at about 57.8 %, beyond the window
#   core placed at 56 %    (308,700 x 1.164 + 148,468) / 0.56 = 906,700 um2
#   width at 1.3 : 1       2262 sites of 0.48 um (1085.76 um)
#   height                 221 rows of 3.78 um (835.38 um), so 50.4 % at the
#                          start and 1.30 : 1
export DIE_AREA  = 0 0 1095.36 842.94
export CORE_AREA = 4.8 3.78 1090.56 839.16

export MACRO_PLACEMENT_TCL = $(REPO)/flow/sp/slot_floorplan.tcl
export G150_PIN_LIST       = $(REPO)/flow/sp/slot_pins.tsv

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
export G150_SRAM_PINS = u_dec_state/u_macro/A_CLK u_int_state/u_macro/A_CLK u_coef/u_macro/A_CLK
