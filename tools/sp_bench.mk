# ==========================================================================
# sp_bench.mk: slot bench at every rate, both simulators
# ==========================================================================
# Included by the top Makefile after tools.mk, or run alone with
# make -f tools/sp_bench.mk. SP_BENCH_RTL names the folder of the slot's
# sources, so that a patched copy such as build/sp/src/rtl runs through the
# same bench and vectors. Each part leaves partN.log in SP_BENCH_DIR, and
# passes on exit 0 with BENCH PASS as its last line.

SIM_TOOL        ?= poppy
BUILD           ?= build
THREADS         ?= 4
SP_BENCH_RTL    ?= rtl
SP_BENCH_DIR    ?= $(BUILD)/sp_bench
SP_BENCH_PARTS  := 1 2
SP_BENCH_PERIOD := 6.667
SP_BENCH_LIST    = $(SP_BENCH_DIR)/slot_rate.f

.PHONY: sp-slot-bench sp-slot-bench-verilator sp-slot-bench-list

sp-slot-bench-list:
	mkdir -p $(SP_BENCH_DIR)
	sed 's#^rtl/#$(SP_BENCH_RTL)/#' tests/sp/slot_rate.f > $(SP_BENCH_LIST)

# $(1) command that runs one part, given +part=N after it
define sp_bench_parts
	status=0; for part in $(SP_BENCH_PARTS); do \
	  began=$$(date +%s%N); \
	  $(1) +part=$$part +period_ns=$(SP_BENCH_PERIOD) < /dev/null > $(SP_BENCH_DIR)/part$$part.log 2>&1; code=$$?; \
	  last=$$(grep -v '^- ' $(SP_BENCH_DIR)/part$$part.log | tail -1); \
	  took=$$(( ($$(date +%s%N) - began) / 1000000 )); \
	  echo "part $$part: exit $$code, $$took ms, $$last"; \
	  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then status=1; fi; \
	done; exit $$status
endef

sp-slot-bench: sp-slot-bench-list
	$(call sp_bench_parts,$(SIM_TOOL) sim -f $(SP_BENCH_LIST) --top slot_rate_tb)

# Verilator prints its own report after $finish, so lines starting '- '
# are left out when the last line is read.
sp-slot-bench-verilator: sp-slot-bench-list
	rm -rf $(SP_BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -j $(THREADS) -f $(SP_BENCH_LIST) --top-module slot_rate_tb \
	  -Mdir $(SP_BENCH_DIR)/verilator -o slot_rate_tb > $(SP_BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -20 $(SP_BENCH_DIR)/verilator.log; exit 1; }
	$(call sp_bench_parts,$(SP_BENCH_DIR)/verilator/slot_rate_tb)
