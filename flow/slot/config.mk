# ==========================================================================
# config.mk: flow settings of the slot partition
# ==========================================================================

REPO     := $(realpath $(dir $(DESIGN_CONFIG))/../..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_2P  := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_1P  := RM_IHPSG13_1P_256x32_c2_bm_bist

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = slot
export DESIGN_NICKNAME = slot

# --------------------------------------------------------------------------
# Netlist, constraints and libraries
# --------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(REPO)/build/slot/synth/slot.v
export SDC_FILE           ?= $(REPO)/$(SLOT_SDC)

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_2P).lef $(SRAM_DIR)/lef/$(SRAM_1P).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_2P).gds $(SRAM_DIR)/gds/$(SRAM_1P).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib

export CORNERS        ?= slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib

# The RTL instantiates sg13g2_slgcp_1 as its clock gate, so the platform's
# list is given here without it.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# Sizes from the first synthesis of the RTL (CIC order 5):
#   standard cells         358,000 um2 (26,900 cells with buffers and ties)
#   SRAMs                  2 x 702.83 x 136.97 + 416.64 x 118.78 = 242,000 um2
#   core at 52 %           (358,000 + 242,000) / 0.52 = 1,154,000 um2
#   1.3 : 1                height sqrt(1,154,000 / 1.3) = 942 um, width 1225 um
# The core is snapped to 249 rows of 3.78 um (941.22) and 2552 sites of
# 0.48 um (1224.96), which gives 52.0 %. The margin is one row and ten
# sites, since the partition has no ring: the top feeds its TopMetal1
# straps from above.
export DIE_AREA  = 0 0 1234.56 948.78
export CORE_AREA = 4.8 3.78 1229.76 945.0

export MAKE_TRACKS         = $(REPO)/flow/scripts/tracks.tcl
export FASTROUTE_TCL       = $(REPO)/flow/scripts/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(REPO)/flow/scripts/slot_floorplan.tcl
export IO_CONSTRAINTS      = $(REPO)/flow/scripts/slot_pins.tcl
export PDN_TCL             = $(REPO)/flow/scripts/slot_pdn.tcl
export MACRO_PLACE_HALO    = 40 40

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2 Metal4

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
export PLACE_DENSITY           = 0.65
export TNS_END_PERCENT         = 100
export GPL_ROUTABILITY_DRIVEN  = 1
export GPL_TIMING_DRIVEN       = 1

# --------------------------------------------------------------------------
# Clock tree and routing
# --------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree's leaves too.
export CTS_CLUSTER_SIZE     = 8
export CTS_BUF_DISTANCE     = 100
export HOLD_SLACK_MARGIN    = 0.1
export PRE_GLOBAL_ROUTE_TCL = $(REPO)/flow/scripts/global_route_reserve.tcl
