# ==========================================================================
# g150.mk: release 3.0, the 150 MHz grade of both levels
# ==========================================================================
# Included by the top Makefile after r2.mk and r21.mk. The grade lays out
# release 2.1's RTL at 6.667 ns on core_clk and the lane clocks, in the
# levels slot_150 and dcss_150: release 2.0's floorplan, grid, scan, spares
# and clock trunk (flow/slot_r2 and flow/dcss_r2, read, not changed), with
# the grade's constraints (constraints/g150), flow settings (flow/slot_150,
# flow/dcss_150) and hook (flow/g150). The grade changes no RTL: the
# classes of paths that miss at 6.667 ns (run 22) are mended by the clock
# and by the port budgets, so G150_PATCHES is empty and the grade's
# sources are release 2.1's.

G150         := $(BUILD)/g150
G150_PATCHES :=
G150_SRC      = $(R21_SRC)
G150_RTL      = $(R21_RTL)
G150_VERIFY  := $(G150)/verify

slot_150_SDC             = constraints/g150/slot_func.sdc
slot_150_CHECK_SDCS      = $(slot_150_SDC) constraints/slot_shift.sdc
slot_150_LAYOUT_LOAD     = $(slot_LAYOUT_LOAD)
slot_150_MACRO_SLOW_LIBS = $(slot_MACRO_SLOW_LIBS)
dcss_150_SDC             = constraints/g150/dcss_func.sdc
dcss_150_CHECK_SDCS      = $(dcss_150_SDC) constraints/dcss_shift.sdc

G150_SLOT_RESULTS   := $(BUILD)/slot_150/results
G150_SLOT_DELIVERED := $(BUILD)/slot_150/delivered
G150_SLOT_LEF       := $(G150_SLOT_RESULTS)/slot.lef
G150_SCRIPTS        := $(sort $(wildcard flow/g150/*.tcl flow/g150/*.tsv))

.PHONY: g150 slot_150 dcss_150 synth-slot_150 synth-dcss_150 place-slot_150 place-dcss_150 cts-slot_150 \
        cts-dcss_150 grt-slot_150 grt-dcss_150 route-slot_150 route-dcss_150 eco-slot_150 eco-dcss_150 \
        final-slot_150 do-views-slot_150 slot_150-delivered do-slot_150-delivered

g150: slot_150 dcss_150

# ==========================================================================
# Stages
# ==========================================================================
# The slot's RTL is release 1.0's, as in releases 2.0 and 2.1; the top's
# is release 2.1's.
slot_150_SYNTH_RTL     = $(RTL)
slot_150_SYNTH_SOURCES =
dcss_150_SYNTH_RTL     = $(G150_RTL)
dcss_150_SYNTH_SOURCES = r21-src

# $(1) level of the grade, $(2) released level whose recipes it takes
define g150_stages
$(1)_SYNTH_STAMP     := $(BUILD)/$(1)/stamps/synth
$(1)_FLOORPLAN_STAMP := $(BUILD)/$(1)/stamps/floorplan
$(1)_PLACE_STAMP     := $(BUILD)/$(1)/stamps/place
$(1)_CTS_STAMP       := $(BUILD)/$(1)/stamps/cts
$(1)_GRT_STAMP       := $(BUILD)/$(1)/stamps/grt
$(1)_ROUTE_STAMP     := $(BUILD)/$(1)/stamps/route
$(1)_ECO_STAMP       := $(BUILD)/$(1)/stamps/eco
$(1)_FINAL_STAMP     := $(BUILD)/$(1)/stamps/final
$(1)_CONFIGS          = flow/$(2)/config.mk flow/$(2)_r2/config.mk flow/$(1)/config.mk
$(1)_SYNTH_INPUTS     = $$($(1)_SYNTH_RTL) $$($(1)_SDC) tools/synth.tcl tools/tools.mk
$(1)_FLOORPLAN_INPUTS = $$($(1)_SYNTH_STAMP) $(BUILD)/$(1)/layout.sdc $$($(1)_CONFIGS) $$($(2)_SCRIPTS) \
                        $$(filter-out flow/r2/$$(if $$(filter slot,$(2)),dcss,slot)_%,$$(R2_SCRIPTS)) \
                        $$(filter-out flow/g150/$$(if $$(filter slot,$(2)),dcss,slot)_%,$$(G150_SCRIPTS)) \
                        $$($(1)_FLOORPLAN_EXTRA)
$(1)_PLACE_INPUTS     = $$($(1)_FLOORPLAN_STAMP) $$($(1)_CONFIGS)
$(1)_CTS_INPUTS       = $$($(1)_PLACE_STAMP) $$($(1)_CONFIGS)
$(1)_GRT_INPUTS       = $$($(1)_CTS_STAMP) $$($(1)_CONFIGS)
$(1)_ROUTE_INPUTS     = $$($(1)_GRT_STAMP) $$($(1)_CONFIGS)
$(1)_ECO_INPUTS       = $$($(1)_ROUTE_STAMP) $$($(1)_CONFIGS) flow/scripts/eco.tcl scripts/corner_spef.sh constraints/$(2)_shift.sdc
$(1)_FINAL_INPUTS     = $$($(1)_ECO_STAMP) $$($(1)_CONFIGS) scripts/corner_spef.sh

synth-$(1): $$($(1)_SYNTH_SOURCES)
	$$(call stage,$$($(1)_SYNTH_STAMP),$$($(1)_SYNTH_INPUTS),do-g150-synth-$(1))

# The released synthesis with its own settings, on the grade's RTL and
# constraints, under the grade's own synthesis root
do-g150-synth-$(1):
	$$(MAKE) --no-print-directory do-synth-$(2) BUILD=$(G150)/synth $(2)_RTL="$$($(1)_SYNTH_RTL)" $(2)_SDC=$$($(1)_SDC)
	mkdir -p $(BUILD)/$(1)/synth
	cp $(G150)/synth/$(2)/synth/$(2).v $(BUILD)/$(1)/synth/$(1).v
	cp $(G150)/synth/$(2)/synth/cells.txt $(BUILD)/$(1)/synth/cells.txt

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
$(eval $(call g150_stages,slot_150,slot))
$(eval $(call g150_stages,dcss_150,dcss))

dcss_150_FLOORPLAN_EXTRA = $(BUILD)/slot_150/stamps/views
place-dcss_150: slot_150

final-slot_150: eco-slot_150
	$(call stage,$(slot_150_FINAL_STAMP),$(slot_150_FINAL_INPUTS),do-final-slot_150)

slot_150: final-slot_150
	$(call stage,$(BUILD)/slot_150/stamps/views,$(slot_150_FINAL_STAMP) scripts/merge_abstract.py,do-views-slot_150)

dcss_150: eco-dcss_150
	$(call stage,$(dcss_150_FINAL_STAMP),$(dcss_150_FINAL_INPUTS),do-final-dcss_150)

# The released stage recipes take the grade's libraries and LEFs here.
G150_TOP_CHECK_LIBS = $(STD_SLOW_LIB) $(G150_SLOT_RESULTS)/slot_slow.lib
G150_TOP_VIEW_LEFS  = $(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS) $(G150_SLOT_LEF)
check-scan-dcss_150 check-placed-dcss_150: CHECK_LIBS = $(G150_TOP_CHECK_LIBS)
picture-dcss_150 final-picture-dcss_150: VIEW_LEFS = $(G150_TOP_VIEW_LEFS)

# The slot's stage views: LEF and one timing view a corner, as release
# 2.0's
do-views-slot_150:
	cp $(BUILD)/slot_150/results/6_final.odb $(BUILD)/slot_150/results/6_views.odb
	grep -v '^set_driving_cell' $(BUILD)/slot_150/results/6_final.sdc > $(BUILD)/slot_150/results/6_views.sdc
	for corner in slow typ fast; do \
	  cp $(BUILD)/slot_150/results/6_final_$$corner.spef $(BUILD)/slot_150/results/6_views.spef && \
	  $(call layout,slot_150,do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=$$corner) || exit 1; \
	done
	$(call layout_script,slot_150,flow/scripts/slot_open_abstract.tcl)
	python3 scripts/merge_abstract.py $(BUILD)/slot_150/results/slot.lef $(BUILD)/slot_150/objects/slot_open.lef \
	  Metal5 TopMetal1 > $(BUILD)/slot_150/results/slot_merged.lef
	mv $(BUILD)/slot_150/results/slot_merged.lef $(BUILD)/slot_150/results/slot.lef

# ==========================================================================
# Delivered slot timing views
# ==========================================================================
# As release 2.0's: the slot's timing views on the parasitics of its whole
# sign-off run, one corner a session; the top's sign-off and the in-context
# timing read these.
G150_SLOT_SIGNOFF := $(BUILD)/signoff/slot_150
G150_DELIVERED_INPUTS = $(G150_SLOT_SIGNOFF)/report.json \
  $(foreach corner,$(VIEWS_CORNERS),$(G150_SLOT_SIGNOFF)/parasitics/$(VIEWS_SIGNOFF_CORNER_$(corner)).spef) \
  $(slot_150_FINAL_STAMP) flow/scripts/views_liberty.tcl

slot_150-delivered:
	$(call stage,$(G150_SLOT_DELIVERED)/stamp,$(G150_DELIVERED_INPUTS),do-slot_150-delivered)

g150_delivered_spef = $(G150_SLOT_SIGNOFF)/parasitics/$(VIEWS_SIGNOFF_CORNER_$(2)).spef

do-slot_150-delivered:
	python3 scripts/views_signoff.py signoff/slot_150.toml $(G150_SLOT_SIGNOFF)/report.json \
	  $(G150_SLOT_RESULTS)/6_final.def $(G150_SLOT_RESULTS)/6_final.gds
	rm -rf $(G150_SLOT_DELIVERED) && mkdir -p $(G150_SLOT_DELIVERED)/logs
	grep -v '^set_driving_cell' $(G150_SLOT_RESULTS)/6_final.sdc > $(G150_SLOT_DELIVERED)/logs/slot_model.sdc
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_DB=$(G150_SLOT_RESULTS)/6_final.odb VIEWS_CORNER=$$corner VIEWS_SDC=$(G150_SLOT_DELIVERED)/logs/slot_model.sdc \
	    VIEWS_LIBERTY=$(G150_SLOT_DELIVERED)/slot_$$corner.lib $(call views_corner_env,slot,views_libs,g150_delivered_spef) \
	    $(call layout_check,flow/scripts/views_liberty.tcl) > $(G150_SLOT_DELIVERED)/logs/liberty_$$corner.log 2>&1 \
	    || { tail -20 $(G150_SLOT_DELIVERED)/logs/liberty_$$corner.log; exit 1; }; \
	done
	python3 scripts/views_check_liberty.py slot $(foreach corner,$(VIEWS_CORNERS),$(G150_SLOT_DELIVERED)/slot_$(corner).lib)

# ==========================================================================
# Floorplan checks
# ==========================================================================
# Release 2.0's check, window unchanged, on the placed layout without the
# spares, which spares-check counts and spaces on their own.
.PHONY: check-slot_150 check-dcss_150
check-slot_150:
	$(MAKE) --no-print-directory floorplan-r2-check LEVEL=slot SPARE_BUILD=slot_150 SPARE_CONFIG=flow/slot/config.mk

check-dcss_150:
	$(MAKE) --no-print-directory floorplan-r2-check LEVEL=dcss SPARE_BUILD=dcss_150 SPARE_CONFIG=flow/dcss/config.mk \
	  SPARE_SLOT_LEF=$(G150_SLOT_LEF)

# ==========================================================================
# Project checks of the grade
# ==========================================================================
# Scan chains of both final netlists and their shift simulation, the
# four-state start-up, spares, floorplan, the Metal5 rule over the slots'
# spine-side SRAMs, equivalence of both final netlists with the grade's
# RTL, pins and latency against release 2.1, and the in-context timing at
# 6.667 ns.
.PHONY: g150-scan-sim g150-xprop g150-spares g150-floorplan equiv-slot_150 equiv-dcss_150 g150-metal5 \
        g150-metal5-fail g150-incontext g150-own-checks g150-r21-lefs

g150-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(G150_VERIFY)/scan \
	  SCAN_ARGS="$(call scan_source,slot_150) $(BUILD)/slot_150/scan_chains.txt $(call scan_source,dcss_150) $(BUILD)/dcss_150/scan_chains.txt"

# CI, which builds the top through placement only, gives the top's
# synthesis instead of its final netlist.
G150_XPROP_NETS ?= $(BUILD)/slot_150/synth/slot_150.v $(BUILD)/dcss_150/results/6_final.v
g150-xprop: r21-src
	$(MAKE) --no-print-directory xprop RTL="$(G150_RTL)" XPROP_DIR=$(G150_VERIFY)/xprop XPROP_NETS="$(G150_XPROP_NETS)"

g150-spares:
	$(MAKE) --no-print-directory spares-check LEVEL=slot SPARE_BUILD=slot_150 DEF=$(BUILD)/slot_150/results/6_final.def
	$(MAKE) --no-print-directory spares-check LEVEL=dcss SPARE_BUILD=dcss_150 SPARE_SLOT_LEF=$(G150_SLOT_LEF) \
	  DEF=$(BUILD)/dcss_150/results/6_final.def

g150-floorplan: check-slot_150 check-dcss_150

equiv-slot_150:
	$(MAKE) --no-print-directory equiv-slot VERIFY=$(G150_VERIFY) EQUIV_SOURCE_slot=$(BUILD)/slot_150/results/$(EQUIV_STAGE)

equiv-dcss_150: r21-src
	$(MAKE) --no-print-directory equiv-dcss RTL="$(G150_RTL)" VERIFY=$(G150_VERIFY) \
	  EQUIV_SOURCE_dcss=$(BUILD)/dcss_150/results/$(EQUIV_STAGE)

# The boxes are those the global-route hook kept Metal5 off, from its log.
G150_KEEPOUT := $(BUILD)/dcss_150/objects/metal5_keepout.txt
g150-metal5:
	sed -n 's/^Metal5 kept off \([^/]*\)\/u_int_state: \(.*\)$$/\1 \2/p' $(BUILD)/dcss_150/logs/5_1_grt.log \
	  | awk '{ printf "%s %d %d %d %d\n", $$1, $$2 * 1000, $$3 * 1000, $$4 * 1000, $$5 * 1000 }' > $(G150_KEEPOUT)
	test "$$(wc -l < $(G150_KEEPOUT))" -eq 4
	python3 scripts/metal5_keepout.py $(BUILD)/dcss_150/results/6_final.def $(G150_KEEPOUT) \
	  | tee $(BUILD)/dcss_150/metal5_keepout.txt; test $${PIPESTATUS[0]} -eq 0

g150-metal5-fail:
	mkdir -p $(BUILD)/dcss_150/fail
	python3 scripts/metal5_keepout.py --spoil $(BUILD)/dcss_150/results/6_final.def $(G150_KEEPOUT) \
	  $(BUILD)/dcss_150/fail/metal5.def
	python3 scripts/metal5_keepout.py $(BUILD)/dcss_150/fail/metal5.def $(G150_KEEPOUT) \
	  > $(BUILD)/dcss_150/fail/metal5.txt; status=$$?; grep '^FAIL' $(BUILD)/dcss_150/fail/metal5.txt; \
	  echo "Metal5 over an SRAM: exit $$status"; test $$status -eq 1

# Both levels flat on sign-off's extraction at 6.667 ns, alone and with
# the other level's wires
g150-incontext:
	$(MAKE) --no-print-directory incontext INCONTEXT_SLOT_DB=$(BUILD)/signoff/slot_150 \
	  INCONTEXT_TOP_DB=$(BUILD)/signoff/dcss_150 INCONTEXT_DIR=$(BUILD)/incontext_150 \
	  INCONTEXT_SDC_func=$(dcss_150_SDC)

# Release 2.1's abstracts for the pin check: the slot's stage LEF, and the
# top's abstract written from its final database as the views write it
# (the keep-out opening changes obstructions alone).
G150_R21_TOP_LEF := $(BUILD)/g150_pins/dcss_r21.lef
g150-r21-lefs: slot_r2 r21
	mkdir -p $(BUILD)/g150_pins
	VIEWS_DB=$(R21_DIR)/results/6_final.odb VIEWS_ABSTRACT=$(G150_R21_TOP_LEF) \
	  VIEWS_KEEPOUT=$(BUILD)/g150_pins/dcss_r21_keepout.txt \
	  $(call layout_check,flow/scripts/views_abstract.tcl) > $(BUILD)/g150_pins/dcss_r21_abstract.log 2>&1 \
	  || { tail -20 $(BUILD)/g150_pins/dcss_r21_abstract.log; exit 1; }

g150-own-checks: g150
	$(MAKE) --no-print-directory check-scan-slot_150 check-scan-dcss_150 CHECK_STAGE=6_final
	$(MAKE) --no-print-directory g150-scan-sim g150-xprop g150-spares g150-floorplan g150-metal5
	$(MAKE) --no-print-directory equiv-slot_150 equiv-dcss_150 EQUIV_STAGE=6_final.odb
	$(MAKE) --no-print-directory g150-latency
	$(MAKE) --no-print-directory g150-incontext

# ==========================================================================
# Hand-off views of the grade
# ==========================================================================
# The released views steps on the grade's layouts and sign-off runs, in a
# folder of their own. The functional SDC of each level is written from the
# grade's constraints (the released step names the 133 MHz file), and both
# spare lists join the manifest, which names the grade.
G150_VIEWS       := $(BUILD)/views_g150
G150_VIEWS_LOGS  := $(G150_VIEWS)/logs
G150_VIEWS_FILES  = $(VIEWS_FILES) slot_spares.csv dcss_spares.csv
G150_VIEWS_LIBS   = $(foreach corner,$(VIEWS_CORNERS),$(G150_SLOT_DELIVERED)/slot_$(corner).lib)
G150_VIEWS_ARGS   = VIEWS=$(G150_VIEWS) VIEWS_LOGS=$(G150_VIEWS_LOGS) VIEWS_CHECK_WARNING_ALLOWED='$(R2_VIEWS_WARNINGS)' \
                    slot_VIEWS_BUILD=slot_150 slot_VIEWS_SIGNOFF=slot_150 \
                    dcss_VIEWS_BUILD=dcss_150 dcss_VIEWS_SIGNOFF=dcss_150 dcss_VIEWS_SLOT_LIBS="$(G150_VIEWS_LIBS)" \
                    $(foreach corner,$(VIEWS_CORNERS),dcss_VIEWS_LIBS_$(corner)="$(VIEWS_STD_LIB_$(corner)) $(G150_SLOT_DELIVERED)/slot_$(corner).lib")

G150_PINS_TOP_OLD := $(G150_R21_TOP_LEF)
G150_PINS_TOP_NEW := $(G150_VIEWS_LOGS)/dcss_abstract.lef

.PHONY: g150-views g150-views-sdc g150-pictures
g150-views: g150
	rm -rf $(G150_VIEWS)
	$(MAKE) --no-print-directory views-run-slot views-run-dcss $(G150_VIEWS_ARGS)
	$(MAKE) --no-print-directory views-slot $(G150_VIEWS_ARGS)
	$(MAKE) --no-print-directory views-dcss $(G150_VIEWS_ARGS)
	$(MAKE) --no-print-directory g150-views-sdc LEVEL=slot $(G150_VIEWS_ARGS)
	$(MAKE) --no-print-directory g150-views-sdc LEVEL=dcss $(G150_VIEWS_ARGS)
	$(MAKE) --no-print-directory views-check-slot views-check-dcss $(G150_VIEWS_ARGS)
	$(MAKE) --no-print-directory views-blackbox $(G150_VIEWS_ARGS)
	$(MAKE) --no-print-directory g150-spares
	for level in slot dcss; do \
	  cp $(BUILD)/$${level}_150/spares.csv $(G150_VIEWS)/$${level}_spares.csv && \
	  printf '%s\t%s\n' $${level}_spares.csv $(BUILD)/$${level}_150/results/6_final.def >> $(G150_VIEWS_LOGS)/$${level}_sources.tsv || exit 1; \
	done
	cat $(foreach level,$(VIEWS_LEVELS) blackbox,$(G150_VIEWS_LOGS)/$(level)_sources.tsv) > $(G150_VIEWS_LOGS)/sources.tsv
	python3 scripts/views_manifest_g150.py $(G150_VIEWS) $(G150_VIEWS_LOGS)/sources.tsv $(G150_VIEWS_FILES) \
	  > $(G150_VIEWS_LOGS)/MANIFEST.tsv
	mv $(G150_VIEWS_LOGS)/MANIFEST.tsv $(G150_VIEWS)/MANIFEST.tsv
	column -t -s "$$(printf '\t')" $(G150_VIEWS)/MANIFEST.tsv

# The functional SDC of LEVEL again, from the grade's constraints, with its
# source line
g150-views-sdc:
	VIEWS_DB=$(call views_results,$(LEVEL))/6_final.odb VIEWS_MODE_SDC=$($(LEVEL)_150_SDC) \
	  VIEWS_OUT=$(VIEWS_LOGS)/$(LEVEL)_func.sdc $(call views_corner_env,$(LEVEL),views_libs,views_spef) \
	  $(call views_session,$(LEVEL)_sdc_func,flow/scripts/views_sdc.tcl)
	python3 scripts/views_sdc.py $(VIEWS_LOGS)/$(LEVEL)_func.sdc > $(VIEWS)/$(LEVEL)_func.sdc
	grep -q 'create_clock .*-period 6.667' $(VIEWS)/$(LEVEL)_func.sdc
	sed -i 's#^$(LEVEL)_func.sdc\tconstraints/$(LEVEL)_func.sdc$$#$(LEVEL)_func.sdc\t$($(LEVEL)_150_SDC)#' \
	  $(VIEWS_LOGS)/$(LEVEL)_sources.tsv
	grep -qP '^$(LEVEL)_func.sdc\t$($(LEVEL)_150_SDC)$$' $(VIEWS_LOGS)/$(LEVEL)_sources.tsv

g150-pictures:
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS)" DEF=$(BUILD)/slot_150/results/6_final.def \
	  AREA="0 0 1189.44 876.96" WIDTH=1200 IMAGE=$(BUILD)/slot_150/spares.png \
	  openroad -gui -no_init -no_splash scripts/spares_picture.tcl > $(BUILD)/slot_150/logs/spares_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LEFS="$(G150_TOP_VIEW_LEFS)" DEF=$(BUILD)/dcss_150/results/6_final.def \
	  AREA="0 0 3651.36 1825.74" WIDTH=1600 IMAGE=$(BUILD)/dcss_150/spares.png \
	  openroad -gui -no_init -no_splash scripts/spares_picture.tcl > $(BUILD)/dcss_150/logs/spares_picture.log 2>&1
	test -s $(BUILD)/slot_150/spares.png && test -s $(BUILD)/dcss_150/spares.png
