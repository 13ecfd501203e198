# ==========================================================================
# r2_bench.mk: frame_length run on a spoiled aligner
# ==========================================================================
# Included by the top Makefile after checks.mk. The release 2.0 sources
# are patched into a copy of their own, and the aligner's frame length
# copy is made never to reload. The run frame_length must then stop at
# the first change in traffic, with SLIP on every lane.

R2_FAIL_DIR     := $(BUILD)/r2_bench/fail
R2_FAIL_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch eco/r2_rtl.patch eco/r2_tb.patch
R2_FAIL_RTL      = $(patsubst rtl/%,$(R2_FAIL_DIR)/src/rtl/%,$(RTL))

.PHONY: r2-frame-length-fail

r2-frame-length-fail:
	rm -rf $(R2_FAIL_DIR) && mkdir -p $(R2_FAIL_DIR)/src
	cp -r rtl tb $(R2_FAIL_DIR)/src/
	for patch in $(R2_FAIL_PATCHES); do patch -s -d $(R2_FAIL_DIR)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i "s/assign length_load = .*;/assign length_load = 1'b0;/" $(R2_FAIL_DIR)/src/rtl/lane_aligner.sv
	grep -q "assign length_load = 1'b0;" $(R2_FAIL_DIR)/src/rtl/lane_aligner.sv
	$(SIM_TOOL) sim $(XPROP_MODELS) $(R2_FAIL_RTL) $(R2_FAIL_DIR)/src/tb/ahb_manager.sv $(R2_FAIL_DIR)/src/tb/dcss_tb.sv \
	  --top dcss_tb --seed 1 --threads $(THREADS) --build-threads $(THREADS) +test=frame_length \
	  > $(R2_FAIL_DIR)/run.log 2>&1; status=$$?; echo "spoiled aligner: exit $$status"; test $$status -eq 1
	grep '^BENCH FAIL: a frame of 2048 words after FRAME_LEN changed in traffic: .*SLIP 1111' $(R2_FAIL_DIR)/run.log
