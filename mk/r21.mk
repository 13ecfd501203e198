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

# ==========================================================================
# Checks of the edit list and the over-slot rule
# ==========================================================================
# The generator must fail on a committed list with one spare exchanged for
# another and on a spare flop on the bus clock, and the keep-out check on a DEF with a Metal5 wire of the top
# over a slot's spine-side SRAM.
.PHONY: r21-edits-fail r21-metal5 r21-metal5-fail

r21-edits-fail:
	mkdir -p $(R21_DIR)/fail
	sed '0,/^spare\tspare_c[0-9]*_inv/s//spare\tspare_c00_inv/' $(R21_EDIT_LIST) > $(R21_DIR)/fail/r21_edits.tsv
	! cmp -s $(R21_EDIT_LIST) $(R21_DIR)/fail/r21_edits.tsv
	$(call r21_edit_list,$(R21_DIR)/fail/regenerated.tsv,--check $(R21_DIR)/fail/r21_edits.tsv) \
	  2> $(R21_DIR)/fail/log; status=$$?; cat $(R21_DIR)/fail/log; echo "spoiled edit list: exit $$status"; \
	  test $$status -eq 1 && grep -q 'FAIL the edit list differs' $(R21_DIR)/fail/log
	$(call r21_edit_list,$(R21_DIR)/fail/hclk_flop.tsv,--force u_ahb_registers.u_register_file.late_marker_q=spare_c00_flop) \
	  2> $(R21_DIR)/fail/hclk_flop.log; status=$$?; cat $(R21_DIR)/fail/hclk_flop.log; \
	  echo "flop on hclk: exit $$status"; test $$status -eq 1 && grep -q 'no leaf of the ungated core clock' $(R21_DIR)/fail/hclk_flop.log

r21-metal5:
	python3 scripts/metal5_keepout.py $(R21_DIR)/results/6_final.def $(R21_DIR)/objects/metal5_keepout.txt \
	  | tee $(R21_DIR)/metal5_keepout.txt; test $${PIPESTATUS[0]} -eq 0

r21-metal5-fail:
	mkdir -p $(R21_DIR)/fail
	python3 scripts/metal5_keepout.py --spoil $(R21_DIR)/results/6_final.def $(R21_DIR)/objects/metal5_keepout.txt \
	  $(R21_DIR)/fail/metal5.def
	python3 scripts/metal5_keepout.py $(R21_DIR)/fail/metal5.def $(R21_DIR)/objects/metal5_keepout.txt \
	  > $(R21_DIR)/fail/metal5.txt; status=$$?; grep '^FAIL' $(R21_DIR)/fail/metal5.txt; \
	  echo "Metal5 over an SRAM: exit $$status"; test $$status -eq 1

# ==========================================================================
# Project checks of release 2.1
# ==========================================================================
# Release 2.0's slot with release 2.1's top: scan chains of both final
# netlists, the four-state start-up on the top's final netlist, spares,
# equivalence of both final netlists with their RTL, the over-slot rule,
# the changed masks and the in-context timing.
R21_VERIFY := $(R21)/verify
.PHONY: r21-scan-sim r21-xprop equiv-dcss_r21 r21-incontext r21-own-checks r21-views r21-pictures r20-rebuilt

r21-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(R21_VERIFY)/scan \
	  SCAN_ARGS="$(call scan_source,slot_r2) $(BUILD)/slot_r2/scan_chains.txt $(call scan_source,dcss_r21) $(R21_DIR)/scan_chains.txt"

r21-xprop: r21-src
	$(MAKE) --no-print-directory xprop RTL="$(R21_RTL)" XPROP_DIR=$(R21_VERIFY)/xprop \
	  XPROP_NETS="$(BUILD)/slot_r2/synth/slot_r2.v $(R21_DIR)/results/6_final.v"

equiv-dcss_r21: r21-src
	$(MAKE) --no-print-directory equiv-dcss RTL="$(R21_RTL)" VERIFY=$(R21_VERIFY) \
	  EQUIV_SOURCE_dcss=$(R21_DIR)/results/6_final.odb

r21-incontext:
	$(MAKE) --no-print-directory incontext INCONTEXT_SLOT_DB=$(BUILD)/signoff/slot_r2 \
	  INCONTEXT_TOP_DB=$(BUILD)/signoff/dcss_r21 INCONTEXT_DIR=$(BUILD)/incontext_r21

r21-own-checks: r21
	$(MAKE) --no-print-directory check-scan-slot_r2 check-scan-dcss_r21 CHECK_STAGE=6_final
	$(MAKE) --no-print-directory r21-scan-sim r21-xprop
	$(MAKE) --no-print-directory spares-check LEVEL=slot SPARE_BUILD=slot_r2 DEF=$(BUILD)/slot_r2/results/6_final.def
	$(MAKE) --no-print-directory r21-spares-check r21-metal5 r21-masks
	$(MAKE) --no-print-directory equiv-slot_r2 EQUIV_STAGE=6_final.odb
	$(MAKE) --no-print-directory equiv-dcss_r21
	$(MAKE) --no-print-directory r21-incontext

# Release 2.0's final layouts and netlists, rebuilt, against run 18
R20_HASHES := $(BUILD)/slot_r2/results/6_final.def=be0204c333bbdada0aba698f816a88b219b6c7c8abbd91b8d7772d060d602313 \
              $(BUILD)/dcss_r2/results/6_final.def=cb859151fb4fd56f18e84b9d716114866f7fb6b5fa11bb8c75ff3718d4453618 \
              $(BUILD)/slot_r2/synth/slot_r2.v=c85d12d8b95718a7b9ebd18411f56a83f6014c1dc14cdff476b094fb7c33a699 \
              $(BUILD)/dcss_r2/synth/dcss_r2.v=99d84368a08a3ec0949eb92b971792fd245abe33e85a0abda19fb155f565cc48
r20-rebuilt: r2
	@for pair in $(R20_HASHES); do file=$${pair%%=*}; want=$${pair##*=}; \
	  test -f $$file || { echo "r20-rebuilt: no $$file"; exit 1; }; \
	  have=$$(sha256sum $$file | cut -d' ' -f1); \
	  if [ "$$have" = "$$want" ]; then echo "pass  $$file $$have, as in run 18"; \
	  else echo "FAIL  $$file $$have, run 18 recorded $$want"; exit 1; fi; done

# ==========================================================================
# Hand-off views of release 2.1
# ==========================================================================
# Release 2.0's slot views, the top's views of release 2.1 on the
# delivered slot views that its sign-off read, both spare lists and the
# changed-mask list.
R21_VIEWS       := $(BUILD)/views_r21
R21_VIEWS_FILES  = $(VIEWS_FILES) slot_spares.csv dcss_spares.csv dcss_changed_masks.tsv
R21_VIEWS_ARGS   = VIEWS=$(R21_VIEWS) VIEWS_CHECK_WARNING_ALLOWED='$(R2_VIEWS_WARNINGS)' \
                   slot_VIEWS_BUILD=slot_r2 slot_VIEWS_SIGNOFF=slot_r2 \
                   dcss_VIEWS_BUILD=dcss_r21 dcss_VIEWS_SIGNOFF=dcss_r21 dcss_VIEWS_SLOT_LIBS="$(R2_VIEWS_LIBS)" \
                   $(foreach corner,$(VIEWS_CORNERS),dcss_VIEWS_LIBS_$(corner)="$(VIEWS_STD_LIB_$(corner)) $(R2_SLOT_DELIVERED)/slot_$(corner).lib")

r21-views: r21
	$(MAKE) --no-print-directory do-views $(R21_VIEWS_ARGS)
	$(MAKE) --no-print-directory spares-check LEVEL=slot SPARE_BUILD=slot_r2 DEF=$(BUILD)/slot_r2/results/6_final.def
	$(MAKE) --no-print-directory r21-spares-check r21-masks
	cp $(BUILD)/slot_r2/spares.csv $(R21_VIEWS)/slot_spares.csv
	printf '%s\t%s\n' slot_spares.csv $(BUILD)/slot_r2/results/6_final.def >> $(R21_VIEWS)/logs/slot_sources.tsv
	cp $(R21_DIR)/spares.csv $(R21_VIEWS)/dcss_spares.csv
	printf '%s\t%s\n' dcss_spares.csv $(R21_DIR)/results/6_final.def >> $(R21_VIEWS)/logs/dcss_sources.tsv
	cp $(R21_DIR)/changed_masks.tsv $(R21_VIEWS)/dcss_changed_masks.tsv
	printf '%s\t%s\n' dcss_changed_masks.tsv $(R21_DIR)/results/6_final.gds >> $(R21_VIEWS)/logs/dcss_sources.tsv
	cat $(foreach level,$(VIEWS_LEVELS) blackbox,$(R21_VIEWS)/logs/$(level)_sources.tsv) > $(R21_VIEWS)/logs/sources.tsv
	python3 scripts/views_manifest_r21.py $(R21_VIEWS) $(R21_VIEWS)/logs/sources.tsv $(R21_VIEWS_FILES) \
	  > $(R21_VIEWS)/logs/MANIFEST.tsv
	mv $(R21_VIEWS)/logs/MANIFEST.tsv $(R21_VIEWS)/MANIFEST.tsv
	column -t -s "$$(printf '\t')" $(R21_VIEWS)/MANIFEST.tsv

# The final top with its spares, and with the spares in use and the nets
# of the edit list
r21-pictures:
	QT_QPA_PLATFORM=offscreen LEFS="$(R2_TOP_VIEW_LEFS)" DEF=$(R21_DIR)/results/6_final.def \
	  AREA="0 0 3651.36 1825.74" WIDTH=1600 IMAGE=$(R21_DIR)/spares.png \
	  openroad -gui -no_init -no_splash scripts/spares_picture.tcl > $(R21_DIR)/logs/spares_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LEFS="$(R2_TOP_VIEW_LEFS)" DEF=$(R21_DIR)/results/6_final.def EDITS=$(R21_EDIT_LIST) \
	  AREA="0 0 3651.36 1825.74" WIDTH=1600 IMAGE=$(R21_DIR)/eco.png \
	  openroad -gui -no_init -no_splash scripts/r21_picture.tcl > $(R21_DIR)/logs/eco_picture.log 2>&1
	test -s $(R21_DIR)/spares.png && test -s $(R21_DIR)/eco.png
