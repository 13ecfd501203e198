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
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib

# The RTL instantiates sg13g2_slgcp_1 as its clock gate, so the platform's
# list is given here without it.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# Sizes from the synthesis at CIC order 3:
#   standard cells         292,600 um2 (23,000 cells with buffers and ties)
#   SRAMs                  2 x 702.83 x 136.97 + 416.64 x 118.78 = 242,022 um2
#   core at 52 %           (292,600 + 242,022) / 0.52 = 1,028,100 um2
#   south edge             702.83 (2P) + 416.64 (1P) + a 60 um channel, so the
#                          core is 2458 sites of 0.48 um (1179.84) wide
#   height                 1,028,100 / 1179.84 = 871 um, snapped to 230 rows
#                          of 3.78 um (869.40), which gives 52.1 % and 1.36 : 1
# The margin is one row and ten sites, since the partition has no ring: the
# top feeds its TopMetal1 straps from above.
export DIE_AREA  = 0 0 1189.44 876.96
export CORE_AREA = 4.8 3.78 1184.64 873.18

export MAKE_TRACKS           = $(REPO)/flow/scripts/tracks.tcl
export LAYER_PARASITICS_FILE = $(REPO)/flow/scripts/layer_rc.tcl
export FASTROUTE_TCL         = $(REPO)/flow/scripts/fastroute.tcl
export MACRO_PLACEMENT_TCL   = $(REPO)/flow/scripts/slot_floorplan.tcl
export IO_CONSTRAINTS        = $(REPO)/flow/scripts/slot_pins.tcl
export PDN_TCL               = $(REPO)/flow/scripts/slot_pdn.tcl
export MACRO_PLACE_HALO      = 40 40

# Scan flops go in before the power grid; the chains are stitched once the
# first global placement gives the flops' places.
export POST_FLOORPLAN_TCL            = $(REPO)/flow/scripts/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(REPO)/flow/scripts/slot_scan.tcl

# Signals stay on Metal2 to Metal4, so that the top can route over the slot
# on Metal5 and TopMetal1 between the slot's supply straps and via stacks.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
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
# Liberty's fanout limit of 8 binds the tree's leaves too. The flow's repair
# after the tree is left to the hook, which first sets the port budgets
# from the built tree.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(REPO)/flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.1

export PRE_GLOBAL_ROUTE_TCL = $(REPO)/flow/scripts/slot_global_route.tcl

# Fill cells alone: decap cells break Metal1 spacing next to the rails.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# --------------------------------------------------------------------------
# ECO on the routed layout
# --------------------------------------------------------------------------
# The ECO times each mode on the final extraction as sign-off scales it, and
# reads hold up to 16 ps better than sign-off does (run 08), so it keeps
# 0.03 ns of hold. The repairs before routing keep 0.1 ns, which the slot's
# worst hold lost between global routing and extraction; what the top loses
# beyond that, the ECO repairs.
export ECO_SETUP_MARGIN = 0.0
export ECO_HOLD_MARGIN  = 0.03
