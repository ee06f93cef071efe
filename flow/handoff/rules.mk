# Views for chip integration

HANDOFF ?= $(BUILD)/handoff
HANDOFF_FROM ?= $(BUILD)
HANDOFF_VARIANTS ?= base short
HANDOFF_LEVELS := sru_slice sru_router sru
HANDOFF_MODES := func shift

.PHONY: handoff handoff-variant

# Every view of every level in each revision, from the final databases in
# HANDOFF_FROM: make handoff [HANDOFF_VARIANTS="base short"] [HANDOFF_FROM=build] [HANDOFF=build/handoff]
# The views that the top is placed on are exported with this make's own
# variant, so each revision's make is started without them: inherited, they
# made the short top's floorplan read the base's views and start again.
handoff:
	@for variant in $(HANDOFF_VARIANTS); do \
	  echo "== handoff: $$variant"; \
	  env -u SRU_SLICE_VIEWS -u SRU_ROUTER_VIEWS $(MAKE) --no-print-directory handoff-variant VARIANT=$$variant || exit 1; \
	done
	@echo "handoff: views of $(HANDOFF_VARIANTS) written to $(HANDOFF)"

# Files of one level in one revision
# $(1) level
define handoff_rules
HANDOFF_OUT_$(1) := $(HANDOFF)/$(VARIANT)/$(1)
HANDOFF_WORK_$(1) := $(BUILD)/handoff_work/$(VARIANT)/$(1)
HANDOFF_SOURCE_$(1) := $(HANDOFF_FROM)/$(1)/$(VARIANT)
HANDOFF_FILES_$(1) := $$(addprefix $$(HANDOFF_OUT_$(1))/$(1),.gds .lef .v _pins.csv \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

handoff-variant: $$(HANDOFF_FILES_$(1))

$$(HANDOFF_OUT_$(1))/$(1).gds: $$(HANDOFF_SOURCE_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_OUT_$(1))/$(1).v: $$(HANDOFF_SOURCE_$(1))/final.odb
	@mkdir -p $$(@D)
	cp $$(HANDOFF_SOURCE_$(1))/final.v $$@

# The kit's extraction rules hold one RC corner, so every corner gets the
# same extraction
$(foreach corner,$(CORNERS),$$(HANDOFF_OUT_$(1))/$(1)_$(corner).spef): $$(HANDOFF_SOURCE_$(1))/final.odb
	@mkdir -p $$(@D)
	@test -s $$(HANDOFF_SOURCE_$(1))/6_final.spef || { echo "handoff: no $$(HANDOFF_SOURCE_$(1))/6_final.spef"; exit 1; }
	cp $$(HANDOFF_SOURCE_$(1))/6_final.spef $$@

$$(HANDOFF_OUT_$(1))/$(1)_pins.csv: export PINS_ODB = $$(HANDOFF_SOURCE_$(1))/final.odb
$$(HANDOFF_OUT_$(1))/$(1)_pins.csv: export PINS_CSV = $$(HANDOFF_OUT_$(1))/$(1)_pins.csv
$$(HANDOFF_OUT_$(1))/$(1)_pins.csv: $$(HANDOFF_SOURCE_$(1))/final.odb flow/handoff/pins.tcl
	@mkdir -p $$(@D)
	$$(call run_stage,$(1),flow/handoff/pins.tcl,$$(HANDOFF_WORK_$(1)),pins)
	@test -s $$@
endef

# Constraints of one mode as sign-off applies them, resolved on the final
# layout. Sign-off holds scan off in the functional mode.
# $(1) level, $(2) mode
define handoff_mode_rules
$$(HANDOFF_OUT_$(1))/$(1)_$(2).sdc: export HANDOFF_ODB = $$(HANDOFF_SOURCE_$(1))/final.odb
$$(HANDOFF_OUT_$(1))/$(1)_$(2).sdc: export HANDOFF_SPEF = $$(HANDOFF_SOURCE_$(1))/6_final.spef
$$(HANDOFF_OUT_$(1))/$(1)_$(2).sdc: export HANDOFF_MODE_SDC = constraints/$(1)/$(2).sdc
$$(HANDOFF_OUT_$(1))/$(1)_$(2).sdc: export HANDOFF_SDC = $$(HANDOFF_OUT_$(1))/$(1)_$(2).sdc
$$(HANDOFF_OUT_$(1))/$(1)_$(2).sdc: export SCAN_CASE = $(if $(filter func,$(2)),1,0)
$$(HANDOFF_OUT_$(1))/$(1)_$(2).sdc: $$(HANDOFF_SOURCE_$(1))/final.odb constraints/$(1)/$(2).sdc flow/handoff/sdc.tcl $$(HANDOFF_PARTITION_VIEWS_$(1))
	@mkdir -p $$(@D)
	$$(call run_stage,$(1),flow/handoff/sdc.tcl,$$(HANDOFF_WORK_$(1)),sdc_$(2))
	@test -s $$@
endef

# A partition's LEF and Liberty views are the flow's own
# $(1) level
define handoff_partition_rules
$$(HANDOFF_OUT_$(1))/$(1).lef: $$(HANDOFF_SOURCE_$(1))/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_OUT_$(1))/$(1)_%.lib: $$(HANDOFF_SOURCE_$(1))/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))
$(foreach level,$(PNR_LEVELS),$(eval $(call handoff_partition_rules,$(level))))

# The block's views are written like a partition's, one corner a session,
# timed through the partitions' final views
HANDOFF_PARTITION_VIEWS_sru := $(foreach level,$(PNR_LEVELS),$(HANDOFF_FROM)/$(level)/$(VARIANT)/views/$(level).lef \
  $(foreach corner,$(CORNERS),$(HANDOFF_FROM)/$(level)/$(VARIANT)/views/$(level)_$(corner).lib))
HANDOFF_TOP_ODB := $(HANDOFF_SOURCE_sru)/final.odb
HANDOFF_TOP_SDC := $(HANDOFF_WORK_sru)/sru_views.sdc

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_rules,$(level),$(mode)))))

HANDOFF_TOP_TARGETS := $(HANDOFF_OUT_sru)/sru.lef $(HANDOFF_TOP_SDC) $(HANDOFF_OUT_sru)/sru_%.lib $(HANDOFF_OUT_sru)/sru_%.sdc
$(HANDOFF_TOP_TARGETS): export ABSTRACT_ODB = $(HANDOFF_TOP_ODB)
$(HANDOFF_TOP_TARGETS): export SRU_SLICE_VIEWS = $(HANDOFF_FROM)/sru_slice/$(VARIANT)/views
$(HANDOFF_TOP_TARGETS): export SRU_ROUTER_VIEWS = $(HANDOFF_FROM)/sru_router/$(VARIANT)/views

$(HANDOFF_OUT_sru)/sru.lef: export ABSTRACT_LEF = $(HANDOFF_OUT_sru)/sru.lef
$(HANDOFF_OUT_sru)/sru.lef: $(HANDOFF_TOP_ODB) flow/abstract/lef.tcl
	@mkdir -p $(@D)
	$(call run_stage,sru,flow/abstract/lef.tcl,$(HANDOFF_WORK_sru),abstract_lef)
	@test -s $@

$(HANDOFF_TOP_SDC): export ABSTRACT_SDC = $(HANDOFF_TOP_SDC)
$(HANDOFF_TOP_SDC): export CLOCK_TREE = 1
$(HANDOFF_TOP_SDC): $(HANDOFF_TOP_ODB) $(SDC_sru) flow/abstract/sdc.tcl $(HANDOFF_PARTITION_VIEWS_sru)
	@mkdir -p $(@D)
	$(call run_stage,sru,flow/abstract/sdc.tcl,$(HANDOFF_WORK_sru),abstract_sdc)
	@test -s $@

$(HANDOFF_OUT_sru)/sru_%.lib: export ABSTRACT_SDC = $(HANDOFF_TOP_SDC)
$(HANDOFF_OUT_sru)/sru_%.lib: export ABSTRACT_LIB = $@
$(HANDOFF_OUT_sru)/sru_%.lib: export ABSTRACT_SPEF = $(HANDOFF_SOURCE_sru)/6_final.spef
$(HANDOFF_OUT_sru)/sru_%.lib: export CLOCK_TREE = 1
$(HANDOFF_OUT_sru)/sru_%.lib: export CORNER = $*
$(HANDOFF_OUT_sru)/sru_%.lib: $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SDC) flow/abstract/liberty.tcl flow/abstract/clock_tree.py $(HANDOFF_PARTITION_VIEWS_sru)
	@mkdir -p $(@D)
	$(call run_stage,sru,flow/abstract/liberty.tcl,$(HANDOFF_WORK_sru),abstract_$*)
	@test -s $@
