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
        views-check-fail views-run-slot views-run-dcss

# ==========================================================================
# Inputs
# ==========================================================================

# Layout and sign-off run of each level
# A level's views can come from another layout folder under $(BUILD) and
# another sign-off run, e.g. dcss_VIEWS_BUILD=dcss_eco1
# dcss_VIEWS_SIGNOFF=dcss_eco1; the delivered files keep the level's name.
slot_VIEWS_BUILD   ?= slot
slot_VIEWS_SIGNOFF ?= slot
dcss_VIEWS_BUILD   ?= dcss
dcss_VIEWS_SIGNOFF ?= dcss

views_results = $(BUILD)/$($(1)_VIEWS_BUILD)/results
views_run     = $(BUILD)/signoff/$($(1)_VIEWS_SIGNOFF)
views_config  = signoff/$($(1)_VIEWS_SIGNOFF).toml

# Sign-off's corner names
VIEWS_SIGNOFF_CORNER_slow := slow_1p08V_125C
VIEWS_SIGNOFF_CORNER_typ  := typ_1p20V_25C
VIEWS_SIGNOFF_CORNER_fast := fast_1p32V_m40C

# Libraries by corner
VIEWS_STD_LIB_slow = $(STD_SLOW_LIB)
VIEWS_STD_LIB_typ  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
VIEWS_STD_LIB_fast = $(STD_FAST_LIB)

slot_VIEWS_LIBS_slow = $(VIEWS_STD_LIB_slow) $(slot_MACRO_SLOW_LIBS)
slot_VIEWS_LIBS_typ  = $(VIEWS_STD_LIB_typ) $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib
slot_VIEWS_LIBS_fast = $(VIEWS_STD_LIB_fast) $(slot_MACRO_FAST_LIBS)

# The top's timing views are written on the slot's stage views, which the
# top's sign-off run read, and read back on the delivered copies.
dcss_VIEWS_SLOT_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(call views_results,slot)/slot_$(corner).lib)
dcss_VIEWS_LIBS_slow = $(VIEWS_STD_LIB_slow) $(call views_results,slot)/slot_slow.lib
dcss_VIEWS_LIBS_typ  = $(VIEWS_STD_LIB_typ) $(call views_results,slot)/slot_typ.lib
dcss_VIEWS_LIBS_fast = $(VIEWS_STD_LIB_fast) $(call views_results,slot)/slot_fast.lib
views_check_libs = $(if $(filter dcss,$(1)),$(VIEWS_STD_LIB_$(2)) $(VIEWS)/slot_$(2).lib,$(slot_VIEWS_LIBS_$(2)))

slot_VIEWS_LEFS = $(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS)
dcss_VIEWS_LEFS = $(TECH_LEF) $(SC_LEF) $(VIEWS)/slot.lef

# Files by level and corner
views_libs       = $($(1)_VIEWS_LIBS_$(2))
views_spef       = $(call views_run,$(1))/parasitics/$(VIEWS_SIGNOFF_CORNER_$(2)).spef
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

# The same for a view that holds or was written on sign-off's parasitics,
# with the run's configuration and report
views_run_source = printf '%s\t%s\t%s\t%s\n' $(2) $(3) $(call views_config,$(1)) $(call views_run,$(1))/report.json \
  >> $(VIEWS_LOGS)/$(1)_sources.tsv

# ==========================================================================
# Views
# ==========================================================================

views: slot $(filter dcss,$(dcss_VIEWS_BUILD))
	$(MAKE) --no-print-directory do-views

do-views:
	rm -rf $(VIEWS)
	$(MAKE) --no-print-directory views-run-slot
	$(MAKE) --no-print-directory views-run-dcss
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

# Sources of each level and its sign-off run
# The run must have passed on the level's DEF and GDS as they are now, and
# the top's on the slot's timing views that its views are written on.
# Every file is looked for before a session starts.
VIEWS_RESULTS := 6_final.odb 6_final.def 6_final.gds 6_final.sdc

views-run-slot views-run-dcss: views-run-%:
	for file in $(foreach name,$(VIEWS_RESULTS),$(call views_results,$*)/$(name)) \
	    $(foreach corner,$(VIEWS_CORNERS),$(call views_spef,$*,$(corner))) $($*_VIEWS_SLOT_LIBS); do \
	  [ -s $$file ] || { echo "views: $* has no $$file"; exit 1; }; \
	done
	python3 scripts/views_signoff.py $(call views_config,$*) $(call views_run,$*)/report.json \
	  $(call views_results,$*)/6_final.def $(call views_results,$*)/6_final.gds $($*_VIEWS_SLOT_LIBS)

# Netlists, sign-off's parasitics, timing views on them and one SDC a mode,
# the same at both levels. Each timing view is a timing model of the final
# database with propagated clocks, written one corner a session. Each
# mode's SDC is read against the built tree and all three corners, so that
# every budget is written against the register nearest the mean arrival.
define views_level
	mkdir -p $(VIEWS_LOGS)
	rm -f $(VIEWS)/$(1).* $(VIEWS)/$(1)_* $(VIEWS_LOGS)/$(1)_sources.tsv
	cp $(call views_results,$(1))/6_final.gds $(VIEWS)/$(1).gds
	$(call views_source,$(1),$(1).gds,$(call views_results,$(1))/6_final.gds)
	VIEWS_DB=$(call views_results,$(1))/6_final.odb VIEWS_LEVEL=$(1) VIEWS_DIR=$(VIEWS) \
	  $(call views_session,$(1)_netlist,flow/scripts/views_netlist.tcl)
	grep '^views_netlist' $(VIEWS_LOGS)/$(1)_netlist.log
	$(call views_source,$(1),$(1).v,$(call views_results,$(1))/6_final.odb)
	$(call views_source,$(1),$(1)_pg.v,$(call views_results,$(1))/6_final.odb)
	$(foreach corner,$(VIEWS_CORNERS),
	cp $(call views_spef,$(1),$(corner)) $(VIEWS)/$(1)_$(corner).spef
	$(call views_run_source,$(1),$(1)_$(corner).spef,$(call views_spef,$(1),$(corner))))
	grep -v '^set_driving_cell' $(call views_results,$(1))/6_final.sdc > $(VIEWS_LOGS)/$(1)_model.sdc
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_DB=$(call views_results,$(1))/6_final.odb VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEWS_LOGS)/$(1)_model.sdc \
	    VIEWS_LIBERTY=$(VIEWS)/$(1)_$$corner.lib $(call views_corner_env,$(1),views_libs,views_spef) \
	    $(call views_session,$(1)_liberty_$$corner,flow/scripts/views_liberty.tcl); \
	  grep '^\[WARNING' $(VIEWS_LOGS)/$(1)_liberty_$$corner.log; \
	  $(call views_run_source,$(1),$(1)_$$corner.lib,$(call views_results,$(1))/6_final.odb); \
	done
	for mode in $(VIEWS_MODES); do \
	  VIEWS_DB=$(call views_results,$(1))/6_final.odb VIEWS_MODE_SDC=constraints/$(1)_$$mode.sdc \
	    VIEWS_OUT=$(VIEWS_LOGS)/$(1)_$$mode.sdc $(call views_corner_env,$(1),views_libs,views_spef) \
	    $(call views_session,$(1)_sdc_$$mode,flow/scripts/views_sdc.tcl); \
	  python3 scripts/views_sdc.py $(VIEWS_LOGS)/$(1)_$$mode.sdc > $(VIEWS)/$(1)_$$mode.sdc || exit 1; \
	  $(call views_source,$(1),$(1)_$$mode.sdc,constraints/$(1)_$$mode.sdc); \
	done
endef

# The slot's abstract is its own stage's. Its timing views are written as
# the stage writes its own, on sign-off's parasitics instead of the
# layout's.
views-slot:
	$(call views_level,slot)
	cp $(call views_results,slot)/slot.lef $(VIEWS)/slot.lef
	$(call views_source,slot,slot.lef,$(call views_results,slot)/slot.lef)

# The abstract closes every layer in use over the die, the PLL keep-out
# too. The keep-out is opened again on each layer that the floorplan
# obstructs, all but TopMetal2, whose supply straps cross it. The opening
# stops short of the square's inner sides by VIEWS_KEEPOUT_MARGIN (um),
# since the rails and wells of the rows beside it reach 0.3 um into it.
VIEWS_KEEPOUT_MARGIN := 0.5

views-dcss:
	$(call views_level,dcss)
	VIEWS_DB=$(call views_results,dcss)/6_final.odb VIEWS_ABSTRACT=$(VIEWS_LOGS)/dcss_abstract.lef \
	  VIEWS_KEEPOUT=$(VIEWS_LOGS)/dcss_keepout.txt \
	  $(call views_session,dcss_abstract,flow/scripts/views_abstract.tcl)
	python3 scripts/views_open_keepout.py $(VIEWS_LOGS)/dcss_abstract.lef $(VIEWS_LOGS)/dcss_keepout.txt \
	  $(VIEWS_KEEPOUT_MARGIN) $(VIEWS_LOGS)/dcss_openings.txt > $(VIEWS)/dcss.lef
	$(call views_source,dcss,dcss.lef,$(call views_results,dcss)/6_final.odb)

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
# on a manifest that misses a view, on the slot's sign-off run with its
# verdict turned to FAIL and then without its report, and on a top whose
# layout folder does not exist.
views-check-fail:
	! ( VIEWS_TECH_LEF=$(TECH_LEF) $(subst $(VIEWS)/dcss.lef,$(VIEWS_LOGS)/dcss_abstract.lef,$(dcss_VIEWS_LEF_CHECK)) \
	  $(call views_check_session,fail_check_lef,flow/scripts/views_check_lef.tcl) )
	! $(PYTHON_EXE) scripts/views_gds.py $(VIEWS)/slot.gds slot --count $(SRAM_1P)=2
	! python3 scripts/views_check_liberty.py slot $(VIEWS)/slot_slow.lib $(VIEWS)/slot_typ.lib $(VIEWS)/slot_slow.lib
	! ( VIEWS_LEFS="$(slot_VIEWS_LEFS)" VIEWS_NETLIST=$(call views_results,slot)/6_final.v VIEWS_CORNER=typ \
	  VIEWS_LIBERTY=$(VIEWS)/slot_typ.lib $(call views_corner_env,slot,views_check_libs,views_check_spef) \
	  $(call views_check_session,fail_check_parasitics,flow/scripts/views_check_parasitics.tcl) )
	! python3 scripts/views_sdc.py constraints/slot_func.sdc > /dev/null
	! python3 scripts/views_manifest.py $(VIEWS) $(VIEWS_LOGS)/sources.tsv $(VIEWS_FILES) slot_extra.lib > /dev/null
	rm -rf $(VIEWS_LOGS)/fail_run
	mkdir -p $(VIEWS_LOGS)/fail_run
	ln -s $(abspath $(call views_run,slot))/parasitics $(VIEWS_LOGS)/fail_run/parasitics
	sed 's/"verdict": "PASS"/"verdict": "FAIL"/' $(call views_run,slot)/report.json > $(VIEWS_LOGS)/fail_run/report.json
	grep -q '"verdict": "FAIL"' $(VIEWS_LOGS)/fail_run/report.json
	sed 's|$(call views_run,slot)/|$(VIEWS_LOGS)/fail_run/|g' $(VIEWS_LOGS)/sources.tsv > $(VIEWS_LOGS)/fail_sources.tsv
	! python3 scripts/views_signoff.py $(call views_config,slot) $(VIEWS_LOGS)/fail_run/report.json \
	  $(call views_results,slot)/6_final.def
	! python3 scripts/views_manifest.py $(VIEWS) $(VIEWS_LOGS)/fail_sources.tsv $(VIEWS_FILES) > /dev/null
	rm $(VIEWS_LOGS)/fail_run/report.json
	! python3 scripts/views_manifest.py $(VIEWS) $(VIEWS_LOGS)/fail_sources.tsv $(VIEWS_FILES) > /dev/null
	! $(MAKE) --no-print-directory views-run-dcss dcss_VIEWS_BUILD=dcss_absent dcss_VIEWS_SIGNOFF=dcss_absent
