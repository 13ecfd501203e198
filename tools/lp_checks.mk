# ==========================================================================
# lp_checks.mk: simulations of the low-power revision
# ==========================================================================
# Included by the top Makefile after tools/sp_latency.mk, whose run and
# comparison steps these take. The latency check compares release 2.1's
# RTL and the revision's through the locked bench at both core periods;
# the lockstep bench runs the revision's slot beside release 2.1's; the
# slot bench runs the revision's slot against the model at every R. Each
# has a spoiled copy that must fail.

LP_LATENCY        := $(LP_VERIFY)/latency
LP_LATENCY_FAIL   := $(LP_LATENCY)_fail
LP_LATENCY_DESIGN := designs/dcss_lp.json
LP_LATENCY_SPOIL  := tests/lp/slot_extra_stage.patch
LP_LOCKSTEP_LIST  := $(LP_LOCKSTEP)/lockstep.f
LP_LOCKSTEP_SPOIL := 3

.PHONY: lp-latency lp-latency-fail lp-lockstep-sim lp-lockstep-fail lp-slot-bench

# The runs take the locked testbench from the revision's own patched
# sources, which make signoff and CI build, not from the derivative's.
lp-latency lp-latency-fail: SP_LATENCY_BENCH = $(LP_SRC)/tb/ahb_manager.sv $(LP_SRC)/tb/dcss_tb.sv

# ==========================================================================
# Latency against release 2.1
# ==========================================================================

define lp_latency_list
	python3 scripts/latency_compare.py runs $(LP_LATENCY_DESIGN) > $(1)/runs.tsv
endef

lp-latency: r21-src lp-src
	rm -rf $(LP_LATENCY) && mkdir -p $(LP_LATENCY)
	$(call lp_latency_list,$(LP_LATENCY))
	printf '%s\n' $(R21_RTL) > $(LP_LATENCY)/r21.f
	printf '%s\n' $(LP_RTL) > $(LP_LATENCY)/lp.f
	grep -q 'u_x_gate' $(LP_SRC)/rtl/slot.sv
	$(call sp_latency_runs,$(LP_LATENCY),r21 lp,$(SP_LATENCY_PERIODS))
	$(call sp_latency_compare,$(LP_LATENCY),r21,lp,$(SP_LATENCY_PERIODS)) \
	  echo "lp-latency: $$failed of $(words $(SP_LATENCY_PERIODS)) periods differ or failed"; test $$failed -eq 0

# The revision with one register stage more inside the slot: the bench
# still passes, and the check must report every run one cycle late at
# both periods.
LP_LATENCY_FAIL_RTL = $(patsubst $(LP_SRC)/rtl/%,$(LP_LATENCY_FAIL)/src/rtl/%,$(LP_RTL))

lp-latency-fail: r21-src lp-src
	rm -rf $(LP_LATENCY_FAIL) && mkdir -p $(LP_LATENCY_FAIL)/src
	cp -r $(LP_SRC)/rtl $(LP_LATENCY_FAIL)/src/
	patch -s -d $(LP_LATENCY_FAIL)/src -p1 --no-backup-if-mismatch < $(LP_LATENCY_SPOIL)
	grep -q 'in_frame_reg <= in_frame_stage;' $(LP_LATENCY_FAIL)/src/rtl/slot.sv
	$(call lp_latency_list,$(LP_LATENCY_FAIL))
	printf '%s\n' $(R21_RTL) > $(LP_LATENCY_FAIL)/r21.f
	printf '%s\n' $(LP_LATENCY_FAIL_RTL) > $(LP_LATENCY_FAIL)/spoiled.f
	$(call sp_latency_runs,$(LP_LATENCY_FAIL),r21 spoiled,$(SP_LATENCY_PERIODS))
	$(call sp_latency_compare,$(LP_LATENCY_FAIL),r21,spoiled,$(SP_LATENCY_PERIODS)) \
	  echo "latency check on the spoiled revision: $$failed of $(words $(SP_LATENCY_PERIODS)) periods fail"; \
	  test $$failed -eq $(words $(SP_LATENCY_PERIODS))
	for period in $(SP_LATENCY_PERIODS); do \
	  grep -q '^LATENCY CHECK FAIL' $(LP_LATENCY_FAIL)/$$period/summary.txt && \
	  grep -q '^DIFFERS .* lane_latency_cycles #' $(LP_LATENCY_FAIL)/$$period/summary.txt && \
	  grep -q '^DIFFERS .* dac_first_valid_cycle #' $(LP_LATENCY_FAIL)/$$period/summary.txt || exit 1; \
	done
	@passed=$$(grep -l '^BENCH PASS' $(LP_LATENCY_FAIL)/*/spoiled/*.log | wc -l); \
	  echo "lp-latency-fail: the check failed on the spoiled revision; the bench itself passed $$passed of $$(( $$(wc -l < $(LP_LATENCY_FAIL)/runs.tsv) * $(words $(SP_LATENCY_PERIODS)) )) runs"

# ==========================================================================
# Lockstep bench and slot bench
# ==========================================================================
# The cell and SRAM models of the slot bench's list, the revision's slot,
# release 2.1's renamed units and the bench. The spoiled copy keeps the
# datapath's clock for LP_LOCKSTEP_SPOIL cycles after a run, fewer than
# its registers need to come to rest, and must fail.

# $(1) list, $(2) folder of the revision's slot units
define lp_lockstep_list
	{ grep -v '^rtl/\|^tests/\|^//' tests/sp/slot_rate.f; \
	  for unit in dcss_tables_pkg round_saturate nco complex_mixer cic_decimator fir_decimator fir_interpolator \
	              cic_interpolator sram_2p_256x32 sram_1p_256x32 clock_gate slot; do echo $(2)/$$unit.sv; done; \
	  for unit in $(LP_REF_UNITS); do echo $(LP_LOCKSTEP)/ref/$$unit.sv; done; \
	  echo tests/lp/lockstep_tb.sv; echo tests/lp/lockstep_inner.sv; } > $(1)
endef

lp-lockstep-sim: lp-lockstep
	$(call lp_lockstep_list,$(LP_LOCKSTEP_LIST),$(LP_SRC)/rtl)
	for seed in 1 2 3; do \
	  $(SIM_TOOL) sim -f $(LP_LOCKSTEP_LIST) --top lockstep_tb --top lockstep_inner +seed=$$seed < /dev/null > $(LP_LOCKSTEP)/seed$$seed.log 2>&1; \
	  status=$$?; grep '^LOCKSTEP' $(LP_LOCKSTEP)/seed$$seed.log; \
	  test $$status -eq 0 && tail -1 $(LP_LOCKSTEP)/seed$$seed.log | grep -q '^BENCH PASS' && \
	    grep -q '^LOCKSTEP PASS' $(LP_LOCKSTEP)/seed$$seed.log || exit 1; \
	done

lp-lockstep-fail: lp-lockstep
	rm -rf $(LP_LOCKSTEP)/spoiled && mkdir -p $(LP_LOCKSTEP)/spoiled
	cp $(LP_SRC)/rtl/*.sv $(LP_LOCKSTEP)/spoiled/
	sed -i 's/localparam int SETTLE             = 15;/localparam int SETTLE             = $(LP_LOCKSTEP_SPOIL);/' \
	  $(LP_LOCKSTEP)/spoiled/slot.sv
	grep -q 'SETTLE             = $(LP_LOCKSTEP_SPOIL);' $(LP_LOCKSTEP)/spoiled/slot.sv
	$(call lp_lockstep_list,$(LP_LOCKSTEP)/spoiled.f,$(LP_LOCKSTEP)/spoiled)
	$(SIM_TOOL) sim -f $(LP_LOCKSTEP)/spoiled.f --top lockstep_tb --top lockstep_inner +seed=1 < /dev/null > $(LP_LOCKSTEP)/spoiled.log 2>&1; \
	  status=$$?; grep -m1 'LOCKSTEP' $(LP_LOCKSTEP)/spoiled.log; echo "datapath clock stopped too soon: exit $$status"; \
	  test $$status -ne 0 && grep -q '^LOCKSTEP FAIL' $(LP_LOCKSTEP)/spoiled.log

lp-slot-bench: lp-src
	$(MAKE) --no-print-directory sp-slot-bench SP_BENCH_RTL=$(LP_SRC)/rtl SP_BENCH_DIR=$(LP_VERIFY)/slot_bench
