# ==========================================================================
# config.mk: flow settings of the top's first functional ECO
# ==========================================================================

include $(dir $(DESIGN_CONFIG))../dcss/config.mk

# The ECO starts from the routed release, so synthesis is never run here;
# the netlist comes with the database.
export SYNTH_NETLIST_FILES =
