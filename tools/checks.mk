# ==========================================================================
# checks.mk: equivalence, simulation and flat timing checks
# ==========================================================================
# Included by the top Makefile after tools.mk. The checks read what the
# stages left under build/ and never start a stage, so a missing input
# fails the check.

VERIFY := $(BUILD)/verify

.PHONY: equiv-slot equiv-dcss equiv-fail xprop xprop-fail scan-sim scan-sim-fail flat-timing

# ==========================================================================
# Equivalence
# ==========================================================================
# The netlist at the end of the CI flow, the placed database, is proved
# against the RTL; the top has its slots as black boxes.

EQUIV_STAGE       ?= 3_place.odb
EQUIV_SOURCE_slot ?= $(BUILD)/slot/results/$(EQUIV_STAGE)
EQUIV_SOURCE_dcss ?= $(BUILD)/dcss/results/$(EQUIV_STAGE)
EQUIV_WALL_S      ?= 1200
EQUIV_ENV          = EQUIV_RTL="$(RTL)" EQUIV_LIBS="$(STD_SLOW_LIB) $(slot_MACRO_SLOW_LIBS)" \
                     EQUIV_WALL_S=$(EQUIV_WALL_S) THREADS=$(THREADS)

equiv-slot:
	$(EQUIV_ENV) EQUIV_CLOCKS=core_clk \
	  tools/equiv.sh slot $(EQUIV_SOURCE_slot) $(VERIFY)/slot/equiv

equiv-dcss:
	$(EQUIV_ENV) EQUIV_CLOCKS="core_clk lane0_clk lane1_clk lane2_clk lane3_clk hclk" \
	  EQUIV_BLACKBOXES="$(dcss_BLACKBOXES)" \
	  tools/equiv.sh dcss $(EQUIV_SOURCE_dcss) $(VERIFY)/dcss/equiv

# One NAND of the placed slot turned into a NOR must give exit 1.
equiv-fail:
	$(EQUIV_ENV) EQUIV_CLOCKS=core_clk \
	  tools/equiv.sh slot $(EQUIV_SOURCE_slot) $(VERIFY)/slot/equiv_spoiled spoil; \
	  status=$$?; echo "spoiled netlist: exit $$status"; test $$status -eq 1

# ==========================================================================
# Four-state simulation after reset
# ==========================================================================
# The top's RTL, then the synthesized netlists of both levels, run from
# unknown registers and SRAM contents. A run passes on exit 0 with its
# pass line in the log.

XPROP_DIR    = $(VERIFY)/xprop
XPROP_MODELS = -f tests/xprop/models.f
XPROP_NETS   = $(BUILD)/slot/synth/slot.v $(BUILD)/dcss/synth/dcss.v

# $(1) run name, $(2) design files, $(3) plusargs; the log's verdict lines
# are printed and the exit status is left in $$status.
define xprop_run
	mkdir -p $(XPROP_DIR); \
	$(SIM_TOOL) sim $(XPROP_MODELS) $(2) tests/xprop/xprop_tb.sv --top xprop_tb --seed 1 -nospecify \
	  --threads $(THREADS) --build-threads $(THREADS) $(3) \
	  > $(XPROP_DIR)/$(1).log 2>&1; status=$$?; grep '^XPROP' $(XPROP_DIR)/$(1).log;
endef

.PHONY: xprop-rtl xprop-gates
xprop: xprop-rtl xprop-gates

xprop-rtl:
	$(call xprop_run,rtl,$(RTL)) \
	  test $$status -eq 0 && grep -q '^XPROP PASS' $(XPROP_DIR)/rtl.log

xprop-gates:
	@for netlist in $(XPROP_NETS); do test -f $$netlist || { echo "xprop: no netlist $$netlist"; exit 1; }; done
	$(call xprop_run,gates,$(XPROP_NETS)) \
	  test $$status -eq 0 && grep -q '^XPROP PASS' $(XPROP_DIR)/gates.log

# The core reset left released must show unknown DAC outputs.
xprop-fail:
	$(call xprop_run,rtl_no_core_reset,$(RTL),+skip_reset=core) \
	  test $$status -ne 0 && grep -q '^XPROP FAIL: dac_.* is unknown' $(XPROP_DIR)/rtl_no_core_reset.log

# ==========================================================================
# Scan shift
# ==========================================================================
# Every chain of both levels is shifted in the stitched netlists, the final
# ones where the layout wrote them and the placed ones before, against the
# layout's chain files. SCAN_MODE=test stitches a copy of a level that has
# no chain file yet, for a run before the layout has chains.

SCAN_DIR  = $(VERIFY)/scan
SCAN_MODE ?=
scan_source = $(firstword $(wildcard $(BUILD)/$(1)/results/6_final.v) $(BUILD)/$(1)/results/3_place.odb)
SCAN_ARGS   = $(call scan_source,slot) $(BUILD)/slot/scan_chains.txt \
              $(call scan_source,dcss) $(BUILD)/dcss/scan_chains.txt

scan-sim:
	THREADS=$(THREADS) tools/scan_sim.sh $(SCAN_DIR) $(SCAN_ARGS) $(SCAN_MODE)

# A slot chain that skips one flop must be seen one short.
scan-sim-fail:
	mkdir -p $(VERIFY)
	THREADS=$(THREADS) tools/scan_sim.sh $(SCAN_DIR)_broken $(SCAN_ARGS) $(SCAN_MODE) broken > $(VERIFY)/scan_broken.log 2>&1; \
	  status=$$?; grep 'skips\|^SCAN FAIL' $(VERIFY)/scan_broken.log; test $$status -ne 0
	grep -q '^SCAN FAIL chain 0: expected length [0-9]*, seen' $(VERIFY)/scan_broken.log

# ==========================================================================
# Flat timing
# ==========================================================================
# The top and its four slots as one design, from the netlists and SPEF of
# the last whole sign-off runs in FLAT_SIGNOFF; the slot's SPEF is read
# into each instance. One mode at one corner a laypnr session, at most
# FLAT_JOBS at a time, then the summary judges all four together, so a
# session that failed or left a section out fails the check.

FLAT_DIR             ?= $(VERIFY)/flat_timing
FLAT_SIGNOFF         ?= $(BUILD)/signoff
FLAT_JOBS            ?= 4
FLAT_MODES           := func shift
FLAT_CORNERS         := slow fast
FLAT_SESSIONS         = $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)-,$(FLAT_CORNERS)))
FLAT_TARGETS          = $(addprefix flat-timing-,$(FLAT_SESSIONS))

FLAT_SDC_func        := constraints/dcss_func.sdc
FLAT_SDC_shift       := constraints/dcss_shift.sdc
FLAT_CLOCKS_func     := core_clk lane0_clk lane1_clk lane2_clk lane3_clk hclk
FLAT_CLOCKS_shift    := core_clk
FLAT_LIBS_slow        = $(STD_SLOW_LIB) $(slot_MACRO_SLOW_LIBS)
FLAT_LIBS_fast        = $(STD_FAST_LIB) $(slot_MACRO_FAST_LIBS)
FLAT_EXTRACTION_slow := slow_1p08V_125C
FLAT_EXTRACTION_fast := fast_1p32V_m40C

# $(1) level, $(2) corner; FLAT_SPEF_<level>_<corner> replaces one SPEF.
flat_spef   = $(or $(FLAT_SPEF_$(1)_$(2)),$(FLAT_SIGNOFF)/$(1)/parasitics/$(FLAT_EXTRACTION_$(2)).spef)
flat_mode   = $(word 1,$(subst -, ,$*))
flat_corner = $(word 2,$(subst -, ,$*))

.PHONY: flat-timing flat-timing-summary flat-timing-fail $(FLAT_TARGETS)

# The sessions' failures are judged by the summary.
flat-timing:
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	-$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(FLAT_TARGETS)
	$(MAKE) --no-print-directory flat-timing-summary

$(FLAT_TARGETS): flat-timing-%:
	rm -rf $(FLAT_DIR)/$* && mkdir -p $(FLAT_DIR)/$*
	FLAT_STEP=session FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) FLAT_OUT=$(FLAT_DIR)/$* \
	  FLAT_LIBS="$(FLAT_LIBS_$(flat_corner))" FLAT_SDC=$(FLAT_SDC_$(flat_mode)) FLAT_CLOCKS="$(FLAT_CLOCKS_$(flat_mode))" \
	  FLAT_SLOT_NETLIST=$(FLAT_SIGNOFF)/slot/layout/final.v FLAT_SLOT_SPEF=$(call flat_spef,slot,$(flat_corner)) \
	  FLAT_DCSS_NETLIST=$(FLAT_SIGNOFF)/dcss/layout/final.v FLAT_DCSS_SPEF=$(call flat_spef,dcss,$(flat_corner)) \
	  $(call layout_check,scripts/flat_timing.tcl) > $(FLAT_DIR)/$*/session.log 2>&1; \
	  status=$$?; echo $$status > $(FLAT_DIR)/$*/exit; grep '^flat_timing:' $(FLAT_DIR)/$*/session.log; \
	  test $$status -eq 0

flat-timing-summary:
	FLAT_STEP=summary FLAT_DIR=$(FLAT_DIR) FLAT_SESSIONS="$(FLAT_SESSIONS)" FLAT_REPORT=$(FLAT_DIR)/summary.txt \
	  FLAT_CLOCKS_func="$(FLAT_CLOCKS_func)" FLAT_CLOCKS_shift="$(FLAT_CLOCKS_shift)" tclsh scripts/flat_timing.tcl

# A slot SPEF named where there is none must fail the check: both fast
# sessions stop at the missing file and the summary finds no figures.
flat-timing-fail:
	mkdir -p $(VERIFY)
	! $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(VERIFY)/flat_timing_fail \
	  FLAT_SPEF_slot_fast=$(VERIFY)/flat_timing_fail/none/slot.spef > $(VERIFY)/flat_timing_fail.log 2>&1
	grep '^flat_timing: missing .*none/slot.spef' $(VERIFY)/flat_timing_fail.log
	grep -A3 '^FAIL' $(VERIFY)/flat_timing_fail/summary.txt

# ==========================================================================
# ECO 1: tracking windows inside the aligner
# ==========================================================================
# Each case of the patched testbench's early_enable run, on the released
# and on the patched RTL, with a probe bound into the testbench that prints
# each lane's tracking length. A diagnostic for the run records; the
# testbench's own verdict is what counts.
ECO1_PROBE_DIR   = $(ECO1)/verify/probe
ECO1_PROBE_CASES = 0 1 2 3 4 5 6 7 8 9 10 11 12

.PHONY: eco1-probe
eco1-probe: eco1-src
	rm -rf $(ECO1_PROBE_DIR) && mkdir -p $(ECO1_PROBE_DIR)
	for set in release patched; do \
	  rtl="$(RTL)"; [ $$set = release ] || rtl="$(ECO1_RTL)"; \
	  for case in $(ECO1_PROBE_CASES); do \
	    $(SIM_TOOL) sim $(XPROP_MODELS) $$rtl $(ECO1_SRC)/tb/ahb_manager.sv $(ECO1_SRC)/tb/dcss_tb.sv \
	      tests/eco1/tracking_probe.sv --top dcss_tb --seed 1 --threads $(THREADS) --build-threads $(THREADS) \
	      +test=early_enable +early_case=$$case > $(ECO1_PROBE_DIR)/$${set}_case$$case.log 2>&1; \
	    echo "$$set case $$case: exit $$?"; \
	    grep -h '^PROBE\|^BENCH' $(ECO1_PROBE_DIR)/$${set}_case$$case.log | tail -6; \
	  done; \
	done > $(ECO1_PROBE_DIR)/summary.txt
	cat $(ECO1_PROBE_DIR)/summary.txt
