# ==========================================================================
# eco1_layout.mk: layout stages of the top's first functional ECO
# ==========================================================================
# Included by the top Makefile. The ECO takes the release's final database
# as a file and never runs the release's own stages.

ECO1_LEVEL   := dcss_eco1
ECO1_WORK    ?= $(BUILD)/dcss_eco1
ECO1_EDITS   ?= $(BUILD)/dcss_eco1/eco/netlist_edits.tcl
ECO1_START   ?= $(BUILD)/dcss/results/6_final
ECO1_RESULTS  = $(ECO1_WORK)/results
ECO1_STAMPS   = $(ECO1_WORK)/stamps

# Runs repeat exactly only at one thread count.
ECO1_THREADS := 8

# A new gate that misses setup and drives more than this load (pF) gets a
# buffer before the timing ECO: 0.04 pF is about 300 um of wire.
ECO1_SIZE_LOAD_PF := 0.04
# A release repeater on such a path that drives more than this load (pF),
# about a millimetre of wire, is sized up where it stands.
ECO1_SIZE_WIRE_PF := 0.15

# The lane aligner's area, for the picture of the new cells
ECO1_PICTURE_AREA := 430 720 900 1200

# Timing ECO constraints, as the release's
ECO1_SDC_func  = $(BUILD)/dcss/layout.sdc
ECO1_SDC_shift = constraints/dcss_shift.sdc

.PHONY: eco1-start eco1-netlist eco1-place eco1-route eco1-timing eco1-final eco1-check-fail \
        do-eco1-start do-eco1-netlist do-eco1-place do-eco1-route do-eco1-timing do-eco1-final

# ==========================================================================
# Sessions
# ==========================================================================
# The flow's folders of the level are set again behind the layout macro's
# own, so that a trial can run in a folder of its own.

ECO1_DIRS = WORK_HOME=$(CURDIR)/$(ECO1_WORK) RESULTS_DIR=$(CURDIR)/$(ECO1_RESULTS) \
            LOG_DIR=$(CURDIR)/$(ECO1_WORK)/logs REPORTS_DIR=$(CURDIR)/$(ECO1_WORK)/reports \
            OBJECTS_DIR=$(CURDIR)/$(ECO1_WORK)/objects

# $(1) flow targets
eco1_layout = $(call layout,$(ECO1_LEVEL),$(1)) $(ECO1_DIRS)

# $(1) script; more variables may follow the call
eco1_session = $(call layout_script,$(ECO1_LEVEL),$(1)) $(ECO1_DIRS) ECO1_EDITS=$(abspath $(ECO1_EDITS))

do-eco1-start do-eco1-netlist do-eco1-place do-eco1-route do-eco1-timing do-eco1-final eco1-check-fail: \
  override THREADS := $(ECO1_THREADS)

# ==========================================================================
# Stages
# ==========================================================================
# stamp.sh hashes a missing input like any other, so the inputs are
# tested first.

define eco1_stage
	@for file in $(2); do test -f $$file || { echo "$(notdir $(1)): missing input $$file"; exit 1; }; done
	$(call stage,$(1),$(2),$(3))
endef

ECO1_SHARED         = flow/$(ECO1_LEVEL)/config.mk flow/dcss/config.mk flow/dcss_eco1/scripts/eco1_common.tcl
ECO1_START_INPUTS   = $(ECO1_START).odb $(ECO1_START).sdc flow/dcss_eco1/scripts/eco1_start.tcl $(ECO1_SHARED)
ECO1_NETLIST_INPUTS = $(ECO1_STAMPS)/start $(ECO1_EDITS) flow/dcss_eco1/scripts/eco1_edit.tcl $(ECO1_SHARED)
ECO1_PLACE_INPUTS   = $(ECO1_STAMPS)/netlist flow/dcss_eco1/scripts/eco1_place.tcl $(ECO1_SHARED)
ECO1_ROUTE_INPUTS   = $(ECO1_STAMPS)/place flow/dcss_eco1/scripts/eco1_route.tcl $(ECO1_SHARED)
ECO1_TIMING_INPUTS  = $(ECO1_STAMPS)/route flow/dcss_eco1/scripts/eco1_freeze.tcl flow/dcss_eco1/scripts/eco1_size.tcl \
                      flow/scripts/eco.tcl scripts/corner_spef.sh \
                      $(ECO1_SDC_func) $(ECO1_SDC_shift) $(ECO1_SHARED)
ECO1_FINAL_INPUTS   = $(ECO1_STAMPS)/timing flow/dcss_eco1/scripts/eco1_report.tcl flow/scripts/report_final.tcl \
                      flow/dcss_eco1/scripts/eco1_picture.tcl \
                      flow/scripts/save_picture.tcl scripts/corner_spef.sh $(BUILD)/slot/results/6_final.gds \
                      $(SLOT_LEF) $(ECO1_SHARED)

eco1-start:
	$(call eco1_stage,$(ECO1_STAMPS)/start,$(ECO1_START_INPUTS),do-eco1-start)

eco1-netlist: eco1-start
	$(call eco1_stage,$(ECO1_STAMPS)/netlist,$(ECO1_NETLIST_INPUTS),do-eco1-netlist)

eco1-place: eco1-netlist
	$(call eco1_stage,$(ECO1_STAMPS)/place,$(ECO1_PLACE_INPUTS),do-eco1-place)

eco1-route: eco1-place
	$(call eco1_stage,$(ECO1_STAMPS)/route,$(ECO1_ROUTE_INPUTS),do-eco1-route)

eco1-timing: eco1-route
	$(call eco1_stage,$(ECO1_STAMPS)/timing,$(ECO1_TIMING_INPUTS),do-eco1-timing)

eco1-final: eco1-timing
	$(call eco1_stage,$(ECO1_STAMPS)/final,$(ECO1_FINAL_INPUTS),do-eco1-final)

# ==========================================================================
# Stage work
# ==========================================================================

# Release database and constraints, and a snapshot of every cell and wire
do-eco1-start:
	mkdir -p $(ECO1_RESULTS)
	cp $(ECO1_START).odb $(ECO1_RESULTS)/eco1_1_start.odb
	cp $(ECO1_START).sdc $(ECO1_RESULTS)/eco1_1_start.sdc
	$(call eco1_session,flow/dcss_eco1/scripts/eco1_start.tcl)

do-eco1-netlist:
	$(call eco1_session,flow/dcss_eco1/scripts/eco1_edit.tcl)
	sed '/^$$/q' $(ECO1_WORK)/eco1_edit_summary.txt

do-eco1-place:
	$(call eco1_session,flow/dcss_eco1/scripts/eco1_place.tcl)
	sed '/^$$/q' $(ECO1_WORK)/eco1_place_summary.txt

do-eco1-route:
	$(call eco1_session,flow/dcss_eco1/scripts/eco1_route.tcl)
	sed '/^$$/q' $(ECO1_WORK)/eco1_route_summary.txt

# The release's timing ECO, one session a mode, each on the last one's
# database; without a miss the routed database stays. The release's cells
# are held for it: unheld, the repair sized and shifted some of them.
# Ahead of it the new gates alone are sized on the routed wires.
do-eco1-timing:
	cp $(ECO1_RESULTS)/eco1_4_route.odb $(ECO1_RESULTS)/5_4_eco_input.odb
	$(call eco1_session,flow/dcss_eco1/scripts/eco1_freeze.tcl) ECO1_FREEZE=1 ECO1_FREEZE_DB=5_4_eco_input.odb \
	  RUN_LOG_NAME_STEM=eco1_hold
	$(call eco1_session,flow/dcss_eco1/scripts/eco1_size.tcl) ECO1_SIZE_DB=5_4_eco_input.odb \
	  ECO1_SIZE_SDC=$(CURDIR)/$(ECO1_SDC_func) ECO1_SIZE_LOAD_PF=$(ECO1_SIZE_LOAD_PF) \
	  ECO1_SIZE_WIRE_PF=$(ECO1_SIZE_WIRE_PF) RUN_LOG_NAME_STEM=eco1_size
	cat $(ECO1_WORK)/eco1_size_summary.txt
	for mode in func shift; do \
	  rm -f $(ECO1_RESULTS)/5_4_eco.odb; \
	  sdc=$(ECO1_SDC_func); [ $$mode = func ] || sdc=$(ECO1_SDC_shift); \
	  $(call eco1_session,flow/scripts/eco.tcl) ECO_MODE=$$mode ECO_INPUT=5_4_eco_input.odb \
	    ECO_SDC=$(CURDIR)/$$sdc RUN_LOG_NAME_STEM=eco_$$mode || exit 1; \
	  if [ -f $(ECO1_RESULTS)/5_4_eco.odb ]; then \
	    mv $(ECO1_RESULTS)/5_4_eco.odb $(ECO1_RESULTS)/5_4_eco_input.odb; fi; \
	  cat $(ECO1_WORK)/5_4_eco_summary_$$mode.txt; \
	done
	$(call eco1_session,flow/dcss_eco1/scripts/eco1_freeze.tcl) ECO1_FREEZE=0 ECO1_FREEZE_DB=5_4_eco_input.odb \
	  RUN_LOG_NAME_STEM=eco1_release
	mv $(ECO1_RESULTS)/5_4_eco_input.odb $(ECO1_RESULTS)/5_route.odb
	cp $(ECO1_RESULTS)/eco1_1_start.sdc $(ECO1_RESULTS)/5_route.sdc

# Final database, DEF, netlist and parasitics, the GDS with the release's
# slot merged in, the picture and the figures against the start
do-eco1-final:
	$(call eco1_layout,do-finish)
	$(call eco1_layout,do-gds)
	scripts/corner_spef.sh $(ECO1_RESULTS)/6_final.spef $(ECO1_RESULTS)/6_final
	$(call eco1_session,flow/scripts/report_final.tcl)
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS) $(SLOT_LEF)" DEF=$(ECO1_RESULTS)/6_final.def \
	  IMAGE=$(ECO1_WORK)/final.png $(OPENROAD) flow/scripts/save_picture.tcl \
	  > $(ECO1_WORK)/logs/final_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(SC_LEF) $(slot_MACRO_LEFS) $(SLOT_LEF)" DEF=$(ECO1_RESULTS)/6_final.def \
	  IMAGE=$(ECO1_WORK)/eco1_cells.png ECO1_PICTURE_AREA="$(ECO1_PICTURE_AREA)" \
	  openroad -gui -no_init -no_splash flow/dcss_eco1/scripts/eco1_picture.tcl > $(ECO1_WORK)/logs/eco1_picture.log 2>&1
	$(call eco1_session,flow/dcss_eco1/scripts/eco1_report.tcl) ECO1_REPORT_DB=6_final.odb
	sed '/^$$/q' $(ECO1_WORK)/eco1_report.txt

# ==========================================================================
# Failing inputs
# ==========================================================================
# The edit must stop on a list that names a cell and a net that the
# database lacks, and on one whose new inverter has an open input and a
# load-less output; the figures must stop on a start whose cell stood one
# site away, and the routing count must read a report with one short. All
# run in a folder of their own beside the ECO's.

ECO1_SPOILED = $(ECO1_WORK)/spoiled
ECO1_SPOILED_DIRS = WORK_HOME=$(CURDIR)/$(ECO1_SPOILED) RESULTS_DIR=$(CURDIR)/$(ECO1_SPOILED)/results \
                    LOG_DIR=$(CURDIR)/$(ECO1_SPOILED)/logs REPORTS_DIR=$(CURDIR)/$(ECO1_SPOILED)/reports \
                    OBJECTS_DIR=$(CURDIR)/$(ECO1_SPOILED)/objects

eco1-check-fail: eco1-place
	rm -rf $(ECO1_SPOILED) && mkdir -p $(ECO1_SPOILED)/results
	for file in eco1_1_start.odb eco1_1_start.sdc eco1_3_place.odb; do \
	  ln -s $(CURDIR)/$(ECO1_RESULTS)/$$file $(ECO1_SPOILED)/results/$$file || exit 1; done
	{ cat $(ECO1_EDITS); echo 'lappend eco_reconnect {no_such_register D no_such_net}'; } \
	  > $(ECO1_SPOILED)/netlist_edits.tcl
	! $(call layout_script,$(ECO1_LEVEL),flow/dcss_eco1/scripts/eco1_edit.tcl) $(ECO1_SPOILED_DIRS) \
	  ECO1_EDITS=$(CURDIR)/$(ECO1_SPOILED)/netlist_edits.tcl > $(ECO1_SPOILED)/edit.txt 2>&1
	grep 'ECO1 EDIT FAULT: eco_reconnect: no cell no_such_register' $(ECO1_SPOILED)/edit.txt
	grep 'ECO1 EDIT FAULT: eco_reconnect: no net no_such_net' $(ECO1_SPOILED)/edit.txt
	{ cat $(ECO1_EDITS); echo 'lappend eco_add_cells {eco1_open sg13g2_inv_1}'; echo 'lappend eco_add_nets eco1_open_y'; \
	  echo 'lappend eco_connect {eco1_open Y eco1_open_y}'; } > $(ECO1_SPOILED)/netlist_edits_open.tcl
	! $(call layout_script,$(ECO1_LEVEL),flow/dcss_eco1/scripts/eco1_edit.tcl) $(ECO1_SPOILED_DIRS) \
	  ECO1_EDITS=$(CURDIR)/$(ECO1_SPOILED)/netlist_edits_open.tcl > $(ECO1_SPOILED)/edit_open.txt 2>&1
	grep 'ECO1 EDIT FAULT: new net eco1_open_y: 1 drivers, 0 sinks' $(ECO1_SPOILED)/edit_open.txt
	grep 'ECO1 EDIT FAULT: new cell eco1_open: input A is open' $(ECO1_SPOILED)/edit_open.txt
	awk '!done && /^cell _[0-9]+_ / { $$4 += 480; done = 1 } { print }' $(ECO1_RESULTS)/eco1_1_start.snapshot \
	  > $(ECO1_SPOILED)/results/eco1_1_start.snapshot
	! $(call layout_script,$(ECO1_LEVEL),flow/dcss_eco1/scripts/eco1_report.tcl) $(ECO1_SPOILED_DIRS) \
	  ECO1_REPORT_DB=eco1_3_place.odb > $(ECO1_SPOILED)/report.txt 2>&1
	grep '^cells moved  *1$$' $(ECO1_SPOILED)/eco1_report.txt
	grep 'cells of the start moved' $(ECO1_SPOILED)/report.txt
	printf 'violation type: Short\n\tsrcs: net:a net:b\n' > $(ECO1_SPOILED)/drc.rpt
	echo 'source flow/dcss_eco1/scripts/eco1_common.tcl; puts [eco1_violations $(ECO1_SPOILED)/drc.rpt]' \
	  | tclsh | grep -x 1
