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
# Both levels' final netlists and SPEF, one corner a laypnr session. Under
# FLAT_PARASITICS=estimate a level that has no SPEF yet is read from its
# FLAT_STAGE database, with parasitics estimated from the placement.

FLAT_DIR        = $(VERIFY)/flat_timing
FLAT_PARASITICS ?= spef
FLAT_STAGE      ?= 3_place
SRAM_LIB_NAMES   = $(SRAM_2P) $(SRAM_1P)
FLAT_LIBS_slow   = $(STD_SLOW_LIB) $(foreach sram,$(SRAM_LIB_NAMES),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
FLAT_LIBS_fast   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(foreach sram,$(SRAM_LIB_NAMES),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# $(1) corner, $(2) level: the final netlist and SPEF, or under 'estimate'
# for a level without them, both written from the placement
define flat_inputs
	final=$(BUILD)/$(2)/results/6_final; \
	if [ -f $$final.v ] && [ -f $$final.spef ]; then \
	  ln -sf $$(realpath $$final.v) $(FLAT_DIR)/$(1)/$(2).v; \
	  ln -sf $$(realpath $$final.spef) $(FLAT_DIR)/$(1)/$(2).spef; \
	  echo "$(2) extracted" >> $(FLAT_DIR)/$(1)/sources; \
	elif [ "$(FLAT_PARASITICS)" = estimate ]; then \
	  FLAT_STEP=estimate FLAT_CORNER=$(1) FLAT_LIBS="$(FLAT_LIBS_$(1))" \
	    FLAT_DB=$(BUILD)/$(2)/results/$(FLAT_STAGE).odb FLAT_RC=$(PLATFORM_DIR)/setRC.tcl \
	    FLAT_NETLIST_OUT=$(FLAT_DIR)/$(1)/$(2).v FLAT_SPEF_OUT=$(FLAT_DIR)/$(1)/$(2).spef \
	    $(PNR_TOOL) -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)/estimate_$(2).log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/$(1)/estimate_$(2).log; exit 1; }; \
	  echo "$(2) estimated from $(FLAT_STAGE)" >> $(FLAT_DIR)/$(1)/sources; \
	else \
	  echo "$(2) has no $$final.v and $$final.spef"; \
	fi
endef

flat-timing: flat-timing-slow flat-timing-fast

flat-timing-%:
	rm -rf $(FLAT_DIR)/$* && mkdir -p $(FLAT_DIR)/$*
	$(call flat_inputs,$*,slot)
	$(call flat_inputs,$*,dcss)
	FLAT_STEP=report FLAT_CORNER=$* FLAT_LIBS="$(FLAT_LIBS_$*)" FLAT_SDC=$(dcss_SDC) \
	  FLAT_SOURCE="$$(paste -sd, $(FLAT_DIR)/$*/sources | sed 's/,/, /g')" \
	  FLAT_SLOT_NETLIST=$(FLAT_DIR)/$*/slot.v FLAT_SLOT_SPEF=$(FLAT_DIR)/$*/slot.spef \
	  FLAT_DCSS_NETLIST=$(FLAT_DIR)/$*/dcss.v FLAT_DCSS_SPEF=$(FLAT_DIR)/$*/dcss.spef \
	  FLAT_REPORT=$(FLAT_DIR)/$*/table.txt \
	  $(PNR_TOOL) -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*/report.log 2>&1; \
	  status=$$?; sed -n '/^Flat timing/,$$p' $(FLAT_DIR)/$*/report.log; grep '^flat_timing:' $(FLAT_DIR)/$*/report.log; \
	  test $$status -eq 0
