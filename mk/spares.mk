# ==========================================================================
# spares.mk: spare cell checks of release 2.0
# ==========================================================================
# Included by the top Makefile. LEVEL is slot or dcss, SPARE_BUILD the
# level's build folder.

.PHONY: spares-check spares-check-fail floorplan-r2-check

# Layouts
LEVEL            ?= slot
SPARE_BUILD      ?= $(LEVEL)
SPARE_DIR         = $(BUILD)/$(SPARE_BUILD)
DEF              ?= $(SPARE_DIR)/results/6_final.def
PLACED_DEF       ?= $(SPARE_DIR)/results/3_place.def
SPARE_CONFIG     ?= flow/$(LEVEL)/config.mk
SPARE_SLOT_LEF   ?= $(SLOT_LEF)

# Limits
SPARE_MIN_slot   := 500
SPARE_MIN_dcss   := 250
MIN              ?= $(SPARE_MIN_$(LEVEL))
SPARE_GATE_LIMIT ?= 150
SPARE_FLOP_LIMIT ?= 300
SPARE_TIE_FANOUT ?= 8

SPARE_LEFS = $(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS) $(if $(filter dcss,$(LEVEL)),$(SPARE_SLOT_LEF))
SPARE_ARGS = --lef $(SPARE_LEFS) --min $(MIN) --gate-limit $(SPARE_GATE_LIMIT) \
             --flop-limit $(SPARE_FLOP_LIMIT) --tie-fanout $(SPARE_TIE_FANOUT)

# ==========================================================================
# Check and list
# ==========================================================================
# The list of spares for the hand-off views is written beside the report.
spares-check:
	mkdir -p $(SPARE_DIR)
	python3 scripts/spares.py check $(DEF) $(SPARE_ARGS) --list $(SPARE_DIR)/spares.csv \
	  | tee $(SPARE_DIR)/spares_check.txt; test $${PIPESTATUS[0]} -eq 0

# The check must fail on the layout without the cluster whose loss leaves
# the largest hole, and on a layout that is not there.
spares-check-fail:
	mkdir -p $(SPARE_DIR)
	python3 scripts/spares.py drop $(DEF) $(SPARE_DIR)/spares_dropped.def --lef $(SPARE_LEFS)
	python3 scripts/spares.py check $(SPARE_DIR)/spares_dropped.def $(SPARE_ARGS) > $(SPARE_DIR)/spares_dropped.txt; \
	  status=$$?; grep '^FAIL' $(SPARE_DIR)/spares_dropped.txt; echo "cluster dropped: exit $$status"; test $$status -eq 1
	python3 scripts/spares.py check $(SPARE_DIR)/no_such.def $(SPARE_ARGS); \
	  status=$$?; echo "missing layout: exit $$status"; test $$status -eq 2

# ==========================================================================
# Floorplan
# ==========================================================================
# The released floorplan check runs on a copy of the placed layout without
# the spares and their ties, whose share of the core is given beside it.
floorplan-r2-check:
	mkdir -p $(SPARE_DIR)
	python3 scripts/spares.py strip $(PLACED_DEF) $(SPARE_DIR)/place_without_spares.def
	LEVEL=$(LEVEL) LEFS="$(SPARE_LEFS)" DEF=$(SPARE_DIR)/place_without_spares.def CONFIG=$(SPARE_CONFIG) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(SPARE_DIR)/check_floorplan_r2.txt 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|info)' $(SPARE_DIR)/check_floorplan_r2.txt; \
	  test $$status -eq 0 || tail -5 $(SPARE_DIR)/check_floorplan_r2.txt; \
	  python3 scripts/spares.py area $(PLACED_DEF) --lef $(SPARE_LEFS) | tee -a $(SPARE_DIR)/check_floorplan_r2.txt; \
	  test $${PIPESTATUS[0]} -eq 0 && test $$status -eq 0
