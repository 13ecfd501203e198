# ==========================================================================
# r51_checks.mk: project checks and hand-off views of release 5.1
# ==========================================================================
# Included by the top Makefile after mk/r51.mk. What the checks here write
# goes to build/r51/verify and build/r51_checks; the simulations stay in
# tools/r51_checks.mk.

R51_CHECKS := $(BUILD)/r51_checks

.PHONY: r51-scan-sim r51-xprop r51-spares r51-floorplan equiv-slot_r51 equiv-dcss_r51 r51-metal5 r51-metal5-fail \
        r51-incontext r51-gate-tree r51-gate-tree-fail r51-gate-enables r51-own-checks r51-views r51-views-sdc \
        r51-pictures r51-pins r51-pins-lefs r51-pins-fail r51-power-base r51-power

# ==========================================================================
# Scan, start-up and spares
# ==========================================================================

r51-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(R51_VERIFY)/scan \
	  SCAN_ARGS="$(call scan_source,slot_r51) $(BUILD)/slot_r51/scan_chains.txt $(call scan_source,dcss_r51) $(BUILD)/dcss_r51/scan_chains.txt"

# The slot's synthesis under the top's final netlist; CI, which builds the
# top through placement only, gives the top's synthesis.
R51_XPROP_NETS ?= $(BUILD)/slot_r51/synth/slot_r51.v $(BUILD)/dcss_r51/results/6_final.v
r51-xprop: r51-src
	$(MAKE) --no-print-directory xprop RTL="$(R51_RTL)" XPROP_DIR=$(R51_VERIFY)/xprop XPROP_NETS="$(R51_XPROP_NETS)"

# Each level's spare list is written beside its report here, for the views.
r51-spares:
	$(MAKE) --no-print-directory spares-check LEVEL=slot SPARE_BUILD=slot_r51 SPARE_DIR=$(R51_CHECKS)/slot_r51 \
	  DEF=$(BUILD)/slot_r51/results/6_final.def
	$(MAKE) --no-print-directory spares-check LEVEL=dcss SPARE_BUILD=dcss_r51 SPARE_DIR=$(R51_CHECKS)/dcss_r51 \
	  SPARE_SLOT_LEF=$(R51_SLOT_LEF) DEF=$(BUILD)/dcss_r51/results/6_final.def

r51-floorplan: check-slot_r51 check-dcss_r51

check-scan-slot_r51 check-placed-slot_r51: CHECK_LIBS = $(STD_SLOW_LIB) $(slot_MACRO_SLOW_LIBS)

# ==========================================================================
# Equivalence
# ==========================================================================
# Both final netlists against the mended RTL; the top keeps its slots as
# black boxes, and is compared from its resets, held four cycles, where
# the tree hook copied a clock gate for its far registers, as release
# 5.0's.
R51_EQUIV_STAGE ?= 6_final.odb
R51_EQUIV_TOP_ENV = $(EQUIV_ENV) EQUIV_RTL="$(R51_RTL)" EQUIV_RESETS="$(SP_EQUIV_RESETS)" \
                    EQUIV_CLOCKS="core_clk lane0_clk lane1_clk lane2_clk lane3_clk hclk" EQUIV_BLACKBOXES="$(dcss_BLACKBOXES)"
R51_TREE_LOG     := $(BUILD)/dcss_r51/logs/4_1_cts.log

equiv-slot_r51: r51-src
	$(MAKE) --no-print-directory equiv-slot RTL="$(R51_RTL)" VERIFY=$(R51_VERIFY) \
	  EQUIV_SOURCE_slot=$(BUILD)/slot_r51/results/$(R51_EQUIV_STAGE)

# A placed top has no tree yet, and so no copy.
equiv-dcss_r51: r51-src
	$(if $(filter 3_place.odb,$(R51_EQUIV_STAGE)),,test -s $(R51_TREE_LOG))
	if [ "$(R51_EQUIV_STAGE)" != 3_place.odb ] && grep -q 'go to a copy' $(R51_TREE_LOG); then \
	  grep 'go to a copy' $(R51_TREE_LOG); \
	  $(R51_EQUIV_TOP_ENV) tools/equiv_reset.sh dcss $(BUILD)/dcss_r51/results/$(R51_EQUIV_STAGE) $(R51_VERIFY)/dcss/equiv; \
	else \
	  $(R51_EQUIV_TOP_ENV) tools/equiv.sh dcss $(BUILD)/dcss_r51/results/$(R51_EQUIV_STAGE) $(R51_VERIFY)/dcss/equiv; \
	fi

# ==========================================================================
# Metal5 over the spine-side SRAMs
# ==========================================================================
# The boxes are those the global-route hook kept Metal5 off, from its log.
R51_METAL5       := $(R51_CHECKS)/metal5
R51_METAL5_BOXES := $(R51_METAL5)/boxes.txt

r51-metal5:
	mkdir -p $(R51_METAL5)
	sed -n 's/^Metal5 kept off \([^/]*\)\/u_int_state: \(.*\)$$/\1 \2/p' $(BUILD)/dcss_r51/logs/5_1_grt.log \
	  | awk '{ printf "%s %d %d %d %d\n", $$1, $$2 * 1000, $$3 * 1000, $$4 * 1000, $$5 * 1000 }' > $(R51_METAL5_BOXES)
	test "$$(wc -l < $(R51_METAL5_BOXES))" -eq 4
	python3 scripts/metal5_keepout.py $(BUILD)/dcss_r51/results/6_final.def $(R51_METAL5_BOXES) \
	  | tee $(R51_METAL5)/metal5_keepout.txt; test $${PIPESTATUS[0]} -eq 0

# One net run on Metal5 across the first box must fail the check.
r51-metal5-fail: r51-metal5
	python3 scripts/metal5_keepout.py --spoil $(BUILD)/dcss_r51/results/6_final.def $(R51_METAL5_BOXES) \
	  $(R51_METAL5)/spoiled.def
	python3 scripts/metal5_keepout.py $(R51_METAL5)/spoiled.def $(R51_METAL5_BOXES) > $(R51_METAL5)/spoiled.txt; \
	  status=$$?; grep '^FAIL' $(R51_METAL5)/spoiled.txt; echo "Metal5 over an SRAM: exit $$status"; test $$status -eq 1
	rm -f $(R51_METAL5)/spoiled.def

# ==========================================================================
# Clock gates
# ==========================================================================
# As release 5.0's: the tree below each clock gate of the final slot, with
# the kit's fanout of 8, and the slow corner's setup slack at each of the 57
# enables, which must meet the goal of 0.2 ns. The levels bound is what the
# released tree builds: release 5.1's builder hangs the coefficient word's
# 32 registers, spread over 377 x 488 um, 6 buffer levels below their gate
# and one datapath product gate 5 (release 5.0: at most 4).
R51_GATE_TREE_ENV = GATE_MASTER=sg13g2_slgcp_1 GATE_FANOUT=8 GATE_LEVELS=6

r51-gate-tree:
	mkdir -p $(R51_CHECKS)
	$(R51_GATE_TREE_ENV) GATE_DB=$(BUILD)/slot_r51/results/6_final.odb GATE_REPORT=$(R51_CHECKS)/gate_tree.tsv \
	  $(call layout_check,scripts/gate_tree.tcl) > $(R51_CHECKS)/gate_tree.log 2>&1; status=$$?; \
	  grep '^gates\|^pass\|^FAIL' $(R51_CHECKS)/gate_tree.log; test $$status -eq 0

r51-gate-enables:
	mkdir -p $(R51_CHECKS)
	$(call layout_script,slot_r51,flow/scripts/report_gate_enables.tcl) GATE_ENABLES=$(CURDIR)/$(R51_CHECKS)/gate_enables.tsv \
	  > $(R51_CHECKS)/gate_enables.log 2>&1 || { tail -20 $(R51_CHECKS)/gate_enables.log; exit 1; }
	grep '^clock gate enables' $(R51_CHECKS)/gate_enables.log
	test "$$(tail -n +2 $(R51_CHECKS)/gate_enables.tsv | wc -l)" -eq 57
	awk -F'\t' 'NR > 1 && $$2 < 0.2 { print "FAIL  " $$1 " enable slack " $$2 " ns"; bad = 1 } END { exit bad }' \
	  $(R51_CHECKS)/gate_enables.tsv

# With a bound of one level, the released tree must fail the check.
r51-gate-tree-fail:
	mkdir -p $(R51_CHECKS)
	GATE_MASTER=sg13g2_slgcp_1 GATE_FANOUT=8 GATE_LEVELS=1 GATE_DB=$(BUILD)/slot_r51/results/6_final.odb \
	  GATE_REPORT=$(R51_CHECKS)/gate_tree_fail.tsv $(call layout_check,scripts/gate_tree.tcl) \
	  > $(R51_CHECKS)/gate_tree_fail.log 2>&1; status=$$?; grep '^FAIL' $(R51_CHECKS)/gate_tree_fail.log; \
	  echo "one level allowed: exit $$status"; test $$status -eq 1

# ==========================================================================
# In-context timing
# ==========================================================================
# Both levels flat on sign-off's extraction at 6.667 ns, alone and with
# the other level's wires
r51-incontext:
	$(MAKE) --no-print-directory incontext INCONTEXT_SLOT_DB=$(BUILD)/signoff/slot_r51 \
	  INCONTEXT_TOP_DB=$(BUILD)/signoff/dcss_r51 INCONTEXT_DIR=$(R51_VERIFY)/incontext \
	  INCONTEXT_SDC_func=$(dcss_r51_SDC)

# ==========================================================================
# All checks
# ==========================================================================

r51-own-checks: r51
	$(MAKE) --no-print-directory check-scan-slot_r51 check-scan-dcss_r51 CHECK_STAGE=6_final
	$(MAKE) --no-print-directory r51-scan-sim r51-xprop r51-spares r51-floorplan r51-metal5 r51-gate-tree r51-gate-enables
	$(MAKE) --no-print-directory equiv-slot_r51 equiv-dcss_r51
	$(MAKE) --no-print-directory r51-mends r51-mends-fail r51-latency r51-lockstep-sim r51-slot-bench
	$(MAKE) --no-print-directory r51-incontext

# ==========================================================================
# Hand-off views
# ==========================================================================
# Release 5.0's views steps on release 5.1's layouts and sign-off runs.
# The manifest reads back the period, the clock gates and the memories,
# and at the top the lane resets' core-side synchronizers.
R51_VIEWS       := $(BUILD)/views_r51
R51_VIEWS_LOGS  := $(R51_VIEWS)/logs
R51_VIEWS_FILES  = $(VIEWS_FILES) slot_spares.csv dcss_spares.csv
R51_VIEWS_LIBS   = $(foreach corner,$(VIEWS_CORNERS),$(R51_SLOT_DELIVERED)/slot_$(corner).lib)

R51_VIEWS_ARGS = VIEWS=$(R51_VIEWS) VIEWS_LOGS=$(R51_VIEWS_LOGS) VIEWS_CHECK_WARNING_ALLOWED='$(R2_VIEWS_WARNINGS)' \
                 slot_VIEWS_BUILD=slot_r51 slot_VIEWS_SIGNOFF=slot_r51 \
                 dcss_VIEWS_BUILD=dcss_r51 dcss_VIEWS_SIGNOFF=dcss_r51 dcss_VIEWS_SLOT_LIBS="$(R51_VIEWS_LIBS)" \
                 $(foreach corner,$(VIEWS_CORNERS),dcss_VIEWS_LIBS_$(corner)="$(VIEWS_STD_LIB_$(corner)) $(R51_SLOT_DELIVERED)/slot_$(corner).lib")

r51-views: r51
	rm -rf $(R51_VIEWS)
	$(MAKE) --no-print-directory views-run-slot views-run-dcss $(R51_VIEWS_ARGS)
	$(MAKE) --no-print-directory views-slot $(R51_VIEWS_ARGS)
	$(MAKE) --no-print-directory views-dcss $(R51_VIEWS_ARGS)
	$(MAKE) --no-print-directory r51-views-sdc LEVEL=slot $(R51_VIEWS_ARGS)
	$(MAKE) --no-print-directory r51-views-sdc LEVEL=dcss $(R51_VIEWS_ARGS)
	$(MAKE) --no-print-directory views-check-slot views-check-dcss $(R51_VIEWS_ARGS)
	$(MAKE) --no-print-directory views-blackbox $(R51_VIEWS_ARGS)
	$(MAKE) --no-print-directory r51-spares
	for level in slot dcss; do \
	  cp $(R51_CHECKS)/$${level}_r51/spares.csv $(R51_VIEWS)/$${level}_spares.csv && \
	  printf '%s\t%s\n' $${level}_spares.csv $(BUILD)/$${level}_r51/results/6_final.def >> $(R51_VIEWS_LOGS)/$${level}_sources.tsv || exit 1; \
	done
	cat $(foreach level,$(VIEWS_LEVELS) blackbox,$(R51_VIEWS_LOGS)/$(level)_sources.tsv) > $(R51_VIEWS_LOGS)/sources.tsv
	python3 scripts/views_manifest_r51.py $(R51_VIEWS) $(R51_VIEWS_LOGS)/sources.tsv $(R51_VIEWS_FILES) \
	  > $(R51_VIEWS_LOGS)/MANIFEST.tsv
	mv $(R51_VIEWS_LOGS)/MANIFEST.tsv $(R51_VIEWS)/MANIFEST.tsv
	column -t -s "$$(printf '\t')" $(R51_VIEWS)/MANIFEST.tsv

# The functional SDC of LEVEL again, from the grade's constraints, with its
# source line
r51-views-sdc:
	VIEWS_DB=$(call views_results,$(LEVEL))/6_final.odb VIEWS_MODE_SDC=$($(LEVEL)_r51_SDC) \
	  VIEWS_OUT=$(VIEWS_LOGS)/$(LEVEL)_func.sdc $(call views_corner_env,$(LEVEL),views_libs,views_spef) \
	  $(call views_session,$(LEVEL)_sdc_func,flow/scripts/views_sdc.tcl)
	python3 scripts/views_sdc.py $(VIEWS_LOGS)/$(LEVEL)_func.sdc > $(VIEWS)/$(LEVEL)_func.sdc
	grep -q 'create_clock .*-period 6.667' $(VIEWS)/$(LEVEL)_func.sdc
	sed -i 's#^$(LEVEL)_func.sdc\tconstraints/$(LEVEL)_func.sdc$$#$(LEVEL)_func.sdc\t$($(LEVEL)_r51_SDC)#' \
	  $(VIEWS_LOGS)/$(LEVEL)_sources.tsv
	grep -qP '^$(LEVEL)_func.sdc\t$($(LEVEL)_r51_SDC)$$' $(VIEWS_LOGS)/$(LEVEL)_sources.tsv

# ==========================================================================
# Pictures
# ==========================================================================
# Each level's spares over its final layout, framed on release 3.0's die.
# The viewer stays open on an error in its script, so every input is looked
# for first and each session has a time limit.
R51_PICTURE_TIMEOUT := 600

r51-pictures:
	mkdir -p $(R51_CHECKS)
	for file in $(BUILD)/slot_r51/results/6_final.def $(BUILD)/dcss_r51/results/6_final.def $(R51_TOP_VIEW_LEFS); do \
	  test -s $$file || { echo "r51-pictures: no $$file"; exit 1; }; \
	done
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS)" DEF=$(BUILD)/slot_r51/results/6_final.def \
	  AREA="0 0 1189.44 876.96" WIDTH=1200 IMAGE=$(R51_CHECKS)/slot_r51_spares.png timeout $(R51_PICTURE_TIMEOUT) \
	  openroad -gui -no_init -no_splash scripts/spares_picture.tcl > $(R51_CHECKS)/slot_r51_spares_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LEFS="$(R51_TOP_VIEW_LEFS)" DEF=$(BUILD)/dcss_r51/results/6_final.def \
	  AREA="0 0 3651.36 1825.74" WIDTH=1600 IMAGE=$(R51_CHECKS)/dcss_r51_spares.png timeout $(R51_PICTURE_TIMEOUT) \
	  openroad -gui -no_init -no_splash scripts/spares_picture.tcl > $(R51_CHECKS)/dcss_r51_spares_picture.log 2>&1
	test -s $(R51_CHECKS)/slot_r51_spares.png && test -s $(R51_CHECKS)/dcss_r51_spares.png

# ==========================================================================
# Pins against release 5.0
# ==========================================================================
# Every pin of both levels unchanged in name, direction, use, layer, shape
# and place against release 5.0, whose pins are release 3.0's, but those
# that the integration notes' table of pins moved in release 5.1 lists
# (none). The slots' abstracts are the stage LEFs; the tops' are written
# from their final databases as the views write them.
R51_PINS_DIR      := $(R51_CHECKS)/pins
R51_PINS_NOTES    := doc/integration.rst
R51_PINS_SECTION  := Pins moved in release 5.1
R51_PINS_SLOT_OLD ?= $(LP_SLOT_LEF)
R51_PINS_SLOT_NEW ?= $(R51_SLOT_LEF)
R51_PINS_MOVED    := in_i[0]

# $(1) final database, $(2) abstract
define r51_pins_abstract
	VIEWS_DB=$(1) VIEWS_ABSTRACT=$(2) VIEWS_KEEPOUT=$(basename $(2))_keepout.txt \
	  $(call layout_check,flow/scripts/views_abstract.tcl) > $(basename $(2))_abstract.log 2>&1 \
	  || { tail -20 $(basename $(2))_abstract.log; exit 1; }
endef

r51-pins-lefs:
	mkdir -p $(R51_PINS_DIR)
	$(call r51_pins_abstract,$(BUILD)/dcss_lp/results/6_final.odb,$(R51_PINS_DIR)/dcss_lp.lef)
	$(call r51_pins_abstract,$(BUILD)/dcss_r51/results/6_final.odb,$(R51_PINS_DIR)/dcss_r51.lef)

r51-pins: r51-pins-lefs
	python3 scripts/pin_check.py compare --notes $(R51_PINS_NOTES) --section '$(R51_PINS_SECTION)' \
	  --level slot $(R51_PINS_SLOT_OLD) $(R51_PINS_SLOT_NEW) \
	  --level dcss $(R51_PINS_DIR)/dcss_lp.lef $(R51_PINS_DIR)/dcss_r51.lef \
	  | tee $(R51_PINS_DIR)/pins.txt; test $${PIPESTATUS[0]} -eq 0

# Release 5.1's slot with in_i[0] moved one Metal2 track (0.48 um) east
# must fail and name that pin alone.
r51-pins-fail:
	mkdir -p $(R51_PINS_DIR)
	python3 scripts/pin_check.py move $(R51_PINS_SLOT_NEW) $(R51_PINS_DIR)/slot_moved.lef '$(R51_PINS_MOVED)' 0.48 0
	python3 scripts/pin_check.py compare --notes $(R51_PINS_NOTES) --section '$(R51_PINS_SECTION)' \
	  --level slot $(R51_PINS_SLOT_OLD) $(R51_PINS_DIR)/slot_moved.lef > $(R51_PINS_DIR)/moved.txt; \
	  status=$$?; cat $(R51_PINS_DIR)/moved.txt; echo "pin moved: exit $$status"; test $$status -eq 1 && \
	  test "$$(grep -c '^FAIL' $(R51_PINS_DIR)/moved.txt)" -eq 1 && \
	  grep -qF 'FAIL  slot $(R51_PINS_MOVED): moved by 0.48 0 um' $(R51_PINS_DIR)/moved.txt

# ==========================================================================
# Power by class and unit against release 5.0
# ==========================================================================
# The workload's power of each level's sign-off run by class, with the
# flops and gates of each unit, beside release 5.0's power-only sign-off
# runs on its rebuilt layouts (make r51-power-base).
R51_POWER_BASE := $(R51)/power

r51-power-base: lp
	signoff run signoff/slot_lp.toml --only power -j $(THREADS) --out $(R51_POWER_BASE)/slot_lp
	signoff run signoff/dcss_lp.toml --only power -j $(THREADS) -D slot_views=$(LP_SLOT_RESULTS) \
	  --out $(R51_POWER_BASE)/dcss_lp

r51-power:
	mkdir -p $(R51_CHECKS)
	python3 scripts/power_breakdown.py --check 'release 5.0' $(R51_POWER_BASE)/slot_lp \
	  'release 5.1' $(BUILD)/signoff/slot_r51 | tee $(R51_CHECKS)/power_slot.txt; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/power_breakdown.py --check 'release 5.0' $(R51_POWER_BASE)/dcss_lp \
	  'release 5.1' $(BUILD)/signoff/dcss_r51 | tee $(R51_CHECKS)/power_dcss.txt; test $${PIPESTATUS[0]} -eq 0

# ==========================================================================
# The top's DRC with the kit's extra rules
# ==========================================================================
# Once, outside the release runs, which leave the extra rules out of a
# design of over 10,000 cells: release 5.1's top GDS with the extra rules,
# from signoff/dcss_r51_drc.toml (over an hour on one core).
.PHONY: r51-drc-extra
r51-drc-extra: r51
	signoff run signoff/dcss_r51_drc.toml --only drc -j 1 --out $(R51)/drc_extra
