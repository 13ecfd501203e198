# ==========================================================================
# tools.mk: commands of the team's synthesis and layout tools
# ==========================================================================
# Included by the top Makefile. Everything that names a tool stays here.

# Tools
SYNTH_TOOL    := gatesyn
PNR_TOOL      := /usr/local/bin/laypnr
EQUIV_TOOL    := eqcheck
SIM_TOOL      := poppy
FLOW_MAKEFILE := $(FLOW_HOME)/Makefile

# Synthesis
# $(1) level: the level's SYNTH_* variables are exported for tools/synth.tcl.
define synthesize
	mkdir -p $(BUILD)/$(1)/synth
	env SYNTH_TOP=$(1) \
	    SYNTH_RTL="$($(1)_RTL)" \
	    SYNTH_SDC=$($(1)_SDC) SYNTH_SDC_DIR=$(SDC_HELPERS) \
	    SYNTH_LIBS="$(STD_SLOW_LIB) $($(1)_MACRO_SLOW_LIBS)" \
	    SYNTH_MACRO_LEFS="$($(1)_MACRO_LEFS)" \
	    SYNTH_MACRO_INSTANCES="$($(1)_MACRO_INSTANCES)" \
	    SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	    SYNTH_PARAMETERS="$($(1)_PARAMETERS)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    SYNTH_THREADS=$(THREADS) \
	    SYNTH_NETLIST=$(BUILD)/$(1)/synth/$(1).v \
	    SYNTH_REPORTS=$(BUILD)/$(1)/synth \
	    TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	    TMPDIR=/tmp \
	  $(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
endef

# Layout
# $(1) level, then the flow's targets. The placer and router run as
# OPENROAD_EXE under the stock flow; the folders are the level's own.
define layout
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  OPENROAD_EXE=$(PNR_TOOL) PNR_TOOL=laypnr \
	  WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
	  RESULTS_DIR=$(CURDIR)/$(BUILD)/$(1)/results \
	  LOG_DIR=$(CURDIR)/$(BUILD)/$(1)/logs \
	  REPORTS_DIR=$(CURDIR)/$(BUILD)/$(1)/reports \
	  OBJECTS_DIR=$(CURDIR)/$(BUILD)/$(1)/objects \
	  NUM_CORES=$(THREADS) \
	  $(2)
endef

# Plain layout session
# $(1) level, $(2) script; runs with the level's flow variables in the
# environment, for reports, the early DEF and the slot's abstract.
define layout_script
	$(call layout,$(1),run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2))))
endef

# Layout check session
# $(1) script; the caller names the layout and its inputs in the
# environment. The layout tool runs it, since only it reads the flow's
# databases.
define layout_check
$(PNR_TOOL) -no_init -no_splash -exit $(1)
endef

# Versions
tool-versions:
	@$(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(EQUIV_TOOL) --version; $(SIM_TOOL) --version
