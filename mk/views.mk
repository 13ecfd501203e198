# ==========================================================================
# views.mk: hand-off views of the slot and the top
# ==========================================================================
# Included by the top Makefile after checks.mk. Both levels' views are
# written from the final databases into one folder, read back there and
# listed with their hashes in its manifest. Session logs and work files
# stay in its logs folder, outside the manifest.

VIEWS         := $(BUILD)/views
VIEWS_LOGS    := $(VIEWS)/logs
VIEWS_CORNERS := slow typ fast
VIEWS_MODES   := func shift
VIEWS_LEVELS  := slot dcss

VIEWS_FILES = $(foreach level,$(VIEWS_LEVELS),$(level).gds $(level).lef $(level).v $(level)_pg.v \
                $(foreach corner,$(VIEWS_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
                $(foreach mode,$(VIEWS_MODES),$(level)_$(mode).sdc)) \
              $(foreach box,lane_phy lane_pll,blackbox/$(box).v blackbox/$(box).lef \
                $(foreach corner,$(VIEWS_CORNERS),blackbox/$(box)_$(corner).lib))

.PHONY: views do-views views-slot views-dcss views-check-slot views-check-dcss views-blackbox views-manifest \
        views-check-fail

# ==========================================================================
# Inputs
# ==========================================================================

# Libraries by corner
VIEWS_STD_LIB_slow = $(STD_SLOW_LIB)
VIEWS_STD_LIB_typ  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
VIEWS_STD_LIB_fast = $(STD_FAST_LIB)

slot_VIEWS_LIBS_slow = $(VIEWS_STD_LIB_slow) $(slot_MACRO_SLOW_LIBS)
slot_VIEWS_LIBS_typ  = $(VIEWS_STD_LIB_typ) $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib
slot_VIEWS_LIBS_fast = $(VIEWS_STD_LIB_fast) $(slot_MACRO_FAST_LIBS)

# The top's timing views are written on the slot's own, and read back on
# the delivered copies.
dcss_VIEWS_LIBS_slow = $(VIEWS_STD_LIB_slow) $(BUILD)/slot/results/slot_slow.lib
dcss_VIEWS_LIBS_typ  = $(VIEWS_STD_LIB_typ) $(BUILD)/slot/results/slot_typ.lib
dcss_VIEWS_LIBS_fast = $(VIEWS_STD_LIB_fast) $(BUILD)/slot/results/slot_fast.lib
views_check_libs = $(if $(filter dcss,$(1)),$(VIEWS_STD_LIB_$(2)) $(VIEWS)/slot_$(2).lib,$(slot_VIEWS_LIBS_$(2)))

slot_VIEWS_LEFS = $(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS)
dcss_VIEWS_LEFS = $(TECH_LEF) $(SC_LEF) $(VIEWS)/slot.lef

# Files by level and corner
views_libs       = $($(1)_VIEWS_LIBS_$(2))
views_spef       = $(BUILD)/$(1)/results/6_final_$(2).spef
views_check_spef = $(VIEWS)/$(1)_$(2).spef

# Libraries and parasitics of every corner for a session
# $(1) level, $(2) libraries by level and corner, $(3) SPEF by level and corner
views_corner_env = VIEWS_LEVEL=$(1) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
  $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)="$(call $(2),$(1),$(corner))" \
    VIEWS_SPEF_$(corner)=$(call $(3),$(1),$(corner)))

# ==========================================================================
# Sessions
# ==========================================================================

# $(1) log name, $(2) script; the caller gives the inputs in the environment.
define views_session
$(call layout_check,$(2)) > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -20 $(VIEWS_LOGS)/$(1).log; exit 1; }
endef

# A check session also fails on a warning or an error in its log. The one
# warning let through says that a case value on a slot's scan_en can't
# reach inside the slot's timing view, which was written with it free.
VIEWS_CHECK_WARNING_ALLOWED := STA-3793

define views_check_session
$(call views_session,$(1),$(2)); grep '^views_check' $(VIEWS_LOGS)/$(1).log; \
  ! grep '^\[\(WARNING\|ERROR\)' $(VIEWS_LOGS)/$(1).log | grep -v -m5 '$(VIEWS_CHECK_WARNING_ALLOWED)' \
  || { echo "views: $(VIEWS_LOGS)/$(1).log warns"; exit 1; }
endef

# $(1) level, $(2) view, $(3) source
views_source = printf '%s\t%s\n' $(2) $(3) >> $(VIEWS_LOGS)/$(1)_sources.tsv

# ==========================================================================
# Views
# ==========================================================================

views: slot dcss
	$(MAKE) --no-print-directory do-views

do-views:
	rm -rf $(VIEWS)
	$(MAKE) --no-print-directory views-slot
	$(MAKE) --no-print-directory views-dcss
	$(MAKE) --no-print-directory views-check-slot
	$(MAKE) --no-print-directory views-check-dcss
	$(MAKE) --no-print-directory views-blackbox
	$(MAKE) --no-print-directory views-manifest

# Lane PHY and PLL views, and the PLL against the top's abstract
views-blackbox:
	$(MAKE) --no-print-directory check-keepout BLACKBOX_VIEWS=$(VIEWS)/blackbox KEEPOUT_TOP_LEF=$(VIEWS)/dcss.lef
	mv $(VIEWS)/blackbox/check_keepout.txt $(VIEWS_LOGS)/check_keepout.txt
	rm -f $(VIEWS_LOGS)/blackbox_sources.tsv
	for box in lane_phy lane_pll; do \
	  cp blackbox/$$box.v $(VIEWS)/blackbox/$$box.v; \
	  printf '%s\t%s\n' blackbox/$$box.v blackbox/$$box.v >> $(VIEWS_LOGS)/blackbox_sources.tsv; \
	  for view in $$box.lef $(foreach corner,$(VIEWS_CORNERS),$${box}_$(corner).lib); do \
	    printf '%s\t%s\n' blackbox/$$view scripts/blackbox_views.py >> $(VIEWS_LOGS)/blackbox_sources.tsv; \
	  done; \
	done

# Netlists, parasitics and one SDC a mode, the same at both levels. Each
# mode's SDC is read against the built tree and all three corners, so that
# every budget is written against the register nearest the mean arrival.
define views_level
	mkdir -p $(VIEWS_LOGS)
	rm -f $(VIEWS)/$(1).* $(VIEWS)/$(1)_* $(VIEWS_LOGS)/$(1)_sources.tsv
	cp $(BUILD)/$(1)/results/6_final.gds $(VIEWS)/$(1).gds
	$(call views_source,$(1),$(1).gds,$(BUILD)/$(1)/results/6_final.gds)
	VIEWS_DB=$(BUILD)/$(1)/results/6_final.odb VIEWS_LEVEL=$(1) VIEWS_DIR=$(VIEWS) \
	  $(call views_session,$(1)_netlist,flow/scripts/views_netlist.tcl)
	grep '^views_netlist' $(VIEWS_LOGS)/$(1)_netlist.log
	$(call views_source,$(1),$(1).v,$(BUILD)/$(1)/results/6_final.odb)
	$(call views_source,$(1),$(1)_pg.v,$(BUILD)/$(1)/results/6_final.odb)
	for corner in $(VIEWS_CORNERS); do \
	  cp $(call views_spef,$(1),$$corner) $(VIEWS)/$(1)_$$corner.spef || exit 1; \
	  $(call views_source,$(1),$(1)_$$corner.spef,$(call views_spef,$(1),$$corner)); \
	done
	for mode in $(VIEWS_MODES); do \
	  VIEWS_DB=$(BUILD)/$(1)/results/6_final.odb VIEWS_MODE_SDC=constraints/$(1)_$$mode.sdc \
	    VIEWS_OUT=$(VIEWS_LOGS)/$(1)_$$mode.sdc $(call views_corner_env,$(1),views_libs,views_spef) \
	    $(call views_session,$(1)_sdc_$$mode,flow/scripts/views_sdc.tcl); \
	  python3 scripts/views_sdc.py $(VIEWS_LOGS)/$(1)_$$mode.sdc > $(VIEWS)/$(1)_$$mode.sdc || exit 1; \
	  $(call views_source,$(1),$(1)_$$mode.sdc,constraints/$(1)_$$mode.sdc); \
	done
endef

# The slot's abstract and timing views are its own stage's.
views-slot:
	$(call views_level,slot)
	cp $(BUILD)/slot/results/slot.lef $(VIEWS)/slot.lef
	$(call views_source,slot,slot.lef,$(BUILD)/slot/results/slot.lef)
	for corner in $(VIEWS_CORNERS); do \
	  cp $(BUILD)/slot/results/slot_$$corner.lib $(VIEWS)/slot_$$corner.lib || exit 1; \
	  $(call views_source,slot,slot_$$corner.lib,$(BUILD)/slot/results/slot_$$corner.lib); \
	done

# The abstract closes every layer in use over the die, the PLL keep-out
# too. The keep-out is opened again on each layer that the floorplan
# obstructs, all but TopMetal2, whose supply straps cross it. The opening
# stops short of the square's inner sides by VIEWS_KEEPOUT_MARGIN (um),
# since the rails and wells of the rows beside it reach 0.3 um into it.
VIEWS_KEEPOUT_MARGIN := 0.5

views-dcss:
	$(call views_level,dcss)
	VIEWS_DB=$(BUILD)/dcss/results/6_final.odb VIEWS_ABSTRACT=$(VIEWS_LOGS)/dcss_abstract.lef \
	  VIEWS_KEEPOUT=$(VIEWS_LOGS)/dcss_keepout.txt \
	  $(call views_session,dcss_abstract,flow/scripts/views_abstract.tcl)
	python3 scripts/views_open_keepout.py $(VIEWS_LOGS)/dcss_abstract.lef $(VIEWS_LOGS)/dcss_keepout.txt \
	  $(VIEWS_KEEPOUT_MARGIN) $(VIEWS_LOGS)/dcss_openings.txt > $(VIEWS)/dcss.lef
	$(call views_source,dcss,dcss.lef,$(BUILD)/dcss/results/6_final.odb)
	grep -v '^set_driving_cell' $(BUILD)/dcss/results/6_final.sdc > $(VIEWS_LOGS)/dcss_model.sdc
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_DB=$(BUILD)/dcss/results/6_final.odb VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEWS_LOGS)/dcss_model.sdc \
	    VIEWS_LIBERTY=$(VIEWS)/dcss_$$corner.lib $(call views_corner_env,dcss,views_libs,views_spef) \
	    $(call views_session,dcss_liberty_$$corner,flow/scripts/views_liberty.tcl); \
	  grep '^\[WARNING' $(VIEWS_LOGS)/dcss_liberty_$$corner.log; \
	  $(call views_source,dcss,dcss_$$corner.lib,$(BUILD)/dcss/results/6_final.odb); \
	done

# ==========================================================================
# Checks
# ==========================================================================
# Each level's GDS against its parts, its abstract opened and counted, its
# timing views in order across the corners, each netlist read with its
# parasitics and timing view at every corner, and each SDC read back on
# the delivered files alone.

# GDS layers: TopMetal2 drawn, and the die outline
VIEWS_SUPPLY_GDS  := 134/0
VIEWS_OUTLINE_GDS := 189/4

slot_VIEWS_GDS_CHECK = --count $(SRAM_2P)=2 --count $(SRAM_1P)=1 \
                       --same $(SRAM_2P)=$(SRAM_DIR)/gds/$(SRAM_2P).gds --same $(SRAM_1P)=$(SRAM_DIR)/gds/$(SRAM_1P).gds
dcss_VIEWS_GDS_CHECK = --count slot=4 --count $(SRAM_2P)=8 --count $(SRAM_1P)=4 --same slot=$(VIEWS)/slot.gds \
                       --openings $(VIEWS_LOGS)/dcss_openings.txt --supply $(VIEWS_SUPPLY_GDS) --ignore $(VIEWS_OUTLINE_GDS)

slot_VIEWS_LEF_CHECK = VIEWS_LEFS="$(VIEWS)/slot.lef" VIEWS_MACROS=slot
dcss_VIEWS_LEF_CHECK = VIEWS_LEFS="$(VIEWS)/slot.lef $(VIEWS)/dcss.lef" VIEWS_MACROS="slot dcss" \
                       VIEWS_OPENINGS=$(VIEWS_LOGS)/dcss_openings.txt VIEWS_KEEPOUT_MACRO=dcss VIEWS_SUPPLY_LAYER=TopMetal2

views-check-slot views-check-dcss: views-check-%:
	$(PYTHON_EXE) scripts/views_gds.py $(VIEWS)/$*.gds $* $($*_VIEWS_GDS_CHECK)
	VIEWS_TECH_LEF=$(TECH_LEF) $($*_VIEWS_LEF_CHECK) \
	  $(call views_check_session,$*_check_lef,flow/scripts/views_check_lef.tcl)
	python3 scripts/views_check_liberty.py $* $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$*_$(corner).lib)
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_LEFS="$($*_VIEWS_LEFS)" VIEWS_NETLIST=$(VIEWS)/$*.v VIEWS_CORNER=$$corner \
	    VIEWS_LIBERTY=$(VIEWS)/$*_$$corner.lib $(call views_corner_env,$*,views_check_libs,views_check_spef) \
	    $(call views_check_session,$*_check_parasitics_$$corner,flow/scripts/views_check_parasitics.tcl); \
	done
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	  VIEWS_LEFS="$($*_VIEWS_LEFS)" VIEWS_NETLIST=$(VIEWS)/$*.v VIEWS_MODE_SDC=$(VIEWS)/$*_$$mode.sdc \
	    VIEWS_CORNER=$$corner $(call views_corner_env,$*,views_check_libs,views_check_spef) \
	    $(call views_check_session,$*_check_sdc_$${mode}_$$corner,flow/scripts/views_check_sdc.tcl); \
	done; done

# ==========================================================================
# Manifest
# ==========================================================================

views-manifest:
	cat $(foreach level,$(VIEWS_LEVELS) blackbox,$(VIEWS_LOGS)/$(level)_sources.tsv) > $(VIEWS_LOGS)/sources.tsv
	python3 scripts/views_manifest.py $(VIEWS) $(VIEWS_LOGS)/sources.tsv $(VIEWS_FILES) > $(VIEWS_LOGS)/MANIFEST.tsv
	mv $(VIEWS_LOGS)/MANIFEST.tsv $(VIEWS)/MANIFEST.tsv
	column -t -s "$$(printf '\t')" $(VIEWS)/MANIFEST.tsv

# ==========================================================================
# Checks on spoiled inputs
# ==========================================================================
# Each check must fail once: on the top's abstract before the keep-out is
# opened, on the slot's GDS said to hold two single-port SRAMs, on the slow view
# given as the fast one, on the slot's netlist without its antenna diodes
# under its SPEF, on the mode's own SDC, which sources the budget helper,
# and on a manifest that misses a view.
views-check-fail:
	! ( VIEWS_TECH_LEF=$(TECH_LEF) $(subst $(VIEWS)/dcss.lef,$(VIEWS_LOGS)/dcss_abstract.lef,$(dcss_VIEWS_LEF_CHECK)) \
	  $(call views_check_session,fail_check_lef,flow/scripts/views_check_lef.tcl) )
	! $(PYTHON_EXE) scripts/views_gds.py $(VIEWS)/slot.gds slot --count $(SRAM_1P)=2
	! python3 scripts/views_check_liberty.py slot $(VIEWS)/slot_slow.lib $(VIEWS)/slot_typ.lib $(VIEWS)/slot_slow.lib
	! ( VIEWS_LEFS="$(slot_VIEWS_LEFS)" VIEWS_NETLIST=$(BUILD)/slot/results/6_final.v VIEWS_CORNER=typ \
	  VIEWS_LIBERTY=$(VIEWS)/slot_typ.lib $(call views_corner_env,slot,views_check_libs,views_check_spef) \
	  $(call views_check_session,fail_check_parasitics,flow/scripts/views_check_parasitics.tcl) )
	! python3 scripts/views_sdc.py constraints/slot_func.sdc > /dev/null
	! python3 scripts/views_manifest.py $(VIEWS) $(VIEWS_LOGS)/sources.tsv $(VIEWS_FILES) slot_extra.lib > /dev/null
