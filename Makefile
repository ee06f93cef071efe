# Murcia-SRU

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := sru_slice sru_router sru
SIGNOFF_JOBS ?= 8

include flow/rules.mk
include flow/route.mk
include flow/checks/rules.mk
include flow/checks/timing.mk
include flow/top.mk
include flow/handoff/rules.mk
include model/rules.mk
include tb/rules.mk
include tests/scan_shift/rules.mk
include tests/four_state/rules.mk

.PHONY: help test test-function test-mutants test-flow test-early test-checks signoff

help:
	@echo "make test       checks run by CI (bench, coverage, mutants, flow to placement, early sign-off, own checks)"
	@echo "make sim        every bench run in Verilator"
	@echo "make model      reference model and Murphi models"
	@echo "make place      every level synthesized, floorplanned and placed"
	@echo "make signoff    every level rebuilt to GDS, signed off and held to the own checks"
	@echo "make handoff    GDS, LEF, Liberty, netlist, SPEF, SDC and pin file of every level in both revisions"

# CI entry point, at most 8 threads at a time
# The function runs take one core each, beside the mutants on five. On one
# core a run builds its two bench programs in turn, which costs little
# because each build is mostly one long serial compile. The flow and the
# checks on it then run two jobs at a time, each of at most 4 threads.
test:
	@echo "== test: function checks and mutants"
	@$(MAKE) --no-print-directory --output-sync=target -j 4 SIGNOFF_JOBS=5 FUNCTION_JOBS=1 test-mutants test-function
	@echo "== test: flow, early sign-off and own checks"
	@$(MAKE) --no-print-directory --output-sync=target -j 2 EARLY_JOBS=4 FLOW_THREADS=4 test-flow test-early test-checks
	@echo "make test: all checks passed"

# Check the RTL, the bench and its coverage at every level
FUNCTION_JOBS ?= $(SIGNOFF_JOBS)
FUNCTION_CHECKS := $(addprefix test-function-,$(LEVELS))

.PHONY: $(FUNCTION_CHECKS)
test-function: $(FUNCTION_CHECKS)

$(FUNCTION_CHECKS): test-function-%:
	@echo "== signoff function checks: $*"
	@signoff run signoff/$*.toml --only lock,design,bench,coverage -j $(FUNCTION_JOBS) --out build/signoff/$*.function

# Run the mutants against the bench at the top
test-mutants:
	@echo "== signoff mutants: sru"
	signoff run signoff/sru.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/sru.mutants

# Run the slice through global placement
test-flow: build/sru_slice/base/3_place_global.odb

# Hold each level's constraints to the specification before routing
EARLY_JOBS ?= $(SIGNOFF_JOBS)
EARLY_CHECKS := $(addprefix test-early-,$(LEVELS))

.PHONY: $(EARLY_CHECKS)
test-early: $(EARLY_CHECKS)
test-early-sru_slice: build/sru_slice/base/3_place_global.odb
test-early-sru_router: build/sru_router/synth.v
test-early-sru: build/sru/synth.v

$(EARLY_CHECKS): test-early-%:
	signoff run signoff/$*.toml --early $< -j $(EARLY_JOBS) --out build/signoff/$*.early

# Hold the placed slice to the floorplan and scan targets, and show that
# each own check fails on a broken input
PLACED_SLICE := build/sru_slice/base/3_place_detail.odb

.PHONY: test-checks-floorplan test-checks-scan-shift test-checks-scan-shift-bad test-checks-utilization
test-checks: test-checks-scan-shift test-checks-scan-shift-bad test-checks-floorplan test-checks-utilization \
  check-gates-bad check-floorplan-bad check-four-state check-four-state-bad check-test-pins check-test-pins-bad \
  check-utilization-bad check-vt-bad check-kept-pins-bad check-flat-timing-bad check-clock-skew-bad

test-checks-floorplan: $(PLACED_SLICE)
	$(MAKE) check-floorplan LEVEL=sru_slice VARIANT=base STAGE=3_place_global

test-checks-scan-shift: $(PLACED_SLICE)
	$(MAKE) check-scan-shift LEVEL=sru_slice

test-checks-scan-shift-bad: $(PLACED_SLICE)
	$(MAKE) check-scan-shift-bad

test-checks-utilization: $(PLACED_SLICE)
	$(MAKE) check-utilization LEVEL=sru_slice STAGE=3_place_detail

# Show that each flow gate stops a broken input
.PHONY: check-gates-bad
check-gates-bad: build/sru_slice/base/3_place_global.odb
	LEVEL=sru_slice VARIANT=base BUILD=build OUT_DIR=build/sru_slice/base FLOW_THREADS=4 \
	  openroad -no_init -no_splash -threads 4 -exit tests/cases/flow_gates/run.tcl

# Four-state simulation: no control output is unknown after reset
FOUR_STATE_BUILD := build/four_state
FOUR_STATE_RTL := rtl/sru_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/router/*.sv rtl/top/*.sv)) \
  macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv
FOUR_STATE_TB := tb/sru_test_pin_check.sv tests/four_state/sru_four_state_tb.sv

.PHONY: check-four-state check-four-state-bad
$(FOUR_STATE_BUILD)/sru_four_state.vvp: $(FOUR_STATE_RTL) $(FOUR_STATE_TB)
	@mkdir -p $(@D)
	@echo "four_state: compiling with Icarus"
	@iverilog -g2012 -o $@ -s sru_four_state_tb $(FOUR_STATE_RTL) $(FOUR_STATE_TB) > $(@D)/compile.log 2>&1 \
	  || { tail -n 20 $(@D)/compile.log; exit 1; }

check-four-state: $(FOUR_STATE_BUILD)/sru_four_state.vvp
	@vvp -n $< | tee $(FOUR_STATE_BUILD)/run.log | grep "^four_state"
	@grep -q "^four_state: PASS" $(FOUR_STATE_BUILD)/run.log

check-four-state-bad: $(FOUR_STATE_BUILD)/sru_four_state.vvp
	@vvp -n $< +skip_apb_reset | tee $(FOUR_STATE_BUILD)/run_bad.log | grep "^four_state" | head -4
	@grep -q "^four_state: FAIL" $(FOUR_STATE_BUILD)/run_bad.log && echo "four_state: the check fails without the APB reset, as it should"

# Test pin protocol check on its own, with the clocks stopped around a change of scan_en
TEST_PINS_BUILD := $(BUILD)/test_pins
TEST_PINS_SOURCES := tb/sru_test_pin_check.sv tests/cases/test_pins_bad/test_pins_tb.sv

.PHONY: check-test-pins check-test-pins-bad
$(TEST_PINS_BUILD)/test_pins.vvp: $(TEST_PINS_SOURCES)
	@mkdir -p $(@D)
	@echo "test_pins: compiling with Icarus"
	@iverilog -g2012 -o $@ -s test_pins_tb $(TEST_PINS_SOURCES) > $(@D)/compile.log 2>&1 \
	  || { tail -n 20 $(@D)/compile.log; exit 1; }

check-test-pins: $(TEST_PINS_BUILD)/test_pins.vvp
	@vvp -n $< +lead_ns=12 | tee $(TEST_PINS_BUILD)/run.log | grep "^test_pins\|ERROR"
	@grep -q "^test_pins: PASS" $(TEST_PINS_BUILD)/run.log && ! grep -q "ERROR" $(TEST_PINS_BUILD)/run.log \
	  || { echo "test_pins: the check did not pass a change 12 ns before an edge"; exit 1; }
	@echo "test_pins: the check passes a change 12 ns before an edge"

check-test-pins-bad: $(TEST_PINS_BUILD)/test_pins.vvp
	@vvp -n $< +lead_ns=2 | tee $(TEST_PINS_BUILD)/run_bad.log | grep "^test_pins\|ERROR"
	@grep -q "^test_pins: FAIL" $(TEST_PINS_BUILD)/run_bad.log \
	  && grep -q "ERROR: .*scan_en changed 2.000 ns before a rising edge of clk" $(TEST_PINS_BUILD)/run_bad.log \
	  || { echo "test_pins: the check missed a change 2 ns before an edge"; exit 1; }
	@echo "test_pins: the check fails on a change 2 ns before an edge, as it should"
	@vvp -n $< +lead_ns=12 +unknown > $(TEST_PINS_BUILD)/run_unknown.log; \
	  grep "^test_pins\|ERROR" $(TEST_PINS_BUILD)/run_unknown.log | head -4
	@grep -q "^test_pins: FAIL" $(TEST_PINS_BUILD)/run_unknown.log \
	  && grep -q "ERROR: .*test_mode is x at a rising edge" $(TEST_PINS_BUILD)/run_unknown.log \
	  || { echo "test_pins: the check missed test_mode unknown after reset"; exit 1; }
	@echo "test_pins: the check fails on test_mode unknown after reset, as it should"

# Rebuild every level to GDS and run sign-off of every level and the
# project's own checks on it, side by side: each level's sign-off and scan
# shift start once its own GDS is built, and the other own checks once every
# level's is. The top's sign-off also waits for
# the partitions' runs, since it counts each partition with the power of its
# own run under build/signoff and its levels check reads their verdicts;
# started beside them, it read an emptied folder and left the partitions'
# power out of the top's IR analysis. The IR spread check waits for the
# three sign-off runs, whose power it reads. Every step runs even when another fails, writes
# its result line, and the target fails unless every step wrote PASS.
SIGNOFF_LEVELS := sru_slice sru_router sru
SIGNOFF_LOG := $(BUILD)/signoff/summary.txt
SIGNOFF_RESULTS := $(BUILD)/signoff/results
SIGNOFF_PARALLEL ?= 6
SIGNOFF_JOBS_PARTITION ?= 3
SIGNOFF_CHECKS := check-flat-timing check-clock-skew check-utilization check-vt check-kept-pins \
  check-four-state check-four-state-gates check-ir-spread check-ir-spread-bad
SIGNOFF_STEPS := signoff-run-sru_router signoff-run-sru_slice signoff-run-sru \
  $(addprefix signoff-check-,$(filter-out check-ir-spread%,$(SIGNOFF_CHECKS))) \
  $(addprefix signoff-scan-shift-,$(SIGNOFF_LEVELS)) signoff-check-check-ir-spread signoff-check-check-ir-spread-bad

.PHONY: signoff signoff-build signoff-steps
# The steps are pattern rules, which make skips for phony targets, so they
# are not declared phony; no file of their names is ever written
signoff-build: $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/$(level)/$(VARIANT)/final.gds)

signoff:
	@rm -rf $(SIGNOFF_RESULTS); mkdir -p $(SIGNOFF_RESULTS)
	@$(MAKE) --no-print-directory --output-sync=target -k -j $(SIGNOFF_PARALLEL) signoff-steps || true
	@echo "== make signoff summary"; \
	  for step in $(SIGNOFF_STEPS); do \
	    test -s $(SIGNOFF_RESULTS)/$$step.txt || echo "$$step: FAIL (no result written)" > $(SIGNOFF_RESULTS)/$$step.txt; \
	    cat $(SIGNOFF_RESULTS)/$$step.txt; \
	  done | tee $(SIGNOFF_LOG)
	@! grep -qvE '^[^:]+: (SIGNOFF )?PASS( |$$)' $(SIGNOFF_LOG)

signoff-steps: $(SIGNOFF_STEPS)

# One level's sign-off run; its result line is the verdict. Each step
# waits only for the databases that it reads, so the partitions' runs go on
# while the top is still built.
signoff-run-%: $(BUILD)/%/$(VARIANT)/final.gds
	@echo "== signoff run: $*"; mkdir -p $(SIGNOFF_RESULTS)
	@signoff run $(if $(filter base,$(VARIANT)),signoff/$*.toml -D variant=base,signoff/$*-$(VARIANT).toml) \
	  -j $(if $(filter sru,$*),$(SIGNOFF_JOBS),$(SIGNOFF_JOBS_PARTITION)) > $(BUILD)/signoff/$*.log 2>&1; \
	  tail -n 1 $(BUILD)/signoff/$*.log | sed "s|^|$*: |" > $(SIGNOFF_RESULTS)/$@.txt; cat $(SIGNOFF_RESULTS)/$@.txt

# One own check
signoff-check-%: signoff-build
	@echo "== $*"; mkdir -p $(SIGNOFF_RESULTS)
	@if $(MAKE) --no-print-directory $*; then result=PASS; else result=FAIL; fi; \
	  echo "$*: $$result" > $(SIGNOFF_RESULTS)/$@.txt; cat $(SIGNOFF_RESULTS)/$@.txt
signoff-check-check-ir-spread signoff-check-check-ir-spread-bad: $(addprefix signoff-run-,$(SIGNOFF_LEVELS))
signoff-run-sru: signoff-run-sru_slice signoff-run-sru_router

# The scan shift simulation through every chain of one level's final netlist
signoff-scan-shift-%: $(BUILD)/%/$(VARIANT)/final.gds
	@echo "== check-scan-shift $*"; mkdir -p $(SIGNOFF_RESULTS)
	@if $(MAKE) --no-print-directory check-scan-shift LEVEL=$* SCAN_SHIFT_STAGE=final; then result=PASS; else result=FAIL; fi; \
	  echo "check-scan-shift $*: $$result" > $(SIGNOFF_RESULTS)/$@.txt; cat $(SIGNOFF_RESULTS)/$@.txt
