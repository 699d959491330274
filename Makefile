# Snohomish-BRD build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_CONFIG := signoff/snohomish_brd.toml
SIGNOFF_OUT := build/signoff
FLOW_WORK ?= build/flow
PLACED := $(FLOW_WORK)/results/asap7/snohomish_brd/base/3_place
PLACED_NETLIST := $(PLACED).v
export PLACED_NETLIST

include tools/flow.mk
include tools/pnr.mk
-include tools/route.mk
include tools/eco.mk

.PHONY: ci functions model model-test shared-samples cases cases-check lint bench function early check-place check-supply check-slvt check-synth-vt \
  signoff release corner-power project-checks clock-gating gate-hide ir-activity idle-power pin-table eco-image eco2-image eco-paths \
  hold-buffers gate-activity held-values symbol-255 segment-timer

# Model-check the codeword-slot ordering, outside CI
MODEL_SECONDS ?= 300
MODEL_THREADS ?= 8
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p build/murphi
	@for name in ordering_messages ordering_pipeline; do \
	  echo "model: checking $$name"; \
	  rumur --threads $(MODEL_THREADS) --pack-state off --output build/murphi/$$name.c model/$$name.m || exit 1; \
	  gcc -O2 -mcx16 -o build/murphi/$$name build/murphi/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) build/murphi/$$name > build/murphi/$$name.log 2>&1; status=$$?; \
	  grep -v '^[[:space:]]*thread' build/murphi/$$name.log | tail -n 12; \
	  if [ $$status -eq 124 ]; then echo "model: $$name ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "model: $$name failed with status $$status"; exit 1; fi; \
	  grep -q 'No error found' build/murphi/$$name.log \
	    && grep -Eq '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' build/murphi/$$name.log \
	    || { echo "model: $$name gave no result that could be read"; exit 1; }; \
	done
	@echo "model: both models passed"

# Check the reference model
model-test:
	python3 model/test_brd_model.py

# Check that only symbols 254 and 255 can complete on one sample, for every tau and rate
shared-samples:
	python3 tests/check_shared_samples.py

# Regenerate the bench cases from the model
cases:
	python3 tests/gen_cases.py

# Check that the committed cases are what the generator writes
cases-check:
	rm -rf build/cases-check
	mkdir -p build/cases-check
	cp -r tests build/cases-check/
	cp -r model build/cases-check/
	cd build/cases-check && python3 tests/gen_cases.py > gen.log
	diff -r tests/cases build/cases-check/tests/cases
	@echo "cases-check: the committed cases equal the generator's output"

# Lint the RTL
lint:
	bash scripts/lint.sh

# Run the bench locally in the two-state simulator
bench:
	bash tools/run_bench.sh

# Sign off the function: lock, design, bench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/function

# Hold the placed design's constraints and taps to the limits
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def --out $(SIGNOFF_OUT)/early

# Hold the placed design to the floorplan and scan targets
check-place: place
	$(MAKE) --no-print-directory $(CHECK_MAKE_FLAGS) check-floorplan CHECK_DEF=$(PLACED).def

# Check that every supply pin is on the grid's nets
check-supply: place
	CHECK_LEFS="$(ASAP7_LEFS)" CHECK_DEF=$(PLACED).def openroad -exit -no_init scripts/check_supply.tcl

# Hold the SLVT share to the limit
check-slvt: place
	@printf '%s\n' $(foreach lef,$(ASAP7_LEFS),'read_lef $(lef)') 'read_def $(PLACED).def' \
	  'source scripts/slvt_share.tcl' > build/check_slvt.tcl
	openroad -exit -no_init build/check_slvt.tcl

# Check that the synthesized netlist has no SLVT cell
check-synth-vt: synth
	python3 scripts/check_synth_vt.py $(addprefix --macro ,$(MACRO_NAMES)) $(SYNTH_NETLIST)

# Sign off the function of release 1.1 and of the second ECO's patched copy side by side
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
functions: eco2-tree
	@mkdir -p $(SIGNOFF_OUT)
	@signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j 6 --out $(SIGNOFF_OUT)/function \
	  > $(SIGNOFF_OUT)/function.log 2>&1 & base=$$!; \
	signoff run $(ECO2_CONFIG) --only $(FUNCTION_CHECKS) -j 6 --out $(SIGNOFF_OUT)/function_eco2 \
	  > $(SIGNOFF_OUT)/function_eco2.log 2>&1 & eco=$$!; \
	status=0; wait $$base || status=1; wait $$eco || status=1; \
	for run in function function_eco2; do \
	  echo "functions: $$run"; grep -E '^(PASS|FAIL|N/A|SIGNOFF)|^ +(fail|note)' $(SIGNOFF_OUT)/$$run.log; \
	done; exit $$status

# Everything that CI runs
ci: model-test shared-samples cases-check lint functions eco-unit held-values symbol-255 segment-timer synth check-synth-vt place equivalence \
  eco-equivalence eco2-equivalence early check-place check-supply check-slvt
	@echo "ci: every step passed"

# Finished layout
FINAL := $(FLOW_WORK)/results/asap7/snohomish_brd/base/6_final
FINAL_CHECKS := $(SIGNOFF_OUT)/project

# Measure clock gating on the finished layout
clock-gating: final
	CHECK_LEFS="$(ASAP7_LEFS)" CHECK_DEF=$(FINAL).def CLOCK_GATING_REPORT=$(FLOW_WORK)/clock_gating.rpt \
	  openroad -exit -no_init scripts/clock_gating_report.tcl

# Draw the ECO region with the new cells marked
eco-image: final eco
	ECO_IMAGE_LEFS="$(ASAP7_LEFS)" ECO_IMAGE_DEF=$(ECO_FINAL).def ECO_IMAGE_BASE_DEF=$(FINAL).def ECO_IMAGE_OUT=$(FLOW_DIR)/eco1.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_init -threads 4 scripts/eco_image.tcl \
	  > $(FLOW_DIR)/eco_image.log 2>&1 || { tail -n 5 $(FLOW_DIR)/eco_image.log; exit 1; }
	@grep "^eco_image:" $(FLOW_DIR)/eco_image.log
	@grep -q "^eco_image: wrote" $(FLOW_DIR)/eco_image.log || { echo "eco-image: no picture written"; exit 1; }

# Draw the second ECO's region with its new cells marked
eco2-image: eco2
	ECO_IMAGE_LEFS="$(ASAP7_LEFS)" ECO_IMAGE_DEF=$(ECO2_FINAL).def ECO_IMAGE_BASE_DEF=$(ECO_FINAL).def ECO_IMAGE_OUT=$(FLOW_DIR)/eco2.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_init -threads 4 scripts/eco_image.tcl \
	  > $(FLOW_DIR)/eco2_image.log 2>&1 || { tail -n 5 $(FLOW_DIR)/eco2_image.log; exit 1; }
	@grep "^eco_image:" $(FLOW_DIR)/eco2_image.log
	@grep -q "^eco_image: wrote" $(FLOW_DIR)/eco2_image.log || { echo "eco2-image: no picture written"; exit 1; }

# Slack of the paths that the ECOs touch: release 1.2's loop, new registers, registers already on
# the gated clocks that gain registers and read data, and release 1.3's interpolator taps, modes
# and targets, at SS and FF, on the inputs of the sign-off runs in $(SIGNOFF_OUT) that
# ECO_PATHS_RUNS names (make signoff leaves full_eco2)
ECO_PATHS_OUT := $(SIGNOFF_OUT)/eco_paths
ECO_PATHS_RUNS ?= full_eco2
eco-paths:
	@mkdir -p $(ECO_PATHS_OUT)
	@for run in $(ECO_PATHS_RUNS); do for corner in SS FF; do \
	  ECO_PATHS_RUN=$(SIGNOFF_OUT)/$$run ECO_PATHS_CORNER=$$corner ECO_PATHS_SDC=constraints/func.sdc \
	    ECO_PATHS_REPORT=$(ECO_PATHS_OUT)/$${run}_$$corner.rpt \
	    $(OPENROAD) -exit -no_init -threads 2 scripts/eco_paths.tcl > $(ECO_PATHS_OUT)/$${run}_$$corner.log 2>&1 & \
	done; done; wait
	@status=0; for run in $(ECO_PATHS_RUNS); do for corner in SS FF; do \
	  grep "^eco_paths:" $(ECO_PATHS_OUT)/$${run}_$$corner.log | sed "s/^/$$run /"; \
	  grep -q "^eco_paths: PASS" $(ECO_PATHS_OUT)/$${run}_$$corner.log || status=1; \
	done; done; exit $$status

# Check that no closed clock gate hides a register that should load
GATE_HIDE_RUNS ?=
gate-hide: synth
	bash tools/gate_hide.sh $(SYNTH_NETLIST) $(GATE_HIDE_RUNS)

# Record the workload's activity in RTL for the supply drop estimate
IR_ACTIVITY_DIR := build/ir_activity
ir-activity:
	@mkdir -p $(IR_ACTIVITY_DIR)
	@printf '%s\n' 'module activity_top;' '    snohomish_brd_tb bench ();' '    initial begin' \
	  '        $$dumpfile("$(IR_ACTIVITY_DIR)/workload.saif");' '        $$dumpvars(0, bench.dut);' \
	  '    end' 'endmodule' > $(IR_ACTIVITY_DIR)/activity_top.sv
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --trace-saif --trace-underscore \
	  --top-module activity_top -j 4 --Mdir $(IR_ACTIVITY_DIR)/obj -o bench tb/models/*.v -f rtl/files.f \
	  tb/snohomish_brd_tb.sv $(IR_ACTIVITY_DIR)/activity_top.sv > $(IR_ACTIVITY_DIR)/build.log 2>&1
	$(IR_ACTIVITY_DIR)/obj/bench +test=workload \
	  +period_ns=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
	  > $(IR_ACTIVITY_DIR)/workload.log 2>&1
	grep -q "^BENCH PASS" $(IR_ACTIVITY_DIR)/workload.log
	python3 flow/workload_activity.py $(IR_ACTIVITY_DIR)/workload.saif $(IR_ACTIVITY_DIR)/workload_activity.tcl

# Write the abstract's pin table for the integration notes
pin-table: views
	python3 scripts/pin_table.py $(VIEWS_DIR)/snohomish_brd.lef doc/pins.rst

# Check that every gate closes in the idle gaps of the idle_gaps run, in both simulators
gate-activity:
	bash tools/gate_activity.sh --both

# Show that nothing reads the sum gate's registers across a closed edge: every bench run with
# their values scrambled after each closed edge, on release 1.1's RTL (the sums) and on the
# copy with both patches (the sums and the clip flags), side by side
HELD_VALUES_SEEDS ?= 2
held-values: eco2-tree
	@HELD_VALUES_DIR=build/held_values/base bash tools/held_values.sh --seeds $(HELD_VALUES_SEEDS) . \
	  > build/held_values_base.log 2>&1 & base=$$!; \
	HELD_VALUES_DIR=build/held_values/eco2 bash tools/held_values.sh --clip --seeds $(HELD_VALUES_SEEDS) $(ECO2_TREE) \
	  > build/held_values_eco2.log 2>&1 & eco=$$!; \
	status=0; wait $$base || status=1; wait $$eco || status=1; \
	for run in base eco2; do echo "held-values: $$run"; cat build/held_values_$$run.log; done; exit $$status

# Run the cases in which symbols 254 and 255 complete on sample 511, on the copy with both patches,
# in both simulators
symbol-255: eco2-tree
	bash tools/symbol_255.sh $(ECO2_TREE)

# Run the case in which lane 0 starts a segment in the cycle that its only queued segment writes its
# last word, on release 1.1's RTL and on the copy with both patches, side by side, in both
# simulators, and on a copy of each with the segment timer's fault in that cycle, which must fail
segment-timer: eco2-tree
	@mkdir -p build
	@bash tools/segment_timer.sh . > build/segment_timer_base.log 2>&1 & base=$$!; \
	bash tools/segment_timer.sh $(ECO2_TREE) > build/segment_timer_eco2.log 2>&1 & eco=$$!; \
	status=0; wait $$base || status=1; wait $$eco || status=1; \
	for run in base eco2; do echo "segment-timer: $$run"; cat build/segment_timer_$$run.log; done; exit $$status

# Count the hold buffers of the finished layout, and hold those on the memories' inputs to
# release 1.0's 359 and 10%
HOLD_BUFFERS_MEMORY_LIMIT ?= 394
hold-buffers: final
	HOLD_BUFFERS_LEFS="$(ASAP7_LEFS)" HOLD_BUFFERS_DEF=$(FINAL).def \
	  HOLD_BUFFERS_MEMORY_LIMIT=$(HOLD_BUFFERS_MEMORY_LIMIT) openroad -exit -no_init scripts/hold_buffers.tcl

# Run the project's own checks on the finished layout
# The ECO's run gives the gate checks of its patched copy.
# FROZEN_FLOW makes make take the finished layout as it stands: with it, make neither hashes the
# layout stages' inputs again nor redoes a stage, so that checks run beside a sign-off run, or on
# the ECO database, can never restart the flow under it. CHECK_MAKE_FLAGS passes it on to the
# checks' own make calls.
FROZEN_FLOW := -o $(FLOW_STAMPS)/final.done -o $(FLOW_STAMPS)/place-gp.done
CHECK_MAKE_FLAGS ?=
GATE_HIDE_CHECK ?= $(MAKE) --no-print-directory gate-hide
GATE_ACTIVITY_CHECK ?= $(MAKE) --no-print-directory gate-activity
project-checks: final
	@printf '%s\n' $(foreach lef,$(ASAP7_LEFS),'read_lef $(lef)') 'read_def $(FINAL).def' \
	  'source scripts/slvt_share.tcl' > build/check_slvt_final.tcl
	bash scripts/project_checks.sh $(FINAL_CHECKS) \
	  "scan_shift=bash tools/scan_shift.sh $(FINAL).v $(dir $(FINAL))scan_chains.txt" \
	  "reset_sim=bash tools/netlist_reset_sim.sh $(FINAL).v" \
	  "clock_report=$(MAKE) --no-print-directory $(CHECK_MAKE_FLAGS) clock-report" \
	  "floorplan=$(MAKE) --no-print-directory $(CHECK_MAKE_FLAGS) check-floorplan CHECK_DEF=$(FINAL).def" \
	  "supply=CHECK_LEFS='$(ASAP7_LEFS)' CHECK_DEF=$(FINAL).def openroad -exit -no_init scripts/check_supply.tcl" \
	  "slvt_share=openroad -exit -no_init build/check_slvt_final.tcl" \
	  "views_top=$(MAKE) --no-print-directory $(CHECK_MAKE_FLAGS) views-top" \
	  "pin_table=python3 scripts/pin_table.py $(VIEWS_DIR)/snohomish_brd.lef --check doc/pins.rst" \
	  "clock_gating=$(MAKE) --no-print-directory $(CHECK_MAKE_FLAGS) clock-gating" \
	  "gate_hide=$(GATE_HIDE_CHECK)" \
	  "hold_buffers=$(MAKE) --no-print-directory $(CHECK_MAKE_FLAGS) hold-buffers" \
	  "gate_activity=$(GATE_ACTIVITY_CHECK)"

# Rebuild release 1.1 and release 1.2's ECO, check both against their released hashes, apply the
# second ECO and sign it off in full, both modes, with the project's checks beside it
SIGNOFF_FLAGS ?=
signoff: synth final eco eco2
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(MAKE) --no-print-directory release-1-1-check || status=1; \
	$(MAKE) --no-print-directory release-1-2-check || status=1; \
	echo "signoff: second ECO sign-off run $(SIGNOFF_FLAGS) in the background, log $(SIGNOFF_OUT)/full_eco2.log"; \
	signoff run $(ECO2_CONFIG) $(SIGNOFF_FLAGS) -j 4 --out $(SIGNOFF_OUT)/full_eco2 > $(SIGNOFF_OUT)/full_eco2.log 2>&1 & pid=$$!; \
	$(MAKE) --no-print-directory eco2-project-checks-frozen || status=1; \
	$(MAKE) --no-print-directory symbol-255 > $(SIGNOFF_OUT)/symbol_255.log 2>&1 || status=1; \
	tail -n 5 $(SIGNOFF_OUT)/symbol_255.log; \
	$(MAKE) --no-print-directory segment-timer > $(SIGNOFF_OUT)/segment_timer.log 2>&1 || status=1; \
	grep -E '^segment-timer:|^(rtl|fault) |passed, [0-9]+ failed' $(SIGNOFF_OUT)/segment_timer.log; \
	wait $$pid || status=1; \
	grep -E '^(PASS|FAIL|N/A|SIGNOFF)' $(SIGNOFF_OUT)/full_eco2.log; \
	exit $$status

# Power of an idle period on the finished layout, held to its goals; the bench, placement and
# slack give the figures of the goals that it takes from the main configuration, and on the ECO
# database the frozen check gives its cell counts
IDLE_CHECKS := bench,placement,slack,power,goals
idle-power: final
	signoff run signoff/idle_power.toml --only $(IDLE_CHECKS) -j 4 --out $(SIGNOFF_OUT)/idle

# Power and static drop on the workload, and the power of an idle period, at the slow and fast
# corners, side by side; sign-off's own run gives the workload at TT and idle-power the idle period.
# POWER_SUFFIX=_eco2 takes the second ECO's configurations.
CORNER_POWER_RUNS := power_ss power_ff idle_power_ss idle_power_ff
POWER_SUFFIX ?=
corner-power: final
	@mkdir -p $(SIGNOFF_OUT)
	@for run in $(addsuffix $(POWER_SUFFIX),$(CORNER_POWER_RUNS)); do \
	  case $$run in power_*) checks=power,ir;; *) checks=power;; esac; \
	  signoff run signoff/$$run.toml --only $$checks -j 3 --out $(SIGNOFF_OUT)/$$run \
	    > $(SIGNOFF_OUT)/$$run.log 2>&1 & \
	done; wait
	@status=0; for run in $(addsuffix $(POWER_SUFFIX),$(CORNER_POWER_RUNS)); do \
	  grep -E '^(PASS|FAIL|N/A)' $(SIGNOFF_OUT)/$$run.log; \
	  grep -q '^SIGNOFF PARTIAL' $(SIGNOFF_OUT)/$$run.log && ! grep -q '^FAIL' $(SIGNOFF_OUT)/$$run.log || \
	    { echo "corner-power: $$run did not pass, see $(SIGNOFF_OUT)/$$run.log"; status=1; }; \
	done; exit $$status

# Release run from a clean checkout: the sign-off of the second ECO with the release bars and the
# project's checks, then its power at the other corners and of an idle period, with the commit and
# the run time
RELEASE_RECORD := $(SIGNOFF_OUT)/release.txt
release:
	@test -z "$$(git status --porcelain --untracked-files=no)" || { echo "release: the checkout has changes"; exit 1; }
	@mkdir -p $(SIGNOFF_OUT)
	@start=$$(date +%s); \
	{ echo "release: commit $$(git rev-parse HEAD)"; echo "release: started $$(date -u '+%Y-%m-%d %H:%M:%S UTC')"; } > $(RELEASE_RECORD); \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release; status=$$?; \
	signoff run signoff/idle_power_eco2.toml --only $(IDLE_CHECKS),frozen -j 3 --out $(SIGNOFF_OUT)/idle_eco2 \
	  > $(SIGNOFF_OUT)/idle_eco2.log 2>&1 & idle=$$!; \
	$(MAKE) --no-print-directory $(FROZEN_FLOW) corner-power POWER_SUFFIX=_eco2 || status=1; \
	wait $$idle || status=1; \
	end=$$(date +%s); \
	{ echo "release: ended $$(date -u '+%Y-%m-%d %H:%M:%S UTC'), $$(( (end - start) / 60 )) min $$(( (end - start) % 60 )) s"; \
	  echo "release: sign-off_eco2"; grep -E '^(PASS|FAIL|N/A|SIGNOFF)' $(SIGNOFF_OUT)/full_eco2.log; \
	  echo "release: project checks on the second ECO's database"; cat $(ECO2_CHECKS)/summary.txt; \
	  echo "release: symbol 255 cases"; tail -n 5 $(SIGNOFF_OUT)/symbol_255.log; \
	  echo "release: segment timer case"; grep -E '^segment-timer:|^(rtl|fault) |passed, [0-9]+ failed' $(SIGNOFF_OUT)/segment_timer.log; \
	  for run in $(addsuffix _eco2,$(CORNER_POWER_RUNS) idle); do \
	    echo "release: $$run"; grep -E '^(PASS|FAIL|N/A|figures)' $(SIGNOFF_OUT)/$$run.log; done; \
	  test $$status -eq 0 && echo "release: PASS" || echo "release: FAIL"; } >> $(RELEASE_RECORD); \
	cat $(RELEASE_RECORD); exit $$status
