# ==========================================================================
# lp.mk: release 5.0, the low-power revision of the 150 MHz grade
# ==========================================================================
# Included by the top Makefile after sp.mk. The revision lays out release
# 2.1's RTL with eco/lp/rtl.patch after it (clock gating of the slot) at
# 6.667 ns, in the levels slot_lp and dcss_lp: release 3.0's floorplans,
# pins, grid, scan, spares, constraints, flow settings and hooks
# (flow/slot_r2, flow/dcss_r2, flow/slot_150, flow/dcss_150, flow/g150,
# read, not changed), with the revision's own settings (flow/slot_lp,
# flow/dcss_lp, flow/lp).

LP          := $(BUILD)/lp
LP_SRC      := $(LP)/src
LP_PATCHES  := $(R21_PATCHES) eco/lp/rtl.patch
LP_RTL       = $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL))
LP_VERIFY   := $(LP)/verify
LP_SCRIPTS  := $(sort $(wildcard flow/lp/*.tcl flow/lp/*.tsv))

slot_lp_SDC         = $(slot_150_SDC)
slot_lp_CHECK_SDCS  = $(slot_150_CHECK_SDCS)
slot_lp_LAYOUT_LOAD = $(slot_LAYOUT_LOAD)
dcss_lp_SDC         = $(dcss_150_SDC)
dcss_lp_CHECK_SDCS  = $(dcss_150_CHECK_SDCS)

LP_SLOT_RESULTS   := $(BUILD)/slot_lp/results
LP_SLOT_DELIVERED := $(BUILD)/slot_lp/delivered
LP_SLOT_LEF       := $(LP_SLOT_RESULTS)/slot.lef

.PHONY: lp lp-src do-lp-src slot_lp dcss_lp synth-slot_lp synth-dcss_lp place-slot_lp place-dcss_lp cts-slot_lp \
        cts-dcss_lp grt-slot_lp grt-dcss_lp route-slot_lp route-dcss_lp eco-slot_lp eco-dcss_lp final-slot_lp \
        do-views-slot_lp slot_lp-delivered do-slot_lp-delivered

lp: slot_lp dcss_lp

# ==========================================================================
# Patched sources
# ==========================================================================
LP_SRC_INPUTS = $(RTL) tb/dcss_tb.sv tb/ahb_manager.sv tb/slot_coef_tb.sv $(LP_PATCHES)

lp-src:
	$(call stage,$(LP)/stamps/src,$(LP_SRC_INPUTS),do-lp-src)

do-lp-src:
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r rtl tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -s -d $(LP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done

# ==========================================================================
# Stages
# ==========================================================================
# Both levels synthesize the revision's sources; the top keeps the slot
# as a black box, so its netlist is the grade's.
slot_lp_SYNTH_RTL = $(LP_RTL)
dcss_lp_SYNTH_RTL = $(LP_RTL)

# $(1) level of the revision, $(2) released level whose recipes it takes
define lp_stages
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
                        $$(filter-out flow/lp/$$(if $$(filter slot,$(2)),dcss,slot)_%,$$(LP_SCRIPTS)) \
                        $$($(1)_FLOORPLAN_EXTRA)
$(1)_PLACE_INPUTS     = $$($(1)_FLOORPLAN_STAMP) $$($(1)_CONFIGS)
$(1)_CTS_INPUTS       = $$($(1)_PLACE_STAMP) $$($(1)_CONFIGS)
$(1)_GRT_INPUTS       = $$($(1)_CTS_STAMP) $$($(1)_CONFIGS)
$(1)_ROUTE_INPUTS     = $$($(1)_GRT_STAMP) $$($(1)_CONFIGS)
$(1)_ECO_INPUTS       = $$($(1)_ROUTE_STAMP) $$($(1)_CONFIGS) flow/scripts/eco.tcl scripts/corner_spef.sh constraints/$(2)_shift.sdc
$(1)_FINAL_INPUTS     = $$($(1)_ECO_STAMP) $$($(1)_CONFIGS) scripts/corner_spef.sh

synth-$(1): lp-src
	$$(call stage,$$($(1)_SYNTH_STAMP),$$($(1)_SYNTH_INPUTS),do-lp-synth-$(1))

# The released synthesis with its own settings, on the revision's RTL
# and the grade's constraints, under the revision's own synthesis root
do-lp-synth-$(1):
	$$(MAKE) --no-print-directory do-synth-$(2) BUILD=$(LP)/synth $(2)_RTL="$$($(1)_SYNTH_RTL)" $(2)_SDC=$$($(1)_SDC)
	mkdir -p $(BUILD)/$(1)/synth
	cp $(LP)/synth/$(2)/synth/$(2).v $(BUILD)/$(1)/synth/$(1).v
	cp $(LP)/synth/$(2)/synth/cells.txt $(BUILD)/$(1)/synth/cells.txt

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
$(eval $(call lp_stages,slot_lp,slot))
$(eval $(call lp_stages,dcss_lp,dcss))

# The top's tree takes the derivative's gate-copy hook (flow/dcss_lp).
dcss_lp_FLOORPLAN_EXTRA = $(BUILD)/slot_lp/stamps/views flow/sp/dcss_clock_gates.tcl
place-dcss_lp: slot_lp

final-slot_lp: eco-slot_lp
	$(call stage,$(slot_lp_FINAL_STAMP),$(slot_lp_FINAL_INPUTS),do-final-slot_lp)

slot_lp: final-slot_lp
	$(call stage,$(BUILD)/slot_lp/stamps/views,$(slot_lp_FINAL_STAMP) scripts/merge_abstract.py,do-views-slot_lp)

dcss_lp: eco-dcss_lp
	$(call stage,$(dcss_lp_FINAL_STAMP),$(dcss_lp_FINAL_INPUTS),do-final-dcss_lp)

# The released stage recipes take the revision's libraries and LEFs here.
LP_TOP_CHECK_LIBS = $(STD_SLOW_LIB) $(LP_SLOT_RESULTS)/slot_slow.lib
LP_TOP_VIEW_LEFS  = $(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS) $(LP_SLOT_LEF)
check-scan-dcss_lp check-placed-dcss_lp: CHECK_LIBS = $(LP_TOP_CHECK_LIBS)
picture-dcss_lp final-picture-dcss_lp: VIEW_LEFS = $(LP_TOP_VIEW_LEFS)

# The slot's stage views: LEF and one timing view a corner, as the grade's
do-views-slot_lp:
	cp $(BUILD)/slot_lp/results/6_final.odb $(BUILD)/slot_lp/results/6_views.odb
	grep -v '^set_driving_cell' $(BUILD)/slot_lp/results/6_final.sdc > $(BUILD)/slot_lp/results/6_views.sdc
	for corner in slow typ fast; do \
	  cp $(BUILD)/slot_lp/results/6_final_$$corner.spef $(BUILD)/slot_lp/results/6_views.spef && \
	  $(call layout,slot_lp,do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=$$corner) || exit 1; \
	done
	$(call layout_script,slot_lp,flow/scripts/slot_open_abstract.tcl)
	python3 scripts/merge_abstract.py $(BUILD)/slot_lp/results/slot.lef $(BUILD)/slot_lp/objects/slot_open.lef \
	  Metal5 TopMetal1 > $(BUILD)/slot_lp/results/slot_merged.lef
	mv $(BUILD)/slot_lp/results/slot_merged.lef $(BUILD)/slot_lp/results/slot.lef

# ==========================================================================
# Delivered slot timing views
# ==========================================================================
# As the grade's: the slot's timing views on the parasitics of its whole
# sign-off run, one corner a session; the top's sign-off and the in-context
# timing read these.
LP_SLOT_SIGNOFF := $(BUILD)/signoff/slot_lp
LP_DELIVERED_INPUTS = $(LP_SLOT_SIGNOFF)/report.json \
  $(foreach corner,$(VIEWS_CORNERS),$(LP_SLOT_SIGNOFF)/parasitics/$(VIEWS_SIGNOFF_CORNER_$(corner)).spef) \
  $(slot_lp_FINAL_STAMP) flow/scripts/views_liberty.tcl

slot_lp-delivered:
	$(call stage,$(LP_SLOT_DELIVERED)/stamp,$(LP_DELIVERED_INPUTS),do-slot_lp-delivered)

lp_delivered_spef = $(LP_SLOT_SIGNOFF)/parasitics/$(VIEWS_SIGNOFF_CORNER_$(2)).spef

do-slot_lp-delivered:
	python3 scripts/views_signoff.py signoff/slot_lp.toml $(LP_SLOT_SIGNOFF)/report.json \
	  $(LP_SLOT_RESULTS)/6_final.def $(LP_SLOT_RESULTS)/6_final.gds
	rm -rf $(LP_SLOT_DELIVERED) && mkdir -p $(LP_SLOT_DELIVERED)/logs
	grep -v '^set_driving_cell' $(LP_SLOT_RESULTS)/6_final.sdc > $(LP_SLOT_DELIVERED)/logs/slot_model.sdc
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_DB=$(LP_SLOT_RESULTS)/6_final.odb VIEWS_CORNER=$$corner VIEWS_SDC=$(LP_SLOT_DELIVERED)/logs/slot_model.sdc \
	    VIEWS_LIBERTY=$(LP_SLOT_DELIVERED)/slot_$$corner.lib $(call views_corner_env,slot,views_libs,lp_delivered_spef) \
	    $(call layout_check,flow/scripts/views_liberty.tcl) > $(LP_SLOT_DELIVERED)/logs/liberty_$$corner.log 2>&1 \
	    || { tail -20 $(LP_SLOT_DELIVERED)/logs/liberty_$$corner.log; exit 1; }; \
	done
	python3 scripts/views_check_liberty.py slot $(foreach corner,$(VIEWS_CORNERS),$(LP_SLOT_DELIVERED)/slot_$(corner).lib)

# ==========================================================================
# Floorplan checks
# ==========================================================================
# Release 2.0's check, window unchanged, on the placed layout without the
# spares, which spares-check counts and spaces on their own.
.PHONY: check-slot_lp check-dcss_lp
check-slot_lp:
	$(MAKE) --no-print-directory floorplan-r2-check LEVEL=slot SPARE_BUILD=slot_lp SPARE_CONFIG=flow/slot/config.mk

check-dcss_lp:
	$(MAKE) --no-print-directory floorplan-r2-check LEVEL=dcss SPARE_BUILD=dcss_lp SPARE_CONFIG=flow/dcss/config.mk \
	  SPARE_SLOT_LEF=$(LP_SLOT_LEF)


# ==========================================================================
# Lockstep reference
# ==========================================================================
# Release 2.1's slot units with the suffix _r21 on each module name, so
# that tests/lp/lockstep_tb.sv runs them beside the revision's slot.
LP_LOCKSTEP  := $(LP)/lockstep
LP_REF_UNITS := round_saturate nco complex_mixer cic_decimator fir_decimator fir_interpolator cic_interpolator \
                sram_2p_256x32 sram_1p_256x32 slot
LP_REF_NAMES := $(subst $(eval) ,|,$(LP_REF_UNITS))

.PHONY: lp-lockstep
lp-lockstep: r21-src lp-src
	rm -rf $(LP_LOCKSTEP)/ref && mkdir -p $(LP_LOCKSTEP)/ref
	for unit in $(LP_REF_UNITS); do \
	  sed -E 's/^(module )($(LP_REF_NAMES))\b/\1\2_r21/; s/^(\s*)($(LP_REF_NAMES))(\s+(#|u_))/\1\2_r21\3/' \
	    $(R21_SRC)/rtl/$$unit.sv > $(LP_LOCKSTEP)/ref/$$unit.sv || exit 1; \
	done
	test $$(grep -c '_r21' $(LP_LOCKSTEP)/ref/slot.sv) -eq 12
