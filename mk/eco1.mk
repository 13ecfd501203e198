# ==========================================================================
# eco1.mk: functional ECO 1 of the top, release 1.1
# ==========================================================================
# Included by the top Makefile. The patched RTL and testbench are copies
# under build/dcss_eco1/src; the released sources stay as they are. The
# patched RTL is synthesized with the released settings into its own
# build root, and the edits of the routed top come from comparing that
# netlist with the released routed netlist.

ECO1            := $(BUILD)/dcss_eco1
ECO1_SRC        := $(ECO1)/src
ECO1_PATCHES    := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO1_REGISTERS  := eco/eco1_registers.txt
ECO1_RTL         = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))
ECO1_SYNTH_ROOT := $(ECO1)/patched
ECO1_NETLIST    := $(ECO1_SYNTH_ROOT)/dcss/synth/dcss.v
ECO1_EDITS      := $(ECO1)/eco/netlist_edits.tcl
ECO1_SUMMARY    := $(ECO1)/eco/summary.txt
ECO1_EXCEPT     := signoff/dcss_eco1_except.toml
ECO1_LIBS        = $(STD_SLOW_LIB) $(BUILD)/slot/results/slot_slow.lib

.PHONY: eco1-src eco1-synth eco1-edits eco1-except eco1-except-check eco1-equiv eco1-signoff

# ==========================================================================
# Patched sources
# ==========================================================================
# The released RTL and testbench are copied and patched together, and the
# copy is renewed only when a source or a patch changes.
ECO1_SRC_INPUTS = $(RTL) tb/dcss_tb.sv tb/ahb_manager.sv $(ECO1_PATCHES)

eco1-src:
	$(call stage,$(ECO1)/stamps/src,$(ECO1_SRC_INPUTS),do-eco1-src)

do-eco1-src:
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done

# ==========================================================================
# Synthesis and netlist edits
# ==========================================================================
# The released synthesis stage, with its own settings, on the patched RTL
# and under its own build root.
eco1-synth: eco1-src
	$(call stage,$(ECO1)/stamps/synth,$(ECO1_RTL) $(dcss_SDC) tools/synth.tcl tools/tools.mk,do-eco1-synth)

do-eco1-synth:
	$(MAKE) --no-print-directory do-synth-dcss BUILD=$(ECO1_SYNTH_ROOT) dcss_RTL="$(ECO1_RTL)"

# The edits compare the patched netlist with the released routed one, whose
# placement picks the nearest copy of a signal that the patched logic reads.
eco1-edits: eco1-synth dcss
	$(call stage,$(ECO1)/stamps/edits,$(ECO1_NETLIST) $(BUILD)/dcss/results/6_final.v $(BUILD)/dcss/results/6_final.def \
	  $(ECO1_REGISTERS) scripts/eco_cones.py,do-eco1-edits)

do-eco1-edits:
	mkdir -p $(dir $(ECO1_EDITS))
	python3 scripts/eco_cones.py $(BUILD)/dcss/results/6_final.v $(BUILD)/dcss/results/6_final.def $(ECO1_NETLIST) $(ECO1_REGISTERS) \
	  $(ECO1_EDITS) $(ECO1_SUMMARY) $(ECO1_LIBS)
	head -9 $(ECO1_SUMMARY)

# The frozen placement's except list names the cells that the edits leave
# dead. It is committed, so it is written by hand with this target and
# checked against the edits on every build.
eco1-except: eco1-edits
	python3 scripts/eco_except.py $(ECO1_SUMMARY) > $(ECO1_EXCEPT)

eco1-except-check: eco1-edits
	python3 scripts/eco_except.py $(ECO1_SUMMARY) | cmp -s - $(ECO1_EXCEPT) \
	  || { echo "eco1: $(ECO1_EXCEPT) differs from the edits; run make eco1-except"; exit 1; }

# ==========================================================================
# Checks and sign-off
# ==========================================================================
# The ECO's final netlist against the patched RTL, slots as black boxes
eco1-equiv:
	$(MAKE) --no-print-directory equiv-dcss RTL="$(ECO1_RTL)" VERIFY=$(ECO1)/verify \
	  EQUIV_SOURCE_dcss=$(ECO1)/results/6_final.odb

eco1-signoff:
	signoff run signoff/dcss_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS)

# ==========================================================================
# Own checks of the ECO's layout
# ==========================================================================
# The released checks, pointed at the ECO's top: its scan chains, which
# the ECO leaves as they were, traced in the final database and shifted
# in the final netlist; four-state start-up on the patched RTL and
# netlist; flat timing on the ECO's sign-off extraction with the released
# slot's.
ECO1_VERIFY := $(ECO1)/verify
ECO1_FLAT   := $(ECO1)/flat_signoff

.PHONY: eco1-own-checks eco1-check-scan eco1-scan-sim eco1-xprop eco1-flat-timing

eco1-own-checks:
	$(MAKE) --no-print-directory eco1-check-scan eco1-scan-sim eco1-xprop eco1-equiv eco1-flat-timing

eco1-check-scan:
	mkdir -p $(ECO1_VERIFY)
	CHECK_DB=$(ECO1)/results/6_final.odb CHECK_CHAINS=$(BUILD)/dcss/scan_chains.txt \
	  CHECK_SDC=$(dcss_SDC) CHECK_LIBS="$(STD_SLOW_LIB) $(BUILD)/slot/results/slot_slow.lib" \
	  $(call layout_check,scripts/check_scan.tcl) > $(ECO1_VERIFY)/check_scan.txt 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL)' $(ECO1_VERIFY)/check_scan.txt; exit $$status

eco1-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(ECO1_VERIFY)/scan \
	  SCAN_ARGS="$(call scan_source,slot) $(BUILD)/slot/scan_chains.txt $(ECO1)/results/6_final.v $(BUILD)/dcss/scan_chains.txt"

eco1-xprop:
	$(MAKE) --no-print-directory xprop RTL="$(ECO1_RTL)" XPROP_DIR=$(ECO1_VERIFY)/xprop \
	  XPROP_NETS="$(BUILD)/slot/synth/slot.v $(ECO1_NETLIST)"

# Flat timing reads a sign-off folder by level: the released slot's and
# the ECO's top, linked under the level names.
eco1-flat-timing:
	rm -rf $(ECO1_FLAT) && mkdir -p $(ECO1_FLAT)
	ln -s $(abspath $(BUILD)/signoff/slot) $(ECO1_FLAT)/slot
	ln -s $(abspath $(BUILD)/signoff/dcss_eco1) $(ECO1_FLAT)/dcss
	$(MAKE) --no-print-directory flat-timing FLAT_SIGNOFF=$(ECO1_FLAT) FLAT_DIR=$(ECO1_VERIFY)/flat_timing

# ==========================================================================
# Layout
# ==========================================================================
# The stages of mk/eco1_layout.mk on the edits above; eco1 is the whole ECO.
.PHONY: eco1
eco1-netlist: eco1-edits
eco1: eco1-final
