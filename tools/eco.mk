# Release 1.2 ECO: the clipped-segment counter on release 1.1's layout

ECO_PATCH := eco/count_clipped.patch
ECO_DIR := build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_SYNTH := $(ECO_TREE)/build/synth/snohomish_brd.v
ECO_VARIANT := eco1
ECO_RESULTS := $(FLOW_DIR)/results/asap7/snohomish_brd/$(ECO_VARIANT)
ECO_FINAL := $(ECO_RESULTS)/6_final
ECO_STAMPS := $(FLOW_STAMPS)/$(ECO_VARIANT)
ECO_CONFIG := signoff/snohomish_brd_eco1.toml
ECO_CHECKS := $(SIGNOFF_OUT)/project_eco1
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: release-1-1-check eco-tree eco-synth eco-equivalence eco-unit eco-edits eco eco-project-checks \
  eco-project-checks-frozen eco-signoff eco-force

eco-force:

# Check that the rebuilt release 1.1 is the released one, byte for byte
release-1-1-check: synth final
	@grep -v '^#' eco/release_1_1.sha256 | sha256sum -c - || \
	  { echo "release-1-1-check: the rebuilt netlist or DEF differs from release 1.1's"; exit 1; }
	@echo "release-1-1-check: synthesized netlist and final DEF equal release 1.1's"

# Copy the checkout and apply the patch
# The copy holds the tracked files only, so that it does not depend on what was built before.
# Its cases come from its own generator, and its design description names its files from the
# project's root, where sign-off runs, with the bench's case folder as a define.
$(ECO_DIR)/tree.hash: eco-force
	@mkdir -p $(ECO_DIR)
	@{ sha256sum $(ECO_PATCH); git ls-files -s; } | sha256sum > $@.new
	@if cmp -s $@.new $@ && test -f $(ECO_TREE)/design.json; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/tree.done: $(ECO_DIR)/tree.hash
	@echo "eco-tree: copying the checkout to $(ECO_TREE) and applying $(ECO_PATCH)"
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	@git ls-files -z | xargs -0 cp --parents -t $(ECO_TREE)
	@patch -p1 -s --no-backup-if-mismatch -d $(ECO_TREE) < $(ECO_PATCH)
	@cd $(ECO_TREE) && python3 tests/gen_cases.py > $(abspath $(ECO_DIR))/cases.log
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["inc"] = [p + f for f in d["inc"]]; \
	  b = d["bench"]; b["files"] = [p + f for f in b["files"]]; b["inc"] = [p + f for f in b["inc"]]; \
	  b["data"] = [p + f for f in b["data"]]; b["defines"] = b.get("defines", []) + ["CASE_ROOT=\"" + p + "tests/cases\""]; \
	  d["spec"] = "doc/specification.rst"; d["model"] = p + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_TREE)/design.json $(ECO_TREE) $(ECO_DIR)/design.json
	@touch $@

eco-tree: $(ECO_DIR)/tree.done

# Synthesize the copy with the same script, and prove its netlist equal to its RTL
eco-synth: eco-tree
	$(MAKE) --no-print-directory -C $(ECO_TREE) synth

eco-equivalence: eco-synth
	$(MAKE) --no-print-directory -C $(ECO_TREE) equivalence PLACED_NETLIST=build/synth/snohomish_brd.v

# Work out the netlist edits from release 1.1's final netlist and the copy's
$(ECO_RESULTS)/7_0_edits.tcl: $(FLOW_STAMPS)/final.done $(ECO_SYNTH) scripts/eco_edits.py
	@mkdir -p $(ECO_RESULTS)
	python3 scripts/eco_edits.py --start $(FINAL).v --changed $(ECO_SYNTH) --platform $(ASAP7_DIR) --out $@.new \
	  > $(ECO_RESULTS)/7_0_edits.log 2>&1 || { tail -n 5 $(ECO_RESULTS)/7_0_edits.log; exit 1; }
	@tail -n 2 $(ECO_RESULTS)/7_0_edits.log
	@mv $@.new $@

eco-edits: eco-synth
	$(MAKE) --no-print-directory $(ECO_RESULTS)/7_0_edits.tcl

# Apply the edits to a copy of release 1.1's database, route and repair, then write the views
# Repair aims at these slacks, in ps, on the new logic only.
ECO_SETUP_MARGIN ?= 20
ECO_HOLD_MARGIN ?= 5
ECO_INPUTS := $(ECO_RESULTS)/7_0_edits.tcl $(PROJECT_DIR)/flow/eco.tcl $(PROJECT_DIR)/flow/timing_modes.tcl \
  $(FLOW_STAMPS)/final.hash
$(ECO_STAMPS)/eco.hash: eco-force
	@mkdir -p $(ECO_STAMPS)
	@for input in $(ECO_INPUTS); do test -f $$input || { echo "Missing input $$input"; exit 1; }; done
	@{ echo "$(LAYPNR) $(FLOW_HOME) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)"; sha256sum $(ECO_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of the ECO changed"; fi

$(ECO_STAMPS)/eco.done: $(ECO_STAMPS)/eco.hash
	@echo "ECO"
	rm -f $(ECO_RESULTS)/6_* $(ECO_RESULTS)/7_1_* $(ECO_RESULTS)/scan_chains.txt
	cp $(FINAL).odb $(ECO_RESULTS)/7_0_start.odb
	cp $(FINAL).sdc $(ECO_RESULTS)/7_0_start.sdc
	cp $(FLOW_RESULTS)/scan_chains.txt $(ECO_RESULTS)/7_0_scan_chains.txt
	cp $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/lane_slices.txt $(ECO_RESULTS)/
	ECO_EDITS=$(ECO_RESULTS)/7_0_edits.tcl ECO_CHAINS_IN=$(ECO_RESULTS)/7_0_scan_chains.txt \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_WATCH='u_combiner.sum_q*/D' ECO_WATCH_NAME='combiner loop (sum_q)' ECO_FILL_PREFIX=ECO_FILL_ \
	  $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_1_eco \
	  > $(FLOW_DIR)/eco.log 2>&1; \
	grep -E "^ECO" $(FLOW_DIR)/eco.log; grep -q "^ECO: wrote 6_final" $(FLOW_DIR)/eco.log || \
	  { echo "eco: the ECO stage failed, see $(FLOW_DIR)/eco.log"; exit 1; }
	$(ECO_ORFS) do-gds > $(FLOW_DIR)/eco_gds.log 2>&1 || { tail -n 5 $(FLOW_DIR)/eco_gds.log; exit 1; }
	test -s $(ECO_FINAL).gds
	touch $@

eco: eco-edits
	$(MAKE) --no-print-directory $(ECO_STAMPS)/eco.done

# Run the project's checks on the ECO database, as on release 1.1's
# The closed-gate check takes each case that the copy's bench runs, the clipping case too, which
# shares a bench entry with the edges case.
ECO_GATE_HIDE_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(word.split("=", 1)[1] \
  for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"] for word in entry.split() \
  if word.startswith(("+test=", "+next="))))' $(ECO_TREE)/design.json)
# eco-project-checks-frozen takes both layouts as they stand, for make signoff, where it runs
# beside the ECO database's sign-off run.
eco-project-checks: eco
	$(MAKE) --no-print-directory eco-project-checks-frozen

eco-project-checks-frozen:
	$(MAKE) --no-print-directory $(FROZEN_FLOW) project-checks CHECK_MAKE_FLAGS='$(FROZEN_FLOW)' FLOW_RESULTS=$(ECO_RESULTS) FINAL=$(ECO_FINAL) \
	  FINAL_CHECKS=$(ECO_CHECKS) VIEWS_DIR=$(FLOW_DIR)/views_$(ECO_VARIANT) VIEWS_TOP_DIR=$(FLOW_DIR)/views_top_$(ECO_VARIANT) \
	  GATE_HIDE_CHECK="$(MAKE) --no-print-directory -C $(ECO_TREE) gate-hide GATE_HIDE_RUNS='$(ECO_GATE_HIDE_RUNS)'" \
	  GATE_ACTIVITY_CHECK="$(MAKE) --no-print-directory -C $(ECO_TREE) gate-activity"

# Run the unit bench of the status unit in both simulators: saturation at 0xFFFF, both lanes in
# one cycle, and the delayed clear
ECO_UNIT_FILES := tb/models/ICGx1_ASAP7_75t_L.v rtl/brd_clock_gate.sv rtl/brd_status.sv tb/clipped_count_tb.sv
eco-unit: eco-tree
	@cd $(ECO_TREE) && poppy sim $(ECO_UNIT_FILES) --top clipped_count_tb --seed 1 > ../unit_poppy.log 2>&1; \
	  status=$$?; tail -n 1 ../unit_poppy.log; \
	  test $$status -eq 0 && grep -q "^clipped_count_tb PASS" ../unit_poppy.log || \
	    { echo "eco-unit: the unit bench failed in Poppy, see $(ECO_DIR)/unit_poppy.log"; exit 1; }
	@cd $(ECO_TREE) && verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module clipped_count_tb -j 4 \
	  --Mdir ../unit_obj -o bench $(ECO_UNIT_FILES) > ../unit_build.log 2>&1 && ../unit_obj/bench > ../unit_verilator.log 2>&1; \
	  status=$$?; tail -n 1 ../unit_verilator.log; \
	  test $$status -eq 0 && grep -q "^clipped_count_tb PASS" ../unit_verilator.log || \
	    { echo "eco-unit: the unit bench failed in Verilator, see $(ECO_DIR)/unit_verilator.log"; exit 1; }

# Release 1.3 ECO: the symbol 255 mend on release 1.2's layout
ECO2_PATCH := eco/symbol_255.patch
ECO2_DIR := build/eco2
ECO2_TREE := $(ECO2_DIR)/tree
ECO2_SYNTH := $(ECO2_TREE)/build/synth/snohomish_brd.v
ECO2_VARIANT := eco2
ECO2_RESULTS := $(FLOW_DIR)/results/asap7/snohomish_brd/$(ECO2_VARIANT)
ECO2_FINAL := $(ECO2_RESULTS)/6_final
ECO2_STAMPS := $(FLOW_STAMPS)/$(ECO2_VARIANT)
ECO2_CONFIG := signoff/snohomish_brd_eco2.toml
ECO2_CHECKS := $(SIGNOFF_OUT)/project_eco2
ECO2_ORFS = $(ORFS) FLOW_VARIANT=$(ECO2_VARIANT)

.PHONY: release-1-2-check eco2-tree eco2-synth eco2-equivalence eco2-edits eco2 eco2-project-checks \
  eco2-project-checks-frozen

# Check that the rebuilt release 1.2 is the released one, byte for byte
release-1-2-check: eco
	@grep -v '^#' eco/release_1_2.sha256 | sha256sum -c - || \
	  { echo "release-1-2-check: the rebuilt ECO netlist or DEF differs from release 1.2's"; exit 1; }
	@echo "release-1-2-check: ECO netlist and DEF equal release 1.2's"

# Copy the checkout and apply both patches
$(ECO2_DIR)/tree.hash: eco-force
	@mkdir -p $(ECO2_DIR)
	@{ sha256sum $(ECO_PATCH) $(ECO2_PATCH); git ls-files -s; } | sha256sum > $@.new
	@if cmp -s $@.new $@ && test -f $(ECO2_TREE)/design.json; then rm $@.new; else mv $@.new $@; fi

$(ECO2_DIR)/tree.done: $(ECO2_DIR)/tree.hash
	@echo "eco2-tree: copying the checkout to $(ECO2_TREE) and applying $(ECO_PATCH) and $(ECO2_PATCH)"
	@rm -rf $(ECO2_TREE) && mkdir -p $(ECO2_TREE)
	@git ls-files -z | xargs -0 cp --parents -t $(ECO2_TREE)
	@patch -p1 -s --no-backup-if-mismatch -d $(ECO2_TREE) < $(ECO_PATCH)
	@patch -p1 -s --no-backup-if-mismatch -d $(ECO2_TREE) < $(ECO2_PATCH)
	@cd $(ECO2_TREE) && python3 tests/gen_cases.py > $(abspath $(ECO2_DIR))/cases.log
	@cd $(ECO2_TREE) && python3 tests/gen_symbol_255_cases.py > $(abspath $(ECO2_DIR))/symbol_255_cases.log
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["inc"] = [p + f for f in d["inc"]]; \
	  b = d["bench"]; b["files"] = [p + f for f in b["files"]]; b["inc"] = [p + f for f in b["inc"]]; \
	  b["data"] = [p + f for f in b["data"]]; b["defines"] = b.get("defines", []) + ["CASE_ROOT=\"" + p + "tests/cases\""]; \
	  d["spec"] = "doc/specification.rst"; d["model"] = p + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO2_TREE)/design.json $(ECO2_TREE) $(ECO2_DIR)/design.json
	@touch $@

eco2-tree: $(ECO2_DIR)/tree.done

# Synthesize the copy with the same script, and prove its netlist equal to its RTL
eco2-synth: eco2-tree
	$(MAKE) --no-print-directory -C $(ECO2_TREE) synth

eco2-equivalence: eco2-synth
	$(MAKE) --no-print-directory -C $(ECO2_TREE) equivalence PLACED_NETLIST=build/synth/snohomish_brd.v

# Work out the netlist edits from release 1.2's final netlist and the copy's
$(ECO2_RESULTS)/7_0_edits.tcl: $(ECO_STAMPS)/eco.done $(ECO2_SYNTH) scripts/eco_symbol_255_edits.py scripts/eco_edits.py
	@mkdir -p $(ECO2_RESULTS)
	python3 scripts/eco_symbol_255_edits.py --start $(ECO_FINAL).v --changed $(ECO2_SYNTH) --platform $(ASAP7_DIR) \
	  --out $@.new > $(ECO2_RESULTS)/7_0_edits.log 2>&1 || { tail -n 5 $(ECO2_RESULTS)/7_0_edits.log; exit 1; }
	@tail -n 3 $(ECO2_RESULTS)/7_0_edits.log
	@mv $@.new $@

eco2-edits: eco2-synth eco
	$(MAKE) --no-print-directory $(ECO2_RESULTS)/7_0_edits.tcl

# Apply the edits to a copy of release 1.2's database, route and repair
# The change adds no short path, and hold repair with a margin pads release 1.2's own endpoints
# (scan inputs among them, whose longer wires then broke the slew limit), so its margin lies just
# below zero, which leaves them as they were signed off.
ECO2_SETUP_MARGIN ?= 20
ECO2_HOLD_MARGIN ?= -0.1
ECO2_INPUTS := $(ECO2_RESULTS)/7_0_edits.tcl $(PROJECT_DIR)/flow/eco.tcl $(PROJECT_DIR)/flow/timing_modes.tcl \
  $(ECO_STAMPS)/eco.hash
$(ECO2_STAMPS)/eco.hash: eco-force
	@mkdir -p $(ECO2_STAMPS)
	@for input in $(ECO2_INPUTS); do test -f $$input || { echo "Missing input $$input"; exit 1; }; done
	@{ echo "$(LAYPNR) $(FLOW_HOME) $(ECO2_SETUP_MARGIN) $(ECO2_HOLD_MARGIN)"; sha256sum $(ECO2_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of the second ECO changed"; fi

$(ECO2_STAMPS)/eco.done: $(ECO2_STAMPS)/eco.hash
	@echo "ECO 2"
	rm -f $(ECO2_RESULTS)/6_* $(ECO2_RESULTS)/7_1_* $(ECO2_RESULTS)/scan_chains.txt
	cp $(ECO_FINAL).odb $(ECO2_RESULTS)/7_0_start.odb
	cp $(ECO_FINAL).sdc $(ECO2_RESULTS)/7_0_start.sdc
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO2_RESULTS)/7_0_scan_chains.txt
	cp $(ECO_RESULTS)/2_floorplan.def $(ECO_RESULTS)/lane_slices.txt $(ECO2_RESULTS)/
	ECO_EDITS=$(ECO2_RESULTS)/7_0_edits.tcl ECO_CHAINS_IN=$(ECO2_RESULTS)/7_0_scan_chains.txt \
	  ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) \
	  ECO_WATCH='g_lane*.u_lane.u_farrow.taps_*/D g_lane*.u_lane.u_farrow.clamp_q*/D g_lane*.u_lane.u_farrow.target_q*/D' \
	  ECO_WATCH_NAME='interpolator taps, clamp and target' ECO_FILL_PREFIX=ECO2_FILL_ ECO_LOCK_HELD=1 \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_1_eco \
	  > $(FLOW_DIR)/eco2.log 2>&1; \
	grep -E "^ECO" $(FLOW_DIR)/eco2.log; grep -q "^ECO: wrote 6_final" $(FLOW_DIR)/eco2.log || \
	  { echo "eco2: the ECO stage failed, see $(FLOW_DIR)/eco2.log"; exit 1; }
	$(ECO2_ORFS) do-gds > $(FLOW_DIR)/eco2_gds.log 2>&1 || { tail -n 5 $(FLOW_DIR)/eco2_gds.log; exit 1; }
	test -s $(ECO2_FINAL).gds
	touch $@

eco2: eco2-edits
	$(MAKE) --no-print-directory $(ECO2_STAMPS)/eco.done

# Run the project's checks on the second ECO's database, as on release 1.2's
ECO2_GATE_HIDE_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(word.split("=", 1)[1] \
  for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"] for word in entry.split() \
  if word.startswith(("+test=", "+next="))))' $(ECO2_TREE)/design.json)
eco2-project-checks: eco2
	$(MAKE) --no-print-directory eco2-project-checks-frozen

eco2-project-checks-frozen:
	$(MAKE) --no-print-directory $(FROZEN_FLOW) project-checks CHECK_MAKE_FLAGS='$(FROZEN_FLOW)' FLOW_RESULTS=$(ECO2_RESULTS) FINAL=$(ECO2_FINAL) \
	  FINAL_CHECKS=$(ECO2_CHECKS) VIEWS_DIR=$(FLOW_DIR)/views_$(ECO2_VARIANT) VIEWS_TOP_DIR=$(FLOW_DIR)/views_top_$(ECO2_VARIANT) \
	  GATE_HIDE_CHECK="$(MAKE) --no-print-directory -C $(ECO2_TREE) gate-hide GATE_HIDE_RUNS='$(ECO2_GATE_HIDE_RUNS)'" \
	  GATE_ACTIVITY_CHECK="$(MAKE) --no-print-directory -C $(ECO2_TREE) gate-activity"
