# ==========================================================================
# config.mk: flow settings of the top, single-port derivative
# ==========================================================================
# The grade's settings and hooks on the derivative's slot, outline, pins
# and clock tree.

include $(dir $(DESIGN_CONFIG))../dcss_150/config.mk

SLOT := $(REPO)/build/slot_sp/results
export SYNTH_NETLIST_FILES = $(REPO)/build/dcss_sp/synth/dcss_sp.v

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# Release 3.0's rules on the derivative's slot (1095.36 x 842.94 um):
#   two rows and a spine        2 x 842.94 + 49.14 = 1735.02 um, 459 rows
#   core margin                 11.34 um (3 rows) and 10.08 um (21 sites)
#   die height                  1757.70 um
#   die width at 2 : 1          3515.40 um, down to the site: 3515.04 um
#                               (7323 sites), 6,178,400 um2 of 6.2 mm2
#   keep-out                    1757.70 / 5 = 351.54 um square
#   two columns and a channel   2 x 1095.36 + 49.92 = 2240.64 um
#   west and east regions       3494.88 - 2240.64 = 1254.24 um, shared in
#                               the ratio of release 3.0's free areas
#                               (1,260,100 : 774,600 um2), since the top's
#                               logic is release 3.0's
#   west region                 803.52 um: 1,270,500 um2 beside the keep-out
#   east region                 450.72 um: 782,000 um2, each 1 % over
#                               release 3.0's
# The slots fill 60.9 % of the core, and with the top's cells (275,000 um2
# placed in release 3.0) about 65.4 %.
export DIE_AREA  = 0 0 3515.04 1757.70
export CORE_AREA = 10.08 11.34 3504.96 1746.36

export MACRO_PLACEMENT_TCL = $(REPO)/flow/sp/dcss_floorplan.tcl
export IO_CONSTRAINTS      = $(REPO)/flow/sp/dcss_pins.tcl
export SP_WEST_REGION      = 803.52
export SP_COLUMN_CHANNEL   = 49.92

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Release 3.0's pins on the new outline (scripts/sp_top_pin_list.py)
export G150_PIN_LIST = $(REPO)/flow/sp/dcss_pins.tsv

# --------------------------------------------------------------------------
# Routing over the slots
# --------------------------------------------------------------------------
# The spine-side u_int_state is now the single-port macro.
export R2_SLOT_DEF = $(SLOT)/6_final.def
export R2_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# The register file's frequency registers of a slot share one clock gate
# by the address decode in the east region, but the placer puts those that
# feed the west slots' ports at the spine's west end. Such a gate's net
# spans 2.3 mm, and the tree builder balanced the whole core clock to its
# far registers: taps at 2.85 ns with release 3.0's settings. The pre-tree
# hook gives those registers a copy of their gate on the west tap. With no
# sink far from its tap, the tree repeats at the trunk's 450 um, which the
# builder keeps (at 200 um its cells stood up to 441 um apart anyway).
export PRE_CTS_TCL = $(REPO)/flow/sp/dcss_clock_gates.tcl
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                     -distance_between_buffers 450 -max_skew 0.15
