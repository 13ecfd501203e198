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
# The four slots are the routed slot's views: its LEF, one timing view a
# corner and its GDS.
export SYNTH_NETLIST_FILES = $(REPO)/build/dcss/synth/dcss.v
export SDC_FILE           ?= $(REPO)/$(DCSS_SDC)

export ADDITIONAL_LEFS = $(SLOT)/slot.lef
export ADDITIONAL_GDS  = $(SLOT)/6_final.gds
export CORNERS        ?= slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SLOT)/slot_slow.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SLOT)/slot_fast.lib
export DONT_USE_CELLS  = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# Sizes from the slot's floorplan and the top's synthesis:
#   slot die                    1189.44 x 876.96 um
#   two rows and a spine        2 x 876.96 + 49.14 = 1803.06 um, 477 rows
#   core margin                 11.34 um (3 rows) and 10.08 um (21 sites)
#   die height                  1825.74 um, so 2 : 1 gives 3651.36 um (7607 sites)
#   keep-out                    1825.74 / 5 = 365.15 um square
#   west region                 772.80 um: keep-out, lane write sides above
#                               and below it, and the read sides, aligner
#                               and crossbar east of it
#   two columns and a channel   2 x 1189.44 + 49.92 = 2428.80 um
#   east region                 429.60 um: AHB, register file and adder
# The top's cells (8,000 with buffers, 184,000 um2, about 220,000 um2 with
# scan) take 10 % of the core left over, so they are placed at a density of
# 0.5 near their pins rather than spread. Cells and partitions fill 67 % of
# the core.
export DIE_AREA  = 0 0 3651.36 1825.74
export CORE_AREA = 10.08 11.34 3641.28 1814.40

export MAKE_TRACKS           = $(REPO)/flow/scripts/tracks.tcl
export LAYER_PARASITICS_FILE = $(REPO)/flow/scripts/layer_rc.tcl
export FASTROUTE_TCL         = $(REPO)/flow/scripts/fastroute.tcl
export MACRO_PLACEMENT_TCL   = $(REPO)/flow/scripts/dcss_floorplan.tcl
export IO_CONSTRAINTS        = $(REPO)/flow/scripts/dcss_pins.tcl
export PDN_TCL               = $(REPO)/flow/scripts/dcss_pdn.tcl
export MACRO_PLACE_HALO      = 0 0

# Scan flops go in before the power grid; the chains are stitched once the
# first global placement gives the flops' places.
export POST_FLOORPLAN_TCL            = $(REPO)/flow/scripts/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(REPO)/flow/scripts/dcss_scan.tcl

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
# The core clock's trunk and H-tree to the slots are built by the pre-tree
# hook, which hands the tree builder only the nets below them; the post-tree
# hook delays the top's taps to the slots' mean arrival, then sets the port
# budgets from the built tree and repairs timing. With a skew bound of
# 0.4 ns the east tap's tree spread its registers over 0.5 ns once routed
# (run 09), so the bound is 0.15 ns; it makes CTS_ARGS repeat the cluster
# size and buffer distance.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                                -distance_between_buffers 100 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(REPO)/flow/scripts/dcss_clock_trunk.tcl
export POST_CTS_TCL           = $(REPO)/flow/scripts/dcss_post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.1

export PRE_GLOBAL_ROUTE_TCL = $(REPO)/flow/scripts/dcss_global_route.tcl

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
