# ==========================================================================
# config.mk: flow settings of the top, release 2.1
# ==========================================================================
# Release 2.0's settings. Release 2.1 starts from release 2.0's final
# DEF, makes the edits of eco/r21_edits.tsv in metal and routes the
# changed nets; the flow then writes the final views and the GDS.

include $(dir $(DESIGN_CONFIG))../dcss_r2/config.mk

export R21_START_DEF        = $(REPO)/build/dcss_r2/results/6_final.def
export R21_EDITS            = $(REPO)/eco/r21_edits.tsv
export PRE_FINAL_REPORT_TCL = $(REPO)/flow/r21/dcss_final.tcl

# The trigger's wire from the aligner to the register file crosses the
# slots, where no spare buffer stands.
export R21_CROSSING_NET = eco21_late_marker
