# ==========================================================================
# sp_latency.mk: latency and single-port checks of the derivative
# ==========================================================================
# Included by the top Makefile after mk/sp.mk. Each filter state memory
# now has one port, so a word that the old memory wrote and read in one
# cycle waits a cycle in a register; release 2.1's RTL and the
# derivative's must still give the same latency lines, section output
# cycles and first DAC output, at both core periods.
#
# Each run takes one simulation thread and the simulator a second beside
# it, so SP_LATENCY_JOBS runs side by side fill THREADS.

SP_LATENCY          := $(SP_VERIFY)/latency
SP_LATENCY_DESIGN   := designs/dcss_sp.json
SP_LATENCY_PERIODS  := 6.667 7.5
SP_LATENCY_JOBS      = $(shell echo $$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )))
SP_LATENCY_TIMEOUT  := 1800
SP_LATENCY_MONITOR  := tests/g150/dac_monitor.sv
SP_LATENCY_BENCH     = $(SP_SRC)/tb/ahb_manager.sv $(SP_SRC)/tb/dcss_tb.sv
SP_LATENCY_SPOIL    := tests/sp/slot_extra_stage.patch
SP_LATENCY_FAIL     := $(SP_LATENCY)_fail

.PHONY: sp-latency sp-latency-fail sp-assert sp-assert-fail

# ==========================================================================
# Runs
# ==========================================================================

# $(1) folder: the run list of the design description
define sp_latency_list
	python3 scripts/latency_compare.py runs $(SP_LATENCY_DESIGN) > $(1)/runs.tsv
endef

# $(1) folder, $(2) set names, $(3) periods: every run of $(1)/runs.tsv for
# each set at each period, on the RTL files listed in $(1)/SET.f
define sp_latency_runs
	start=$$(date +%s); jobs=0; \
	for period in $(3); do for set in $(2); do \
	  mkdir -p $(1)/$$period/$$set; \
	  while IFS=$$'\t' read -r run args; do \
	    if [ $$jobs -ge $(SP_LATENCY_JOBS) ]; then wait -n; jobs=$$((jobs - 1)); fi; \
	    ( began=$$(date +%s); \
	      timeout $(SP_LATENCY_TIMEOUT) $(SIM_TOOL) sim $(XPROP_MODELS) -f $(1)/$$set.f $(SP_LATENCY_BENCH) \
	        $(SP_LATENCY_MONITOR) --top dcss_tb --seed 1 --threads 1 --build-threads 1 \
	        $$args +period_ns=$$period < /dev/null > $(1)/$$period/$$set/$$run.log 2>&1; \
	      status=$$?; echo $$status > $(1)/$$period/$$set/$$run.status; \
	      echo "$$period $$set $$run: exit $$status, $$(( $$(date +%s) - began )) s" ) & \
	    jobs=$$((jobs + 1)); \
	  done < $(1)/runs.tsv; \
	done; done; \
	wait; \
	echo "runs of $(2) at $(3) ns, $(SP_LATENCY_JOBS) at a time: $$(( $$(date +%s) - start )) s" | tee $(1)/time.txt
endef

# $(1) folder, $(2) reference set, $(3) compared set, $(4) periods: one
# comparison a period into PERIOD/summary.txt, printed; the count of
# periods whose comparison failed is left in $$failed.
define sp_latency_compare
	failed=0; \
	for period in $(4); do \
	  python3 scripts/latency_compare.py compare --runs $(1)/runs.tsv --period-ns $$period \
	    $(1)/$$period/$(2) $(1)/$$period/$(3) > $(1)/$$period/summary.txt 2>&1; status=$$?; \
	  cat $(1)/$$period/summary.txt; echo "latency at $$period ns: exit $$status"; echo; \
	  [ $$status -eq 0 ] && grep -q '^LATENCY CHECK PASS' $(1)/$$period/summary.txt || failed=$$((failed + 1)); \
	done;
endef

# ==========================================================================
# Latency against release 2.1
# ==========================================================================

sp-latency: r21-src sp-src
	rm -rf $(SP_LATENCY) && mkdir -p $(SP_LATENCY)
	$(call sp_latency_list,$(SP_LATENCY))
	printf '%s\n' $(R21_RTL) > $(SP_LATENCY)/r21.f
	printf '%s\n' $(SP_RTL) > $(SP_LATENCY)/sp.f
	grep -q 'sram_1p_256x32 u_int_state' $(SP_SRC)/rtl/slot.sv
	$(call sp_latency_runs,$(SP_LATENCY),r21 sp,$(SP_LATENCY_PERIODS))
	$(call sp_latency_compare,$(SP_LATENCY),r21,sp,$(SP_LATENCY_PERIODS)) \
	  echo "sp-latency: $$failed of $(words $(SP_LATENCY_PERIODS)) periods differ or failed"; test $$failed -eq 0

# The derivative with one register stage more inside the slot: the bench
# still passes, and the check must report every run one cycle late at
# both periods. The grade's spoiling patch stopped applying once the
# derivative gated its settings registers, so the derivative has its own.
SP_LATENCY_FAIL_RTL = $(patsubst $(SP_SRC)/rtl/%,$(SP_LATENCY_FAIL)/src/rtl/%,$(SP_RTL))

sp-latency-fail: r21-src sp-src
	rm -rf $(SP_LATENCY_FAIL) && mkdir -p $(SP_LATENCY_FAIL)/src
	cp -r $(SP_SRC)/rtl $(SP_LATENCY_FAIL)/src/
	patch -s -d $(SP_LATENCY_FAIL)/src -p1 --no-backup-if-mismatch < $(SP_LATENCY_SPOIL)
	grep -q 'in_frame_reg <= in_frame_stage;' $(SP_LATENCY_FAIL)/src/rtl/slot.sv
	grep -q 'sram_1p_256x32 u_int_state' $(SP_LATENCY_FAIL)/src/rtl/slot.sv
	$(call sp_latency_list,$(SP_LATENCY_FAIL))
	printf '%s\n' $(R21_RTL) > $(SP_LATENCY_FAIL)/r21.f
	printf '%s\n' $(SP_LATENCY_FAIL_RTL) > $(SP_LATENCY_FAIL)/spoiled.f
	$(call sp_latency_runs,$(SP_LATENCY_FAIL),r21 spoiled,$(SP_LATENCY_PERIODS))
	$(call sp_latency_compare,$(SP_LATENCY_FAIL),r21,spoiled,$(SP_LATENCY_PERIODS)) \
	  echo "latency check on the spoiled derivative: $$failed of $(words $(SP_LATENCY_PERIODS)) periods fail"; \
	  test $$failed -eq $(words $(SP_LATENCY_PERIODS))
	for period in $(SP_LATENCY_PERIODS); do \
	  grep -q '^LATENCY CHECK FAIL' $(SP_LATENCY_FAIL)/$$period/summary.txt && \
	  grep -q '^DIFFERS .* lane_latency_cycles #' $(SP_LATENCY_FAIL)/$$period/summary.txt && \
	  grep -q '^DIFFERS .* dac_first_valid_cycle #' $(SP_LATENCY_FAIL)/$$period/summary.txt || exit 1; \
	done
	@passed=$$(grep -l '^BENCH PASS' $(SP_LATENCY_FAIL)/*/spoiled/*.log | wc -l); \
	  echo "sp-latency-fail: the check failed on the spoiled derivative; the bench itself passed $$passed of $$(( $$(wc -l < $(SP_LATENCY_FAIL)/runs.tsv) * $(words $(SP_LATENCY_PERIODS)) )) runs"

# ==========================================================================
# Single-port assertion
# ==========================================================================
# The wrapper of the single-port macro flags a read and a write in one
# cycle. One short run of the locked bench on the derivative must pass
# without that message, and on a copy with one interpolator write moved
# into a read cycle must fail with it as its first error: the bench's own
# output check fails too, a few cycles later.
SP_ASSERT             := $(SP_VERIFY)/assert
SP_ASSERT_RUN         := +test=workload
SP_ASSERT_PERIOD      := 6.667
SP_ASSERT_SPOIL       := tests/sp/write_in_read.patch
SP_ASSERT_MESSAGE     := u_int_state: read and write in the same cycle at address
SP_ASSERT_SPOILED_RTL  = $(patsubst $(SP_SRC)/rtl/%,$(SP_ASSERT)/src/rtl/%,$(SP_RTL))

# $(1) run name, $(2) RTL files; the exit status is left in $$status.
define sp_assert_run
	timeout $(SP_LATENCY_TIMEOUT) $(SIM_TOOL) sim $(XPROP_MODELS) $(2) $(SP_LATENCY_BENCH) --top dcss_tb --seed 1 \
	  --threads $(THREADS) --build-threads $(THREADS) $(SP_ASSERT_RUN) +period_ns=$(SP_ASSERT_PERIOD) \
	  < /dev/null > $(SP_ASSERT)/$(1).log 2>&1; status=$$?; \
	  grep -m3 'read and write in the same cycle\|^BENCH' $(SP_ASSERT)/$(1).log; echo "$(1): exit $$status";
endef

sp-assert: sp-src
	mkdir -p $(SP_ASSERT)
	$(call sp_assert_run,derivative,$(SP_RTL)) \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(SP_ASSERT)/derivative.log && \
	  ! grep -q 'read and write in the same cycle' $(SP_ASSERT)/derivative.log

sp-assert-fail: sp-src
	rm -rf $(SP_ASSERT)/src && mkdir -p $(SP_ASSERT)/src
	cp -r $(SP_SRC)/rtl $(SP_ASSERT)/src/
	patch -s -d $(SP_ASSERT)/src -p1 --no-backup-if-mismatch < $(SP_ASSERT_SPOIL)
	grep -q "assign store       = pending && run && (cycle == 4'd1);" $(SP_ASSERT)/src/rtl/fir_interpolator.sv
	$(call sp_assert_run,write_in_read,$(SP_ASSERT_SPOILED_RTL)) \
	  test $$status -ne 0 && ! grep -qx 'BENCH PASS' $(SP_ASSERT)/write_in_read.log && \
	  grep -m1 '^ERROR' $(SP_ASSERT)/write_in_read.log | grep -q '$(SP_ASSERT_MESSAGE)'
