# Clock tree, routing and finishing targets

ROUTE_SCRIPTS := $(PROJECT_DIR)/flow
ORFS_QUERY = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME)

# Settings that each stage reads
CTS_SETTINGS := CORNERS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS CELL_PAD_IN_SITES_DETAIL_PLACEMENT \
  MACRO_HALO_UM CLOCK_ROOT_PORT DIVIDED_CLOCK DIVIDER_PHASE_PATTERN CTS_WIRE_LAYER \
  SIGNAL_ROUTING_LAYERS CLOCK_ROUTING_LAYERS PRE_CTS_TCL CTS_ARGS CLOCK_MEND_BUFFER \
  MEMORY_CLOCK_BUFFERS MEMORY_CLOCK_REACH_UM MEMORY_CLOCK_GUARD MEMORY_CLOCK_SLEW \
  MEMORY_CLOCK_SHIFT MEMORY_CLOCK_SHIFT_WEIGHT SKIP_CTS_REPAIR_TIMING POST_CTS_TCL \
  TIMING_MODES_TCL ROUTE_SDC_FILE SHIFT_SDC_FILE HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
GRT_SETTINGS := SIGNAL_ROUTING_LAYERS CLOCK_ROUTING_LAYERS PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL \
  GLOBAL_ROUTE_LAYER_ADJUSTMENTS GLOBAL_ROUTE_ARGS GLOBAL_ROUTE_JUDGE SKIP_INCREMENTAL_REPAIR \
  MAX_REPAIR_ANTENNAS_ITER_GRT HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
ROUTE_SETTINGS := DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT \
  SKIP_ANTENNA_REPAIR_POST_DRT OR_SEED POST_DETAIL_ROUTE_TCL TIMING_MODES_TCL ROUTE_SDC_FILE \
  SHIFT_SDC_FILE SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS RCX_RULES ROUTED_SETUP_SLACK_MARGIN \
  ROUTED_HOLD_SLACK_MARGIN FILL_CELLS
FINAL_SETTINGS := PRE_FINAL_REPORT_TCL RCX_RULES PWR_NETS_VOLTAGES GND_NETS_VOLTAGES GDS_FILES \
  GDS_ALLOW_EMPTY KLAYOUT_TECH_FILE

# Inputs of each stage besides its settings
CTS_INPUTS := $(FLOW_STAMPS)/place.hash $(addprefix $(ROUTE_SCRIPTS)/,clock_prep.tcl clock_finish.tcl \
  scan_restitch.tcl timing_modes.tcl) $(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/shift.sdc \
  /opt/signoff/sdc.tcl
GRT_INPUTS := $(FLOW_STAMPS)/cts.hash $(addprefix $(ROUTE_SCRIPTS)/,global_route.tcl global_route_judge.tcl)
ROUTE_INPUTS := $(FLOW_STAMPS)/grt.hash $(addprefix $(ROUTE_SCRIPTS)/,routed_repair.tcl timing_modes.tcl)
FINAL_INPUTS := $(FLOW_STAMPS)/route.hash $(ROUTE_SCRIPTS)/final_rc.tcl

# Detailed routing starts only on global routes with no overflow and setup
# within this much of met
ROUTE_GATE_WNS_PS ?= -30

.PHONY: cts grt route final clock-report routed-timing routed-image views views-top route-force ir-estimate

# Hash a stage's inputs and the values of its settings
# The settings as the flow resolves them are kept beside the hash, so that a
# changed value restarts the stage that reads it and no earlier one.
# When a stage's hash changes, the lines of its settings and inputs that changed are printed.
define stage_hash
	@mkdir -p $(FLOW_STAMPS)
	@for input in $(2); do test -f $$input || { echo "Missing input $$input"; exit 1; }; done
	@touch $(basename $@).settings $(basename $@).inputs
	@mv $(basename $@).settings $(basename $@).settings.old
	@mv $(basename $@).inputs $(basename $@).inputs.old
	@$(ORFS_QUERY) $(addprefix print-,$(1)) > $(basename $@).settings
	@sha256sum $(2) > $(basename $@).inputs
	@{ echo "$(LAYPNR) $(FLOW_HOME)"; sha256sum $(2) $(basename $@).settings; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; \
	  diff $(basename $@).settings.old $(basename $@).settings | cut -c 1-300 | head -n 20; \
	  diff $(basename $@).inputs.old $(basename $@).inputs | head -n 20; true; fi
endef

route-force:

$(FLOW_STAMPS)/cts.hash: $(FLOW_STAMPS)/place.hash route-force
	$(call stage_hash,$(CTS_SETTINGS),$(CTS_INPUTS))

$(FLOW_STAMPS)/grt.hash: $(FLOW_STAMPS)/cts.hash route-force
	$(call stage_hash,$(GRT_SETTINGS),$(GRT_INPUTS))

$(FLOW_STAMPS)/route.hash: $(FLOW_STAMPS)/grt.hash route-force
	$(call stage_hash,$(ROUTE_SETTINGS),$(ROUTE_INPUTS))

$(FLOW_STAMPS)/final.hash: $(FLOW_STAMPS)/route.hash route-force
	$(call stage_hash,$(FINAL_SETTINGS),$(FINAL_INPUTS))

# Build the clock tree and repair timing on it
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.hash $(FLOW_STAMPS)/place.done
	@echo "Clock tree"
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(ORFS) do-4_1_cts do-4_cts
	$(call save_def,4_cts)
	touch $@

# Route globally and time on the global routes
$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/grt.hash $(FLOW_STAMPS)/cts.done
	@echo "Global routing"
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(ORFS) do-5_1_grt
	$(call save_def,5_1_grt)
	@grep -h -E "GRT-9038|GRT-9011|^Total " $(FLOW_DIR)/logs/asap7/snohomish_brd/base/5_1_grt.log
	@cat $(FLOW_RESULTS)/5_1_grt_judge.txt
	touch $@

# Hold detailed routing back until the global routes are clean
# Overflow is the last column of the final congestion report's total row.
# Routing without -allow_congestion stops at overflow, so the incremental
# routes after repair leave none either.
define route_gate
	@overflow=$$(awk '$$1 == "Total" && NF == 9 {value = $$9} END {print value}' \
	  $(FLOW_DIR)/logs/asap7/snohomish_brd/base/5_1_grt.log); \
	wns=$$(awk '$$1 == "setup_wns_ps" {print $$2}' $(FLOW_RESULTS)/5_1_grt_judge.txt); \
	test -n "$$overflow" -a -n "$$wns" || { echo "route gate: no overflow or slack figure from global routing"; exit 1; }; \
	echo "route gate: overflow $$overflow, setup WNS $$wns ps, limit $(ROUTE_GATE_WNS_PS) ps"; \
	test "$$overflow" -eq 0 || { echo "route gate: global routes overflow"; exit 1; }; \
	awk -v wns=$$wns -v limit=$(ROUTE_GATE_WNS_PS) 'BEGIN {exit !(wns >= limit)}' || \
	  { echo "route gate: setup on global routes is short of the limit"; exit 1; }
endef

# Route in detail, repair antennas and fill the rows
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.hash $(FLOW_STAMPS)/grt.done
	$(route_gate)
	@echo "Detailed routing"
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_def,5_route)
	touch $@

# Write the final database, DEF, netlist and parasitics, then stream the GDS
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.hash $(FLOW_STAMPS)/route.done
	@echo "Final"
	rm -f $(FLOW_RESULTS)/6_*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	@printf '%s\n' $(foreach lef,$(ASAP7_LEFS),'read_lef $(lef)') 'read_def $(FLOW_RESULTS)/6_final.def' \
	  'source $(PROJECT_DIR)/scripts/slvt_share.tcl' > $(FLOW_DIR)/final_slvt.tcl
	$(LAYPNR) -exit -no_init -threads 4 $(FLOW_DIR)/final_slvt.tcl
	touch $@

cts: $(FLOW_STAMPS)/cts.done
grt: $(FLOW_STAMPS)/grt.done
route: $(FLOW_STAMPS)/route.done
final: $(FLOW_STAMPS)/final.done

# Name each corner's libraries, every flavor and the memories
report_lib_groups := AO_@_%_nldm_211120.lib.gz INVBUF_@_%_nldm_220122.lib.gz OA_@_%_nldm_211120.lib.gz \
  SIMPLE_@_%_nldm_211120.lib.gz SEQ_@_%_nldm_220123.lib
report_libs = $(foreach flavor,LVT RVT SLVT,$(foreach group,$(report_lib_groups),\
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(1),$(subst @,$(flavor),$(group))))) \
  $(foreach cell,fakeram_256x128 fakeram_256x64 fakeram7_256x256,$(ASAP7_DIR)/lib/NLDM/$(cell).lib)

# The clock tree figures of the routed design against their limits
# Each corner is read in a session of its own; the target fails if any does.
# The script runs in openroad as well, given CLOCK_REPORT_TOOL.
CLOCK_REPORT_INSERTION_PS ?= clk 350 clk_div2 420
CLOCK_REPORT_SKEW_PS ?= 80
CLOCK_REPORT_MEMORY_SLEW_PS ?= 60
CLOCK_REPORT_TOOL ?= $(LAYPNR)
clock-report: $(FLOW_STAMPS)/final.done
	@failed=0; \
	for corner in slow fast typical; do \
	  case $$corner in slow) libs="$(call report_libs,SS)";; fast) libs="$(call report_libs,FF)";; \
	    typical) libs="$(call report_libs,TT)";; esac; \
	  CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_LIBS="$$libs" CLOCK_REPORT_LEFS="$(ASAP7_LEFS)" \
	    CLOCK_REPORT_DEF=$(FLOW_RESULTS)/6_final.def CLOCK_REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    CLOCK_REPORT_SDC=$(PROJECT_DIR)/constraints/func.sdc \
	    CLOCK_REPORT_INSERTION_PS="$(CLOCK_REPORT_INSERTION_PS)" CLOCK_REPORT_SKEW_PS=$(CLOCK_REPORT_SKEW_PS) CLOCK_REPORT_MEMORY_SLEW_PS=$(CLOCK_REPORT_MEMORY_SLEW_PS) \
	    $(CLOCK_REPORT_TOOL) -exit -no_init -threads 4 $(PROJECT_DIR)/scripts/clock_report.tcl \
	    > $(FLOW_DIR)/clock_report_$$corner.log 2>&1; \
	  grep -E "^clock_report:|ERROR" $(FLOW_DIR)/clock_report_$$corner.log; \
	  grep -q "^clock_report: PASS" $(FLOW_DIR)/clock_report_$$corner.log || failed=1; \
	done; \
	test $$failed -eq 0 || { echo "clock-report: failed, see $(FLOW_DIR)/clock_report_*.log"; exit 1; }

# Draw the routed design
routed-image: $(FLOW_STAMPS)/final.done
	@printf '%s\n' $(foreach lef,$(ASAP7_LEFS),'read_lef $(lef)') \
	  'read_def $(FLOW_RESULTS)/6_final.def' \
	  'save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
	  $(FLOW_DIR)/routed.png' > $(FLOW_DIR)/routed_image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads 4 $(FLOW_DIR)/routed_image.tcl > $(FLOW_DIR)/routed_image.log 2>&1
	@echo "Picture in $(FLOW_DIR)/routed.png"

# Time the routed design in each mode, on its extracted wires
# The flow's run target passes the log through tee, so success is read
# from the figures' lines, not from the exit status.
routed-timing: $(FLOW_STAMPS)/final.done
	@for mode in func shift; do \
	  ROUTED_TIMING_MODE=$$mode ROUTED_TIMING_SDC=$(PROJECT_DIR)/constraints/$$mode.sdc \
	    $(ORFS) run RUN_SCRIPT=$(ROUTE_SCRIPTS)/routed_timing.tcl > $(FLOW_DIR)/routed_timing_$$mode.log 2>&1; \
	  grep "^routed timing:" $(FLOW_DIR)/routed_timing_$$mode.log | grep -v format || \
	    { echo "routed-timing: no figures for $$mode, see $(FLOW_DIR)/routed_timing_$$mode.log"; exit 1; }; \
	done

# Write the hand-off views under build/flow/views
# One Liberty model a corner, each corner in a session of its own, and the abstract with the
# typical one; the netlist, parasitics, GDS and constraints are copied beside them.
VIEWS_DIR := $(FLOW_DIR)/views
views: $(FLOW_STAMPS)/final.done
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	@for corner in slow fast typical; do \
	  case $$corner in slow) libs="$(call report_libs,SS)";; fast) libs="$(call report_libs,FF)";; \
	    typical) libs="$(call report_libs,TT)";; esac; \
	  VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs" VIEWS_ODB=$(FLOW_RESULTS)/6_final.odb \
	    VIEWS_SPEF=$(FLOW_RESULTS)/6_final.spef VIEWS_SDC=$(PROJECT_DIR)/constraints/views.sdc \
	    VIEWS_DIR=$(VIEWS_DIR) $(LAYPNR) -exit -no_init -threads 4 $(ROUTE_SCRIPTS)/views.tcl \
	    > $(VIEWS_DIR)/views_$$corner.log 2>&1; \
	  grep "^views:" $(VIEWS_DIR)/views_$$corner.log; \
	  grep -q "^views: wrote snohomish_brd_$$corner.lib" $(VIEWS_DIR)/views_$$corner.log || \
	    { echo "views: no $$corner model, see $(VIEWS_DIR)/views_$$corner.log"; exit 1; }; \
	done
	test -s $(VIEWS_DIR)/snohomish_brd.lef
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/snohomish_brd.v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS_DIR)/snohomish_brd.spef
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/snohomish_brd.gds
	cp $(FLOW_RESULTS)/scan_chains.txt $(VIEWS_DIR)/
	cp $(addprefix $(PROJECT_DIR)/constraints/,func.sdc shift.sdc views.sdc) $(VIEWS_DIR)/
	@echo "views: written to $(VIEWS_DIR)"

# Time the views at a top level: a register on every timed pin, with the AXI4-Lite exceptions of
# the integration notes, one corner a session
VIEWS_TOP_DIR := $(FLOW_DIR)/views_top
views-top: views
	@rm -rf $(VIEWS_TOP_DIR) && mkdir -p $(VIEWS_TOP_DIR)
	@failed=0; \
	for corner in slow fast typical; do \
	  case $$corner in slow) libs="$(call report_libs,SS)";; fast) libs="$(call report_libs,FF)";; \
	    typical) libs="$(call report_libs,TT)";; esac; \
	  python3 $(PROJECT_DIR)/scripts/views_top.py $(VIEWS_DIR)/snohomish_brd.v \
	    $(VIEWS_DIR)/snohomish_brd_$$corner.lib $(VIEWS_TOP_DIR)/top_$$corner || { failed=1; continue; }; \
	  VIEWS_TOP_CORNER=$$corner VIEWS_TOP_LIBS="$$libs" VIEWS_TOP_MODEL=$(VIEWS_DIR)/snohomish_brd_$$corner.lib \
	    VIEWS_TOP_NETLIST=$(VIEWS_TOP_DIR)/top_$$corner.v VIEWS_TOP_SDC=$(VIEWS_TOP_DIR)/top_$$corner.sdc \
	    $(LAYPNR) -exit -no_init -threads 4 $(PROJECT_DIR)/scripts/views_top.tcl \
	    > $(VIEWS_TOP_DIR)/$$corner.log 2>&1; \
	  grep "^views_top:" $(VIEWS_TOP_DIR)/$$corner.log; \
	  grep -q "^views_top: PASS, $$corner" $(VIEWS_TOP_DIR)/$$corner.log || failed=1; \
	done; \
	test $$failed -eq 0 || { echo "views-top: failed, see $(VIEWS_TOP_DIR)"; exit 1; }

# Estimate the supply drop of the finished layout with the workload's activity
ir-estimate: $(FLOW_STAMPS)/final.done
	@test -s build/ir_activity/workload_activity.tcl || { echo "ir-estimate: no activity, run make ir-activity first"; exit 1; }
	@IR_ACTIVITY_FILE=$(PROJECT_DIR)/build/ir_activity/workload_activity.tcl \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/ir_estimate.tcl > $(FLOW_DIR)/ir_estimate.log 2>&1 || \
	  { tail -n 20 $(FLOW_DIR)/ir_estimate.log; echo "ir-estimate: failed, see $(FLOW_DIR)/ir_estimate.log"; exit 1; }
	@grep -E "^ir_estimate:|^Total power|^Worstcase IR drop|^Percentage drop" $(FLOW_DIR)/ir_estimate.log
	@test $$(grep -c "^Percentage drop" $(FLOW_DIR)/ir_estimate.log) -eq 2 || \
	  { echo "ir-estimate: no drop for both nets, see $(FLOW_DIR)/ir_estimate.log"; exit 1; }
