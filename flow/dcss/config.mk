# ==========================================================================
# config.mk: flow settings of the top level
# ==========================================================================

REPO := $(realpath $(dir $(DESIGN_CONFIG))/../..)
SLOT := $(REPO)/build/slot/results

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = dcss
export DESIGN_NICKNAME = dcss

# --------------------------------------------------------------------------
# Netlist, constraints and libraries
# --------------------------------------------------------------------------
# The four slots are the placed slot's abstract: its LEF and one timing
# view a corner.
export SYNTH_NETLIST_FILES = $(REPO)/build/dcss/synth/dcss.v
export SDC_FILE           ?= $(REPO)/$(DCSS_SDC)

export ADDITIONAL_LEFS = $(SLOT)/slot.lef
export CORNERS        ?= slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SLOT)/slot_slow.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SLOT)/slot_fast.lib
export DONT_USE_CELLS  = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# Sizes from the slot's floorplan and the top's first synthesis:
#   slot die                    1234.56 x 948.78 um
#   two rows and a spine        2 x 948.78 + 49.14 = 1946.70 um, 515 rows
#   core margin                 11.34 um (3 rows) and 10.08 um (21 sites)
#   die height                  1969.38 um, so 2 : 1 gives 3938.88 um
#   keep-out                    1969.38 / 5 = 393.88 um square
#   west region                 801.60 um: keep-out, lane write sides above
#                               and below it, and the read sides, aligner
#                               and crossbar east of it
#   two columns and a channel   2 x 1234.56 + 49.92 = 2519.04 um
#   east region                 598.08 um: AHB, register file and adder
# The top's cells (7,900 with buffers, 182,000 um2) take 7 % of the core
# left over, so they are placed at a density of 0.5 near their pins
# rather than spread. Cells and partitions fill 64 % of the core.
export DIE_AREA  = 0 0 3938.88 1969.38
export CORE_AREA = 10.08 11.34 3928.80 1958.04

export MAKE_TRACKS         = $(REPO)/flow/scripts/tracks.tcl
export FASTROUTE_TCL       = $(REPO)/flow/scripts/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(REPO)/flow/scripts/dcss_floorplan.tcl
export IO_CONSTRAINTS      = $(REPO)/flow/scripts/dcss_pins.tcl
export PDN_TCL             = $(REPO)/flow/scripts/dcss_pdn.tcl
export MACRO_PLACE_HALO    = 0 0

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
export PLACE_DENSITY          = 0.50
export TNS_END_PERCENT        = 100
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN      = 1

# --------------------------------------------------------------------------
# Clock tree and routing
# --------------------------------------------------------------------------
export CTS_CLUSTER_SIZE     = 8
export CTS_BUF_DISTANCE     = 100
export HOLD_SLACK_MARGIN    = 0.1
export PRE_GLOBAL_ROUTE_TCL = $(REPO)/flow/scripts/global_route_reserve.tcl
