# ==========================================================================
# r2.mk: release 2.0 layout of both levels
# ==========================================================================
# Included by the top Makefile. Release 2.0 is built from release 1.1's RTL
# with its own patch, in the levels slot_r2 and dcss_r2: the released
# stages' recipes and flow settings, with the spare cells and the routing
# rule over the slots added by the flow configurations under flow/slot_r2
# and flow/dcss_r2 and the hooks under flow/r2.

R2          := $(BUILD)/r2
R2_SRC      := $(R2)/src
R2_PATCHES  := eco/eco1_rtl.patch eco/eco1_tb.patch eco/r2_rtl.patch eco/r2_tb.patch
R2_RTL       = $(patsubst rtl/%,$(R2_SRC)/rtl/%,$(RTL))
R2_SCRIPTS  := $(sort $(wildcard flow/r2/*.tcl))
R2_VERIFY   := $(R2)/verify

slot_r2_SDC              = $(slot_SDC)
slot_r2_CHECK_SDCS       = $(slot_CHECK_SDCS)
slot_r2_LAYOUT_LOAD      = $(slot_LAYOUT_LOAD)
slot_r2_MACRO_SLOW_LIBS  = $(slot_MACRO_SLOW_LIBS)
dcss_r2_SDC              = $(dcss_SDC)
dcss_r2_CHECK_SDCS       = $(dcss_CHECK_SDCS)

# The top's layout reads the slot's stage views, and its sign-off the views
# written on the slot's sign-off extraction, which are handed off.
R2_SLOT_RESULTS   := $(BUILD)/slot_r2/results
R2_SLOT_DELIVERED := $(BUILD)/slot_r2/delivered
R2_SLOT_LEF       := $(R2_SLOT_RESULTS)/slot.lef

.PHONY: r2 r2-src slot_r2 dcss_r2 synth-slot_r2 synth-dcss_r2 place-slot_r2 place-dcss_r2 cts-slot_r2 cts-dcss_r2 \
        grt-slot_r2 grt-dcss_r2 route-slot_r2 route-dcss_r2 eco-slot_r2 eco-dcss_r2 final-slot_r2 \
        do-r2-src do-r2-synth-slot_r2 do-r2-synth-dcss_r2 do-views-slot_r2 slot_r2-delivered do-slot_r2-delivered

r2: slot_r2 dcss_r2

# ==========================================================================
# Patched sources
# ==========================================================================
# The released RTL and testbench, with ECO 1's patches and then release
# 2.0's own, in a copy that is renewed when a source or a patch changes.
R2_SRC_INPUTS = $(RTL) tb/dcss_tb.sv tb/ahb_manager.sv tb/slot_coef_tb.sv $(R2_PATCHES)

r2-src:
	$(call stage,$(R2)/stamps/src,$(R2_SRC_INPUTS),do-r2-src)

do-r2-src:
	rm -rf $(R2_SRC) && mkdir -p $(R2_SRC)
	cp -r rtl tb $(R2_SRC)/
	for patch in $(R2_PATCHES); do patch -d $(R2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done

# ==========================================================================
# Stages
# ==========================================================================
# The slot's RTL is release 1.0's; the top's is patched.
slot_r2_SYNTH_RTL     = $(RTL)
slot_r2_SYNTH_SOURCES =
dcss_r2_SYNTH_RTL     = $(R2_RTL)
dcss_r2_SYNTH_SOURCES = r2-src

# $(1) level of release 2.0, $(2) released level whose settings it takes
define r2_stages
$(1)_SYNTH_STAMP     := $(BUILD)/$(1)/stamps/synth
$(1)_FLOORPLAN_STAMP := $(BUILD)/$(1)/stamps/floorplan
$(1)_PLACE_STAMP     := $(BUILD)/$(1)/stamps/place
$(1)_CTS_STAMP       := $(BUILD)/$(1)/stamps/cts
$(1)_GRT_STAMP       := $(BUILD)/$(1)/stamps/grt
$(1)_ROUTE_STAMP     := $(BUILD)/$(1)/stamps/route
$(1)_ECO_STAMP       := $(BUILD)/$(1)/stamps/eco
$(1)_FINAL_STAMP     := $(BUILD)/$(1)/stamps/final
$(1)_CONFIGS          = flow/$(2)/config.mk flow/$(1)/config.mk
$(1)_SYNTH_INPUTS     = $$($(1)_SYNTH_RTL) $$($(2)_SDC) tools/synth.tcl tools/tools.mk
$(1)_FLOORPLAN_INPUTS = $$($(1)_SYNTH_STAMP) $(BUILD)/$(1)/layout.sdc $$($(1)_CONFIGS) $$($(2)_SCRIPTS) \
                        $$(filter-out flow/r2/$$(if $$(filter slot,$(2)),dcss,slot)_%,$$(R2_SCRIPTS)) \
                        $$($(1)_FLOORPLAN_EXTRA)
$(1)_PLACE_INPUTS     = $$($(1)_FLOORPLAN_STAMP) $$($(1)_CONFIGS)
$(1)_CTS_INPUTS       = $$($(1)_PLACE_STAMP) $$($(1)_CONFIGS)
$(1)_GRT_INPUTS       = $$($(1)_CTS_STAMP) $$($(1)_CONFIGS)
$(1)_ROUTE_INPUTS     = $$($(1)_GRT_STAMP) $$($(1)_CONFIGS)
$(1)_ECO_INPUTS       = $$($(1)_ROUTE_STAMP) $$($(1)_CONFIGS) flow/scripts/eco.tcl scripts/corner_spef.sh constraints/$(2)_shift.sdc
$(1)_FINAL_INPUTS     = $$($(1)_ECO_STAMP) $$($(1)_CONFIGS) scripts/corner_spef.sh

synth-$(1): $$($(1)_SYNTH_SOURCES)
	$$(call stage,$$($(1)_SYNTH_STAMP),$$($(1)_SYNTH_INPUTS),do-r2-synth-$(1))

# The released synthesis with its own settings, on the patched RTL, under
# the release's own synthesis root
do-r2-synth-$(1):
	$$(MAKE) --no-print-directory do-synth-$(2) BUILD=$(R2)/synth $(2)_RTL="$$($(1)_SYNTH_RTL)"
	mkdir -p $(BUILD)/$(1)/synth
	cp $(R2)/synth/$(2)/synth/$(2).v $(BUILD)/$(1)/synth/$(1).v
	cp $(R2)/synth/$(2)/synth/cells.txt $(BUILD)/$(1)/synth/cells.txt

place-$(1): synth-$(1) $(BUILD)/$(1)/layout.sdc
	$$(call stage,$$($(1)_FLOORPLAN_STAMP),$$($(1)_FLOORPLAN_INPUTS),do-floorplan-$(1))
	$$(call stage,$$($(1)_PLACE_STAMP),$$($(1)_PLACE_INPUTS),do-place-$(1))

cts-$(1): place-$(1)
	$$(call stage,$$($(1)_CTS_STAMP),$$($(1)_CTS_INPUTS),do-cts-$(1))

grt-$(1): cts-$(1)
	$$(call stage,$$($(1)_GRT_STAMP),$$($(1)_GRT_INPUTS),do-grt-$(1))

route-$(1): grt-$(1)
	$$(call stage,$$($(1)_ROUTE_STAMP),$$($(1)_ROUTE_INPUTS),do-route-$(1))

eco-$(1): route-$(1)
	$$(call stage,$$($(1)_ECO_STAMP),$$($(1)_ECO_INPUTS),do-eco-$(1))

do-eco-$(1): ECO_SDC_shift = constraints/$(2)_shift.sdc
endef
$(eval $(call r2_stages,slot_r2,slot))
$(eval $(call r2_stages,dcss_r2,dcss))

dcss_r2_FLOORPLAN_EXTRA = $(BUILD)/slot_r2/stamps/views
place-dcss_r2: slot_r2

final-slot_r2: eco-slot_r2
	$(call stage,$(slot_r2_FINAL_STAMP),$(slot_r2_FINAL_INPUTS),do-final-slot_r2)

slot_r2: final-slot_r2
	$(call stage,$(BUILD)/slot_r2/stamps/views,$(slot_r2_FINAL_STAMP) scripts/merge_abstract.py,do-views-slot_r2)

dcss_r2: eco-dcss_r2
	$(call stage,$(dcss_r2_FINAL_STAMP),$(dcss_r2_FINAL_INPUTS),do-final-dcss_r2)

# The released stage recipes take the release's libraries and LEFs here.
R2_TOP_CHECK_LIBS = $(STD_SLOW_LIB) $(R2_SLOT_RESULTS)/slot_slow.lib
R2_TOP_VIEW_LEFS  = $(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS) $(R2_SLOT_LEF)
check-scan-dcss_r2 check-placed-dcss_r2: CHECK_LIBS = $(R2_TOP_CHECK_LIBS)
picture-dcss_r2 final-picture-dcss_r2: VIEW_LEFS = $(R2_TOP_VIEW_LEFS)

# The slot's stage views: LEF and one timing view a corner, as released
do-views-slot_r2:
	cp $(BUILD)/slot_r2/results/6_final.odb $(BUILD)/slot_r2/results/6_views.odb
	grep -v '^set_driving_cell' $(BUILD)/slot_r2/results/6_final.sdc > $(BUILD)/slot_r2/results/6_views.sdc
	for corner in slow typ fast; do \
	  cp $(BUILD)/slot_r2/results/6_final_$$corner.spef $(BUILD)/slot_r2/results/6_views.spef && \
	  $(call layout,slot_r2,do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=$$corner) || exit 1; \
	done
	$(call layout_script,slot_r2,flow/scripts/slot_open_abstract.tcl)
	python3 scripts/merge_abstract.py $(BUILD)/slot_r2/results/slot.lef $(BUILD)/slot_r2/objects/slot_open.lef \
	  Metal5 TopMetal1 > $(BUILD)/slot_r2/results/slot_merged.lef
	mv $(BUILD)/slot_r2/results/slot_merged.lef $(BUILD)/slot_r2/results/slot.lef

# ==========================================================================
# Delivered slot timing views
# ==========================================================================
# The slot's timing views on the parasitics of its whole sign-off run, one
# corner a session, as make views writes them for hand-off. The top's
# sign-off and its in-context timing read these. The run must have passed
# on the slot's DEF and GDS as they are now.
R2_SLOT_SIGNOFF := $(BUILD)/signoff/slot_r2
R2_DELIVERED_INPUTS = $(R2_SLOT_SIGNOFF)/report.json \
  $(foreach corner,$(VIEWS_CORNERS),$(R2_SLOT_SIGNOFF)/parasitics/$(VIEWS_SIGNOFF_CORNER_$(corner)).spef) \
  $(slot_r2_FINAL_STAMP) flow/scripts/views_liberty.tcl

slot_r2-delivered:
	$(call stage,$(R2_SLOT_DELIVERED)/stamp,$(R2_DELIVERED_INPUTS),do-slot_r2-delivered)

r2_delivered_spef = $(R2_SLOT_SIGNOFF)/parasitics/$(VIEWS_SIGNOFF_CORNER_$(2)).spef

do-slot_r2-delivered:
	python3 scripts/views_signoff.py signoff/slot_r2.toml $(R2_SLOT_SIGNOFF)/report.json \
	  $(R2_SLOT_RESULTS)/6_final.def $(R2_SLOT_RESULTS)/6_final.gds
	rm -rf $(R2_SLOT_DELIVERED) && mkdir -p $(R2_SLOT_DELIVERED)/logs
	grep -v '^set_driving_cell' $(R2_SLOT_RESULTS)/6_final.sdc > $(R2_SLOT_DELIVERED)/logs/slot_model.sdc
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_DB=$(R2_SLOT_RESULTS)/6_final.odb VIEWS_CORNER=$$corner VIEWS_SDC=$(R2_SLOT_DELIVERED)/logs/slot_model.sdc \
	    VIEWS_LIBERTY=$(R2_SLOT_DELIVERED)/slot_$$corner.lib $(call views_corner_env,slot,views_libs,r2_delivered_spef) \
	    $(call layout_check,flow/scripts/views_liberty.tcl) > $(R2_SLOT_DELIVERED)/logs/liberty_$$corner.log 2>&1 \
	    || { tail -20 $(R2_SLOT_DELIVERED)/logs/liberty_$$corner.log; exit 1; }; \
	done
	python3 scripts/views_check_liberty.py slot $(foreach corner,$(VIEWS_CORNERS),$(R2_SLOT_DELIVERED)/slot_$(corner).lib)

# ==========================================================================
# Checks
# ==========================================================================
# The released checks, pointed at release 2.0's levels. The floorplan check
# judges the logic without the spares, which spares-check counts and
# spaces on their own.
.PHONY: ci-place-r2 check-slot_r2 check-dcss_r2 r2-floorplan-checks r2-spares-checks equiv-slot_r2 equiv-dcss_r2 \
        r2-scan-sim r2-xprop r2-layout-checks r2-incontext r2-own-checks

ci-place-r2: synth-slot_r2 $(BUILD)/slot_r2/layout.sdc
	$(call stage,$(slot_r2_FLOORPLAN_STAMP),$(slot_r2_FLOORPLAN_INPUTS),do-floorplan-slot_r2)
	$(call layout,slot_r2,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(MAKE) --no-print-directory check-placed-slot_r2 CHECK_STAGE=3_3_place_gp

check-slot_r2:
	$(MAKE) --no-print-directory floorplan-r2-check LEVEL=slot SPARE_BUILD=slot_r2 SPARE_CONFIG=flow/slot/config.mk

check-dcss_r2:
	$(MAKE) --no-print-directory floorplan-r2-check LEVEL=dcss SPARE_BUILD=dcss_r2 SPARE_CONFIG=flow/dcss/config.mk \
	  SPARE_SLOT_LEF=$(R2_SLOT_LEF)

# R2_SPARE_STAGE names the layout that the spare checks read.
R2_SPARE_STAGE ?= 6_final
r2-spares-checks:
	$(MAKE) --no-print-directory spares-check LEVEL=slot SPARE_BUILD=slot_r2 \
	  DEF=$(BUILD)/slot_r2/results/$(R2_SPARE_STAGE).def
	$(MAKE) --no-print-directory spares-check LEVEL=dcss SPARE_BUILD=dcss_r2 SPARE_SLOT_LEF=$(R2_SLOT_LEF) \
	  DEF=$(BUILD)/dcss_r2/results/$(R2_SPARE_STAGE).def

r2-floorplan-checks: check-slot_r2 check-dcss_r2
	$(MAKE) --no-print-directory r2-spares-checks R2_SPARE_STAGE=3_place

equiv-slot_r2:
	$(MAKE) --no-print-directory equiv-slot VERIFY=$(R2_VERIFY) EQUIV_SOURCE_slot=$(BUILD)/slot_r2/results/$(EQUIV_STAGE)

equiv-dcss_r2: r2-src
	$(MAKE) --no-print-directory equiv-dcss RTL="$(R2_RTL)" VERIFY=$(R2_VERIFY) \
	  EQUIV_SOURCE_dcss=$(BUILD)/dcss_r2/results/$(EQUIV_STAGE)

r2-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(R2_VERIFY)/scan \
	  SCAN_ARGS="$(call scan_source,slot_r2) $(BUILD)/slot_r2/scan_chains.txt $(call scan_source,dcss_r2) $(BUILD)/dcss_r2/scan_chains.txt"

r2-xprop: r2-src
	$(MAKE) --no-print-directory xprop RTL="$(R2_RTL)" XPROP_DIR=$(R2_VERIFY)/xprop \
	  XPROP_NETS="$(BUILD)/slot_r2/synth/slot_r2.v $(BUILD)/dcss_r2/synth/dcss_r2.v"

r2-layout-checks:
	$(MAKE) --no-print-directory check-scan-slot_r2 check-scan-dcss_r2 r2-scan-sim r2-xprop

# Both levels timed flat on sign-off's extraction, alone and with the
# other level's wires
r2-incontext:
	$(MAKE) --no-print-directory incontext INCONTEXT_SLOT_DB=$(BUILD)/signoff/slot_r2 \
	  INCONTEXT_TOP_DB=$(BUILD)/signoff/dcss_r2 INCONTEXT_DIR=$(BUILD)/incontext_r2

r2-own-checks: r2
	$(MAKE) --no-print-directory check-scan-slot_r2 check-scan-dcss_r2 CHECK_STAGE=6_final
	$(MAKE) --no-print-directory r2-scan-sim r2-xprop r2-spares-checks
	$(MAKE) --no-print-directory equiv-slot_r2 equiv-dcss_r2 EQUIV_STAGE=6_final.odb
	$(MAKE) --no-print-directory r2-incontext

# ==========================================================================
# Hand-off views
# ==========================================================================
# make views on release 2.0's layouts and sign-off runs, in a folder of
# their own; the top's views are written on the delivered slot views that
# its sign-off read. The spare lists of both levels join the manifest.
R2_VIEWS      := $(BUILD)/views_r2

# Besides the released allowance, the timer warns (STA-0106) once for each
# open output of a spare cell when the parasitics check looks up its net,
# which does not exist.
R2_VIEWS_WARNINGS := STA-3793\|STA-0106
R2_VIEWS_FILES = $(VIEWS_FILES) slot_spares.csv dcss_spares.csv
R2_VIEWS_LIBS  = $(foreach corner,$(VIEWS_CORNERS),$(R2_SLOT_DELIVERED)/slot_$(corner).lib)
R2_VIEWS_ARGS  = VIEWS=$(R2_VIEWS) VIEWS_CHECK_WARNING_ALLOWED='$(R2_VIEWS_WARNINGS)' \
                 slot_VIEWS_BUILD=slot_r2 slot_VIEWS_SIGNOFF=slot_r2 \
                 dcss_VIEWS_BUILD=dcss_r2 dcss_VIEWS_SIGNOFF=dcss_r2 dcss_VIEWS_SLOT_LIBS="$(R2_VIEWS_LIBS)" \
                 $(foreach corner,$(VIEWS_CORNERS),dcss_VIEWS_LIBS_$(corner)="$(VIEWS_STD_LIB_$(corner)) $(R2_SLOT_DELIVERED)/slot_$(corner).lib")

.PHONY: r2-views
r2-views: r2
	$(MAKE) --no-print-directory do-views $(R2_VIEWS_ARGS)
	$(MAKE) --no-print-directory r2-spares-checks
	for level in slot dcss; do \
	  cp $(BUILD)/$${level}_r2/spares.csv $(R2_VIEWS)/$${level}_spares.csv && \
	  printf '%s\t%s\n' $${level}_spares.csv $(BUILD)/$${level}_r2/results/6_final.def >> $(R2_VIEWS)/logs/$${level}_sources.tsv || exit 1; \
	done
	cat $(foreach level,$(VIEWS_LEVELS) blackbox,$(R2_VIEWS)/logs/$(level)_sources.tsv) > $(R2_VIEWS)/logs/sources.tsv
	python3 scripts/views_manifest_r2.py $(R2_VIEWS) $(R2_VIEWS)/logs/sources.tsv $(R2_VIEWS_FILES) \
	  > $(R2_VIEWS)/logs/MANIFEST.tsv
	mv $(R2_VIEWS)/logs/MANIFEST.tsv $(R2_VIEWS)/MANIFEST.tsv
	column -t -s "$$(printf '\t')" $(R2_VIEWS)/MANIFEST.tsv

# The spare list must be read back against the netlist: a list without
# its last row fails.
.PHONY: r2-views-check-fail
r2-views-check-fail:
	rm -rf $(R2_VIEWS)/logs/fail_spares && mkdir -p $(R2_VIEWS)/logs/fail_spares
	cp $(R2_VIEWS)/slot.v $(R2_VIEWS)/logs/fail_spares/slot.v
	sed '$$d' $(R2_VIEWS)/slot_spares.csv > $(R2_VIEWS)/logs/fail_spares/slot_spares.csv
	! python3 scripts/views_manifest_r2.py $(R2_VIEWS)/logs/fail_spares $(R2_VIEWS)/logs/sources.tsv slot_spares.csv \
	  2> $(R2_VIEWS)/logs/fail_spares/log
	grep 'which the list leaves out' $(R2_VIEWS)/logs/fail_spares/log

# ==========================================================================
# Pictures
# ==========================================================================
# The final layouts with their spare cells highlighted, for runs/.
.PHONY: r2-pictures
r2-pictures:
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS)" DEF=$(BUILD)/slot_r2/results/6_final.def \
	  AREA="0 0 1189.44 876.96" WIDTH=1200 IMAGE=$(BUILD)/slot_r2/spares.png \
	  openroad -gui -no_init -no_splash scripts/spares_picture.tcl > $(BUILD)/slot_r2/logs/spares_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LEFS="$(R2_TOP_VIEW_LEFS)" DEF=$(BUILD)/dcss_r2/results/6_final.def \
	  AREA="0 0 3651.36 1825.74" WIDTH=1600 IMAGE=$(BUILD)/dcss_r2/spares.png \
	  openroad -gui -no_init -no_splash scripts/spares_picture.tcl > $(BUILD)/dcss_r2/logs/spares_picture.log 2>&1
	test -s $(BUILD)/slot_r2/spares.png && test -s $(BUILD)/dcss_r2/spares.png
