# ==========================================================================
# sp.mk: release 4.0, the single-port derivative of both levels
# ==========================================================================
# Included by the top Makefile after g150.mk. The derivative lays out
# release 2.1's RTL with eco/sp/rtl.patch after it (single-port filter
# state memories) at 6.667 ns, in the levels slot_sp and dcss_sp: the
# grade's constraints, flow settings and hooks (flow/slot_150,
# flow/dcss_150, flow/g150, read, not changed) on the derivative's own
# outlines, pins and clock trunk (flow/slot_sp, flow/dcss_sp, flow/sp).

SP          := $(BUILD)/sp
SP_SRC      := $(SP)/src
SP_PATCHES  := $(R21_PATCHES) eco/sp/rtl.patch
SP_RTL       = $(patsubst rtl/%,$(SP_SRC)/rtl/%,$(RTL))
SP_VERIFY   := $(SP)/verify
SP_SCRIPTS  := $(sort $(wildcard flow/sp/*.tcl flow/sp/*.tsv))

slot_sp_SDC         = $(slot_150_SDC)
slot_sp_CHECK_SDCS  = $(slot_150_CHECK_SDCS)
slot_sp_LAYOUT_LOAD = $(slot_LAYOUT_LOAD)
dcss_sp_SDC         = $(dcss_150_SDC)
dcss_sp_CHECK_SDCS  = $(dcss_150_CHECK_SDCS)

SP_SLOT_RESULTS   := $(BUILD)/slot_sp/results
SP_SLOT_DELIVERED := $(BUILD)/slot_sp/delivered
SP_SLOT_LEF       := $(SP_SLOT_RESULTS)/slot.lef

.PHONY: sp sp-src do-sp-src slot_sp dcss_sp synth-slot_sp synth-dcss_sp place-slot_sp place-dcss_sp cts-slot_sp \
        cts-dcss_sp grt-slot_sp grt-dcss_sp route-slot_sp route-dcss_sp eco-slot_sp eco-dcss_sp final-slot_sp \
        do-views-slot_sp slot_sp-delivered do-slot_sp-delivered

sp: slot_sp dcss_sp

# ==========================================================================
# Patched sources
# ==========================================================================
SP_SRC_INPUTS = $(RTL) tb/dcss_tb.sv tb/ahb_manager.sv tb/slot_coef_tb.sv $(SP_PATCHES)

sp-src:
	$(call stage,$(SP)/stamps/src,$(SP_SRC_INPUTS),do-sp-src)

do-sp-src:
	rm -rf $(SP_SRC) && mkdir -p $(SP_SRC)
	cp -r rtl tb $(SP_SRC)/
	for patch in $(SP_PATCHES); do patch -s -d $(SP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done

# ==========================================================================
# Stages
# ==========================================================================
# Both levels synthesize the derivative's sources; the top keeps the slot
# as a black box, so its netlist is the grade's.
slot_sp_SYNTH_RTL = $(SP_RTL)
dcss_sp_SYNTH_RTL = $(SP_RTL)

# $(1) level of the derivative, $(2) released level whose recipes it takes
define sp_stages
$(1)_SYNTH_STAMP     := $(BUILD)/$(1)/stamps/synth
$(1)_FLOORPLAN_STAMP := $(BUILD)/$(1)/stamps/floorplan
$(1)_PLACE_STAMP     := $(BUILD)/$(1)/stamps/place
$(1)_CTS_STAMP       := $(BUILD)/$(1)/stamps/cts
$(1)_GRT_STAMP       := $(BUILD)/$(1)/stamps/grt
$(1)_ROUTE_STAMP     := $(BUILD)/$(1)/stamps/route
$(1)_ECO_STAMP       := $(BUILD)/$(1)/stamps/eco
$(1)_FINAL_STAMP     := $(BUILD)/$(1)/stamps/final
$(1)_CONFIGS          = flow/$(2)/config.mk flow/$(2)_r2/config.mk flow/$(2)_150/config.mk flow/$(1)/config.mk
$(1)_SYNTH_INPUTS     = $$($(1)_SYNTH_RTL) $$($(1)_SDC) tools/synth.tcl tools/tools.mk
$(1)_FLOORPLAN_INPUTS = $$($(1)_SYNTH_STAMP) $(BUILD)/$(1)/layout.sdc $$($(1)_CONFIGS) $$($(2)_SCRIPTS) \
                        $$(filter-out flow/r2/$$(if $$(filter slot,$(2)),dcss,slot)_%,$$(R2_SCRIPTS)) \
                        $$(filter-out flow/g150/$$(if $$(filter slot,$(2)),dcss,slot)_%,$$(G150_SCRIPTS)) \
                        $$(filter-out flow/sp/$$(if $$(filter slot,$(2)),dcss,slot)_%,$$(SP_SCRIPTS)) \
                        $$($(1)_FLOORPLAN_EXTRA)
$(1)_PLACE_INPUTS     = $$($(1)_FLOORPLAN_STAMP) $$($(1)_CONFIGS)
$(1)_CTS_INPUTS       = $$($(1)_PLACE_STAMP) $$($(1)_CONFIGS)
$(1)_GRT_INPUTS       = $$($(1)_CTS_STAMP) $$($(1)_CONFIGS)
$(1)_ROUTE_INPUTS     = $$($(1)_GRT_STAMP) $$($(1)_CONFIGS)
$(1)_ECO_INPUTS       = $$($(1)_ROUTE_STAMP) $$($(1)_CONFIGS) flow/scripts/eco.tcl scripts/corner_spef.sh constraints/$(2)_shift.sdc
$(1)_FINAL_INPUTS     = $$($(1)_ECO_STAMP) $$($(1)_CONFIGS) scripts/corner_spef.sh

synth-$(1): sp-src
	$$(call stage,$$($(1)_SYNTH_STAMP),$$($(1)_SYNTH_INPUTS),do-sp-synth-$(1))

# The released synthesis with its own settings, on the derivative's RTL
# and the grade's constraints, under the derivative's own synthesis root
do-sp-synth-$(1):
	$$(MAKE) --no-print-directory do-synth-$(2) BUILD=$(SP)/synth $(2)_RTL="$$($(1)_SYNTH_RTL)" $(2)_SDC=$$($(1)_SDC)
	mkdir -p $(BUILD)/$(1)/synth
	cp $(SP)/synth/$(2)/synth/$(2).v $(BUILD)/$(1)/synth/$(1).v
	cp $(SP)/synth/$(2)/synth/cells.txt $(BUILD)/$(1)/synth/cells.txt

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
$(eval $(call sp_stages,slot_sp,slot))
$(eval $(call sp_stages,dcss_sp,dcss))

dcss_sp_FLOORPLAN_EXTRA = $(BUILD)/slot_sp/stamps/views
place-dcss_sp: slot_sp

final-slot_sp: eco-slot_sp
	$(call stage,$(slot_sp_FINAL_STAMP),$(slot_sp_FINAL_INPUTS),do-final-slot_sp)

slot_sp: final-slot_sp
	$(call stage,$(BUILD)/slot_sp/stamps/views,$(slot_sp_FINAL_STAMP) scripts/merge_abstract.py,do-views-slot_sp)

dcss_sp: eco-dcss_sp
	$(call stage,$(dcss_sp_FINAL_STAMP),$(dcss_sp_FINAL_INPUTS),do-final-dcss_sp)

# The released stage recipes take the derivative's libraries and LEFs here.
SP_TOP_CHECK_LIBS = $(STD_SLOW_LIB) $(SP_SLOT_RESULTS)/slot_slow.lib
SP_TOP_VIEW_LEFS  = $(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS) $(SP_SLOT_LEF)
check-scan-dcss_sp check-placed-dcss_sp: CHECK_LIBS = $(SP_TOP_CHECK_LIBS)
picture-dcss_sp final-picture-dcss_sp: VIEW_LEFS = $(SP_TOP_VIEW_LEFS)

# The slot's stage views: LEF and one timing view a corner, as the grade's
do-views-slot_sp:
	cp $(BUILD)/slot_sp/results/6_final.odb $(BUILD)/slot_sp/results/6_views.odb
	grep -v '^set_driving_cell' $(BUILD)/slot_sp/results/6_final.sdc > $(BUILD)/slot_sp/results/6_views.sdc
	for corner in slow typ fast; do \
	  cp $(BUILD)/slot_sp/results/6_final_$$corner.spef $(BUILD)/slot_sp/results/6_views.spef && \
	  $(call layout,slot_sp,do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=$$corner) || exit 1; \
	done
	$(call layout_script,slot_sp,flow/scripts/slot_open_abstract.tcl)
	python3 scripts/merge_abstract.py $(BUILD)/slot_sp/results/slot.lef $(BUILD)/slot_sp/objects/slot_open.lef \
	  Metal5 TopMetal1 > $(BUILD)/slot_sp/results/slot_merged.lef
	mv $(BUILD)/slot_sp/results/slot_merged.lef $(BUILD)/slot_sp/results/slot.lef

# ==========================================================================
# Delivered slot timing views
# ==========================================================================
# As the grade's: the slot's timing views on the parasitics of its whole
# sign-off run, one corner a session; the top's sign-off and the in-context
# timing read these.
SP_SLOT_SIGNOFF := $(BUILD)/signoff/slot_sp
SP_DELIVERED_INPUTS = $(SP_SLOT_SIGNOFF)/report.json \
  $(foreach corner,$(VIEWS_CORNERS),$(SP_SLOT_SIGNOFF)/parasitics/$(VIEWS_SIGNOFF_CORNER_$(corner)).spef) \
  $(slot_sp_FINAL_STAMP) flow/scripts/views_liberty.tcl

slot_sp-delivered:
	$(call stage,$(SP_SLOT_DELIVERED)/stamp,$(SP_DELIVERED_INPUTS),do-slot_sp-delivered)

sp_delivered_spef = $(SP_SLOT_SIGNOFF)/parasitics/$(VIEWS_SIGNOFF_CORNER_$(2)).spef

do-slot_sp-delivered:
	python3 scripts/views_signoff.py signoff/slot_sp.toml $(SP_SLOT_SIGNOFF)/report.json \
	  $(SP_SLOT_RESULTS)/6_final.def $(SP_SLOT_RESULTS)/6_final.gds
	rm -rf $(SP_SLOT_DELIVERED) && mkdir -p $(SP_SLOT_DELIVERED)/logs
	grep -v '^set_driving_cell' $(SP_SLOT_RESULTS)/6_final.sdc > $(SP_SLOT_DELIVERED)/logs/slot_model.sdc
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_DB=$(SP_SLOT_RESULTS)/6_final.odb VIEWS_CORNER=$$corner VIEWS_SDC=$(SP_SLOT_DELIVERED)/logs/slot_model.sdc \
	    VIEWS_LIBERTY=$(SP_SLOT_DELIVERED)/slot_$$corner.lib $(call views_corner_env,slot,views_libs,sp_delivered_spef) \
	    $(call layout_check,flow/scripts/views_liberty.tcl) > $(SP_SLOT_DELIVERED)/logs/liberty_$$corner.log 2>&1 \
	    || { tail -20 $(SP_SLOT_DELIVERED)/logs/liberty_$$corner.log; exit 1; }; \
	done
	python3 scripts/views_check_liberty.py slot $(foreach corner,$(VIEWS_CORNERS),$(SP_SLOT_DELIVERED)/slot_$(corner).lib)

# ==========================================================================
# Floorplan checks
# ==========================================================================
# Release 2.0's check, window unchanged, on the placed layout without the
# spares, which spares-check counts and spaces on their own.
.PHONY: check-slot_sp check-dcss_sp
check-slot_sp:
	$(MAKE) --no-print-directory floorplan-r2-check LEVEL=slot SPARE_BUILD=slot_sp SPARE_CONFIG=flow/slot/config.mk

check-dcss_sp:
	$(MAKE) --no-print-directory floorplan-r2-check LEVEL=dcss SPARE_BUILD=dcss_sp SPARE_CONFIG=flow/dcss/config.mk \
	  SPARE_SLOT_LEF=$(SP_SLOT_LEF)

# ==========================================================================
# Schedule model
# ==========================================================================
# The single-port schedule of both filters for every R from 2 to 16 at CIC
# orders 3 to 5, and the same model with one write moved into a read
# cycle, which must fail.
.PHONY: sp-schedule
sp-schedule:
	python3 scripts/sp_schedule.py check
	python3 scripts/sp_schedule.py spoil > $(SP)/schedule_spoiled.txt; status=$$?; \
	  grep -m1 '^FAULT' $(SP)/schedule_spoiled.txt; echo "write moved into a read cycle: exit $$status"; test $$status -eq 1
