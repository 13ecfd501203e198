# ==========================================================================
# r51_checks.mk: simulations of release 5.1
# ==========================================================================
# Included by the top Makefile after mk/r51.mk. The three mends' benches
# run on release 5.1's sources and must pass, and on release 5.0's, where
# each must fail. The latency check compares release 5.0's RTL and 5.1's
# through the locked bench at both core periods; the lockstep bench runs
# 5.1's slot beside release 2.1's; the slot bench runs it against the
# model at every R.

R51_LATENCY       := $(R51_VERIFY)/latency
R51_LATENCY_FAIL  := $(R51_LATENCY)_fail
R51_LATENCY_SPOIL := tests/lp/slot_extra_stage.patch
R51_LOCKSTEP      := $(R51_VERIFY)/lockstep
R51_MENDS         := $(R51_VERIFY)/mends
R51_BENCHES       := align_word coef_stop lane_reset

.PHONY: r51-mends r51-mends-fail r51-latency r51-latency-fail r51-lockstep-sim r51-lockstep-fail r51-slot-bench

r51-latency r51-latency-fail: SP_LATENCY_BENCH = $(R51_SRC)/tb/ahb_manager.sv $(R51_SRC)/tb/dcss_tb.sv

# ==========================================================================
# Benches of the three mends
# ==========================================================================
# $(1) folder of the sources' rtl, $(2) output folder: each bench's list
# with the folder put in, one run each, the log's verdict line printed
R51_BENCH_TOP_align_word := align_word_tb
R51_BENCH_TOP_coef_stop  := coef_stop_tb
R51_BENCH_TOP_lane_reset := lane_reset_tb

define r51_benches
	mkdir -p $(2)
	for bench in $(R51_BENCHES); do \
	  sed 's#^rtl/#$(1)/#' tests/r51/$$bench.f > $(2)/$$bench.f || exit 1; \
	done
	for bench in $(R51_BENCHES); do \
	  case $$bench in align_word) top=$(R51_BENCH_TOP_align_word);; coef_stop) top=$(R51_BENCH_TOP_coef_stop);; \
	    lane_reset) top=$(R51_BENCH_TOP_lane_reset);; esac; \
	  began=$$(date +%s); \
	  $(SIM_TOOL) sim -f $(2)/$$bench.f --top $$top -nospecify < /dev/null > $(2)/$$bench.log 2>&1; \
	  echo $$? > $(2)/$$bench.status; \
	  echo "$$bench: exit $$(cat $(2)/$$bench.status), $$(( $$(date +%s) - began )) s, $$(grep '^BENCH' $(2)/$$bench.log | tail -1)"; \
	done
endef

# The lane reset bench runs at 7.5 ns by default, and once more at 6.667 ns.
r51-mends: r51-src
	$(call r51_benches,$(R51_SRC)/rtl,$(R51_MENDS)/r51)
	$(SIM_TOOL) sim -f $(R51_MENDS)/r51/lane_reset.f --top $(R51_BENCH_TOP_lane_reset) -nospecify +core_ps=6667 \
	  < /dev/null > $(R51_MENDS)/r51/lane_reset_fast.log 2>&1; echo $$? > $(R51_MENDS)/r51/lane_reset_fast.status
	echo "lane_reset at 6.667 ns: exit $$(cat $(R51_MENDS)/r51/lane_reset_fast.status), $$(grep '^BENCH' $(R51_MENDS)/r51/lane_reset_fast.log | tail -1)"
	for bench in $(R51_BENCHES) lane_reset_fast; do \
	  test "$$(cat $(R51_MENDS)/r51/$$bench.status)" = 0 && \
	  grep -v '^- ' $(R51_MENDS)/r51/$$bench.log | grep . | tail -1 | grep -q '^BENCH PASS' || exit 1; \
	done

# Release 5.0's sources must fail each bench on the fault it was written for.
r51-mends-fail: lp-src
	$(call r51_benches,$(LP_SRC)/rtl,$(R51_MENDS)/r50)
	for bench in $(R51_BENCHES); do \
	  test "$$(cat $(R51_MENDS)/r50/$$bench.status)" != 0 && grep -q '^BENCH FAIL' $(R51_MENDS)/r50/$$bench.log || \
	  { echo "r51-mends-fail: $$bench passed on release 5.0"; exit 1; }; \
	done

# ==========================================================================
# Latency against release 5.0
# ==========================================================================

r51-latency: lp-src r51-src
	rm -rf $(R51_LATENCY) && mkdir -p $(R51_LATENCY)
	python3 scripts/latency_compare.py runs designs/dcss_r51.json > $(R51_LATENCY)/runs.tsv
	printf '%s\n' $(LP_RTL) > $(R51_LATENCY)/r50.f
	printf '%s\n' $(R51_RTL) > $(R51_LATENCY)/r51.f
	grep -q 'u_lane0_core_release_sync' $(R51_SRC)/rtl/dcss.sv
	$(call sp_latency_runs,$(R51_LATENCY),r50 r51,$(SP_LATENCY_PERIODS))
	$(call sp_latency_compare,$(R51_LATENCY),r50,r51,$(SP_LATENCY_PERIODS)) \
	  echo "r51-latency: $$failed of $(words $(SP_LATENCY_PERIODS)) periods differ or failed"; test $$failed -eq 0

# Release 5.1 with one register stage more inside the slot: the bench
# still passes, and the check must report every run one cycle late at
# both periods.
R51_LATENCY_FAIL_RTL = $(patsubst $(R51_SRC)/rtl/%,$(R51_LATENCY_FAIL)/src/rtl/%,$(R51_RTL))

r51-latency-fail: lp-src r51-src
	rm -rf $(R51_LATENCY_FAIL) && mkdir -p $(R51_LATENCY_FAIL)/src
	cp -r $(R51_SRC)/rtl $(R51_LATENCY_FAIL)/src/
	patch -s -d $(R51_LATENCY_FAIL)/src -p1 --no-backup-if-mismatch < $(R51_LATENCY_SPOIL)
	grep -q 'in_frame_reg <= in_frame_stage;' $(R51_LATENCY_FAIL)/src/rtl/slot.sv
	python3 scripts/latency_compare.py runs designs/dcss_r51.json > $(R51_LATENCY_FAIL)/runs.tsv
	printf '%s\n' $(LP_RTL) > $(R51_LATENCY_FAIL)/r50.f
	printf '%s\n' $(R51_LATENCY_FAIL_RTL) > $(R51_LATENCY_FAIL)/spoiled.f
	$(call sp_latency_runs,$(R51_LATENCY_FAIL),r50 spoiled,$(SP_LATENCY_PERIODS))
	$(call sp_latency_compare,$(R51_LATENCY_FAIL),r50,spoiled,$(SP_LATENCY_PERIODS)) \
	  echo "latency check on the spoiled release: $$failed of $(words $(SP_LATENCY_PERIODS)) periods fail"; \
	  test $$failed -eq $(words $(SP_LATENCY_PERIODS))
	for period in $(SP_LATENCY_PERIODS); do \
	  grep -q '^LATENCY CHECK FAIL' $(R51_LATENCY_FAIL)/$$period/summary.txt && \
	  grep -q '^DIFFERS .* lane_latency_cycles #' $(R51_LATENCY_FAIL)/$$period/summary.txt && \
	  grep -q '^DIFFERS .* dac_first_valid_cycle #' $(R51_LATENCY_FAIL)/$$period/summary.txt || exit 1; \
	done

# ==========================================================================
# Lockstep bench and slot bench
# ==========================================================================
# Release 5.0's lockstep list with release 5.1's slot units and bench
# (which makes no coefficient request in the two cycles after cfg_enable
# falls, where release 2.1's reference is wrong); the spoiled
# copy keeps the datapath's clock for LP_LOCKSTEP_SPOIL cycles after a run
# and must fail, as release 5.0's.

r51-lockstep-sim: lp-lockstep r51-src
	mkdir -p $(R51_LOCKSTEP)
	$(call lp_lockstep_list,$(R51_LOCKSTEP)/lockstep.f,$(R51_SRC)/rtl)
	sed -i 's#^tests/lp/lockstep_tb.sv$$#$(R51_SRC)/tests/lp/lockstep_tb.sv#' $(R51_LOCKSTEP)/lockstep.f
	grep -qx '$(R51_SRC)/tests/lp/lockstep_tb.sv' $(R51_LOCKSTEP)/lockstep.f
	for seed in 1 2 3; do \
	  $(SIM_TOOL) sim -f $(R51_LOCKSTEP)/lockstep.f --top lockstep_tb --top lockstep_inner +seed=$$seed < /dev/null > $(R51_LOCKSTEP)/seed$$seed.log 2>&1; \
	  status=$$?; grep '^LOCKSTEP' $(R51_LOCKSTEP)/seed$$seed.log; \
	  test $$status -eq 0 && tail -1 $(R51_LOCKSTEP)/seed$$seed.log | grep -q '^BENCH PASS' && \
	    grep -q '^LOCKSTEP PASS' $(R51_LOCKSTEP)/seed$$seed.log || exit 1; \
	done

r51-lockstep-fail: lp-lockstep r51-src
	rm -rf $(R51_LOCKSTEP)/spoiled && mkdir -p $(R51_LOCKSTEP)/spoiled
	cp $(R51_SRC)/rtl/*.sv $(R51_LOCKSTEP)/spoiled/
	sed -i 's/localparam int SETTLE             = 15;/localparam int SETTLE             = $(LP_LOCKSTEP_SPOIL);/' \
	  $(R51_LOCKSTEP)/spoiled/slot.sv
	grep -q 'SETTLE             = $(LP_LOCKSTEP_SPOIL);' $(R51_LOCKSTEP)/spoiled/slot.sv
	$(call lp_lockstep_list,$(R51_LOCKSTEP)/spoiled.f,$(R51_LOCKSTEP)/spoiled)
	sed -i 's#^tests/lp/lockstep_tb.sv$$#$(R51_SRC)/tests/lp/lockstep_tb.sv#' $(R51_LOCKSTEP)/spoiled.f
	$(SIM_TOOL) sim -f $(R51_LOCKSTEP)/spoiled.f --top lockstep_tb --top lockstep_inner +seed=1 < /dev/null > $(R51_LOCKSTEP)/spoiled.log 2>&1; \
	  status=$$?; grep -m1 'LOCKSTEP' $(R51_LOCKSTEP)/spoiled.log; echo "datapath clock stopped too soon: exit $$status"; \
	  test $$status -ne 0 && grep -q '^LOCKSTEP FAIL' $(R51_LOCKSTEP)/spoiled.log

r51-slot-bench: r51-src
	$(MAKE) --no-print-directory sp-slot-bench SP_BENCH_RTL=$(R51_SRC)/rtl SP_BENCH_DIR=$(R51_VERIFY)/slot_bench
