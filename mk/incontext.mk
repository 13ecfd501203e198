# ==========================================================================
# incontext.mk: each level extracted and timed with the other's wires
# ==========================================================================
# Included by the top Makefile after tools.mk and checks.mk. Reads the
# layouts and SPEF of two whole sign-off runs and never starts a stage of
# theirs.

# Read once, whether the Makefile includes this file or make is given it
# with -f; the sub-makes below are given it the same way.
ifndef INCONTEXT_READ
INCONTEXT_READ := 1

INCONTEXT_MAKE = $(MAKE) --no-print-directory -f Makefile -f mk/incontext.mk

# Sign-off run folders of the slot and the top (layout/final.odb and
# final.v, parasitics/*.spef), and the output folder; release 2.0 is
# INCONTEXT_SLOT_DB=$(BUILD)/signoff/slot_r2 INCONTEXT_TOP_DB=$(BUILD)/signoff/dcss_r2
# with an output folder of its own.
INCONTEXT_SLOT_DB ?= $(BUILD)/signoff/slot
INCONTEXT_TOP_DB  ?= $(BUILD)/signoff/dcss_eco1
INCONTEXT_DIR     ?= $(BUILD)/incontext_r11
INCONTEXT_JOBS    ?= 4

INCONTEXT_INSTANCES := u_slot0 u_slot1 u_slot2 u_slot3
INCONTEXT_BAND_UM   := 100
INCONTEXT_STAMPS     = $(INCONTEXT_DIR)/stamps
INCONTEXT_CONTEXT    = $(INCONTEXT_DIR)/context
INCONTEXT_EXTRACT    = $(INCONTEXT_DIR)/extract
INCONTEXT_TIMING    ?= $(INCONTEXT_DIR)/timing

# Extraction runs in OpenROAD itself with sign-off's rules and cut
# resistances, one nominal extraction a database; the caps check holds the
# result to sign-off's own SPEF.
INCONTEXT_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
INCONTEXT_RULES    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
INCONTEXT_CUTS     := Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
INCONTEXT_NOMINAL  := typ_1p20V_25C

.PHONY: incontext incontext-context incontext-extract incontext-caps incontext-timing incontext-summary \
        incontext-fail

# ==========================================================================
# Stages
# ==========================================================================
# stamp.sh hashes a missing input like any other, so the inputs are
# tested first.

# $(1) stamp, $(2) inputs, $(3) work target
define incontext_stage
	@for file in $(2); do test -f $$file || { echo "$(notdir $(1)): missing input $$file"; exit 1; }; done
	@if $(STAMP) fresh $(1) $(2); then echo "$(notdir $(1)) is up to date"; \
	else rm -f $(1) && $(INCONTEXT_MAKE) $(3) && $(STAMP) write $(1) $(2); fi
endef

INCONTEXT_SLOT_ODB = $(INCONTEXT_SLOT_DB)/layout/final.odb
INCONTEXT_TOP_ODB  = $(INCONTEXT_TOP_DB)/layout/final.odb

INCONTEXT_CONTEXT_INPUTS = $(INCONTEXT_SLOT_ODB) $(INCONTEXT_TOP_ODB) scripts/incontext_context.py mk/incontext.mk

# Extractions: alone-slot and alone-dcss of sign-off's databases,
# with-INSTANCE and with-dcss of the context databases
INCONTEXT_EXTRACTIONS = alone-slot alone-dcss $(addprefix with-,$(INCONTEXT_INSTANCES) dcss)
INCONTEXT_DB_alone-slot = $(INCONTEXT_SLOT_ODB)
INCONTEXT_DB_alone-dcss = $(INCONTEXT_TOP_ODB)
INCONTEXT_DB_with-dcss  = $(INCONTEXT_CONTEXT)/dcss.odb
$(foreach instance,$(INCONTEXT_INSTANCES),$(eval INCONTEXT_DB_with-$(instance) = $(INCONTEXT_CONTEXT)/slot_$(instance).odb))
incontext_extract_inputs = $(INCONTEXT_DB_$(1)) $(if $(filter with-%,$(1)),$(INCONTEXT_STAMPS)/context) \
                           scripts/incontext_extract.tcl scripts/corner_spef.sh
incontext_nominal = $(INCONTEXT_EXTRACT)/$(word 1,$(subst -, ,$(1)))/$(word 2,$(subst -, ,$(1)))

INCONTEXT_CAPS_INPUTS = $(foreach extraction,$(INCONTEXT_EXTRACTIONS),$(call incontext_nominal,$(extraction)).spef \
                          $(call incontext_nominal,$(extraction)).log) \
                        $(INCONTEXT_SLOT_DB)/parasitics/$(INCONTEXT_NOMINAL).spef \
                        $(INCONTEXT_TOP_DB)/parasitics/$(INCONTEXT_NOMINAL).spef \
                        $(INCONTEXT_CONTEXT)/boxes.tsv scripts/incontext_caps.py

incontext-context:
	$(call incontext_stage,$(INCONTEXT_STAMPS)/context,$(INCONTEXT_CONTEXT_INPUTS),do-incontext-context)

incontext-extract: incontext-context
	$(INCONTEXT_MAKE) -j $(INCONTEXT_JOBS) $(addprefix incontext-extract-,$(INCONTEXT_EXTRACTIONS))

$(addprefix incontext-extract-,$(INCONTEXT_EXTRACTIONS)): incontext-extract-%:
	$(call incontext_stage,$(INCONTEXT_STAMPS)/extract-$*,$(call incontext_extract_inputs,$*),do-incontext-extract-$*)

incontext-caps: incontext-extract
	$(call incontext_stage,$(INCONTEXT_STAMPS)/caps,$(INCONTEXT_CAPS_INPUTS),do-incontext-caps)

# ==========================================================================
# Stage work
# ==========================================================================

do-incontext-context:
	rm -rf $(INCONTEXT_CONTEXT) && mkdir -p $(INCONTEXT_CONTEXT)
	CONTEXT_SLOT_DB=$(INCONTEXT_SLOT_ODB) CONTEXT_TOP_DB=$(INCONTEXT_TOP_ODB) \
	  CONTEXT_INSTANCES="$(INCONTEXT_INSTANCES)" CONTEXT_OUT=$(INCONTEXT_CONTEXT) CONTEXT_BAND=$(INCONTEXT_BAND_UM) \
	  $(INCONTEXT_OPENROAD) -python scripts/incontext_context.py > $(INCONTEXT_DIR)/context.log 2>&1 \
	  || { tail -20 $(INCONTEXT_DIR)/context.log; exit 1; }
	grep -v '^\[WARNING ORD-0039\]\|memory leak' $(INCONTEXT_DIR)/context.log
	grep -q '^incontext_context: done' $(INCONTEXT_DIR)/context.log

# The nominal SPEF, then the corners as sign-off scales them
do-incontext-extract-%:
	mkdir -p $(dir $(call incontext_nominal,$*))
	EXTRACT_DB=$(INCONTEXT_DB_$*) EXTRACT_RULES=$(INCONTEXT_RULES) EXTRACT_CUTS="$(INCONTEXT_CUTS)" \
	  EXTRACT_SPEF=$(call incontext_nominal,$*).spef \
	  $(INCONTEXT_OPENROAD) scripts/incontext_extract.tcl > $(call incontext_nominal,$*).log 2>&1 \
	  || { tail -20 $(call incontext_nominal,$*).log; exit 1; }
	grep -h 'RCX-0045\|^incontext_extract' $(call incontext_nominal,$*).log
	scripts/corner_spef.sh $(call incontext_nominal,$*).spef $(call incontext_nominal,$*)

do-incontext-caps:
	python3 scripts/incontext_caps.py $(INCONTEXT_DIR) $(INCONTEXT_SLOT_DB)/parasitics/$(INCONTEXT_NOMINAL).spef \
	  $(INCONTEXT_TOP_DB)/parasitics/$(INCONTEXT_NOMINAL).spef $(INCONTEXT_INSTANCES) > $(INCONTEXT_DIR)/caps.tsv.new
	mv $(INCONTEXT_DIR)/caps.tsv.new $(INCONTEXT_DIR)/caps.tsv
	grep '^level' $(INCONTEXT_DIR)/caps.tsv

# ==========================================================================
# Timing
# ==========================================================================
# The top and its four slots as one design, one mode at one corner a
# session, once on the extractions without context and once with them, at
# most INCONTEXT_JOBS at a time. The summary judges all sessions together,
# so a session that failed or left a section out fails the check.

INCONTEXT_SETS     := alone with
INCONTEXT_MODES    := func shift
INCONTEXT_CORNERS  := slow fast
INCONTEXT_SESSIONS  = $(foreach set,$(INCONTEXT_SETS),$(foreach mode,$(INCONTEXT_MODES),\
                        $(addprefix $(set)-$(mode)-,$(INCONTEXT_CORNERS))))

INCONTEXT_SDC_func     := constraints/dcss_func.sdc
INCONTEXT_SDC_shift    := constraints/dcss_shift.sdc
INCONTEXT_CLOCKS_func  := core_clk lane0_clk lane1_clk lane2_clk lane3_clk hclk
INCONTEXT_CLOCKS_shift := core_clk
INCONTEXT_LIBS_slow     = $(STD_SLOW_LIB) $(slot_MACRO_SLOW_LIBS)
INCONTEXT_LIBS_fast     = $(STD_FAST_LIB) $(slot_MACRO_FAST_LIBS)

# $(1) set, $(2) level (dcss or an instance), $(3) corner;
# INCONTEXT_SPEF_<set>_<level>_<corner> replaces one SPEF.
incontext_file   = $(if $(filter with,$(1)),$(2),$(if $(filter dcss,$(2)),dcss,slot))
incontext_spef   = $(or $(INCONTEXT_SPEF_$(1)_$(2)_$(3)),$(INCONTEXT_EXTRACT)/$(1)/$(call incontext_file,$(1),$(2))_$(3).spef)
incontext_set    = $(word 1,$(subst -, ,$*))
incontext_mode   = $(word 2,$(subst -, ,$*))
incontext_corner = $(word 3,$(subst -, ,$*))
incontext_slots  = $(foreach instance,$(INCONTEXT_INSTANCES),$(instance) \
                     $(call incontext_spef,$(incontext_set),$(instance),$(incontext_corner)))

incontext-timing:
	rm -rf $(INCONTEXT_TIMING) && mkdir -p $(INCONTEXT_TIMING)
	-$(INCONTEXT_MAKE) -k -j $(INCONTEXT_JOBS) $(addprefix incontext-session-,$(INCONTEXT_SESSIONS))
	$(INCONTEXT_MAKE) incontext-summary

incontext-session-%:
	rm -rf $(INCONTEXT_TIMING)/$* && mkdir -p $(INCONTEXT_TIMING)/$*
	TIMING_MODE=$(incontext_mode) TIMING_CORNER=$(incontext_corner) TIMING_OUT=$(INCONTEXT_TIMING)/$* \
	  TIMING_LIBS="$(INCONTEXT_LIBS_$(incontext_corner))" TIMING_SDC=$(INCONTEXT_SDC_$(incontext_mode)) \
	  TIMING_CLOCKS="$(INCONTEXT_CLOCKS_$(incontext_mode))" \
	  TIMING_SLOT_NETLIST=$(INCONTEXT_SLOT_DB)/layout/final.v TIMING_TOP_NETLIST=$(INCONTEXT_TOP_DB)/layout/final.v \
	  TIMING_TOP_SPEF=$(call incontext_spef,$(incontext_set),dcss,$(incontext_corner)) \
	  TIMING_SLOT_SPEFS="$(strip $(incontext_slots))" \
	  $(call layout_check,scripts/incontext_timing.tcl) > $(INCONTEXT_TIMING)/$*/session.log 2>&1; \
	  status=$$?; echo $$status > $(INCONTEXT_TIMING)/$*/exit; grep '^incontext_timing:' $(INCONTEXT_TIMING)/$*/session.log; \
	  test $$status -eq 0

incontext-summary:
	python3 scripts/incontext_summary.py --dir $(INCONTEXT_DIR) --timing $(INCONTEXT_TIMING) \
	  --instances "$(INCONTEXT_INSTANCES)" --modes "$(INCONTEXT_MODES)" --corners "$(INCONTEXT_CORNERS)" \
	  --clocks-func "$(INCONTEXT_CLOCKS_func)" --clocks-shift "$(INCONTEXT_CLOCKS_shift)" \
	  --report $(INCONTEXT_TIMING)/summary.txt

# Extraction, its checks, then timing with its summary
incontext: incontext-caps
	$(INCONTEXT_MAKE) incontext-timing

# ==========================================================================
# Seen to fail
# ==========================================================================
# The context stage must stop on a top database that isn't there, and the
# timing on a slot SPEF named where there is none: both fast sessions with
# context stop at the missing file and the summary finds no figures.
INCONTEXT_FAIL = $(INCONTEXT_DIR)/fail

incontext-fail:
	rm -rf $(INCONTEXT_FAIL) && mkdir -p $(INCONTEXT_FAIL)
	! $(INCONTEXT_MAKE) incontext-context INCONTEXT_TOP_DB=$(INCONTEXT_FAIL)/none \
	  INCONTEXT_DIR=$(INCONTEXT_FAIL) > $(INCONTEXT_FAIL)/context.log 2>&1
	grep '^context: missing input .*none/layout/final.odb' $(INCONTEXT_FAIL)/context.log
	! $(INCONTEXT_MAKE) incontext-timing INCONTEXT_TIMING=$(INCONTEXT_FAIL)/timing \
	  INCONTEXT_SPEF_with_u_slot2_fast=$(INCONTEXT_FAIL)/none/slot.spef > $(INCONTEXT_FAIL)/timing.log 2>&1
	grep '^incontext_timing: missing .*none/slot.spef' $(INCONTEXT_FAIL)/timing.log
	grep -A3 '^FAIL' $(INCONTEXT_FAIL)/timing/summary.txt

endif
