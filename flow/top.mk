# Top-level flow and the partitions' views for it

TOP_OUT := $(BUILD)/sru/$(VARIANT)
TOP_SETTINGS := flow/sru/setup.tcl flow/sru/base.tcl flow/sru/$(VARIANT).tcl
CORNERS := slow fast typical

# Stage of a partition that its views are written from: the routed
# database with its extracted wires (views), or 4_cts (views_cts) to start
# the top early. The clock tree counts in the views from the tree stage on.
ABSTRACT_STAGE ?= final
ABSTRACT_CLOCK_TREE := $(if $(filter 2_% 3_%,$(ABSTRACT_STAGE)),0,1)
VIEWS_FOLDER := $(if $(filter final,$(ABSTRACT_STAGE)),views,$(if $(filter 4_cts,$(ABSTRACT_STAGE)),views_cts,views_$(ABSTRACT_STAGE)))
ABSTRACT_SPEF_FILE = $(if $(filter final,$(ABSTRACT_STAGE)),$(BUILD)/$(1)/$(VARIANT)/6_final.spef,none)

.PHONY: abstracts top-pins top-bumps

# Views of one partition: constraints without the clock's driving cell, LEF
# abstract, and one Liberty view a corner, each written in its own session
# $(1) level
define abstract_rules
VIEWS_$(1) := $(BUILD)/$(1)/$(VARIANT)/$(VIEWS_FOLDER)
FINAL_VIEWS_$(1) := $(BUILD)/$(1)/$(VARIANT)/views

$$(VIEWS_$(1))/$(1).sdc.md5: $(BUILD)/$(1)/$(VARIANT)/$(ABSTRACT_STAGE).odb $$(SDC_$(1)) flow/abstract/sdc.tcl $(FLOW_LIB) FORCE
	$$(write_stamp)

$$(VIEWS_$(1))/$(1).sdc: export ABSTRACT_ODB = $(BUILD)/$(1)/$(VARIANT)/$(ABSTRACT_STAGE).odb
$$(VIEWS_$(1))/$(1).sdc: export ABSTRACT_SDC = $$(VIEWS_$(1))/$(1).sdc
$$(VIEWS_$(1))/$(1).sdc: export CLOCK_TREE = $(ABSTRACT_CLOCK_TREE)
$$(VIEWS_$(1))/$(1).sdc: $$(VIEWS_$(1))/$(1).sdc.md5
	@rm -f $$@
	$$(call run_stage,$(1),flow/abstract/sdc.tcl,$(BUILD)/$(1)/$(VARIANT),4_abstract_sdc)
	@test -s $$@

$$(VIEWS_$(1))/$(1).lef.md5: $(BUILD)/$(1)/$(VARIANT)/$(ABSTRACT_STAGE).odb flow/abstract/lef.tcl $(FLOW_LIB) FORCE
	$$(write_stamp)

$$(VIEWS_$(1))/$(1).lef: export ABSTRACT_ODB = $(BUILD)/$(1)/$(VARIANT)/$(ABSTRACT_STAGE).odb
$$(VIEWS_$(1))/$(1).lef: export ABSTRACT_LEF = $$(VIEWS_$(1))/$(1).lef
$$(VIEWS_$(1))/$(1).lef: $$(VIEWS_$(1))/$(1).lef.md5
	@rm -f $$@
	$$(call run_stage,$(1),flow/abstract/lef.tcl,$(BUILD)/$(1)/$(VARIANT),4_abstract_lef)
	@test -s $$@

abstracts: $$(VIEWS_$(1))/$(1).lef $(foreach corner,$(CORNERS),$$(VIEWS_$(1))/$(1)_$(corner).lib)
endef

# $(1) level, $(2) corner
define abstract_corner_rules
$$(VIEWS_$(1))/$(1)_$(2).lib.md5: $(BUILD)/$(1)/$(VARIANT)/$(ABSTRACT_STAGE).odb $$(VIEWS_$(1))/$(1).sdc flow/abstract/liberty.tcl flow/abstract/clock_tree.py $(FLOW_LIB) FORCE
	$$(write_stamp)

$$(VIEWS_$(1))/$(1)_$(2).lib: export ABSTRACT_ODB = $(BUILD)/$(1)/$(VARIANT)/$(ABSTRACT_STAGE).odb
$$(VIEWS_$(1))/$(1)_$(2).lib: export ABSTRACT_SDC = $$(VIEWS_$(1))/$(1).sdc
$$(VIEWS_$(1))/$(1)_$(2).lib: export ABSTRACT_LIB = $$(VIEWS_$(1))/$(1)_$(2).lib
$$(VIEWS_$(1))/$(1)_$(2).lib: export CLOCK_TREE = $(ABSTRACT_CLOCK_TREE)
$$(VIEWS_$(1))/$(1)_$(2).lib: export CORNER = $(2)
$$(VIEWS_$(1))/$(1)_$(2).lib: export ABSTRACT_SPEF = $(call ABSTRACT_SPEF_FILE,$(1))
$$(VIEWS_$(1))/$(1)_$(2).lib: $$(VIEWS_$(1))/$(1)_$(2).lib.md5
	@rm -f $$@
	$$(call run_stage,$(1),flow/abstract/liberty.tcl,$(BUILD)/$(1)/$(VARIANT),4_abstract_$(2))
	@test -s $$@
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call abstract_rules,$(level))))
$(foreach level,$(PNR_LEVELS),$(foreach corner,$(CORNERS),$(eval $(call abstract_corner_rules,$(level),$(corner)))))

# The top reads each partition's LEF and its slow view while it is placed.
# Point these elsewhere to place the top against other views.
export SRU_SLICE_VIEWS ?= $(VIEWS_sru_slice)
export SRU_ROUTER_VIEWS ?= $(VIEWS_sru_router)
PARTITION_VIEWS := $(SRU_SLICE_VIEWS)/sru_slice.lef $(SRU_SLICE_VIEWS)/sru_slice_slow.lib \
  $(SRU_ROUTER_VIEWS)/sru_router.lef $(SRU_ROUTER_VIEWS)/sru_router_slow.lib

# The top's tree is balanced against the partitions' views at both corners
PARTITION_TIMING := $(foreach corner,slow fast,$(SRU_SLICE_VIEWS)/sru_slice_$(corner).lib $(SRU_ROUTER_VIEWS)/sru_router_$(corner).lib)
$(TOP_OUT)/4_cts.md5: flow/sru/clock.tcl $(PARTITION_TIMING)

# The top's ECO, finish and GDS always use the partitions' final views,
# even where SRU_SLICE_VIEWS or SRU_ROUTER_VIEWS name earlier ones: with
# 'make abstracts ABSTRACT_STAGE=4_cts' a partition's views_cts, written
# from its tree stage, let the top be placed and routed while the partition
# still routes. The final LEF keeps the floorplan's pins and blockages, so
# the top's wires stay valid, and the ECO retimes and repairs the top on
# the final Liberty views.
FINAL_VIEWS := $(foreach level,$(PNR_LEVELS),$(FINAL_VIEWS_$(level))/$(level).lef \
  $(foreach corner,$(CORNERS),$(FINAL_VIEWS_$(level))/$(level)_$(corner).lib))
$(TOP_OUT)/5_eco.md5 $(TOP_OUT)/final.md5: $(FINAL_VIEWS)
$(TOP_OUT)/5_eco.odb $(TOP_OUT)/final.odb $(TOP_OUT)/final.gds: private override export SRU_SLICE_VIEWS = $(FINAL_VIEWS_sru_slice)
$(TOP_OUT)/5_eco.odb $(TOP_OUT)/final.odb $(TOP_OUT)/final.gds: private override export SRU_ROUTER_VIEWS = $(FINAL_VIEWS_sru_router)

# Floorplan, power grid and placement of the top
$(TOP_OUT)/2_floorplan.md5: $(NETLIST_sru) $(SDC_sru) $(TOP_SETTINGS) flow/sru/floorplan.tcl $(PARTITION_VIEWS) $(SCAN_REPLACE) $(FLOW_LIB) FORCE
	$(write_stamp)

$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/2_floorplan.md5
	@rm -f $@
	$(call run_stage,sru,flow/sru/floorplan.tcl,$(TOP_OUT),2_floorplan)

$(TOP_OUT)/2_power.md5: $(TOP_OUT)/2_floorplan.odb $(SDC_sru) $(TOP_SETTINGS) flow/sru/power.tcl $(FLOW_LIB) FORCE
	$(write_stamp)

$(TOP_OUT)/2_power.odb: $(TOP_OUT)/2_power.md5
	@rm -f $@
	$(call run_stage,sru,flow/sru/power.tcl,$(TOP_OUT),2_power)

$(TOP_OUT)/3_place_global.md5: $(TOP_OUT)/2_power.odb $(SDC_sru) $(TOP_SETTINGS) flow/sru/place_global.tcl $(PARTITION_VIEWS) $(SCAN_STITCH) $(SCAN_ORDER_sru) $(FLOW_LIB) FORCE
	$(write_stamp)

$(TOP_OUT)/3_place_global.odb: $(TOP_OUT)/3_place_global.md5
	@rm -f $@
	$(call run_stage,sru,flow/sru/place_global.tcl,$(TOP_OUT),3_place_global)

$(TOP_OUT)/3_place_detail.md5: $(TOP_OUT)/3_place_global.odb $(SDC_sru) $(TOP_SETTINGS) flow/sru/place_detail.tcl $(PARTITION_VIEWS) $(FLOW_LIB) FORCE
	$(write_stamp)

$(TOP_OUT)/3_place_detail.odb: $(TOP_OUT)/3_place_detail.md5
	@rm -f $@
	$(call run_stage,sru,flow/sru/place_detail.tcl,$(TOP_OUT),3_place_detail)

# Kept pins, compared between revisions
$(BUILD)/sru/pins_$(VARIANT).csv: export PINS_CSV = $(BUILD)/sru/pins_$(VARIANT).csv
$(BUILD)/sru/pins_$(VARIANT).csv: $(TOP_OUT)/2_floorplan.odb flow/handoff/pins.tcl $(TOP_SETTINGS)
	$(call run_stage,sru,flow/handoff/pins.tcl,$(TOP_OUT),pins)
	@test -s $@

# Bump feed points for sign-off's drop analysis
$(TOP_OUT)/power_sources.toml: export POWER_SOURCES = $(TOP_OUT)/power_sources.toml
$(TOP_OUT)/power_sources.toml: $(TOP_OUT)/2_power.odb flow/sru/bumps.tcl $(TOP_SETTINGS)
	$(call run_stage,sru,flow/sru/bumps.tcl,$(TOP_OUT),bumps)
	@test -s $@

$(TOP_OUT)/picture.png: $(TOP_OUT)/3_place_detail.odb flow/lib/picture.py
	ODB=$< PNG=$@ $(OPENROAD) -python -exit flow/lib/picture.py

floorplan: $(TOP_OUT)/2_floorplan.odb
power: $(TOP_OUT)/2_power.odb
place: $(TOP_OUT)/3_place_detail.odb
pictures: $(TOP_OUT)/picture.png
top-pins: $(BUILD)/sru/pins_$(VARIANT).csv
top-bumps: $(TOP_OUT)/power_sources.toml
