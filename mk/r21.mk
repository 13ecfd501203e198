# ==========================================================================
# r21.mk: release 2.1, metal-only change of release 2.0's top
# ==========================================================================

R21          := $(BUILD)/r21
R21_SRC      := $(R21)/src
R21_PATCHES  := $(R2_PATCHES) $(wildcard eco/r21_rtl.patch eco/r21_tb.patch)
R21_RTL       = $(patsubst rtl/%,$(R21_SRC)/rtl/%,$(RTL))

.PHONY: r21-src do-r21-src

# ==========================================================================
# Patched sources
# ==========================================================================
# Release 2.0's sources with release 2.1's patches after them
R21_SRC_INPUTS = $(RTL) tb/dcss_tb.sv tb/ahb_manager.sv tb/slot_coef_tb.sv $(R21_PATCHES)

r21-src:
	$(call stage,$(R21)/stamps/src,$(R21_SRC_INPUTS),do-r21-src)

do-r21-src:
	rm -rf $(R21_SRC) && mkdir -p $(R21_SRC)
	cp -r rtl tb $(R21_SRC)/
	for patch in $(R21_PATCHES); do patch -s -d $(R21_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done

# ==========================================================================
# Synthesis of release 2.1's RTL
# ==========================================================================
# The released top's synthesis with its own settings. The netlist is not
# laid out: it is the reference of the edit list and of the equivalence
# checks of the changed layout.
R21_SYNTH        := $(BUILD)/dcss_r21/synth/dcss_r21.v
R21_SYNTH_STAMP  := $(BUILD)/dcss_r21/stamps/synth
R21_SYNTH_INPUTS  = $(R21_RTL) $(dcss_SDC) tools/synth.tcl tools/tools.mk

.PHONY: synth-dcss_r21 do-r21-synth
synth-dcss_r21: r21-src
	$(call stage,$(R21_SYNTH_STAMP),$(R21_SYNTH_INPUTS),do-r21-synth)

do-r21-synth:
	$(MAKE) --no-print-directory do-synth-dcss BUILD=$(R21)/synth dcss_RTL="$(R21_RTL)"
	mkdir -p $(dir $(R21_SYNTH))
	cp $(R21)/synth/dcss/synth/dcss.v $(R21_SYNTH)
	cp $(R21)/synth/dcss/synth/cells.txt $(dir $(R21_SYNTH))cells.txt

# ==========================================================================
# Edit list
# ==========================================================================
# Generated from release 2.1's synthesis and release 2.0's final netlist
# and DEF, and held to the committed list. Release 2.0's final DEF must be
# the one that run 18 signed off.
R21_DIR         := $(BUILD)/dcss_r21
R21_EDIT_LIST   := eco/r21_edits.tsv
R21_LOGIC       := eco/r21_logic.tsv
R21_START_DEF   := $(BUILD)/dcss_r2/results/6_final.def
R21_START_SHA   := cb859151fb4fd56f18e84b9d716114866f7fb6b5fa11bb8c75ff3718d4453618
R21_EDIT_LEFS    = $(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS) $(R2_SLOT_LEF)
R21_EDIT_SOURCES = $(R21_LOGIC) $(BUILD)/dcss_r2/results/6_final.v $(R21_START_DEF) $(R21_SYNTH)

.PHONY: r21 dcss_r21 r21-start-check r21-edits r21-edits-fail eco-dcss_r21 do-eco-dcss_r21 do-final-dcss_r21

r21-start-check:
	@test -f $(R21_START_DEF) || { echo "r21: no release 2.0 DEF $(R21_START_DEF)"; exit 1; }
	@sum=$$(sha256sum $(R21_START_DEF) | cut -d' ' -f1); \
	  if [ "$$sum" != "$(R21_START_SHA)" ]; then \
	    echo "r21: release 2.0's final DEF is $$sum, run 18 signed off $(R21_START_SHA)"; exit 1; fi; \
	  echo "r21: release 2.0's final DEF is the one of run 18 ($$sum)"

# $(1) output list, $(2) further arguments
r21_edit_list = python3 scripts/r21_edits.py --logic $(R21_LOGIC) --old-netlist $(BUILD)/dcss_r2/results/6_final.v \
  --old-def $(R21_START_DEF) --lef $(R21_EDIT_LEFS) --new-netlist $(R21_SYNTH) --liberty $(STD_SLOW_LIB) \
  --out $(1) $(2)

r21-edits: dcss_r2 synth-dcss_r21 r21-start-check
	mkdir -p $(R21_DIR)
	$(call r21_edit_list,$(R21_DIR)/r21_edits.tsv,--check $(R21_EDIT_LIST))

# ==========================================================================
# Layout
# ==========================================================================
dcss_r21_ECO_STAMP   := $(R21_DIR)/stamps/eco
dcss_r21_FINAL_STAMP := $(R21_DIR)/stamps/final
dcss_r21_ECO_INPUTS   = $(R21_START_DEF) $(R21_EDIT_LIST) flow/dcss_r2/config.mk flow/dcss_r21/config.mk \
                        $(wildcard flow/r21/dcss_eco_*.tcl) scripts/def_hold_nets.py $(BUILD)/dcss_r2/stamps/final
dcss_r21_FINAL_INPUTS = $(dcss_r21_ECO_STAMP) flow/r21/dcss_final.tcl scripts/corner_spef.sh

r21 dcss_r21: eco-dcss_r21
	$(call stage,$(dcss_r21_FINAL_STAMP),$(dcss_r21_FINAL_INPUTS),do-final-dcss_r21)

eco-dcss_r21: r21-edits
	$(call stage,$(dcss_r21_ECO_STAMP),$(dcss_r21_ECO_INPUTS),do-eco-dcss_r21)

do-eco-dcss_r21:
	mkdir -p $(R21_DIR)/results $(R21_DIR)/logs $(R21_DIR)/reports $(R21_DIR)/objects
	cp $(BUILD)/dcss_r2/results/6_final.sdc $(R21_DIR)/results/5_route.sdc
	cp $(BUILD)/dcss_r2/scan_chains.txt $(R21_DIR)/scan_chains.txt
	cp $(BUILD)/dcss_r2/layout.sdc $(R21_DIR)/layout.sdc
	$(call layout_script,dcss_r21,flow/r21/dcss_eco_edits.tcl)
	python3 scripts/def_hold_nets.py hold $(R21_DIR)/objects/eco_patched.def $(R21_DIR)/objects/eco_nets.txt \
	  $(TECH_LEF) $(R21_DIR)/objects/eco_held.def
	$(call layout_script,dcss_r21,flow/r21/dcss_eco_route.tcl)
	python3 scripts/def_hold_nets.py splice $(R21_DIR)/objects/eco_patched.def $(R21_DIR)/objects/eco_routed.def \
	  $(R21_DIR)/objects/eco_nets.txt $(R21_DIR)/objects/eco_spliced.def
	$(call layout_script,dcss_r21,flow/r21/dcss_eco_write.tcl)
	grep -h 'DRT-0199\|GRT-0012\|ANT-000\|Total wire length =' $(R21_DIR)/logs/dcss_eco_route.log \
	  > $(R21_DIR)/eco_route_summary.txt
	cat $(R21_DIR)/eco_summary.txt $(R21_DIR)/eco_route_summary.txt

do-final-dcss_r21:
	$(call layout,dcss_r21,do-finish)
	$(call layout,dcss_r21,do-gds)
	scripts/corner_spef.sh $(R21_DIR)/results/6_final.spef $(R21_DIR)/results/6_final
	$(call layout_script,dcss_r21,flow/scripts/report_final.tcl)
	$(MAKE) --no-print-directory final-picture-dcss_r21 check-scan-dcss_r21 CHECK_STAGE=6_final

check-scan-dcss_r21 check-placed-dcss_r21: CHECK_LIBS = $(R2_TOP_CHECK_LIBS)
picture-dcss_r21 final-picture-dcss_r21: VIEW_LEFS = $(R2_TOP_VIEW_LEFS)
dcss_r21_SDC = $(dcss_SDC)
