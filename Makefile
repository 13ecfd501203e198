# ==========================================================================
# Makefile: synthesis and layout of the slot and the top
# ==========================================================================

SHELL   := /bin/bash
BUILD   := build
THREADS ?= 4

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF       := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STD_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SDC_HELPERS  := /opt/signoff
SRAM_2P      := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_1P      := RM_IHPSG13_1P_256x32_c2_bm_bist

# The slot instantiates its own clock gates, so their cell stays usable.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

include tools/tools.mk
include tools/checks.mk
include tools/r2_bench.mk
include mk/views.mk
include mk/blackbox.mk
include mk/eco1.mk
include mk/eco1_layout.mk
include mk/r2.mk
include mk/incontext.mk
include mk/spares.mk
include mk/r21.mk
include mk/r21_checks.mk
include mk/g150.mk
include tools/g150_latency.mk
include mk/g150_pins.mk
include mk/sp.mk
include mk/lp.mk
include tools/sp_bench.mk
include mk/sp_checks.mk
include mk/lp_checks.mk
include tools/sp_latency.mk
include tools/lp_checks.mk
include mk/r51.mk
include mk/r51_checks.mk
include tools/r51_checks.mk

.PHONY: ci signoff own-checks all slot dcss synth-slot place-slot cts-slot grt-slot route-slot eco-slot final-slot \
        synth-dcss place-dcss cts-dcss grt-dcss route-dcss eco-dcss clean
all: slot dcss

# ==========================================================================
# Design inputs
# ==========================================================================

# Packages first, then every unit; each level picks its own top.
RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

slot_RTL             ?= $(RTL)
slot_SDC             ?= constraints/slot_func.sdc
slot_CHECK_SDCS      ?= $(slot_SDC) constraints/slot_shift.sdc
slot_MACRO_LEFS      := $(SRAM_DIR)/lef/$(SRAM_2P).lef $(SRAM_DIR)/lef/$(SRAM_1P).lef
slot_MACRO_SLOW_LIBS := $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
slot_MACRO_FAST_LIBS := $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib
slot_MACRO_INSTANCES := u_dec_state/u_macro u_int_state/u_macro u_coef/u_macro
slot_PARAMETERS      ?=
slot_LAYOUT_LOAD     := 0.8

# The top is built with the slot as a black box; its layout reads the routed
# slot's views and GDS.
dcss_RTL             ?= $(RTL)
dcss_SDC             ?= constraints/dcss_func.sdc
dcss_CHECK_SDCS      ?= $(dcss_SDC) constraints/dcss_shift.sdc
dcss_BLACKBOXES      := slot

export SLOT_SDC := $(slot_SDC)
export DCSS_SDC := $(dcss_SDC)

# ==========================================================================
# Stages
# ==========================================================================
# A stage runs when the hash of its inputs differs from its stamp. Each
# stage's stamp is an input of the next, so a change flows downstream.

STAMP = scripts/stamp.sh

# $(1) stamp, $(2) inputs, $(3) internal target
# A missing input stops the stage, since the stamp script hashes a missing
# file as unchanged and skips the inputs after it.
define stage
	@for input in $(2); do [ -f "$$input" ] || { echo "$(notdir $(1)): input $$input is missing" >&2; exit 1; }; done
	@if $(STAMP) fresh $(1) $(2); then echo "$(notdir $(basename $(1))) is up to date"; \
	else rm -f $(1) && $(MAKE) --no-print-directory $(3) && $(STAMP) write $(1) $(2); fi
endef

# A stage stamped with its input present must stop once the input is gone.
STAGE_FAIL := $(BUILD)/stage_fail
.PHONY: stage-missing-fail stage-fail-run stage-fail-work
stage-missing-fail:
	rm -rf $(STAGE_FAIL) && mkdir -p $(STAGE_FAIL)
	echo input > $(STAGE_FAIL)/input
	$(MAKE) --no-print-directory stage-fail-run
	rm $(STAGE_FAIL)/input $(STAGE_FAIL)/work
	! $(MAKE) --no-print-directory stage-fail-run 2> $(STAGE_FAIL)/log
	grep 'stamp: input $(STAGE_FAIL)/input is missing' $(STAGE_FAIL)/log
	test ! -f $(STAGE_FAIL)/work

stage-fail-run:
	$(call stage,$(STAGE_FAIL)/stamp,$(STAGE_FAIL)/input Makefile,stage-fail-work)

stage-fail-work:
	touch $(STAGE_FAIL)/work

# Each level's scripts, without the other level's own
FLOW_SCRIPTS := $(filter-out flow/scripts/eco.tcl flow/scripts/views_%,$(wildcard flow/scripts/*.tcl))
slot_SCRIPTS := $(filter-out flow/scripts/dcss_%,$(FLOW_SCRIPTS))
dcss_SCRIPTS := $(filter-out flow/scripts/slot_%,$(FLOW_SCRIPTS))

# Per level: stamps and their inputs
define level_stages
$(1)_SYNTH_STAMP     := $(BUILD)/$(1)/stamps/synth
$(1)_FLOORPLAN_STAMP := $(BUILD)/$(1)/stamps/floorplan
$(1)_PLACE_STAMP     := $(BUILD)/$(1)/stamps/place
$(1)_CTS_STAMP       := $(BUILD)/$(1)/stamps/cts
$(1)_GRT_STAMP       := $(BUILD)/$(1)/stamps/grt
$(1)_ROUTE_STAMP     := $(BUILD)/$(1)/stamps/route
$(1)_ECO_STAMP       := $(BUILD)/$(1)/stamps/eco
$(1)_FINAL_STAMP     := $(BUILD)/$(1)/stamps/final
$(1)_SYNTH_INPUTS     = $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl tools/tools.mk $$(if $$($(1)_PARAMETERS),$$(BUILD)/$(1)/parameters)
$(1)_FLOORPLAN_INPUTS = $$($(1)_SYNTH_STAMP) $(BUILD)/$(1)/layout.sdc flow/$(1)/config.mk $$($(1)_SCRIPTS) \
                        $$($(1)_FLOORPLAN_EXTRA)
$(1)_PLACE_INPUTS     = $$($(1)_FLOORPLAN_STAMP) flow/$(1)/config.mk
$(1)_CTS_INPUTS       = $$($(1)_PLACE_STAMP) flow/$(1)/config.mk
$(1)_GRT_INPUTS       = $$($(1)_CTS_STAMP) flow/$(1)/config.mk
$(1)_ROUTE_INPUTS     = $$($(1)_GRT_STAMP) flow/$(1)/config.mk
$(1)_ECO_INPUTS       = $$($(1)_ROUTE_STAMP) flow/$(1)/config.mk flow/scripts/eco.tcl scripts/corner_spef.sh constraints/$(1)_shift.sdc
$(1)_FINAL_INPUTS     = $$($(1)_ECO_STAMP) flow/$(1)/config.mk scripts/corner_spef.sh
endef
$(eval $(call level_stages,slot))
$(eval $(call level_stages,dcss))

dcss_FLOORPLAN_EXTRA = $(BUILD)/slot/stamps/views

# ==========================================================================
# Slot
# ==========================================================================

synth-slot:
	$(call stage,$(slot_SYNTH_STAMP),$(slot_SYNTH_INPUTS),do-synth-slot)

place-slot: synth-slot $(BUILD)/slot/layout.sdc
	$(call stage,$(slot_FLOORPLAN_STAMP),$(slot_FLOORPLAN_INPUTS),do-floorplan-slot)
	$(call stage,$(slot_PLACE_STAMP),$(slot_PLACE_INPUTS),do-place-slot)

cts-slot: place-slot
	$(call stage,$(slot_CTS_STAMP),$(slot_CTS_INPUTS),do-cts-slot)

grt-slot: cts-slot
	$(call stage,$(slot_GRT_STAMP),$(slot_GRT_INPUTS),do-grt-slot)

route-slot: grt-slot
	$(call stage,$(slot_ROUTE_STAMP),$(slot_ROUTE_INPUTS),do-route-slot)

eco-slot: route-slot
	$(call stage,$(slot_ECO_STAMP),$(slot_ECO_INPUTS),do-eco-slot)

final-slot: eco-slot
	$(call stage,$(slot_FINAL_STAMP),$(slot_FINAL_INPUTS),do-final-slot)

# LEF and timing views of the routed slot
slot: final-slot
	$(call stage,$(BUILD)/slot/stamps/views,$(slot_FINAL_STAMP) scripts/merge_abstract.py,do-views-slot)

# ==========================================================================
# Top
# ==========================================================================

synth-dcss:
	$(call stage,$(dcss_SYNTH_STAMP),$(dcss_SYNTH_INPUTS),do-synth-dcss)

place-dcss: synth-dcss slot $(BUILD)/dcss/layout.sdc
	$(call stage,$(dcss_FLOORPLAN_STAMP),$(dcss_FLOORPLAN_INPUTS),do-floorplan-dcss)
	$(call stage,$(dcss_PLACE_STAMP),$(dcss_PLACE_INPUTS),do-place-dcss)

cts-dcss: place-dcss
	$(call stage,$(dcss_CTS_STAMP),$(dcss_CTS_INPUTS),do-cts-dcss)

grt-dcss: cts-dcss
	$(call stage,$(dcss_GRT_STAMP),$(dcss_GRT_INPUTS),do-grt-dcss)

route-dcss: grt-dcss
	$(call stage,$(dcss_ROUTE_STAMP),$(dcss_ROUTE_INPUTS),do-route-dcss)

eco-dcss: route-dcss
	$(call stage,$(dcss_ECO_STAMP),$(dcss_ECO_INPUTS),do-eco-dcss)

dcss: eco-dcss
	$(call stage,$(dcss_FINAL_STAMP),$(dcss_FINAL_INPUTS),do-final-dcss)

# ==========================================================================
# Sign-off
# ==========================================================================
# Every level is rebuilt first, then judged from the bottom up.

.PHONY: signoff own-checks layout-checks

# Whole sign-off of the newest release, 5.1: its slot, then the slot's
# timing views on that run's extraction, which the top's run reads, then
# its top, the project's own checks of both levels with the mends'
# benches and the in-context timing, the hand-off views, the pin check
# against release 5.0's layouts (which it builds), the pictures and the
# power by class against release 5.0. signoff-r50 signs off release 5.0 as
# make signoff did before release 5.1, with release 5.0's layout checks
# that CI ran until then; signoff-r40 signs off release 4.0 as make
# signoff did before release 5.0, with its layout checks;
# signoff-r30 signs off release 3.0 with its layout checks; signoff-r21
# signs off release 2.1 (release 2.0's slot and release 2.1's top) with the
# hashes of release 2.0's rebuilt layouts, signoff-r20 release 2.0 and
# signoff-r11 release 1.1 (and release 1.0, which it is built on).
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the figures.
SIGNOFF_ARGS ?=

.PHONY: signoff-r50 signoff-r40 signoff-r30 signoff-r21 signoff-r20 signoff-r11 own-checks-r11

signoff: r51 lp-lockstep
	signoff run signoff/slot_r51.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory slot_r51-delivered
	signoff run signoff/dcss_r51.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory r51-own-checks
	$(MAKE) --no-print-directory r51-views
	$(MAKE) --no-print-directory lp
	$(MAKE) --no-print-directory r51-pins
	$(MAKE) --no-print-directory r51-pictures
	$(MAKE) --no-print-directory r51-power-base
	$(MAKE) --no-print-directory r51-power

signoff-r50: lp lp-lockstep
	signoff run signoff/slot_lp.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory slot_lp-delivered
	signoff run signoff/dcss_lp.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory lp-own-checks
	$(MAKE) --no-print-directory lp-views
	$(MAKE) --no-print-directory g150
	$(MAKE) --no-print-directory lp-pins
	$(MAKE) --no-print-directory lp-pictures
	$(MAKE) --no-print-directory lp-power-base
	$(MAKE) --no-print-directory lp-power
	$(MAKE) --no-print-directory ci-lp

signoff-r40: sp
	signoff run signoff/slot_sp.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory slot_sp-delivered
	signoff run signoff/dcss_sp.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory sp-own-checks
	$(MAKE) --no-print-directory sp-views
	$(MAKE) --no-print-directory g150
	$(MAKE) --no-print-directory sp-pins
	$(MAKE) --no-print-directory sp-pictures
	$(MAKE) --no-print-directory sp-power
	$(MAKE) --no-print-directory ci-sp-layout

signoff-r30: g150
	signoff run signoff/slot_150.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory slot_150-delivered
	signoff run signoff/dcss_150.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory g150-own-checks
	$(MAKE) --no-print-directory g150-views
	$(MAKE) --no-print-directory g150-r21-lefs
	$(MAKE) --no-print-directory g150-pins
	$(MAKE) --no-print-directory g150-pictures
	$(MAKE) --no-print-directory ci-g150-layout

signoff-r21: r2 r21
	signoff run signoff/slot_r2.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory slot_r2-delivered
	signoff run signoff/dcss_r21.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory r21-own-checks
	$(MAKE) --no-print-directory r21-views
	$(MAKE) --no-print-directory r2-pictures r21-pictures
	$(MAKE) --no-print-directory r20-rebuilt
	$(MAKE) --no-print-directory ci-r2-placement

signoff-r20: r2
	signoff run signoff/slot_r2.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory slot_r2-delivered
	signoff run signoff/dcss_r2.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory r2-own-checks
	$(MAKE) --no-print-directory r2-views
	$(MAKE) --no-print-directory r2-pictures

# Release 1.0's levels, ECO 1's top on release 1.0's routed top, the
# project's own checks of both tops and the hand-off views of release 1.1
# (the released slot and the ECO's top)
signoff-r11: slot dcss eco1 eco1-except-check
	signoff run signoff/slot.toml -j $(THREADS) $(SIGNOFF_ARGS)
	signoff run signoff/dcss.toml -j $(THREADS) $(SIGNOFF_ARGS)
	signoff run signoff/dcss_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory own-checks-r11
	$(MAKE) --no-print-directory eco1-own-checks
	$(MAKE) --no-print-directory views dcss_VIEWS_BUILD=dcss_eco1 dcss_VIEWS_SIGNOFF=dcss_eco1

# Flat timing reads the last whole sign-off's extraction, so CI, which runs
# none, takes only the layout checks.
LAYOUT_CHECKS := check-scan-slot check-scan-dcss scan-sim xprop

own-checks-r11: slot dcss
	$(MAKE) --no-print-directory $(LAYOUT_CHECKS) flat-timing

own-checks: own-checks-r11

layout-checks: slot dcss
	$(MAKE) --no-print-directory $(LAYOUT_CHECKS)

# ==========================================================================
# Continuous integration
# ==========================================================================
# The README's test command. Release 5.1: its function at both levels
# (lock, design, bench with the slot bench at every R and the lockstep
# bench against release 2.1's slot, mutants and coverage), the benches of
# its three mends, passing on its sources and seen to fail on release
# 5.0's, the lockstep bench seen to fail on a datapath clock stopped too
# soon, its slot to GDS for its abstract with its placement checks, the
# clock-gate tree check, and the top through placement, the floorplan,
# spare and scan checks, equivalence of the slot's final and the top's
# placed netlist, the early sign-off of both levels and the latency check
# against release 5.0 at both periods. Release 2.1's function checks run
# beside it, since releases 2.1 and 3.0 run its RTL. Release 5.0's layout
# checks run in make signoff-r50, release 4.0's in make signoff-r40,
# release 3.0's in make signoff-r30, release 2.0's placement checks in make
# signoff-r21, and release 1.1's function checks in the whole sign-off
# runs of make signoff-r11.
CI_OUT := $(BUILD)/ci

.PHONY: ci-r51 ci-r51-function-slot ci-r51-function-top ci-place-r51 ci-lp ci-lp-function-slot ci-lp-function-top ci-place-lp ci-sp-layout ci-place-sp ci-g150-layout ci-r21-function ci-place-g150 \
        ci-place-r2 ci-r2-placement

# The function checks of release 2.1 and of each level of the revision
# run in the background of the same recipe, not by make -j, whose job
# slots would reach the flow's own stages; the layout checks run in front.
CI_JOBS := ci-r21-function ci-r51-function-slot ci-r51-function-top

ci:
	signoff lock
	$(MAKE) --no-print-directory r2-src r21-src lp-src r51-src lp-lockstep
	mkdir -p $(CI_OUT)
	for job in $(CI_JOBS); do \
	  { $(MAKE) --no-print-directory $$job > $(CI_OUT)/$$job.log 2>&1; echo $$? > $(CI_OUT)/$$job.status; } & \
	done; \
	$(MAKE) --no-print-directory ci-r51; status=$$?; wait; \
	for job in $(CI_JOBS); do \
	  cat $(CI_OUT)/$$job.log; echo "$$job: exit $$(cat $(CI_OUT)/$$job.status)"; \
	  test "$$(cat $(CI_OUT)/$$job.status)" = 0 || status=1; \
	done; \
	test $$status -eq 0

ci-r21-function:
	signoff run signoff/slot_r2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/slot_r2
	signoff run signoff/dcss_r21.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/dcss_r21

ci-r51-function-slot:
	signoff run signoff/slot_r51.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/slot_r51

ci-r51-function-top:
	signoff run signoff/dcss_r51.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/dcss_r51

ci-lp-function-slot:
	signoff run signoff/slot_lp.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/slot_lp

ci-lp-function-top:
	signoff run signoff/dcss_lp.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/dcss_lp

# The top's early run reads the slot's stage views, since CI makes no
# sign-off run of the slot whose extraction the delivered views need.
ci-r51:
	$(MAKE) --no-print-directory r51-mends r51-mends-fail r51-slot-bench r51-lockstep-fail
	$(MAKE) --no-print-directory ci-place-r51
	$(MAKE) --no-print-directory slot_r51 place-dcss_r51
	$(MAKE) --no-print-directory r51-floorplan r51-gate-tree r51-gate-tree-fail
	$(MAKE) --no-print-directory spares-check LEVEL=slot SPARE_BUILD=slot_r51 DEF=$(BUILD)/slot_r51/results/3_place.def
	$(MAKE) --no-print-directory spares-check LEVEL=dcss SPARE_BUILD=dcss_r51 SPARE_SLOT_LEF=$(R51_SLOT_LEF) \
	  DEF=$(BUILD)/dcss_r51/results/3_place.def
	$(MAKE) --no-print-directory equiv-slot_r51 R51_EQUIV_STAGE=6_final.odb
	$(MAKE) --no-print-directory equiv-dcss_r51 R51_EQUIV_STAGE=3_place.odb
	signoff run signoff/slot_r51.toml --early $(BUILD)/slot_r51/results/3_place.def -j $(THREADS) --out $(CI_OUT)/slot_r51.early
	signoff run signoff/dcss_r51.toml --early $(BUILD)/dcss_r51/results/3_place.def -D slot_views=$(R51_SLOT_RESULTS) \
	  -j $(THREADS) --out $(CI_OUT)/dcss_r51.early
	$(MAKE) --no-print-directory check-scan-slot_r51 check-scan-dcss_r51
	$(MAKE) --no-print-directory r51-scan-sim
	$(MAKE) --no-print-directory r51-xprop R51_XPROP_NETS="$(BUILD)/slot_r51/synth/slot_r51.v $(BUILD)/dcss_r51/synth/dcss_r51.v"
	$(MAKE) --no-print-directory r51-latency

# Release 5.0's layout checks, which CI ran until release 5.1, for make
# signoff-r50
ci-lp:
	$(MAKE) --no-print-directory lp-slot-bench lp-lockstep-fail
	$(MAKE) --no-print-directory ci-place-lp
	$(MAKE) --no-print-directory slot_lp place-dcss_lp
	$(MAKE) --no-print-directory lp-floorplan lp-gate-tree lp-gate-tree-fail
	$(MAKE) --no-print-directory spares-check LEVEL=slot SPARE_BUILD=slot_lp DEF=$(BUILD)/slot_lp/results/3_place.def
	$(MAKE) --no-print-directory spares-check LEVEL=dcss SPARE_BUILD=dcss_lp SPARE_SLOT_LEF=$(LP_SLOT_LEF) \
	  DEF=$(BUILD)/dcss_lp/results/3_place.def
	$(MAKE) --no-print-directory equiv-slot_lp LP_EQUIV_STAGE=6_final.odb
	$(MAKE) --no-print-directory equiv-dcss_lp LP_EQUIV_STAGE=3_place.odb
	signoff run signoff/slot_lp.toml --early $(BUILD)/slot_lp/results/3_place.def -j $(THREADS) --out $(CI_OUT)/slot_lp.early
	signoff run signoff/dcss_lp.toml --early $(BUILD)/dcss_lp/results/3_place.def -D slot_views=$(LP_SLOT_RESULTS) \
	  -j $(THREADS) --out $(CI_OUT)/dcss_lp.early
	$(MAKE) --no-print-directory check-scan-slot_lp check-scan-dcss_lp
	$(MAKE) --no-print-directory lp-scan-sim
	$(MAKE) --no-print-directory lp-xprop LP_XPROP_NETS="$(BUILD)/slot_lp/synth/slot_lp.v $(BUILD)/dcss_lp/synth/dcss_lp.v"
	$(MAKE) --no-print-directory lp-latency

# The slot of release 5.1 through global placement, then its constraints,
# macros and supply pins in each mode
ci-place-r51: synth-slot_r51 $(BUILD)/slot_r51/layout.sdc
	$(call stage,$(slot_r51_FLOORPLAN_STAMP),$(slot_r51_FLOORPLAN_INPUTS),do-floorplan-slot_r51)
	$(call layout,slot_r51,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(MAKE) --no-print-directory check-placed-slot_r51 CHECK_STAGE=3_3_place_gp

# The revision's slot through global placement, then its constraints,
# macros and supply pins in each mode
ci-place-lp: synth-slot_lp $(BUILD)/slot_lp/layout.sdc
	$(call stage,$(slot_lp_FLOORPLAN_STAMP),$(slot_lp_FLOORPLAN_INPUTS),do-floorplan-slot_lp)
	$(call layout,slot_lp,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(MAKE) --no-print-directory check-placed-slot_lp CHECK_STAGE=3_3_place_gp

# Release 4.0's layout checks, which CI ran until release 5.0, for make
# signoff-r40: the derivative's function at both levels, its schedule model
# and single-port assertion, its slot through global placement, the
# floorplan, spare, scan and equivalence checks on the placed layouts, the
# early sign-off of both levels and the latency check.
ci-sp-layout:
	signoff run signoff/slot_sp.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/slot_sp
	signoff run signoff/dcss_sp.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/dcss_sp
	$(MAKE) --no-print-directory sp-schedule sp-slot-bench SP_BENCH_RTL=$(SP_SRC)/rtl
	$(MAKE) --no-print-directory sp-assert sp-assert-fail
	$(MAKE) --no-print-directory ci-place-sp
	$(MAKE) --no-print-directory slot_sp place-dcss_sp
	$(MAKE) --no-print-directory sp-floorplan
	$(MAKE) --no-print-directory spares-check LEVEL=slot SPARE_BUILD=slot_sp DEF=$(BUILD)/slot_sp/results/3_place.def
	$(MAKE) --no-print-directory spares-check LEVEL=dcss SPARE_BUILD=dcss_sp SPARE_SLOT_LEF=$(SP_SLOT_LEF) \
	  DEF=$(BUILD)/dcss_sp/results/3_place.def
	$(MAKE) --no-print-directory equiv-slot_sp SP_EQUIV_STAGE=6_final.odb
	$(MAKE) --no-print-directory equiv-dcss_sp SP_EQUIV_STAGE=3_place.odb
	signoff run signoff/slot_sp.toml --early $(BUILD)/slot_sp/results/3_place.def -j $(THREADS) --out $(CI_OUT)/slot_sp.early
	signoff run signoff/dcss_sp.toml --early $(BUILD)/dcss_sp/results/3_place.def -D slot_views=$(SP_SLOT_RESULTS) \
	  -j $(THREADS) --out $(CI_OUT)/dcss_sp.early
	$(MAKE) --no-print-directory check-scan-slot_sp check-scan-dcss_sp
	$(MAKE) --no-print-directory sp-scan-sim
	$(MAKE) --no-print-directory sp-xprop SP_XPROP_NETS="$(BUILD)/slot_sp/synth/slot_sp.v $(BUILD)/dcss_sp/synth/dcss_sp.v"
	$(MAKE) --no-print-directory sp-latency

# The derivative's slot through global placement, then its constraints,
# macros and supply pins in each mode
ci-place-sp: synth-slot_sp $(BUILD)/slot_sp/layout.sdc
	$(call stage,$(slot_sp_FLOORPLAN_STAMP),$(slot_sp_FLOORPLAN_INPUTS),do-floorplan-slot_sp)
	$(call layout,slot_sp,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(MAKE) --no-print-directory check-placed-slot_sp CHECK_STAGE=3_3_place_gp

# Release 3.0's layout checks, which CI ran until release 4.0, for make
# signoff-r30: the grade's function at both levels, its slot through global
# placement, the floorplan, spare, scan and equivalence checks on the
# placed layouts, the early sign-off of both levels and the latency check.
ci-g150-layout:
	signoff run signoff/slot_150.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/slot_150
	signoff run signoff/dcss_150.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/dcss_150
	$(MAKE) --no-print-directory ci-place-g150
	$(MAKE) --no-print-directory slot_150 place-dcss_150
	$(MAKE) --no-print-directory g150-floorplan
	$(MAKE) --no-print-directory spares-check LEVEL=slot SPARE_BUILD=slot_150 DEF=$(BUILD)/slot_150/results/3_place.def
	$(MAKE) --no-print-directory spares-check LEVEL=dcss SPARE_BUILD=dcss_150 SPARE_SLOT_LEF=$(G150_SLOT_LEF) \
	  DEF=$(BUILD)/dcss_150/results/3_place.def
	$(MAKE) --no-print-directory equiv-slot_150 EQUIV_STAGE=6_final.odb
	$(MAKE) --no-print-directory equiv-dcss_150 EQUIV_STAGE=3_place.odb
	signoff run signoff/slot_150.toml --early $(BUILD)/slot_150/results/3_place.def -j $(THREADS) --out $(CI_OUT)/slot_150.early
	signoff run signoff/dcss_150.toml --early $(BUILD)/dcss_150/results/3_place.def -D slot_views=$(G150_SLOT_RESULTS) \
	  -j $(THREADS) --out $(CI_OUT)/dcss_150.early
	$(MAKE) --no-print-directory check-scan-slot_150 check-scan-dcss_150
	$(MAKE) --no-print-directory g150-scan-sim
	$(MAKE) --no-print-directory g150-xprop G150_XPROP_NETS="$(BUILD)/slot_150/synth/slot_150.v $(BUILD)/dcss_150/synth/dcss_150.v"
	$(MAKE) --no-print-directory g150-latency

# The grade's slot through global placement, then its constraints, macros
# and supply pins in each mode
ci-place-g150: synth-slot_150 $(BUILD)/slot_150/layout.sdc
	$(call stage,$(slot_150_FLOORPLAN_STAMP),$(slot_150_FLOORPLAN_INPUTS),do-floorplan-slot_150)
	$(call layout,slot_150,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(MAKE) --no-print-directory check-placed-slot_150 CHECK_STAGE=3_3_place_gp

# Release 2.0's placement checks, which CI ran until release 3.0, for make
# signoff-r21: the slot through global placement, the floorplan, spare,
# scan and equivalence checks on the placed layouts, and the early
# sign-off of both levels.
ci-r2-placement:
	$(MAKE) --no-print-directory ci-place-r2
	$(MAKE) --no-print-directory slot_r2 place-dcss_r2
	$(MAKE) --no-print-directory r2-floorplan-checks
	$(MAKE) --no-print-directory equiv-slot_r2 EQUIV_STAGE=6_final.odb
	$(MAKE) --no-print-directory equiv-dcss_r2 EQUIV_STAGE=3_place.odb
	signoff run signoff/slot_r2.toml --early $(BUILD)/slot_r2/results/3_place.def -j $(THREADS) --out $(CI_OUT)/slot_r2.early
	signoff run signoff/dcss_r2.toml --early $(BUILD)/dcss_r2/results/3_place.def -D slot_views=$(R2_SLOT_RESULTS) \
	  -j $(THREADS) --out $(CI_OUT)/dcss_r2.early
	$(MAKE) --no-print-directory r2-layout-checks

# ==========================================================================
# Stage work
# ==========================================================================

.PHONY: do-synth-% do-floorplan-% do-place-% do-cts-% do-grt-% do-route-% do-eco-% do-final-% do-views-slot

do-synth-%:
	$(call synthesize,$*)
	python3 scripts/count_cells.py $(BUILD)/$*/synth/$*.v $* $(STD_SLOW_LIB) \
	  > $(BUILD)/$*/synth/cells.txt
	cat $(BUILD)/$*/synth/cells.txt

# The layout's copy of the constraints leaves scan_en free, so that timing
# repair sees the shift paths and fixes their hold; sign-off holds it in
# each mode. At the slot, the copy loads every output with LAYOUT_LOAD (pF):
# the top can only buffer a slot's output beyond the spine, so the slot
# drives up to 2 mm of wire itself (0.6 pF seen). The copy is rewritten
# only when it changes, since the floorplan's stamp takes it in.
LOAD_LINE = ^set_load  *[0-9.]*  *\[all_outputs\]
$(BUILD)/%/layout.sdc: FORCE
	mkdir -p $(@D)
	grep -q '^set_case_analysis 0 \[get_ports scan_en\]' $($*_SDC)
	grep -v '^set_case_analysis 0 \[get_ports scan_en\]' $($*_SDC) \
	  $(if $($*_LAYOUT_LOAD),| sed 's/$(LOAD_LINE)/set_load $($*_LAYOUT_LOAD) [all_outputs]/') > $@.new
	$(if $($*_LAYOUT_LOAD),grep -q '^set_load $($*_LAYOUT_LOAD) ' $@.new)
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

.PHONY: FORCE
FORCE:

# The synthesized netlist enters the flow under the flow's own names.
do-floorplan-%:
	mkdir -p $(BUILD)/$*/results
	cp $(BUILD)/$*/synth/$*.v $(BUILD)/$*/results/1_2_yosys.v
	cp $(BUILD)/$*/layout.sdc $(BUILD)/$*/results/1_2_yosys.sdc
	$(call layout,$*,do-1_synth do-floorplan)

# Placement ends with the flow's timing repair, and the repaired database
# stands as the placed one for the later stages.
do-place-%:
	$(call layout,$*,do-place do-3_6_place_repair_timing)
	cp $(BUILD)/$*/results/3_6_place_repair_timing.odb $(BUILD)/$*/results/3_place.odb
	$(call layout_script,$*,flow/scripts/report_place.tcl)
	$(MAKE) --no-print-directory picture-$* check-$*

do-cts-%:
	$(call layout,$*,do-cts)
	$(call layout_script,$*,flow/scripts/report_cts.tcl)

# The stage summaries keep the router's congestion and violation lines too.
do-grt-%:
	$(call layout,$*,do-grt)
	$(call layout_script,$*,flow/scripts/report_grt.tcl)
	grep -h -A12 'GRT-0096' $(BUILD)/$*/logs/5_1_grt.log >> $(BUILD)/$*/5_1_grt_summary.txt
	grep -h 'GRT-9010\|GRT-9011\|GRT-0012\|ANT-000' $(BUILD)/$*/logs/5_1_grt.log >> $(BUILD)/$*/5_1_grt_summary.txt

do-route-%:
	$(call layout,$*,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	grep -h 'DRT-0199\|GRT-0012\|ANT-000\|Total wire length =' $(BUILD)/$*/logs/5_2_route.log \
	  > $(BUILD)/$*/5_2_route_summary.txt
	cp $(BUILD)/$*/results/5_route.odb $(BUILD)/$*/results/5_route_pre_eco.odb

# Repairs on the routed layout; without a miss the routed database stays.
# One session a mode, each on the last one's database.
ECO_SDC_func  = $(BUILD)/$*/layout.sdc
ECO_SDC_shift = constraints/$*_shift.sdc

do-eco-%:
	cp $(BUILD)/$*/results/5_route_pre_eco.odb $(BUILD)/$*/results/5_4_eco_input.odb
	for mode in func shift; do \
	  rm -f $(BUILD)/$*/results/5_4_eco.odb; \
	  sdc=$(ECO_SDC_func); [ $$mode = func ] || sdc=$(ECO_SDC_shift); \
	  $(call layout_script,$*,flow/scripts/eco.tcl) ECO_MODE=$$mode ECO_INPUT=5_4_eco_input.odb \
	    ECO_SDC=$(CURDIR)/$$sdc RUN_LOG_NAME_STEM=eco_$$mode || exit 1; \
	  if [ -f $(BUILD)/$*/results/5_4_eco.odb ]; then \
	    mv $(BUILD)/$*/results/5_4_eco.odb $(BUILD)/$*/results/5_4_eco_input.odb; fi; \
	  cat $(BUILD)/$*/5_4_eco_summary_$$mode.txt; \
	done
	mv $(BUILD)/$*/results/5_4_eco_input.odb $(BUILD)/$*/results/5_route.odb

# Final database, DEF, netlist and parasitics, then the merged GDS, the
# picture and the scan chains; the top is timed flat with its slots too.
do-final-%:
	$(call layout,$*,do-finish)
	$(call layout,$*,do-gds)
	scripts/corner_spef.sh $(BUILD)/$*/results/6_final.spef $(BUILD)/$*/results/6_final
	$(call layout_script,$*,flow/scripts/report_final.tcl)
	$(MAKE) --no-print-directory final-picture-$* check-scan-$* CHECK_STAGE=6_final
	$(if $(filter dcss,$*),$(MAKE) --no-print-directory flat-clock)

# Views of the routed slot, one corner a session
# The views are written from the constraints without set_driving_cell,
# whose slow library the other sessions lack and which would count the
# driver into every arc. The LEF keeps the outlines of the supply shapes on
# Metal5 and TopMetal1, where the top routes over the slot.
do-views-slot:
	cp $(BUILD)/slot/results/6_final.odb $(BUILD)/slot/results/6_views.odb
	grep -v '^set_driving_cell' $(BUILD)/slot/results/6_final.sdc > $(BUILD)/slot/results/6_views.sdc
	for corner in slow typ fast; do \
	  cp $(BUILD)/slot/results/6_final_$$corner.spef $(BUILD)/slot/results/6_views.spef && \
	  $(call layout,slot,do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=$$corner) || exit 1; \
	done
	$(call layout_script,slot,flow/scripts/slot_open_abstract.tcl)
	python3 scripts/merge_abstract.py $(BUILD)/slot/results/slot.lef $(BUILD)/slot/objects/slot_open.lef \
	  Metal5 TopMetal1 > $(BUILD)/slot/results/slot_merged.lef
	mv $(BUILD)/slot/results/slot_merged.lef $(BUILD)/slot/results/slot.lef

# Clock arrivals and slack over the routed top and slots, as one design,
# from the layout's own extraction; the acceptance figures come from
# flat-timing on sign-off's extraction.
.PHONY: flat-clock
flat-clock:
	FLAT_SLOT_NETLIST=$(BUILD)/slot/results/6_final.v FLAT_SLOT_SPEF=$(BUILD)/slot/results/6_final \
	  FLAT_TOP_NETLIST=$(BUILD)/dcss/results/6_final.v FLAT_TOP_SPEF=$(BUILD)/dcss/results/6_final \
	  FLAT_SDC=$(dcss_SDC) FLAT_REPORT=$(BUILD)/dcss/flat_clock.txt \
	  FLAT_SLOW_LIBS="$(STD_SLOW_LIB) $(slot_MACRO_SLOW_LIBS)" FLAT_FAST_LIBS="$(STD_FAST_LIB) $(slot_MACRO_FAST_LIBS)" \
	  $(call layout_check,scripts/flat_clock.tcl) > $(BUILD)/dcss/logs/flat_clock.log 2>&1 \
	  || { tail -20 $(BUILD)/dcss/logs/flat_clock.log; exit 1; }
	cat $(BUILD)/dcss/flat_clock.txt

# ==========================================================================
# Placement check for CI
# ==========================================================================
# The slot through global placement, then its constraints, macros and
# supply pins in each mode.

CHECK_LIBS = $(STD_SLOW_LIB) $($*_MACRO_SLOW_LIBS) $(if $(filter dcss,$*),$(BUILD)/slot/results/slot_slow.lib)

.PHONY: ci-place check-placed-% check-scan-% check-placed-fail
ci-place: synth-slot $(BUILD)/slot/layout.sdc
	$(call stage,$(slot_FLOORPLAN_STAMP),$(slot_FLOORPLAN_INPUTS),do-floorplan-slot)
	$(call layout,slot,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(MAKE) --no-print-directory check-placed-slot CHECK_STAGE=3_3_place_gp

CHECK_STAGE ?= 3_place
check-placed-%:
	@for sdc in $($*_CHECK_SDCS); do \
	  CHECK_DB=$(BUILD)/$*/results/$(CHECK_STAGE).odb CHECK_SDC=$$sdc CHECK_LIBS="$(CHECK_LIBS)" \
	    $(call layout_check,scripts/check_placed.tcl) > $(BUILD)/$*/check_placed_$$(basename $$sdc .sdc).txt 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|info)' $(BUILD)/$*/check_placed_$$(basename $$sdc .sdc).txt | grep -v '^pass'; \
	  echo "check_placed $* $$sdc: exit $$status"; test $$status -eq 0 || exit 1; \
	done

# Scan chains of a level against their list
check-scan-%:
	CHECK_DB=$(BUILD)/$*/results/$(CHECK_STAGE).odb CHECK_CHAINS=$(BUILD)/$*/scan_chains.txt \
	  CHECK_SDC=$($*_SDC) CHECK_LIBS="$(CHECK_LIBS)" \
	  $(call layout_check,scripts/check_scan.tcl) > $(BUILD)/$*/check_scan.txt 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL)' $(BUILD)/$*/check_scan.txt; exit $$status

# The check must fail on an SDC that names a cell that isn't there, on one
# that leaves outputs unconstrained, on a DEF whose SRAM is moved off the
# manufacturing grid and on a database with an open supply pin.
check-placed-fail: place-slot
	{ cat $(slot_SDC); echo 'set_false_path -to [get_cells u_missing_stage*]'; } > $(BUILD)/slot/bogus.sdc
	! CHECK_DB=$(BUILD)/slot/results/3_place.odb CHECK_SDC=$(BUILD)/slot/bogus.sdc CHECK_LIBS="$(STD_SLOW_LIB) $(slot_MACRO_SLOW_LIBS)" \
	  $(call layout_check,scripts/check_placed.tcl) > $(BUILD)/slot/check_placed_bogus_sdc.txt 2>&1
	grep '^FAIL' $(BUILD)/slot/check_placed_bogus_sdc.txt
	grep -v '^set_output_delay.*register_outputs' $(slot_SDC) > $(BUILD)/slot/open_outputs.sdc
	! CHECK_DB=$(BUILD)/slot/results/3_place.odb CHECK_SDC=$(BUILD)/slot/open_outputs.sdc CHECK_LIBS="$(STD_SLOW_LIB) $(slot_MACRO_SLOW_LIBS)" \
	  $(call layout_check,scripts/check_placed.tcl) > $(BUILD)/slot/check_placed_open_outputs.txt 2>&1
	grep -A1 '^FAIL' $(BUILD)/slot/check_placed_open_outputs.txt
	python3 scripts/offgrid_def.py $(BUILD)/slot/results/3_place.def $(BUILD)/slot/offgrid.def u_dec_state/u_macro
	! CHECK_LEFS="$(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS)" CHECK_DEF=$(BUILD)/slot/offgrid.def CHECK_SDC=$(slot_SDC) \
	  CHECK_LIBS="$(STD_SLOW_LIB) $(slot_MACRO_SLOW_LIBS)" \
	  $(call layout_check,scripts/check_placed.tcl) > $(BUILD)/slot/check_placed_offgrid.txt 2>&1
	grep '^FAIL' $(BUILD)/slot/check_placed_offgrid.txt
	CHECK_DB=$(BUILD)/slot/results/3_place.odb LOOSE_DB=$(BUILD)/slot/loose_supply.odb \
	  $(call layout_check,scripts/loose_supply.tcl) > $(BUILD)/slot/loose_supply.log 2>&1
	! CHECK_DB=$(BUILD)/slot/loose_supply.odb CHECK_SDC=$(slot_SDC) CHECK_LIBS="$(STD_SLOW_LIB) $(slot_MACRO_SLOW_LIBS)" \
	  $(call layout_check,scripts/check_placed.tcl) > $(BUILD)/slot/check_placed_loose_supply.txt 2>&1
	grep '^FAIL' $(BUILD)/slot/check_placed_loose_supply.txt

# ==========================================================================
# Pictures and floorplan checks
# ==========================================================================

SLOT_LEF := $(BUILD)/slot/results/slot.lef
VIEW_LEFS = $(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS) $(if $(filter dcss,$*),$(SLOT_LEF))
OPENROAD := openroad -no_init -no_splash -exit

.PHONY: picture-% final-picture-% check-% check-fail
picture-%:
	QT_QPA_PLATFORM=offscreen LEFS="$(VIEW_LEFS)" DEF=$(BUILD)/$*/results/3_place.def \
	  IMAGE=$(BUILD)/$*/place.png $(OPENROAD) flow/scripts/save_picture.tcl \
	  > $(BUILD)/$*/logs/picture.log 2>&1

final-picture-%:
	QT_QPA_PLATFORM=offscreen LEFS="$(VIEW_LEFS)" DEF=$(BUILD)/$*/results/6_final.def \
	  IMAGE=$(BUILD)/$*/final.png $(OPENROAD) flow/scripts/save_picture.tcl \
	  > $(BUILD)/$*/logs/final_picture.log 2>&1

check-%:
	LEVEL=$* LEFS="$(VIEW_LEFS)" DEF=$(BUILD)/$*/results/3_place.def CONFIG=flow/$*/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$*/check_floorplan.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# The check must fail on a placed slot whose SRAM is turned and whose pins
# are moved to the south edge.
check-fail:
	python3 scripts/spoil_def.py $(BUILD)/slot/results/3_place.def $(BUILD)/slot/spoiled.def
	! LEVEL=slot LEFS="$(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS)" DEF=$(BUILD)/slot/spoiled.def \
	  CONFIG=flow/slot/config.mk $(OPENROAD) scripts/check_floorplan.tcl \
	  2>&1 | tee $(BUILD)/slot/check_floorplan_spoiled.txt; test $${PIPESTATUS[0]} -ne 0

clean:
	rm -rf $(BUILD)/slot $(BUILD)/dcss
