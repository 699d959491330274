# Layout targets

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

SYNTH_NETLIST ?= build/synth/snohomish_brd.v
SYNTH_SDC ?= constraints/func.sdc
FLOW_WORK ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= laypnr
OPENROAD ?= $(shell command -v openroad)

FLOW_DIR := $(abspath $(FLOW_WORK))
FLOW_RESULTS := $(FLOW_DIR)/results/asap7/snohomish_brd/base
FLOW_STAMPS := $(FLOW_DIR)/stamps
FLOW_CONFIG := $(PROJECT_DIR)/flow/config.mk
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach cell,fakeram_256x128 fakeram_256x64 fakeram7_256x256,$(ASAP7_DIR)/lef/$(cell).lef)

# The copied netlist and constraints are marked old, so that the flow
# never starts synthesis of its own.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(shell command -v $(LAYPNR)) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(SYNTH_SDC) $(FLOW_CONFIG) \
  $(addprefix $(PROJECT_DIR)/flow/,floorplan.tcl macros.tcl pdn.tcl scan_swap.tcl) \
  $(PROJECT_DIR)/tools/pnr.mk
PLACE_GP_INPUTS := $(FLOW_STAMPS)/floorplan.hash \
  $(addprefix $(PROJECT_DIR)/flow/,pins.tcl memory_gates.tcl slices.tcl lane_slices.tcl scan_stitch.tcl)
PLACE_INPUTS := $(FLOW_STAMPS)/place-gp.hash

.PHONY: floorplan place-gp place layout-image check-floorplan pnr-force

# Rewrite a hash only when the inputs' content changes
define content_hash
	@mkdir -p $(FLOW_STAMPS)
	@for input in $(1); do test -f $$input || { echo "Missing input $$input"; exit 1; }; done
	@{ echo "$(LAYPNR) $(FLOW_HOME)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

# Save a stage's database as DEF and Verilog too, for tools that cannot read it
define save_def
	@printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $(FLOW_RESULTS)/$(1).odb \
	  $(FLOW_RESULTS)/$(1).def $(FLOW_RESULTS)/$(1).v > $(FLOW_DIR)/write_$(1).tcl
	$(LAYPNR) -exit -no_init -threads 4 $(FLOW_DIR)/write_$(1).tcl > $(FLOW_DIR)/write_$(1).log 2>&1
endef

pnr-force:

$(FLOW_STAMPS)/floorplan.hash: pnr-force
	$(call content_hash,$(FLOORPLAN_INPUTS))

$(FLOW_STAMPS)/place-gp.hash: $(FLOW_STAMPS)/floorplan.hash pnr-force
	$(call content_hash,$(PLACE_GP_INPUTS))

$(FLOW_STAMPS)/place.hash: $(FLOW_STAMPS)/place-gp.hash pnr-force
	$(call content_hash,$(PLACE_INPUTS))

# Build the floorplan with macros, taps, grid and scan flops
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.hash
	@echo "Floorplan from $(SYNTH_NETLIST)"
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	$(ORFS) do-1_synth do-floorplan
	$(call save_def,2_floorplan)
	touch $@

# Place globally, with pins and scan chains
$(FLOW_STAMPS)/place-gp.done: $(FLOW_STAMPS)/place-gp.hash $(FLOW_STAMPS)/floorplan.done
	@echo "Global placement"
	rm -f $(FLOW_RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call save_def,3_3_place_gp)
	touch $@

# Repair and legalize
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash $(FLOW_STAMPS)/place-gp.done
	@echo "Detailed placement"
	rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call save_def,3_place)
	touch $@

floorplan: $(FLOW_STAMPS)/floorplan.done
place-gp: $(FLOW_STAMPS)/place-gp.done
place: $(FLOW_STAMPS)/place.done

# Draw the placed design
layout-image: $(FLOW_STAMPS)/place.done
	@printf '%s\n' $(foreach lef,$(ASAP7_LEFS),'read_lef $(lef)') \
	  'read_def $(FLOW_RESULTS)/3_place.def' \
	  'save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $(FLOW_DIR)/placed.png' > $(FLOW_DIR)/layout_image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads 4 $(FLOW_DIR)/layout_image.tcl > $(FLOW_DIR)/layout_image.log 2>&1
	@echo "Picture in $(FLOW_DIR)/placed.png"

# Check the floorplan rules
CHECK_DEF ?= $(FLOW_RESULTS)/3_3_place_gp.def
check-floorplan: $(FLOW_STAMPS)/place-gp.done
	CHECK_LEFS="$(ASAP7_LEFS)" CHECK_FLOORPLAN_DEF=$(FLOW_RESULTS)/2_floorplan.def \
	  CHECK_DEF=$(CHECK_DEF) CHECK_CONFIG=$(FLOW_CONFIG) CHECK_SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.txt \
	  CHECK_SLICE_COLUMNS=$(PROJECT_DIR)/flow/lane_slices.tcl CHECK_SLICE_PLACEMENT=$(FLOW_RESULTS)/lane_slices.txt \
	  $(OPENROAD) -exit -no_init -threads 4 $(PROJECT_DIR)/scripts/check_floorplan.tcl
