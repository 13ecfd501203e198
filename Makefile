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
SDC_HELPERS  := /opt/signoff
SRAM_2P      := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_1P      := RM_IHPSG13_1P_256x32_c2_bm_bist

# The slot instantiates its own clock gates, so their cell stays usable.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

include tools/tools.mk

.PHONY: all slot dcss synth-slot place-slot route-slot synth-dcss place-dcss clean
all: slot dcss

# ==========================================================================
# Design inputs
# ==========================================================================

# Packages first, then every unit; each level picks its own top.
RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

slot_RTL             ?= $(RTL)
slot_SDC             ?= constraints/slot_func.sdc
slot_MACRO_LEFS      := $(SRAM_DIR)/lef/$(SRAM_2P).lef $(SRAM_DIR)/lef/$(SRAM_1P).lef
slot_MACRO_SLOW_LIBS := $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
slot_MACRO_INSTANCES := u_dec_state/u_macro u_int_state/u_macro u_coef/u_macro
slot_PARAMETERS      ?=

# The top is built with the slot as a black box; its layout reads the slot's
# abstract.
dcss_RTL             ?= $(RTL)
dcss_SDC             ?= constraints/dcss_func.sdc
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
define stage
	@if $(STAMP) fresh $(1) $(2); then echo "$(notdir $(basename $(1))) is up to date"; \
	else rm -f $(1) && $(MAKE) --no-print-directory $(3) && $(STAMP) write $(1) $(2); fi
endef

FLOW_SCRIPTS := $(wildcard flow/scripts/*.tcl)

# Per level: stamps and their inputs
define level_stages
$(1)_SYNTH_STAMP     := $(BUILD)/$(1)/stamps/synth
$(1)_FLOORPLAN_STAMP := $(BUILD)/$(1)/stamps/floorplan
$(1)_PLACE_STAMP     := $(BUILD)/$(1)/stamps/place
$(1)_ROUTE_STAMP     := $(BUILD)/$(1)/stamps/route
$(1)_SYNTH_INPUTS     = $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl tools/tools.mk $$(if $$($(1)_PARAMETERS),$$(BUILD)/$(1)/parameters)
$(1)_FLOORPLAN_INPUTS = $$($(1)_SYNTH_STAMP) flow/$(1)/config.mk $(FLOW_SCRIPTS) $$($(1)_FLOORPLAN_EXTRA)
$(1)_PLACE_INPUTS     = $$($(1)_FLOORPLAN_STAMP) flow/$(1)/config.mk
$(1)_ROUTE_INPUTS     = $$($(1)_PLACE_STAMP) flow/$(1)/config.mk
endef
$(eval $(call level_stages,slot))
$(eval $(call level_stages,dcss))

dcss_FLOORPLAN_EXTRA = $(BUILD)/slot/stamps/abstract

# ==========================================================================
# Slot
# ==========================================================================

synth-slot:
	$(call stage,$(slot_SYNTH_STAMP),$(slot_SYNTH_INPUTS),do-synth-slot)

place-slot: synth-slot
	$(call stage,$(slot_FLOORPLAN_STAMP),$(slot_FLOORPLAN_INPUTS),do-floorplan-slot)
	$(call stage,$(slot_PLACE_STAMP),$(slot_PLACE_INPUTS),do-place-slot)

# Clock tree and global route of the slot
route-slot: place-slot
	$(call stage,$(slot_ROUTE_STAMP),$(slot_ROUTE_INPUTS),do-route-slot)

slot: place-slot
	$(call stage,$(BUILD)/slot/stamps/abstract,$(slot_PLACE_STAMP),do-abstract-slot)

# ==========================================================================
# Top
# ==========================================================================

synth-dcss:
	$(call stage,$(dcss_SYNTH_STAMP),$(dcss_SYNTH_INPUTS),do-synth-dcss)

place-dcss: synth-dcss slot
	$(call stage,$(dcss_FLOORPLAN_STAMP),$(dcss_FLOORPLAN_INPUTS),do-floorplan-dcss)
	$(call stage,$(dcss_PLACE_STAMP),$(dcss_PLACE_INPUTS),do-place-dcss)

dcss: place-dcss

# ==========================================================================
# Stage work
# ==========================================================================

.PHONY: do-synth-% do-floorplan-% do-place-% do-route-% do-abstract-slot

do-synth-%:
	$(call synthesize,$*)
	python3 scripts/count_cells.py $(BUILD)/$*/synth/$*.v $* $(STD_SLOW_LIB) \
	  > $(BUILD)/$*/synth/cells.txt
	cat $(BUILD)/$*/synth/cells.txt

# The synthesized netlist enters the flow under the flow's own names.
do-floorplan-%:
	mkdir -p $(BUILD)/$*/results
	cp $(BUILD)/$*/synth/$*.v $(BUILD)/$*/results/1_2_yosys.v
	cp $($*_SDC) $(BUILD)/$*/results/1_2_yosys.sdc
	$(call layout,$*,do-1_synth do-floorplan)

# Placement ends with the flow's timing repair, and the repaired database
# stands as the placed one for the later stages.
do-place-%:
	$(call layout,$*,do-place do-3_6_place_repair_timing)
	cp $(BUILD)/$*/results/3_6_place_repair_timing.odb $(BUILD)/$*/results/3_place.odb
	$(call layout_script,$*,flow/scripts/report_place.tcl)
	$(MAKE) --no-print-directory picture-$* check-$*

do-route-%:
	$(call layout,$*,do-cts do-grt)

# Abstract of the placed slot, one corner a session
# The views are written from the constraints without set_driving_cell,
# whose slow library the fast session lacks and which would count the
# driver into every arc.
do-abstract-slot:
	cp $(BUILD)/slot/results/3_place.odb $(BUILD)/slot/results/3_views.odb
	grep -v '^set_driving_cell' $(BUILD)/slot/results/3_place.sdc > $(BUILD)/slot/results/3_views.sdc
	$(call layout,slot,do-generate_abstract ABSTRACT_SOURCE=3_views CORNERS=slow)
	$(call layout,slot,do-generate_abstract ABSTRACT_SOURCE=3_views CORNERS=fast)

# ==========================================================================
# Pictures and floorplan checks
# ==========================================================================

SLOT_LEF := $(BUILD)/slot/results/slot.lef
VIEW_LEFS = $(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS) $(if $(filter dcss,$*),$(SLOT_LEF))
OPENROAD := openroad -no_init -no_splash -exit

.PHONY: picture-% check-% check-fail
picture-%:
	QT_QPA_PLATFORM=offscreen LEFS="$(VIEW_LEFS)" DEF=$(BUILD)/$*/results/3_place.def \
	  IMAGE=$(BUILD)/$*/place.png $(OPENROAD) flow/scripts/save_picture.tcl \
	  > $(BUILD)/$*/logs/picture.log 2>&1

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
