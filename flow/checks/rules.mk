# Utilization, Vt mix, kept-pin and IR drop checks

PYTHON ?= python3
CHECKS_OUT ?= $(BUILD)/checks
CHECK_LEVELS := $(PNR_LEVELS) sru
BAD_CHECKS := tests/cases/checks_bad

# STAGE already defaults to placement for check-floorplan, so these checks
# read the final database unless STAGE is given on the command line.
CHECKED_STAGE = $(if $(filter file default undefined,$(origin STAGE)),final,$(STAGE))

# Every revision after the base is floorplanned at 55%
UTILIZATION_TARGET ?= $(if $(filter base,$(VARIANT)),50,55)

.PHONY: check-utilization check-utilization-bad check-vt check-vt-bad check-kept-pins check-kept-pins-bad \
  check-ir-spread check-ir-spread-bad

# Run a check on a broken input, which must fail on every listed check
# $(1) log name, $(2) check command, $(3) file of expected failures
define expect_failures
	@mkdir -p $(CHECKS_OUT)
	@echo "$(1): checking a broken input, which must fail"
	@set -o pipefail; $(2) | tee $(CHECKS_OUT)/$(1).log; \
	  if [ $$? -eq 0 ]; then echo "$(1): the broken input passed"; exit 1; fi
	@missing=0; while read -r name; do \
	  grep -q "^FAIL $$name:" $(CHECKS_OUT)/$(1).log || { echo "$(1): '$$name' did not fail"; missing=1; }; \
	done < $(3); \
	test $$missing -eq 0 && echo "$(1): every expected check failed"
endef

# Hold each partition's floorplan to the target and report a later stage:
# make check-utilization [LEVEL=sru_slice] [VARIANT=base] [STAGE=final]
check-utilization:
	@failed=0; for level in $(or $(LEVEL),$(PNR_LEVELS)); do \
	  $(OPENROAD) -python -exit flow/checks/utilization.py $$level --odb $(BUILD)/$$level/$(VARIANT)/2_floorplan.odb \
	    --report $(BUILD)/$$level/$(VARIANT)/$(CHECKED_STAGE).odb --target $(UTILIZATION_TARGET) || failed=1; \
	done; test $$failed -eq 0

check-utilization-bad:
	$(call expect_failures,utilization_bad,$(OPENROAD) -python -exit flow/checks/utilization.py sru_slice \
	  --def $(BAD_CHECKS)/sru_slice.def --target 50,$(BAD_CHECKS)/utilization_failures.txt)

# Count the Vt flavours of every level. A level without the database fails.
check-vt:
	$(OPENROAD) -python -exit flow/checks/vt_mix.py \
	  $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/$(VARIANT)/$(CHECKED_STAGE).odb)

check-vt-bad:
	$(call expect_failures,vt_mix_bad,$(OPENROAD) -python -exit flow/checks/vt_mix.py \
	  $(BAD_CHECKS)/sru_router.def $(BAD_CHECKS)/missing_final.odb,$(BAD_CHECKS)/vt_mix_failures.txt)

# Compare the routed top with the base pin list, and with the base
# floorplan for the east pins, which the pin list leaves out. A later
# revision is also compared with the base through its own pin list, and its
# database with the base's at the same stage. The base's files come from
# BASE_BUILD.
TOP_CHECKED := $(BUILD)/sru/$(VARIANT)/$(CHECKED_STAGE).odb
BASE_PINS := $(BASE_BUILD)/sru/pins_base.csv

check-kept-pins: $(BASE_PINS) $(if $(filter-out base,$(VARIANT)),$(BUILD)/sru/pins_$(VARIANT).csv)
	$(OPENROAD) -python -exit flow/checks/kept_pins.py --csv $(BASE_PINS) \
	  --base-settings flow/sru/base.tcl --odb $(TOP_CHECKED)
	$(OPENROAD) -python -exit flow/checks/kept_pins.py $(BASE_BUILD)/sru/base/2_floorplan.odb $(TOP_CHECKED)
	$(if $(filter-out base,$(VARIANT)),$(PYTHON) flow/checks/kept_pins.py $(BASE_PINS) \
	  $(BUILD)/sru/pins_$(VARIANT).csv --base-settings flow/sru/base.tcl --other-settings flow/sru/$(VARIANT).tcl)
	$(if $(filter-out base,$(VARIANT)),$(OPENROAD) -python -exit flow/checks/kept_pins.py \
	  $(BASE_BUILD)/sru/base/$(CHECKED_STAGE).odb $(TOP_CHECKED))

# Pin lists with planted faults, then two top databases with one moved pin
# on each edge and the east pins out of step and out of order
check-kept-pins-bad:
	$(call expect_failures,kept_pins_bad,$(PYTHON) flow/checks/kept_pins.py \
	  $(BAD_CHECKS)/pins_base.csv $(BAD_CHECKS)/pins_narrow.csv \
	  --base-settings $(BAD_CHECKS)/sru_base.tcl --other-settings $(BAD_CHECKS)/sru_narrow.tcl,$(BAD_CHECKS)/kept_pins_failures.txt)
	$(call expect_failures,kept_pins_moved,$(OPENROAD) -python -exit flow/checks/kept_pins.py \
	  $(BAD_CHECKS)/top_base.def $(BAD_CHECKS)/top_moved.def,$(BAD_CHECKS)/kept_pins_moved_failures.txt)

# Static drop of the top with each partition's current spread along its pin
# straps by the power of its own cells, in place of the single node that
# sign-off gives a partition. The power reports are sign-off's, of the top
# and of each partition's own run.
IR_SPREAD_OUT ?= $(CHECKS_OUT)/ir_spread
IR_SPREAD_POWER ?= $(BUILD)/signoff/sru-$(VARIANT)/power/instances.tsv
IR_SPREAD_BAD := tests/cases/ir_spread_bad
IR_SPREAD_RUN = BUILD=$(BUILD) VARIANT=$(VARIANT) $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/checks/ir_spread.tcl

check-ir-spread:
	@mkdir -p $(IR_SPREAD_OUT)
	IR_REPORTS=$(IR_SPREAD_OUT) IR_POWER=$(IR_SPREAD_POWER) $(IR_SPREAD_RUN)

# The router joined at the west end of each pin strap only, then a missing
# power report
check-ir-spread-bad:
	$(call expect_failures,ir_spread_bad,IR_REPORTS=$(CHECKS_OUT)/ir_spread_bad IR_POWER=$(IR_SPREAD_POWER) \
	  IR_EDIT=$(IR_SPREAD_BAD)/west_joins.tcl $(IR_SPREAD_RUN),$(IR_SPREAD_BAD)/expected_failures.txt)
	$(call expect_failures,ir_spread_missing,IR_REPORTS=$(CHECKS_OUT)/ir_spread_missing \
	  IR_POWER=$(IR_SPREAD_BAD)/missing_instances.tsv $(IR_SPREAD_RUN),$(IR_SPREAD_BAD)/missing_failures.txt)
