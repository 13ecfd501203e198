# ==========================================================================
# lp_checks.mk: project checks and hand-off views of the low-power revision
# ==========================================================================
# Included by the top Makefile after mk/lp.mk. What the checks here write
# goes to build/lp/verify and build/lp_checks; the latency, lockstep and
# slot bench checks name the simulator and stay in tools/lp_checks.mk.

LP_CHECKS := $(BUILD)/lp_checks

.PHONY: lp-scan-sim lp-xprop lp-spares lp-floorplan equiv-slot_lp equiv-dcss_lp lp-metal5 lp-metal5-fail \
        lp-incontext lp-gate-tree lp-gate-tree-fail lp-gate-enables lp-own-checks lp-views lp-views-sdc lp-pictures lp-pins \
        lp-pins-lefs lp-pins-fail lp-power

# ==========================================================================
# Scan, start-up and spares
# ==========================================================================

lp-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(LP_VERIFY)/scan \
	  SCAN_ARGS="$(call scan_source,slot_lp) $(BUILD)/slot_lp/scan_chains.txt $(call scan_source,dcss_lp) $(BUILD)/dcss_lp/scan_chains.txt"

# The slot's synthesis under the top's final netlist; CI, which builds the
# top through placement only, gives the top's synthesis.
LP_XPROP_NETS ?= $(BUILD)/slot_lp/synth/slot_lp.v $(BUILD)/dcss_lp/results/6_final.v
lp-xprop: lp-src
	$(MAKE) --no-print-directory xprop RTL="$(LP_RTL)" XPROP_DIR=$(LP_VERIFY)/xprop XPROP_NETS="$(LP_XPROP_NETS)"

# Each level's spare list is written beside its report here, for the views.
lp-spares:
	$(MAKE) --no-print-directory spares-check LEVEL=slot SPARE_BUILD=slot_lp SPARE_DIR=$(LP_CHECKS)/slot_lp \
	  DEF=$(BUILD)/slot_lp/results/6_final.def
	$(MAKE) --no-print-directory spares-check LEVEL=dcss SPARE_BUILD=dcss_lp SPARE_DIR=$(LP_CHECKS)/dcss_lp \
	  SPARE_SLOT_LEF=$(LP_SLOT_LEF) DEF=$(BUILD)/dcss_lp/results/6_final.def

lp-floorplan: check-slot_lp check-dcss_lp

check-scan-slot_lp check-placed-slot_lp: CHECK_LIBS = $(STD_SLOW_LIB) $(slot_MACRO_SLOW_LIBS)

# ==========================================================================
# Equivalence
# ==========================================================================
# Both final netlists against the revision's RTL; the top keeps its slots
# as black boxes. The top is compared from any power-up state, as every
# release's, unless the tree hook copied a clock gate for its far registers
# (its log names each copy): the copy's latch may power up in a state that
# the RTL's one gate lacks, and the top is then compared from its resets,
# held four cycles, as the derivative's.
LP_EQUIV_STAGE ?= 6_final.odb
LP_EQUIV_TOP_ENV = $(EQUIV_ENV) EQUIV_RTL="$(LP_RTL)" EQUIV_RESETS="$(SP_EQUIV_RESETS)" \
                   EQUIV_CLOCKS="core_clk lane0_clk lane1_clk lane2_clk lane3_clk hclk" EQUIV_BLACKBOXES="$(dcss_BLACKBOXES)"
LP_TREE_LOG     := $(BUILD)/dcss_lp/logs/4_1_cts.log

equiv-slot_lp: lp-src
	$(MAKE) --no-print-directory equiv-slot RTL="$(LP_RTL)" VERIFY=$(LP_VERIFY) \
	  EQUIV_SOURCE_slot=$(BUILD)/slot_lp/results/$(LP_EQUIV_STAGE)

# A placed top has no tree yet, and so no copy.
equiv-dcss_lp: lp-src
	$(if $(filter 3_place.odb,$(LP_EQUIV_STAGE)),,test -s $(LP_TREE_LOG))
	if [ "$(LP_EQUIV_STAGE)" != 3_place.odb ] && grep -q 'go to a copy' $(LP_TREE_LOG); then \
	  grep 'go to a copy' $(LP_TREE_LOG); \
	  $(LP_EQUIV_TOP_ENV) tools/equiv_reset.sh dcss $(BUILD)/dcss_lp/results/$(LP_EQUIV_STAGE) $(LP_VERIFY)/dcss/equiv; \
	else \
	  $(LP_EQUIV_TOP_ENV) tools/equiv.sh dcss $(BUILD)/dcss_lp/results/$(LP_EQUIV_STAGE) $(LP_VERIFY)/dcss/equiv; \
	fi

# ==========================================================================
# Metal5 over the spine-side SRAMs
# ==========================================================================
# The boxes are those the global-route hook kept Metal5 off, from its log.
LP_METAL5       := $(LP_CHECKS)/metal5
LP_METAL5_BOXES := $(LP_METAL5)/boxes.txt

lp-metal5:
	mkdir -p $(LP_METAL5)
	sed -n 's/^Metal5 kept off \([^/]*\)\/u_int_state: \(.*\)$$/\1 \2/p' $(BUILD)/dcss_lp/logs/5_1_grt.log \
	  | awk '{ printf "%s %d %d %d %d\n", $$1, $$2 * 1000, $$3 * 1000, $$4 * 1000, $$5 * 1000 }' > $(LP_METAL5_BOXES)
	test "$$(wc -l < $(LP_METAL5_BOXES))" -eq 4
	python3 scripts/metal5_keepout.py $(BUILD)/dcss_lp/results/6_final.def $(LP_METAL5_BOXES) \
	  | tee $(LP_METAL5)/metal5_keepout.txt; test $${PIPESTATUS[0]} -eq 0

# One net run on Metal5 across the first box must fail the check.
lp-metal5-fail: lp-metal5
	python3 scripts/metal5_keepout.py --spoil $(BUILD)/dcss_lp/results/6_final.def $(LP_METAL5_BOXES) \
	  $(LP_METAL5)/spoiled.def
	python3 scripts/metal5_keepout.py $(LP_METAL5)/spoiled.def $(LP_METAL5_BOXES) > $(LP_METAL5)/spoiled.txt; \
	  status=$$?; grep '^FAIL' $(LP_METAL5)/spoiled.txt; echo "Metal5 over an SRAM: exit $$status"; test $$status -eq 1
	rm -f $(LP_METAL5)/spoiled.def

# ==========================================================================
# Clock gates
# ==========================================================================
# The tree below each clock gate of the final slot: place, registers,
# buffers, levels and fanout (scripts/gate_tree.tcl). The fanout bound is
# the kit's 8, which sign-off also holds on clock nets; the levels bound is
# what the released tree builds (run 28: 2 to 4 buffer levels below a gate).
LP_GATE_TREE_ENV = GATE_MASTER=sg13g2_slgcp_1 GATE_FANOUT=8 GATE_LEVELS=4

lp-gate-tree:
	mkdir -p $(LP_CHECKS)
	$(LP_GATE_TREE_ENV) GATE_DB=$(BUILD)/slot_lp/results/6_final.odb GATE_REPORT=$(LP_CHECKS)/gate_tree.tsv \
	  $(call layout_check,scripts/gate_tree.tcl) > $(LP_CHECKS)/gate_tree.log 2>&1; status=$$?; \
	  grep '^gates\|^pass\|^FAIL' $(LP_CHECKS)/gate_tree.log; test $$status -eq 0

# The slow corner's setup slack at each gate's enable, on the slot's own
# extraction; every enable must meet the goal of 0.2 ns.
lp-gate-enables:
	mkdir -p $(LP_CHECKS)
	$(call layout_script,slot_lp,flow/scripts/report_gate_enables.tcl) GATE_ENABLES=$(CURDIR)/$(LP_CHECKS)/gate_enables.tsv \
	  > $(LP_CHECKS)/gate_enables.log 2>&1 || { tail -20 $(LP_CHECKS)/gate_enables.log; exit 1; }
	grep '^clock gate enables' $(LP_CHECKS)/gate_enables.log
	test "$$(tail -n +2 $(LP_CHECKS)/gate_enables.tsv | wc -l)" -eq 57
	awk -F'\t' 'NR > 1 && $$2 < 0.2 { print "FAIL  " $$1 " enable slack " $$2 " ns"; bad = 1 } END { exit bad }' \
	  $(LP_CHECKS)/gate_enables.tsv

# With a bound of one level, the released tree must fail the check.
lp-gate-tree-fail:
	mkdir -p $(LP_CHECKS)
	GATE_MASTER=sg13g2_slgcp_1 GATE_FANOUT=8 GATE_LEVELS=1 GATE_DB=$(BUILD)/slot_lp/results/6_final.odb \
	  GATE_REPORT=$(LP_CHECKS)/gate_tree_fail.tsv $(call layout_check,scripts/gate_tree.tcl) \
	  > $(LP_CHECKS)/gate_tree_fail.log 2>&1; status=$$?; grep '^FAIL' $(LP_CHECKS)/gate_tree_fail.log; \
	  echo "one level allowed: exit $$status"; test $$status -eq 1

# ==========================================================================
# In-context timing
# ==========================================================================
# Both levels flat on sign-off's extraction at 6.667 ns, alone and with
# the other level's wires
lp-incontext:
	$(MAKE) --no-print-directory incontext INCONTEXT_SLOT_DB=$(BUILD)/signoff/slot_lp \
	  INCONTEXT_TOP_DB=$(BUILD)/signoff/dcss_lp INCONTEXT_DIR=$(LP_VERIFY)/incontext \
	  INCONTEXT_SDC_func=$(dcss_lp_SDC)

# ==========================================================================
# All checks
# ==========================================================================

lp-own-checks: lp
	$(MAKE) --no-print-directory check-scan-slot_lp check-scan-dcss_lp CHECK_STAGE=6_final
	$(MAKE) --no-print-directory lp-scan-sim lp-xprop lp-spares lp-floorplan lp-metal5 lp-gate-tree lp-gate-enables
	$(MAKE) --no-print-directory equiv-slot_lp equiv-dcss_lp
	$(MAKE) --no-print-directory lp-latency lp-lockstep-sim lp-slot-bench
	$(MAKE) --no-print-directory lp-incontext

# ==========================================================================
# Hand-off views
# ==========================================================================
# The released views steps on the revision's layouts and sign-off runs,
# with the functional SDCs again from the grade's constraints. The manifest
# reads back the period, the clock gates and the memories.
LP_VIEWS       := $(BUILD)/views_lp
LP_VIEWS_LOGS  := $(LP_VIEWS)/logs
LP_VIEWS_FILES  = $(VIEWS_FILES) slot_spares.csv dcss_spares.csv
LP_VIEWS_LIBS   = $(foreach corner,$(VIEWS_CORNERS),$(LP_SLOT_DELIVERED)/slot_$(corner).lib)

LP_VIEWS_ARGS = VIEWS=$(LP_VIEWS) VIEWS_LOGS=$(LP_VIEWS_LOGS) VIEWS_CHECK_WARNING_ALLOWED='$(R2_VIEWS_WARNINGS)' \
                slot_VIEWS_BUILD=slot_lp slot_VIEWS_SIGNOFF=slot_lp \
                dcss_VIEWS_BUILD=dcss_lp dcss_VIEWS_SIGNOFF=dcss_lp dcss_VIEWS_SLOT_LIBS="$(LP_VIEWS_LIBS)" \
                $(foreach corner,$(VIEWS_CORNERS),dcss_VIEWS_LIBS_$(corner)="$(VIEWS_STD_LIB_$(corner)) $(LP_SLOT_DELIVERED)/slot_$(corner).lib")

lp-views: lp
	rm -rf $(LP_VIEWS)
	$(MAKE) --no-print-directory views-run-slot views-run-dcss $(LP_VIEWS_ARGS)
	$(MAKE) --no-print-directory views-slot $(LP_VIEWS_ARGS)
	$(MAKE) --no-print-directory views-dcss $(LP_VIEWS_ARGS)
	$(MAKE) --no-print-directory lp-views-sdc LEVEL=slot $(LP_VIEWS_ARGS)
	$(MAKE) --no-print-directory lp-views-sdc LEVEL=dcss $(LP_VIEWS_ARGS)
	$(MAKE) --no-print-directory views-check-slot views-check-dcss $(LP_VIEWS_ARGS)
	$(MAKE) --no-print-directory views-blackbox $(LP_VIEWS_ARGS)
	$(MAKE) --no-print-directory lp-spares
	for level in slot dcss; do \
	  cp $(LP_CHECKS)/$${level}_lp/spares.csv $(LP_VIEWS)/$${level}_spares.csv && \
	  printf '%s\t%s\n' $${level}_spares.csv $(BUILD)/$${level}_lp/results/6_final.def >> $(LP_VIEWS_LOGS)/$${level}_sources.tsv || exit 1; \
	done
	cat $(foreach level,$(VIEWS_LEVELS) blackbox,$(LP_VIEWS_LOGS)/$(level)_sources.tsv) > $(LP_VIEWS_LOGS)/sources.tsv
	python3 scripts/views_manifest_lp.py $(LP_VIEWS) $(LP_VIEWS_LOGS)/sources.tsv $(LP_VIEWS_FILES) \
	  > $(LP_VIEWS_LOGS)/MANIFEST.tsv
	mv $(LP_VIEWS_LOGS)/MANIFEST.tsv $(LP_VIEWS)/MANIFEST.tsv
	column -t -s "$$(printf '\t')" $(LP_VIEWS)/MANIFEST.tsv

# The functional SDC of LEVEL again, from the grade's constraints, with its
# source line
lp-views-sdc:
	VIEWS_DB=$(call views_results,$(LEVEL))/6_final.odb VIEWS_MODE_SDC=$($(LEVEL)_lp_SDC) \
	  VIEWS_OUT=$(VIEWS_LOGS)/$(LEVEL)_func.sdc $(call views_corner_env,$(LEVEL),views_libs,views_spef) \
	  $(call views_session,$(LEVEL)_sdc_func,flow/scripts/views_sdc.tcl)
	python3 scripts/views_sdc.py $(VIEWS_LOGS)/$(LEVEL)_func.sdc > $(VIEWS)/$(LEVEL)_func.sdc
	grep -q 'create_clock .*-period 6.667' $(VIEWS)/$(LEVEL)_func.sdc
	sed -i 's#^$(LEVEL)_func.sdc\tconstraints/$(LEVEL)_func.sdc$$#$(LEVEL)_func.sdc\t$($(LEVEL)_lp_SDC)#' \
	  $(VIEWS_LOGS)/$(LEVEL)_sources.tsv
	grep -qP '^$(LEVEL)_func.sdc\t$($(LEVEL)_lp_SDC)$$' $(VIEWS_LOGS)/$(LEVEL)_sources.tsv

# ==========================================================================
# Pictures
# ==========================================================================
# Each level's spares over its final layout, framed on release 3.0's die.
# The viewer stays open on an error in its script, so every input is looked
# for first and each session has a time limit.
LP_PICTURE_TIMEOUT := 600

lp-pictures:
	mkdir -p $(LP_CHECKS)
	for file in $(BUILD)/slot_lp/results/6_final.def $(BUILD)/dcss_lp/results/6_final.def $(LP_TOP_VIEW_LEFS); do \
	  test -s $$file || { echo "lp-pictures: no $$file"; exit 1; }; \
	done
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS)" DEF=$(BUILD)/slot_lp/results/6_final.def \
	  AREA="0 0 1189.44 876.96" WIDTH=1200 IMAGE=$(LP_CHECKS)/slot_lp_spares.png timeout $(LP_PICTURE_TIMEOUT) \
	  openroad -gui -no_init -no_splash scripts/spares_picture.tcl > $(LP_CHECKS)/slot_lp_spares_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LEFS="$(LP_TOP_VIEW_LEFS)" DEF=$(BUILD)/dcss_lp/results/6_final.def \
	  AREA="0 0 3651.36 1825.74" WIDTH=1600 IMAGE=$(LP_CHECKS)/dcss_lp_spares.png timeout $(LP_PICTURE_TIMEOUT) \
	  openroad -gui -no_init -no_splash scripts/spares_picture.tcl > $(LP_CHECKS)/dcss_lp_spares_picture.log 2>&1
	test -s $(LP_CHECKS)/slot_lp_spares.png && test -s $(LP_CHECKS)/dcss_lp_spares.png

# ==========================================================================
# Pins against release 3.0
# ==========================================================================
# Every pin of both levels unchanged in name, direction, use, layer, shape
# and place against release 3.0, but those that the integration notes'
# table of pins moved in the revision lists (none). The slot's abstracts
# are the stage LEFs; the tops' are written from their final databases as
# the views write them.
LP_PINS_DIR      := $(LP_CHECKS)/pins
LP_PINS_NOTES    := doc/integration.rst
LP_PINS_SECTION  := Pins moved in the low-power revision
LP_PINS_SLOT_OLD ?= $(G150_SLOT_LEF)
LP_PINS_SLOT_NEW ?= $(LP_SLOT_LEF)
LP_PINS_MOVED    := in_i[0]

# $(1) final database, $(2) abstract
define lp_pins_abstract
	VIEWS_DB=$(1) VIEWS_ABSTRACT=$(2) VIEWS_KEEPOUT=$(basename $(2))_keepout.txt \
	  $(call layout_check,flow/scripts/views_abstract.tcl) > $(basename $(2))_abstract.log 2>&1 \
	  || { tail -20 $(basename $(2))_abstract.log; exit 1; }
endef

lp-pins-lefs:
	mkdir -p $(LP_PINS_DIR)
	$(call lp_pins_abstract,$(BUILD)/dcss_150/results/6_final.odb,$(LP_PINS_DIR)/dcss_150.lef)
	$(call lp_pins_abstract,$(BUILD)/dcss_lp/results/6_final.odb,$(LP_PINS_DIR)/dcss_lp.lef)

lp-pins: lp-pins-lefs
	python3 scripts/pin_check.py compare --notes $(LP_PINS_NOTES) --section '$(LP_PINS_SECTION)' \
	  --level slot $(LP_PINS_SLOT_OLD) $(LP_PINS_SLOT_NEW) \
	  --level dcss $(LP_PINS_DIR)/dcss_150.lef $(LP_PINS_DIR)/dcss_lp.lef \
	  | tee $(LP_PINS_DIR)/pins.txt; test $${PIPESTATUS[0]} -eq 0

# The revision's slot with in_i[0] moved one Metal2 track (0.48 um) east
# must fail and name that pin alone.
lp-pins-fail:
	mkdir -p $(LP_PINS_DIR)
	python3 scripts/pin_check.py move $(LP_PINS_SLOT_NEW) $(LP_PINS_DIR)/slot_moved.lef '$(LP_PINS_MOVED)' 0.48 0
	python3 scripts/pin_check.py compare --notes $(LP_PINS_NOTES) --section '$(LP_PINS_SECTION)' \
	  --level slot $(LP_PINS_SLOT_OLD) $(LP_PINS_DIR)/slot_moved.lef > $(LP_PINS_DIR)/moved.txt; \
	  status=$$?; cat $(LP_PINS_DIR)/moved.txt; echo "pin moved: exit $$status"; test $$status -eq 1 && \
	  test "$$(grep -c '^FAIL' $(LP_PINS_DIR)/moved.txt)" -eq 1 && \
	  grep -qF 'FAIL  slot $(LP_PINS_MOVED): moved by 0.48 0 um' $(LP_PINS_DIR)/moved.txt

# ==========================================================================
# Power by class and unit against releases 3.0 and 4.0
# ==========================================================================
# The workload's power of each level's sign-off run by class, with the
# flops and gates of each unit; the top's runs give its own logic, each
# slot counted at its own run's figure. Releases 3.0 and 4.0 are taken
# from power-only sign-off runs on their rebuilt layouts (make lp-power-base).
LP_POWER_BASE := $(LP)/power

.PHONY: lp-power-base
lp-power-base: g150 sp
	signoff run signoff/slot_150.toml --only power -j $(THREADS) --out $(LP_POWER_BASE)/slot_150
	signoff run signoff/slot_sp.toml --only power -j $(THREADS) --out $(LP_POWER_BASE)/slot_sp
	signoff run signoff/dcss_150.toml --only power -j $(THREADS) -D slot_views=$(G150_SLOT_RESULTS) \
	  --out $(LP_POWER_BASE)/dcss_150
	signoff run signoff/dcss_sp.toml --only power -j $(THREADS) -D slot_views=$(SP_SLOT_RESULTS) \
	  --out $(LP_POWER_BASE)/dcss_sp

lp-power:
	mkdir -p $(LP_CHECKS)
	python3 scripts/power_breakdown.py --check 'release 3.0' $(LP_POWER_BASE)/slot_150 \
	  'release 4.0' $(LP_POWER_BASE)/slot_sp 'release 5.0' $(BUILD)/signoff/slot_lp | tee $(LP_CHECKS)/power_slot.txt; \
	  test $${PIPESTATUS[0]} -eq 0
	python3 scripts/power_breakdown.py --check 'release 3.0' $(LP_POWER_BASE)/dcss_150 \
	  'release 4.0' $(LP_POWER_BASE)/dcss_sp 'release 5.0' $(BUILD)/signoff/dcss_lp | tee $(LP_CHECKS)/power_dcss.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# ==========================================================================
# The top's DRC with the kit's extra rules
# ==========================================================================
# Once, outside the release runs, which leave the extra rules out of a
# design of over 10,000 cells: the revision's top GDS with the extra rules,
# from signoff/dcss_lp_drc.toml (over an hour on one core). The slot's own
# sign-off run judges its GDS first, so that the deck takes the slot as
# checked.
.PHONY: lp-drc-extra
lp-drc-extra: lp
	signoff run signoff/dcss_lp_drc.toml --only drc -j 1 --out $(LP)/drc_extra

