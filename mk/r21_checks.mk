# ==========================================================================
# r21_checks.mk: spare and mask checks of release 2.1
# ==========================================================================

.PHONY: r21-spares-check r21-spares-check-fail r21-masks r21-masks-fail

R21_CHECK_DIR     ?= $(BUILD)/dcss_r21

# ==========================================================================
# Spare cells
# ==========================================================================
# The limits are release 2.0's. The reference is release 2.0's final top.
R21_SPARE_DEF     ?= $(BUILD)/dcss_r21/results/6_final.def
R21_EDITS         ?= eco/r21_edits.tsv
R21_REFERENCE_DEF ?= $(BUILD)/dcss_r2/results/6_final.def
R21_SPARE_LEFS     = $(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS) $(R2_SLOT_LEF)
R21_SPARE_ARGS     = --reference $(R21_REFERENCE_DEF) --lef $(R21_SPARE_LEFS) --min $(SPARE_MIN_dcss) \
                     --gate-limit $(SPARE_GATE_LIMIT) --flop-limit $(SPARE_FLOP_LIMIT) --tie-fanout $(SPARE_TIE_FANOUT)

r21-spares-check:
	mkdir -p $(R21_CHECK_DIR)
	python3 scripts/spares_r21.py check $(R21_SPARE_DEF) --edits $(R21_EDITS) $(R21_SPARE_ARGS) \
	  --list $(R21_CHECK_DIR)/spares.csv | tee $(R21_CHECK_DIR)/spares_check.txt; test $${PIPESTATUS[0]} -eq 0

# The check must fail on the layout without the unused spare gate whose loss
# leaves the largest gap, and on an edit list that is missing or empty.
r21-spares-check-fail:
	mkdir -p $(R21_CHECK_DIR)
	python3 scripts/spares_r21.py drop $(R21_SPARE_DEF) $(R21_CHECK_DIR)/spares_dropped.def --edits $(R21_EDITS) \
	  --lef $(R21_SPARE_LEFS)
	python3 scripts/spares_r21.py check $(R21_CHECK_DIR)/spares_dropped.def --edits $(R21_EDITS) $(R21_SPARE_ARGS) \
	  > $(R21_CHECK_DIR)/spares_dropped.txt; status=$$?; grep '^FAIL' $(R21_CHECK_DIR)/spares_dropped.txt; \
	  echo "spare gate dropped: exit $$status"; test $$status -eq 1 && \
	  grep -q '^FAIL .* a gap not explained by the edit list' $(R21_CHECK_DIR)/spares_dropped.txt
	python3 scripts/spares_r21.py check $(R21_SPARE_DEF) --edits $(R21_CHECK_DIR)/no_such.tsv $(R21_SPARE_ARGS); \
	  status=$$?; echo "missing edit list: exit $$status"; test $$status -eq 2
	printf 'kind\tinstance\tcell\tpin\tfrom_net\tto_net\tx_um\ty_um\tfunction\n' > $(R21_CHECK_DIR)/empty_edits.tsv
	python3 scripts/spares_r21.py check $(R21_SPARE_DEF) --edits $(R21_CHECK_DIR)/empty_edits.tsv $(R21_SPARE_ARGS); \
	  status=$$?; echo "empty edit list: exit $$status"; test $$status -eq 2

# ==========================================================================
# Changed masks
# ==========================================================================
R21_MASK_OLD      ?= $(BUILD)/dcss_r2/results/6_final.gds
R21_MASK_NEW      ?= $(BUILD)/dcss_r21/results/6_final.gds
R21_MASK_TSV      ?= $(R21_CHECK_DIR)/changed_masks.tsv

r21-masks:
	mkdir -p $(dir $(R21_MASK_TSV))
	python3 scripts/mask_diff.py compare $(R21_MASK_OLD) $(R21_MASK_NEW) --out $(R21_MASK_TSV)

# The check must fail on a copy of the old GDS with one standard cell of the
# top moved by a site and list its front-end layers, must pass a copy with
# one more Metal2 rectangle and list that layer alone, and must stop on a
# GDS that is not there. The copies are removed once every case has run.
r21-masks-fail:
	mkdir -p $(R21_CHECK_DIR)
	python3 scripts/mask_diff.py move $(R21_MASK_OLD) $(R21_CHECK_DIR)/masks_moved.gds
	python3 scripts/mask_diff.py compare $(R21_MASK_OLD) $(R21_CHECK_DIR)/masks_moved.gds \
	  --out $(R21_CHECK_DIR)/masks_moved.tsv; status=$$?; echo "cell moved: exit $$status"; test $$status -eq 1 && \
	  awk -F'\t' '$$4 == "front-end"' $(R21_CHECK_DIR)/masks_moved.tsv | grep -q 'Activ\.drawing'
	python3 scripts/mask_diff.py metal2 $(R21_MASK_OLD) $(R21_CHECK_DIR)/masks_metal2.gds
	python3 scripts/mask_diff.py compare $(R21_MASK_OLD) $(R21_CHECK_DIR)/masks_metal2.gds \
	  --out $(R21_CHECK_DIR)/masks_metal2.tsv; status=$$?; echo "Metal2 rectangle added: exit $$status"; \
	  test $$status -eq 0 && test "$$(grep -v '^#' $(R21_CHECK_DIR)/masks_metal2.tsv | tail -n +2 | cut -f 3,4)" = \
	  "$$(printf 'Metal2.drawing\tback-end')"
	python3 scripts/mask_diff.py compare $(R21_MASK_OLD) $(R21_CHECK_DIR)/no_such.gds --out $(R21_CHECK_DIR)/no_such.tsv; \
	  status=$$?; echo "missing GDS: exit $$status"; test $$status -eq 2
	rm -f $(R21_CHECK_DIR)/masks_moved.gds $(R21_CHECK_DIR)/masks_metal2.gds
