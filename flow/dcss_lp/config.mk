# ==========================================================================
# config.mk: flow settings of the top, low-power revision
# ==========================================================================
# Release 3.0's settings and hooks (floorplan, pins, grid, scan, clock
# trunk, spares, the Metal5 rule over the slots' SRAMs) on the revision's
# slot.
include $(dir $(DESIGN_CONFIG))../dcss_150/config.mk

SLOT := $(REPO)/build/slot_lp/results
export SYNTH_NETLIST_FILES = $(REPO)/build/dcss_lp/synth/dcss_lp.v

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# With release 3.0's settings the revision's top hung the register file's
# clock gates far from some of their registers, as the derivative's did
# (CTS-0927: a gate 1781 ps before its last register; taps at 3.04 to
# 3.11 ns with 4 delay cells against release 3.0's 2.61 ns), and the
# top's core clock skew in context rose to 0.67 ns, with the DAC hold at
# +0.045 ns (run 28, t1). The derivative's pre-tree hook gives a gate
# whose registers lie on both sides of the H-tree's centre a copy for the
# far ones, and the tree repeats at the trunk's 450 um.
export PRE_CTS_TCL = $(REPO)/flow/sp/dcss_clock_gates.tcl
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                     -distance_between_buffers 450 -max_skew 0.15
