# ==========================================================================
# r51.mk: release 5.1, release 5.0 with three RTL mends
# ==========================================================================
# Included by the top Makefile after mk/lp.mk. Release 5.1 lays out release
# 5.0's sources with eco/r51/rtl.patch after them, in the levels slot_r51
# and dcss_r51, on release 5.0's floorplans, constraints, flow settings
# and hooks (flow/slot_lp and flow/dcss_lp, read, not changed).

R51          := $(BUILD)/r51
R51_SRC      := $(R51)/src
R51_PATCHES  := $(LP_PATCHES) eco/r51/rtl.patch
R51_RTL       = $(patsubst rtl/%,$(R51_SRC)/rtl/%,$(RTL))
R51_VERIFY   := $(R51)/verify

slot_r51_SDC         = $(slot_150_SDC)
slot_r51_CHECK_SDCS  = $(slot_150_CHECK_SDCS)
slot_r51_LAYOUT_LOAD = $(slot_LAYOUT_LOAD)
dcss_r51_SDC         = $(dcss_150_SDC)
dcss_r51_CHECK_SDCS  = $(dcss_150_CHECK_SDCS)

R51_SLOT_RESULTS   := $(BUILD)/slot_r51/results
R51_SLOT_DELIVERED := $(BUILD)/slot_r51/delivered
R51_SLOT_LEF       := $(R51_SLOT_RESULTS)/slot.lef

.PHONY: r51 r51-src do-r51-src slot_r51 dcss_r51 synth-slot_r51 synth-dcss_r51 place-slot_r51 place-dcss_r51 cts-slot_r51 \
        cts-dcss_r51 grt-slot_r51 grt-dcss_r51 route-slot_r51 route-dcss_r51 eco-slot_r51 eco-dcss_r51 final-slot_r51 \
        do-views-slot_r51 slot_r51-delivered do-slot_r51-delivered

r51: slot_r51 dcss_r51

# ==========================================================================
# Patched sources
# ==========================================================================
R51_SRC_INPUTS = $(RTL) tb/dcss_tb.sv tb/ahb_manager.sv tb/slot_coef_tb.sv tests/lp/lockstep_tb.sv $(R51_PATCHES) \
                 eco/r51/lockstep.patch

r51-src:
	$(call stage,$(R51)/stamps/src,$(R51_SRC_INPUTS),do-r51-src)

# The lockstep bench is release 5.0's with its own patch.
do-r51-src:
	rm -rf $(R51_SRC) && mkdir -p $(R51_SRC)/tests/lp
	cp -r rtl tb $(R51_SRC)/
	cp tests/lp/lockstep_tb.sv $(R51_SRC)/tests/lp/
	for patch in $(R51_PATCHES) eco/r51/lockstep.patch; do \
	  patch -s -d $(R51_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done

# ==========================================================================
# Stages
# ==========================================================================
# Both levels synthesize the mended sources; the top keeps the slot as a
# black box.
slot_r51_SYNTH_RTL = $(R51_RTL)
dcss_r51_SYNTH_RTL = $(R51_RTL)

# $(1) level of the release, $(2) first release's level whose recipes it takes
define r51_stages
$(1)_SYNTH_STAMP     := $(BUILD)/$(1)/stamps/synth
$(1)_FLOORPLAN_STAMP := $(BUILD)/$(1)/stamps/floorplan
$(1)_PLACE_STAMP     := $(BUILD)/$(1)/stamps/place
$(1)_CTS_STAMP       := $(BUILD)/$(1)/stamps/cts
$(1)_GRT_STAMP       := $(BUILD)/$(1)/stamps/grt
$(1)_ROUTE_STAMP     := $(BUILD)/$(1)/stamps/route
$(1)_ECO_STAMP       := $(BUILD)/$(1)/stamps/eco
$(1)_FINAL_STAMP     := $(BUILD)/$(1)/stamps/final
$(1)_CONFIGS          = flow/$(2)/config.mk flow/$(2)_r2/config.mk flow/$(2)_150/config.mk flow/$(2)_lp/config.mk \
                        flow/$(1)/config.mk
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

synth-$(1): r51-src
	$$(call stage,$$($(1)_SYNTH_STAMP),$$($(1)_SYNTH_INPUTS),do-r51-synth-$(1))

# The first release's synthesis with its own settings, on the mended RTL
# and the grade's constraints, under the release's own synthesis root
do-r51-synth-$(1):
	$$(MAKE) --no-print-directory do-synth-$(2) BUILD=$(R51)/synth $(2)_RTL="$$($(1)_SYNTH_RTL)" $(2)_SDC=$$($(1)_SDC)
	mkdir -p $(BUILD)/$(1)/synth
	cp $(R51)/synth/$(2)/synth/$(2).v $(BUILD)/$(1)/synth/$(1).v
	cp $(R51)/synth/$(2)/synth/cells.txt $(BUILD)/$(1)/synth/cells.txt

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
$(eval $(call r51_stages,slot_r51,slot))
$(eval $(call r51_stages,dcss_r51,dcss))

# The top's tree takes the derivative's gate-copy hook, as release 5.0's.
dcss_r51_FLOORPLAN_EXTRA = $(BUILD)/slot_r51/stamps/views flow/sp/dcss_clock_gates.tcl
place-dcss_r51: slot_r51

final-slot_r51: eco-slot_r51
	$(call stage,$(slot_r51_FINAL_STAMP),$(slot_r51_FINAL_INPUTS),do-final-slot_r51)

slot_r51: final-slot_r51
	$(call stage,$(BUILD)/slot_r51/stamps/views,$(slot_r51_FINAL_STAMP) scripts/merge_abstract.py,do-views-slot_r51)

dcss_r51: eco-dcss_r51
	$(call stage,$(dcss_r51_FINAL_STAMP),$(dcss_r51_FINAL_INPUTS),do-final-dcss_r51)

# The stage recipes take the release's libraries and LEFs here.
R51_TOP_CHECK_LIBS = $(STD_SLOW_LIB) $(R51_SLOT_RESULTS)/slot_slow.lib
R51_TOP_VIEW_LEFS  = $(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS) $(R51_SLOT_LEF)
check-scan-dcss_r51 check-placed-dcss_r51: CHECK_LIBS = $(R51_TOP_CHECK_LIBS)
picture-dcss_r51 final-picture-dcss_r51: VIEW_LEFS = $(R51_TOP_VIEW_LEFS)

# The slot's stage views: LEF and one timing view a corner, as release 5.0's
do-views-slot_r51:
	cp $(BUILD)/slot_r51/results/6_final.odb $(BUILD)/slot_r51/results/6_views.odb
	grep -v '^set_driving_cell' $(BUILD)/slot_r51/results/6_final.sdc > $(BUILD)/slot_r51/results/6_views.sdc
	for corner in slow typ fast; do \
	  cp $(BUILD)/slot_r51/results/6_final_$$corner.spef $(BUILD)/slot_r51/results/6_views.spef && \
	  $(call layout,slot_r51,do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=$$corner) || exit 1; \
	done
	$(call layout_script,slot_r51,flow/scripts/slot_open_abstract.tcl)
	python3 scripts/merge_abstract.py $(BUILD)/slot_r51/results/slot.lef $(BUILD)/slot_r51/objects/slot_open.lef \
	  Metal5 TopMetal1 > $(BUILD)/slot_r51/results/slot_merged.lef
	mv $(BUILD)/slot_r51/results/slot_merged.lef $(BUILD)/slot_r51/results/slot.lef

# ==========================================================================
# Delivered slot timing views
# ==========================================================================
# As release 5.0's: the slot's timing views on the parasitics of its whole
# sign-off run, one corner a session; the top's sign-off and the in-context
# timing read these.
R51_SLOT_SIGNOFF := $(BUILD)/signoff/slot_r51
R51_DELIVERED_INPUTS = $(R51_SLOT_SIGNOFF)/report.json \
  $(foreach corner,$(VIEWS_CORNERS),$(R51_SLOT_SIGNOFF)/parasitics/$(VIEWS_SIGNOFF_CORNER_$(corner)).spef) \
  $(slot_r51_FINAL_STAMP) flow/scripts/views_liberty.tcl

slot_r51-delivered:
	$(call stage,$(R51_SLOT_DELIVERED)/stamp,$(R51_DELIVERED_INPUTS),do-slot_r51-delivered)

r51_delivered_spef = $(R51_SLOT_SIGNOFF)/parasitics/$(VIEWS_SIGNOFF_CORNER_$(2)).spef

do-slot_r51-delivered:
	python3 scripts/views_signoff.py signoff/slot_r51.toml $(R51_SLOT_SIGNOFF)/report.json \
	  $(R51_SLOT_RESULTS)/6_final.def $(R51_SLOT_RESULTS)/6_final.gds
	rm -rf $(R51_SLOT_DELIVERED) && mkdir -p $(R51_SLOT_DELIVERED)/logs
	grep -v '^set_driving_cell' $(R51_SLOT_RESULTS)/6_final.sdc > $(R51_SLOT_DELIVERED)/logs/slot_model.sdc
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_DB=$(R51_SLOT_RESULTS)/6_final.odb VIEWS_CORNER=$$corner VIEWS_SDC=$(R51_SLOT_DELIVERED)/logs/slot_model.sdc \
	    VIEWS_LIBERTY=$(R51_SLOT_DELIVERED)/slot_$$corner.lib $(call views_corner_env,slot,views_libs,r51_delivered_spef) \
	    $(call layout_check,flow/scripts/views_liberty.tcl) > $(R51_SLOT_DELIVERED)/logs/liberty_$$corner.log 2>&1 \
	    || { tail -20 $(R51_SLOT_DELIVERED)/logs/liberty_$$corner.log; exit 1; }; \
	done
	python3 scripts/views_check_liberty.py slot $(foreach corner,$(VIEWS_CORNERS),$(R51_SLOT_DELIVERED)/slot_$(corner).lib)

# ==========================================================================
# Floorplan checks
# ==========================================================================
# Release 2.0's check, window unchanged, on the placed layout without the
# spares, which spares-check counts and spaces on their own.
.PHONY: check-slot_r51 check-dcss_r51
check-slot_r51:
	$(MAKE) --no-print-directory floorplan-r2-check LEVEL=slot SPARE_BUILD=slot_r51 SPARE_CONFIG=flow/slot/config.mk

check-dcss_r51:
	$(MAKE) --no-print-directory floorplan-r2-check LEVEL=dcss SPARE_BUILD=dcss_r51 SPARE_CONFIG=flow/dcss/config.mk \
	  SPARE_SLOT_LEF=$(R51_SLOT_LEF)
