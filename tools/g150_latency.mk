# ==========================================================================
# g150_latency.mk: latency of the 150 MHz grade against release 2.1's
# ==========================================================================
# Included by the top Makefile after mk/g150.mk. Release 2.1's RTL and the
# grade's RTL run through the locked testbench at the grade's core period,
# every run of the release's design description each, with the project's
# DAC monitor bound into the bench (tests/g150/dac_monitor.sv). The runs
# are compared line by line by scripts/latency_compare.py: each lane
# latency line and lane_latency_cycles figure, the cycle of line 0 of each
# output section, and the core cycle of the first DAC output, after time
# zero and after each release of the core reset. The testbench takes the
# slot's input cycle from its output, so it cannot see a register stage
# added inside the slot; this check sees it as one cycle more on every
# line (verification plan, section 4.5).
#
# A run leaves RUN.log and RUN.status (its exit status, 124 after the
# time-out) in the folder of its set. Each run simulates on one thread
# (--threads 1); the simulator keeps a second thread busy beside it, so
# G150_LATENCY_JOBS runs side by side take at most 2 x G150_LATENCY_JOBS
# threads, THREADS in all.

G150_LATENCY         := $(BUILD)/g150_latency
G150_LATENCY_DESIGN  := designs/dcss_r21.json
G150_LATENCY_PERIOD  := 6.667
G150_LATENCY_JOBS     = $(shell echo $$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )))
G150_LATENCY_TIMEOUT := 1800
G150_LATENCY_MONITOR := tests/g150/dac_monitor.sv
G150_LATENCY_BENCH    = $(R21_SRC)/tb/ahb_manager.sv $(R21_SRC)/tb/dcss_tb.sv
G150_LATENCY_SPOIL   := tests/g150/slot_extra_stage.patch
G150_LATENCY_FAIL    := $(G150_LATENCY)/fail
G150_LATENCY_FAIL_RTL = $(patsubst $(G150_SRC)/rtl/%,$(G150_LATENCY_FAIL)/src/rtl/%,$(G150_RTL))

# The grade's sources are release 2.1's (G150_SRC), so r21-src makes both.
G150_LATENCY_SOURCES := r21-src

.PHONY: g150-latency g150-latency-fail

# $(1) folder: writes the run list of the design description
define g150_latency_list
	python3 scripts/latency_compare.py runs $(G150_LATENCY_DESIGN) > $(1)/runs.tsv
endef

# $(1) folder, $(2) set names: runs every run of $(1)/runs.tsv for each set,
# on the RTL files listed in $(1)/SET.f, G150_LATENCY_JOBS at a time
define g150_latency_runs
	start=$$(date +%s); jobs=0; \
	for set in $(2); do \
	  mkdir -p $(1)/$$set; \
	  while IFS=$$'\t' read -r run args; do \
	    if [ $$jobs -ge $(G150_LATENCY_JOBS) ]; then wait -n; jobs=$$((jobs - 1)); fi; \
	    ( began=$$(date +%s); \
	      timeout $(G150_LATENCY_TIMEOUT) $(SIM_TOOL) sim $(XPROP_MODELS) -f $(1)/$$set.f $(G150_LATENCY_BENCH) \
	        $(G150_LATENCY_MONITOR) --top dcss_tb --seed 1 --threads 1 --build-threads 1 \
	        $$args +period_ns=$(G150_LATENCY_PERIOD) < /dev/null > $(1)/$$set/$$run.log 2>&1; \
	      status=$$?; echo $$status > $(1)/$$set/$$run.status; \
	      echo "$$set $$run: exit $$status, $$(( $$(date +%s) - began )) s" ) & \
	    jobs=$$((jobs + 1)); \
	  done < $(1)/runs.tsv; \
	done; \
	wait; \
	echo "runs of $(2): $$(( $$(date +%s) - start )) s" | tee $(1)/time.txt
endef

# $(1) folder, $(2) reference set, $(3) compared set: the comparison into
# $(1)/summary.txt, printed; its exit status is left in $$status.
define g150_latency_compare
	python3 scripts/latency_compare.py compare --runs $(1)/runs.tsv --period-ns $(G150_LATENCY_PERIOD) \
	  $(1)/$(2) $(1)/$(3) > $(1)/summary.txt 2>&1; status=$$?; cat $(1)/summary.txt;
endef

g150-latency: $(G150_LATENCY_SOURCES)
	rm -rf $(G150_LATENCY)/check && mkdir -p $(G150_LATENCY)/check
	$(call g150_latency_list,$(G150_LATENCY)/check)
	printf '%s\n' $(R21_RTL) > $(G150_LATENCY)/check/r21.f
	printf '%s\n' $(G150_RTL) > $(G150_LATENCY)/check/g150.f
	@if cmp -s $(G150_LATENCY)/check/r21.f $(G150_LATENCY)/check/g150.f; then \
	  echo "g150-latency: the grade's RTL is release 2.1's files, unpatched"; fi
	$(call g150_latency_runs,$(G150_LATENCY)/check,r21 g150)
	$(call g150_latency_compare,$(G150_LATENCY)/check,r21,g150) \
	  test $$status -eq 0 && grep -q '^LATENCY CHECK PASS' $(G150_LATENCY)/check/summary.txt

# The grade's RTL with one register stage more inside the slot: the bench
# still passes, and the check must report every run one cycle late.
g150-latency-fail: $(G150_LATENCY_SOURCES)
	rm -rf $(G150_LATENCY_FAIL) && mkdir -p $(G150_LATENCY_FAIL)/src
	cp -r $(G150_SRC)/rtl $(G150_LATENCY_FAIL)/src/
	patch -s -d $(G150_LATENCY_FAIL)/src -p1 --no-backup-if-mismatch < $(G150_LATENCY_SPOIL)
	grep -q 'in_frame_reg <= in_frame_stage;' $(G150_LATENCY_FAIL)/src/rtl/slot.sv
	$(call g150_latency_list,$(G150_LATENCY_FAIL))
	printf '%s\n' $(R21_RTL) > $(G150_LATENCY_FAIL)/r21.f
	printf '%s\n' $(G150_LATENCY_FAIL_RTL) > $(G150_LATENCY_FAIL)/spoiled.f
	$(call g150_latency_runs,$(G150_LATENCY_FAIL),r21 spoiled)
	$(call g150_latency_compare,$(G150_LATENCY_FAIL),r21,spoiled) \
	  echo "latency check on the spoiled slot: exit $$status"; test $$status -eq 1
	grep -q '^LATENCY CHECK FAIL' $(G150_LATENCY_FAIL)/summary.txt
	grep -q '^DIFFERS .* lane_latency_cycles #' $(G150_LATENCY_FAIL)/summary.txt
	grep -q '^DIFFERS .* dac_first_valid_cycle #' $(G150_LATENCY_FAIL)/summary.txt
	@passed=$$(grep -l '^BENCH PASS' $(G150_LATENCY_FAIL)/spoiled/*.log | wc -l); \
	  echo "g150-latency-fail: the check failed on the spoiled slot; the bench itself passed $$passed of $$(wc -l < $(G150_LATENCY_FAIL)/runs.tsv) runs"
