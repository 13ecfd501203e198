# ==========================================================================
# sp_checks.mk: project checks and hand-off views of the derivative
# ==========================================================================
# Included by the top Makefile after mk/sp.mk. What the checks here write
# goes to build/sp/verify and build/sp_checks; the latency and
# single-port checks name the simulator and stay in tools/sp_latency.mk.

SP_CHECKS := $(BUILD)/sp_checks

.PHONY: sp-scan-sim sp-xprop sp-spares sp-floorplan equiv-slot_sp equiv-dcss_sp equiv-dcss_sp-fail sp-metal5 sp-metal5-fail \
        sp-incontext sp-own-checks sp-views sp-views-sdc sp-pictures sp-pins sp-pins-lefs sp-pins-fail sp-power

# ==========================================================================
# Scan, start-up and spares
# ==========================================================================

sp-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(SP_VERIFY)/scan \
	  SCAN_ARGS="$(call scan_source,slot_sp) $(BUILD)/slot_sp/scan_chains.txt $(call scan_source,dcss_sp) $(BUILD)/dcss_sp/scan_chains.txt"

# As the grade's: the slot's synthesis under the top's final netlist
SP_XPROP_NETS ?= $(BUILD)/slot_sp/synth/slot_sp.v $(BUILD)/dcss_sp/results/6_final.v
sp-xprop: sp-src
	$(MAKE) --no-print-directory xprop RTL="$(SP_RTL)" XPROP_DIR=$(SP_VERIFY)/xprop XPROP_NETS="$(SP_XPROP_NETS)"

# Each level's spare list is written beside its report here, for the views.
sp-spares:
	$(MAKE) --no-print-directory spares-check LEVEL=slot SPARE_BUILD=slot_sp SPARE_DIR=$(SP_CHECKS)/slot_sp \
	  DEF=$(BUILD)/slot_sp/results/6_final.def
	$(MAKE) --no-print-directory spares-check LEVEL=dcss SPARE_BUILD=dcss_sp SPARE_DIR=$(SP_CHECKS)/dcss_sp \
	  SPARE_SLOT_LEF=$(SP_SLOT_LEF) DEF=$(BUILD)/dcss_sp/results/6_final.def

sp-floorplan: check-slot_sp check-dcss_sp

# The released scan check takes its SRAM libraries by level name, which
# mk/sp.mk gives for the top alone.
check-scan-slot_sp check-placed-slot_sp: CHECK_LIBS = $(STD_SLOW_LIB) $(slot_MACRO_SLOW_LIBS)

# ==========================================================================
# Equivalence
# ==========================================================================
# Both final netlists against the derivative's RTL; the top keeps its
# slots as black boxes.
SP_EQUIV_STAGE ?= 6_final.odb

equiv-slot_sp: sp-src
	$(MAKE) --no-print-directory equiv-slot RTL="$(SP_RTL)" VERIFY=$(SP_VERIFY) \
	  EQUIV_SOURCE_slot=$(BUILD)/slot_sp/results/$(SP_EQUIV_STAGE)

# The top is compared from any power-up state, as every release's. Where
# the tree hook copied a clock gate for its far registers (its log names
# each copy), the copy's latch may power up in a state that the RTL's one
# gate lacks, and the top is then compared from its resets, held four
# cycles.
SP_EQUIV_RESETS := core_rst_n hresetn lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n
SP_EQUIV_TOP_ENV = $(EQUIV_ENV) EQUIV_RTL="$(SP_RTL)" EQUIV_RESETS="$(SP_EQUIV_RESETS)" \
                   EQUIV_CLOCKS="core_clk lane0_clk lane1_clk lane2_clk lane3_clk hclk" EQUIV_BLACKBOXES="$(dcss_BLACKBOXES)"
SP_TREE_LOG     := $(BUILD)/dcss_sp/logs/4_1_cts.log

# A placed top has no tree yet, and so no copy.
equiv-dcss_sp: sp-src
	$(if $(filter 3_place.odb,$(SP_EQUIV_STAGE)),,test -s $(SP_TREE_LOG))
	if [ "$(SP_EQUIV_STAGE)" != 3_place.odb ] && grep -q 'go to a copy' $(SP_TREE_LOG); then \
	  grep 'go to a copy' $(SP_TREE_LOG); \
	  $(SP_EQUIV_TOP_ENV) tools/equiv_reset.sh dcss $(BUILD)/dcss_sp/results/$(SP_EQUIV_STAGE) $(SP_VERIFY)/dcss/equiv; \
	else \
	  $(SP_EQUIV_TOP_ENV) tools/equiv.sh dcss $(BUILD)/dcss_sp/results/$(SP_EQUIV_STAGE) $(SP_VERIFY)/dcss/equiv; \
	fi

# One NAND of the top turned into a NOR must give exit 1 from its resets.
equiv-dcss_sp-fail: sp-src
	$(SP_EQUIV_TOP_ENV) tools/equiv_reset.sh dcss $(BUILD)/dcss_sp/results/$(SP_EQUIV_STAGE) $(SP_VERIFY)/dcss/equiv_spoiled spoil; \
	  status=$$?; echo "spoiled top netlist: exit $$status"; test $$status -eq 1

# ==========================================================================
# Metal5 over the spine-side SRAMs
# ==========================================================================
# The boxes are those the global-route hook kept Metal5 off, from its log;
# u_int_state is now the single-port macro.
SP_METAL5        := $(SP_CHECKS)/metal5
SP_METAL5_LAYOUT ?= $(BUILD)/dcss_sp
SP_METAL5_BOXES  := $(SP_METAL5)/boxes.txt

sp-metal5:
	mkdir -p $(SP_METAL5)
	sed -n 's/^Metal5 kept off \([^/]*\)\/u_int_state: \(.*\)$$/\1 \2/p' $(SP_METAL5_LAYOUT)/logs/5_1_grt.log \
	  | awk '{ printf "%s %d %d %d %d\n", $$1, $$2 * 1000, $$3 * 1000, $$4 * 1000, $$5 * 1000 }' > $(SP_METAL5_BOXES)
	test "$$(wc -l < $(SP_METAL5_BOXES))" -eq 4
	python3 scripts/metal5_keepout.py $(SP_METAL5_LAYOUT)/results/6_final.def $(SP_METAL5_BOXES) \
	  | tee $(SP_METAL5)/metal5_keepout.txt; test $${PIPESTATUS[0]} -eq 0

# One net run on Metal5 across the first box must fail the check.
sp-metal5-fail: sp-metal5
	python3 scripts/metal5_keepout.py --spoil $(SP_METAL5_LAYOUT)/results/6_final.def $(SP_METAL5_BOXES) \
	  $(SP_METAL5)/spoiled.def
	python3 scripts/metal5_keepout.py $(SP_METAL5)/spoiled.def $(SP_METAL5_BOXES) > $(SP_METAL5)/spoiled.txt; \
	  status=$$?; grep '^FAIL' $(SP_METAL5)/spoiled.txt; echo "Metal5 over an SRAM: exit $$status"; test $$status -eq 1
	rm -f $(SP_METAL5)/spoiled.def

# ==========================================================================
# In-context timing
# ==========================================================================
# Both levels flat on sign-off's extraction at 6.667 ns, alone and with
# the other level's wires
sp-incontext:
	$(MAKE) --no-print-directory incontext INCONTEXT_SLOT_DB=$(BUILD)/signoff/slot_sp \
	  INCONTEXT_TOP_DB=$(BUILD)/signoff/dcss_sp INCONTEXT_DIR=$(SP_VERIFY)/incontext \
	  INCONTEXT_SDC_func=$(dcss_sp_SDC)

# ==========================================================================
# All checks
# ==========================================================================

sp-own-checks: sp
	$(MAKE) --no-print-directory check-scan-slot_sp check-scan-dcss_sp CHECK_STAGE=6_final
	$(MAKE) --no-print-directory sp-scan-sim sp-xprop sp-spares sp-floorplan sp-metal5
	$(MAKE) --no-print-directory equiv-slot_sp equiv-dcss_sp
	$(MAKE) --no-print-directory sp-latency sp-assert
	$(MAKE) --no-print-directory sp-incontext

# ==========================================================================
# Hand-off views
# ==========================================================================
# The released views steps on the derivative's layouts and sign-off runs,
# with the functional SDCs again from the grade's constraints and every
# SRAM counted as the single-port macro. The manifest reads back the
# period and the macros.
#
# The lane PLL's views are drawn in the top's keep-out, a fifth of the die
# height, which the derivative's top shrinks to 351.84 x 351.54 um: its PLL
# view is 348.00 x 343.98 um, and release 3.0's PLL (361.44 x 359.10 um)
# does not fit it.
SP_VIEWS       := $(BUILD)/views_sp
SP_VIEWS_LOGS  := $(SP_VIEWS)/logs
SP_VIEWS_FILES  = $(VIEWS_FILES) slot_spares.csv dcss_spares.csv
SP_VIEWS_LIBS   = $(foreach corner,$(VIEWS_CORNERS),$(SP_SLOT_DELIVERED)/slot_$(corner).lib)

SP_VIEWS_SLOT_GDS_CHECK = --count $(SRAM_2P)=0 --count $(SRAM_1P)=3 --same $(SRAM_1P)=$(SRAM_DIR)/gds/$(SRAM_1P).gds
SP_VIEWS_DCSS_GDS_CHECK = --count slot=4 --count $(SRAM_2P)=0 --count $(SRAM_1P)=12 --same slot=$(SP_VIEWS)/slot.gds \
                          --openings $(SP_VIEWS_LOGS)/dcss_openings.txt --supply $(VIEWS_SUPPLY_GDS) \
                          --ignore $(VIEWS_OUTLINE_GDS)

SP_VIEWS_ARGS = VIEWS=$(SP_VIEWS) VIEWS_LOGS=$(SP_VIEWS_LOGS) VIEWS_CHECK_WARNING_ALLOWED='$(R2_VIEWS_WARNINGS)' \
                slot_VIEWS_BUILD=slot_sp slot_VIEWS_SIGNOFF=slot_sp \
                dcss_VIEWS_BUILD=dcss_sp dcss_VIEWS_SIGNOFF=dcss_sp dcss_VIEWS_SLOT_LIBS="$(SP_VIEWS_LIBS)" \
                $(foreach corner,$(VIEWS_CORNERS),dcss_VIEWS_LIBS_$(corner)="$(VIEWS_STD_LIB_$(corner)) $(SP_SLOT_DELIVERED)/slot_$(corner).lib") \
                slot_VIEWS_GDS_CHECK="$(SP_VIEWS_SLOT_GDS_CHECK)" dcss_VIEWS_GDS_CHECK="$(SP_VIEWS_DCSS_GDS_CHECK)" \
                KEEPOUT_CONFIG=flow/dcss_sp/config.mk

sp-views: sp
	rm -rf $(SP_VIEWS)
	$(MAKE) --no-print-directory views-run-slot views-run-dcss $(SP_VIEWS_ARGS)
	$(MAKE) --no-print-directory views-slot $(SP_VIEWS_ARGS)
	$(MAKE) --no-print-directory views-dcss $(SP_VIEWS_ARGS)
	$(MAKE) --no-print-directory sp-views-sdc LEVEL=slot $(SP_VIEWS_ARGS)
	$(MAKE) --no-print-directory sp-views-sdc LEVEL=dcss $(SP_VIEWS_ARGS)
	$(MAKE) --no-print-directory views-check-slot views-check-dcss $(SP_VIEWS_ARGS)
	$(MAKE) --no-print-directory views-blackbox $(SP_VIEWS_ARGS)
	$(MAKE) --no-print-directory sp-spares
	for level in slot dcss; do \
	  cp $(SP_CHECKS)/$${level}_sp/spares.csv $(SP_VIEWS)/$${level}_spares.csv && \
	  printf '%s\t%s\n' $${level}_spares.csv $(BUILD)/$${level}_sp/results/6_final.def >> $(SP_VIEWS_LOGS)/$${level}_sources.tsv || exit 1; \
	done
	cat $(foreach level,$(VIEWS_LEVELS) blackbox,$(SP_VIEWS_LOGS)/$(level)_sources.tsv) > $(SP_VIEWS_LOGS)/sources.tsv
	python3 scripts/views_manifest_sp.py $(SP_VIEWS) $(SP_VIEWS_LOGS)/sources.tsv $(SP_VIEWS_FILES) \
	  > $(SP_VIEWS_LOGS)/MANIFEST.tsv
	mv $(SP_VIEWS_LOGS)/MANIFEST.tsv $(SP_VIEWS)/MANIFEST.tsv
	column -t -s "$$(printf '\t')" $(SP_VIEWS)/MANIFEST.tsv

# The functional SDC of LEVEL again, from the grade's constraints, with its
# source line
sp-views-sdc:
	VIEWS_DB=$(call views_results,$(LEVEL))/6_final.odb VIEWS_MODE_SDC=$($(LEVEL)_sp_SDC) \
	  VIEWS_OUT=$(VIEWS_LOGS)/$(LEVEL)_func.sdc $(call views_corner_env,$(LEVEL),views_libs,views_spef) \
	  $(call views_session,$(LEVEL)_sdc_func,flow/scripts/views_sdc.tcl)
	python3 scripts/views_sdc.py $(VIEWS_LOGS)/$(LEVEL)_func.sdc > $(VIEWS)/$(LEVEL)_func.sdc
	grep -q 'create_clock .*-period 6.667' $(VIEWS)/$(LEVEL)_func.sdc
	sed -i 's#^$(LEVEL)_func.sdc\tconstraints/$(LEVEL)_func.sdc$$#$(LEVEL)_func.sdc\t$($(LEVEL)_sp_SDC)#' \
	  $(VIEWS_LOGS)/$(LEVEL)_sources.tsv
	grep -qP '^$(LEVEL)_func.sdc\t$($(LEVEL)_sp_SDC)$$' $(VIEWS_LOGS)/$(LEVEL)_sources.tsv

# ==========================================================================
# Pictures
# ==========================================================================
# Each level's spares over its final layout, framed on its die. The viewer
# stays open on an error in its script, so every input is looked for first
# and each session has a time limit.
SP_PICTURE_TIMEOUT := 600

sp_die = $(shell sed -n 's/^export DIE_AREA *= *//p' flow/$(1)/config.mk)

sp-pictures:
	mkdir -p $(SP_CHECKS)
	test -n "$(call sp_die,slot_sp)" && test -n "$(call sp_die,dcss_sp)"
	for file in $(BUILD)/slot_sp/results/6_final.def $(BUILD)/dcss_sp/results/6_final.def $(SP_TOP_VIEW_LEFS); do \
	  test -s $$file || { echo "sp-pictures: no $$file"; exit 1; }; \
	done
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS)" DEF=$(BUILD)/slot_sp/results/6_final.def \
	  AREA="$(call sp_die,slot_sp)" WIDTH=1200 IMAGE=$(SP_CHECKS)/slot_sp_spares.png timeout $(SP_PICTURE_TIMEOUT) \
	  openroad -gui -no_init -no_splash scripts/spares_picture.tcl > $(SP_CHECKS)/slot_sp_spares_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LEFS="$(SP_TOP_VIEW_LEFS)" DEF=$(BUILD)/dcss_sp/results/6_final.def \
	  AREA="$(call sp_die,dcss_sp)" WIDTH=1600 IMAGE=$(SP_CHECKS)/dcss_sp_spares.png timeout $(SP_PICTURE_TIMEOUT) \
	  openroad -gui -no_init -no_splash scripts/spares_picture.tcl > $(SP_CHECKS)/dcss_sp_spares_picture.log 2>&1
	test -s $(SP_CHECKS)/slot_sp_spares.png && test -s $(SP_CHECKS)/dcss_sp_spares.png

# ==========================================================================
# Pins against release 3.0
# ==========================================================================
# Each level's pins by name, layer, die edge and order along the edge; the
# places move with the new outlines. The tops' abstracts are written from
# their final databases as the views write them.
SP_PINS_DIR      := $(SP_CHECKS)/pins
SP_PINS_OLD_DB   ?= $(BUILD)/dcss_150/results/6_final.odb
SP_PINS_NEW_DB   ?= $(BUILD)/dcss_sp/results/6_final.odb
SP_PINS_SLOT_OLD ?= $(G150_SLOT_LEF)
SP_PINS_SLOT_NEW ?= $(SP_SLOT_LEF)
SP_PINS_TOP_OLD  ?= $(SP_PINS_DIR)/dcss_150.lef
SP_PINS_TOP_NEW  ?= $(SP_PINS_DIR)/dcss_sp.lef
SP_PINS_NAMES    := --old-name 'release 3.0' --new-name 'release 4.0'

# $(1) final database, $(2) abstract
define sp_pins_abstract
	VIEWS_DB=$(1) VIEWS_ABSTRACT=$(2) VIEWS_KEEPOUT=$(basename $(2))_keepout.txt \
	  $(call layout_check,flow/scripts/views_abstract.tcl) > $(basename $(2))_abstract.log 2>&1 \
	  || { tail -20 $(basename $(2))_abstract.log; exit 1; }
endef

sp-pins-lefs:
	mkdir -p $(SP_PINS_DIR)
	$(call sp_pins_abstract,$(SP_PINS_OLD_DB),$(SP_PINS_DIR)/dcss_150.lef)
	$(call sp_pins_abstract,$(SP_PINS_NEW_DB),$(SP_PINS_DIR)/dcss_sp.lef)

sp-pins: sp-pins-lefs
	python3 scripts/sp_pin_check.py compare $(SP_PINS_NAMES) \
	  --level slot $(SP_PINS_SLOT_OLD) $(SP_PINS_SLOT_NEW) --level dcss $(SP_PINS_TOP_OLD) $(SP_PINS_TOP_NEW) \
	  | tee $(SP_PINS_DIR)/pins.txt; test $${PIPESTATUS[0]} -eq 0

# Two slot pins of the north edge that trade places, and a west and an
# east pin of the top that do, must each fail the check and be named; the
# unspoiled pair must pass, and an empty abstract must stop the check.
SP_PINS_SWAP_SLOT := in_i[6] in_i[3]
SP_PINS_SWAP_TOP  := lane3_i[8] dac_i[2]

sp-pins-fail: sp-pins-lefs
	python3 scripts/sp_pin_check.py swap $(SP_PINS_SLOT_NEW) $(SP_PINS_DIR)/slot_swapped.lef $(SP_PINS_SWAP_SLOT)
	python3 scripts/sp_pin_check.py compare $(SP_PINS_NAMES) \
	  --level slot $(SP_PINS_SLOT_OLD) $(SP_PINS_DIR)/slot_swapped.lef > $(SP_PINS_DIR)/slot_swapped.txt; \
	  status=$$?; grep '^FAIL' $(SP_PINS_DIR)/slot_swapped.txt; echo "slot pins swapped: exit $$status"; \
	  test $$status -eq 1 && grep '^FAIL  slot north edge: 2 pins out of their order' $(SP_PINS_DIR)/slot_swapped.txt \
	    | grep -F '$(word 1,$(SP_PINS_SWAP_SLOT))' | grep -qF '$(word 2,$(SP_PINS_SWAP_SLOT))'
	python3 scripts/sp_pin_check.py swap $(SP_PINS_TOP_NEW) $(SP_PINS_DIR)/dcss_swapped.lef $(SP_PINS_SWAP_TOP)
	python3 scripts/sp_pin_check.py compare $(SP_PINS_NAMES) \
	  --level dcss $(SP_PINS_TOP_OLD) $(SP_PINS_DIR)/dcss_swapped.lef > $(SP_PINS_DIR)/dcss_swapped.txt; \
	  status=$$?; grep '^FAIL' $(SP_PINS_DIR)/dcss_swapped.txt; echo "top pins swapped: exit $$status"; \
	  test $$status -eq 1 && grep -qF 'FAIL  dcss $(word 1,$(SP_PINS_SWAP_TOP)): edge west -> east' $(SP_PINS_DIR)/dcss_swapped.txt && \
	  grep -qF 'FAIL  dcss $(word 2,$(SP_PINS_SWAP_TOP)): edge east -> west' $(SP_PINS_DIR)/dcss_swapped.txt
	python3 scripts/sp_pin_check.py compare $(SP_PINS_NAMES) --level slot $(SP_PINS_SLOT_OLD) $(SP_PINS_SLOT_NEW) \
	  > $(SP_PINS_DIR)/unspoiled.txt; status=$$?; echo "unspoiled pair: exit $$status"; test $$status -eq 0
	: > $(SP_PINS_DIR)/empty.lef
	python3 scripts/sp_pin_check.py compare $(SP_PINS_NAMES) --level slot $(SP_PINS_SLOT_OLD) $(SP_PINS_DIR)/empty.lef; \
	  status=$$?; echo "empty abstract: exit $$status"; test $$status -eq 2

# ==========================================================================
# Power and supply drop against release 3.0
# ==========================================================================
# Release 3.0's figures are its recorded sign-off figures (runs/power),
# since make signoff builds release 3.0's layouts but signs off neither.
SP_POWER_RUNS = --baseline slot 'release 3.0' runs/power/r30_slot.tsv --run slot 'release 4.0' $(BUILD)/signoff/slot_sp \
                --baseline dcss 'release 3.0' runs/power/r30_dcss.tsv --run dcss 'release 4.0' $(BUILD)/signoff/dcss_sp

sp-power:
	mkdir -p $(SP_CHECKS)
	python3 scripts/sp_power_table.py $(SP_POWER_RUNS) | tee $(SP_CHECKS)/power.txt; test $${PIPESTATUS[0]} -eq 0
