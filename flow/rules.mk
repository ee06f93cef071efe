# Flow rules for every level and stage

SHELL := /bin/bash
BUILD ?= build
VARIANT ?= base
FLOW_THREADS ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys
PNR_LEVELS := sru_slice sru_router
SCAN_REPLACE ?= flow/scan/replace.tcl
SCAN_STITCH ?= flow/scan/stitch.tcl
FLOW_LIB := $(wildcard flow/lib/*.tcl)

include flow/threads.mk

.PHONY: synth floorplan power place pictures check-floorplan check-floorplan-bad FORCE
FORCE:

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage reruns after a change of content, not of date.
define write_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# Run one stage script in OpenROAD, logging as it goes
# $(1) level, $(2) stage script, $(3) output folder, $(4) log name
define run_stage
	@mkdir -p $(3)/logs
	@echo "flow: $(1)/$(VARIANT) $(4) started at $(call stage_threads,$(1),$(4)) threads"
	@set -o pipefail; start=$$(date +%s); \
	  LEVEL=$(1) VARIANT=$(VARIANT) BUILD=$(BUILD) OUT_DIR=$(3) NETLIST=$(NETLIST_$(1)) SCAN_ORDER=$(SCAN_ORDER_$(1)) \
	  SDC_FILES="$(SDC_$(1))" SCAN_REPLACE=$(SCAN_REPLACE) SCAN_STITCH=$(SCAN_STITCH) FLOW_THREADS=$(call stage_threads,$(1),$(4)) \
	  $(OPENROAD) -no_init -no_splash -threads $(call stage_threads,$(1),$(4)) -exit $(2) 2>&1 | tee $(3)/logs/$(4).log && \
	  echo "flow: $(1)/$(VARIANT) $(4) done in $$(( $$(date +%s) - start )) s"
endef

# Synthesis of one level. A later revision is placed from the base's
# netlist and scan order as they stand and never synthesizes, so its cells
# and chains stay the base's. BASE_BUILD names the build folder that holds
# them, and NETLIST_LEVEL or SCAN_ORDER_LEVEL may name other files.
# $(1) level, $(2) RTL folders besides the common files
BASE_BUILD ?= $(BUILD)

define synth_rules
SDC_$(1) ?= constraints/$(1)/func.sdc
RTL_$(1) := rtl/sru_pkg.sv $$(sort $$(wildcard rtl/common/*.sv $(foreach folder,$(2),rtl/$(folder)/*.sv)))

ifeq ($(VARIANT),base)
NETLIST_$(1) := $(BUILD)/$(1)/synth.v
SCAN_ORDER_$(1) :=

$(BUILD)/$(1)/synth.md5: $$(RTL_$(1)) flow/synth/synth.tcl FORCE
	$$(write_stamp)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.md5
	@rm -f $$@
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "flow: $(1) synthesis started"
	@set -o pipefail; start=$$$$(date +%s); \
	  LEVEL=$(1) BUILD=$(BUILD) $(YOSYS) -q -l $(BUILD)/$(1)/logs/1_synth.log -c flow/synth/synth.tcl && \
	  echo "flow: $(1) synthesis done in $$$$(( $$$$(date +%s) - start )) s"
	@test -s $$@

synth: $(BUILD)/$(1)/synth.v
else
NETLIST_$(1) ?= $(BASE_BUILD)/$(1)/synth.v
SCAN_ORDER_$(1) ?= $(BASE_BUILD)/$(1)/base/scan_order.txt

$$(NETLIST_$(1)) $$(SCAN_ORDER_$(1)):
	@echo "flow: $$@ does not exist; the $(VARIANT) variant takes the base's netlist and scan order, so place the base first"
	@exit 1
endif
endef

# Floorplan, power grid and placement of one partition
# $(1) level; outputs go to $(BUILD)/LEVEL/VARIANT
define partition_rules
OUT_$(1) := $(BUILD)/$(1)/$(VARIANT)
SETTINGS_$(1) := flow/$(1)/setup.tcl flow/$(1)/base.tcl flow/$(1)/$(VARIANT).tcl

$$(OUT_$(1))/2_floorplan.md5: $$(NETLIST_$(1)) $$(SDC_$(1)) $$(SETTINGS_$(1)) flow/$(1)/floorplan.tcl $(SCAN_REPLACE) $(FLOW_LIB) FORCE
	$$(write_stamp)

$$(OUT_$(1))/2_floorplan.odb: $$(OUT_$(1))/2_floorplan.md5
	@rm -f $$@
	$$(call run_stage,$(1),flow/$(1)/floorplan.tcl,$$(OUT_$(1)),2_floorplan)
	@test -s $$@

$$(OUT_$(1))/2_power.md5: $$(OUT_$(1))/2_floorplan.odb $$(SDC_$(1)) $$(SETTINGS_$(1)) flow/$(1)/power.tcl $(FLOW_LIB) FORCE
	$$(write_stamp)

$$(OUT_$(1))/2_power.odb: $$(OUT_$(1))/2_power.md5
	@rm -f $$@
	$$(call run_stage,$(1),flow/$(1)/power.tcl,$$(OUT_$(1)),2_power)
	@test -s $$@

$$(OUT_$(1))/3_place_global.md5: $$(OUT_$(1))/2_power.odb $$(SDC_$(1)) $$(SETTINGS_$(1)) flow/$(1)/place_global.tcl $(SCAN_STITCH) $$(SCAN_ORDER_$(1)) $(FLOW_LIB) FORCE
	$$(write_stamp)

$$(OUT_$(1))/3_place_global.odb: $$(OUT_$(1))/3_place_global.md5
	@rm -f $$@
	$$(call run_stage,$(1),flow/$(1)/place_global.tcl,$$(OUT_$(1)),3_place_global)
	@test -s $$@

$$(OUT_$(1))/3_place_detail.md5: $$(OUT_$(1))/3_place_global.odb $$(SDC_$(1)) $$(SETTINGS_$(1)) flow/$(1)/place_detail.tcl $(FLOW_LIB) FORCE
	$$(write_stamp)

$$(OUT_$(1))/3_place_detail.odb: $$(OUT_$(1))/3_place_detail.md5
	@rm -f $$@
	$$(call run_stage,$(1),flow/$(1)/place_detail.tcl,$$(OUT_$(1)),3_place_detail)
	@test -s $$@

$$(OUT_$(1))/picture.png: $$(OUT_$(1))/3_place_detail.odb flow/lib/picture.py
	ODB=$$< PNG=$$@ $(OPENROAD) -python -exit flow/lib/picture.py

floorplan: $$(OUT_$(1))/2_floorplan.odb
power: $$(OUT_$(1))/2_power.odb
place: $$(OUT_$(1))/3_place_detail.odb
pictures: $$(OUT_$(1))/picture.png
endef

$(eval $(call synth_rules,sru_slice,slice))
$(eval $(call synth_rules,sru_router,router))
$(eval $(call synth_rules,sru,top slice router))
$(foreach level,$(PNR_LEVELS),$(eval $(call partition_rules,$(level))))

# Hold a stage's database, the flow's settings and the scan chains to the
# floorplan targets: make check-floorplan LEVEL=sru_slice [VARIANT=base] [STAGE=3_place_detail].
# Cells are held out of the macro keep-outs only once they are legal.
STAGE ?= 3_place_detail
CHAINS = $(if $(filter base,$(VARIANT)),$(BUILD)/$(LEVEL)/scan_chains.txt,$(BUILD)/$(LEVEL)/$(VARIANT)/scan_chains.txt)

check-floorplan:
	@test -n "$(LEVEL)" || { echo "check-floorplan: set LEVEL"; exit 1; }
	$(OPENROAD) -python -exit flow/check_floorplan.py $(LEVEL) --odb $(BUILD)/$(LEVEL)/$(VARIANT)/$(STAGE).odb \
	  --settings flow/$(LEVEL)/setup.tcl flow/$(LEVEL)/$(VARIANT).tcl --base-settings flow/$(LEVEL)/base.tcl --chains $(CHAINS) \
	  --stage $(if $(filter 2_%,$(STAGE)),floorplan,$(if $(filter 3_place_global,$(STAGE)),global,placement))

# The broken case must fail, on exactly the checks that it breaks
BAD_CASE := tests/cases/floorplan_bad

check-floorplan-bad:
	@mkdir -p $(BUILD)/checks
	@echo "check-floorplan-bad: checking $(BAD_CASE), which must fail"
	@set -o pipefail; $(OPENROAD) -python -exit flow/check_floorplan.py sru_slice --def $(BAD_CASE)/sru_slice.def \
	  --settings $(BAD_CASE)/setup.tcl $(BAD_CASE)/base.tcl --chains $(BAD_CASE)/scan_chains.txt \
	  | tee $(BUILD)/checks/floorplan_bad.log; \
	  if [ $$? -eq 0 ]; then echo "check-floorplan-bad: the broken case passed"; exit 1; fi
	@missing=0; while read -r name; do \
	  grep -q "^FAIL $$name:" $(BUILD)/checks/floorplan_bad.log || { echo "check-floorplan-bad: '$$name' did not fail"; missing=1; }; \
	done < $(BAD_CASE)/expected_failures.txt; \
	test $$missing -eq 0 && echo "check-floorplan-bad: every expected check failed"
