# Clock tree, routing, fill and GDS of the partitions, after flow/rules.mk

KLAYOUT ?= klayout
BACKEND_LIB := flow/backend/backend.tcl
CELL_GDS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

.PHONY: cts route eco final pictures-final

# A later revision clocks these levels' registers in the base's groups,
# since it keeps the base's chains, which are ordered leaf by leaf
CLOCK_GROUPS_LEVELS ?= sru_router

# $(1) level; inputs and outputs in $(BUILD)/LEVEL/VARIANT
define backend_rules
ifneq ($(VARIANT),base)
CLOCK_GROUPS_$(1) := $$(if $$(filter $(1),$(CLOCK_GROUPS_LEVELS)),$(BASE_BUILD)/$(1)/base/clock_groups.txt flow/backend/clock_groups.tcl)
endif
BACKEND_$(1) := $$(SDC_$(1)) $$(SETTINGS_$(1)) $(BACKEND_LIB) $(FLOW_LIB)

$$(OUT_$(1))/4_cts.md5: $$(OUT_$(1))/3_place_detail.odb flow/backend/cts.tcl flow/scan/restitch.tcl $$(BACKEND_$(1)) $$(CLOCK_GROUPS_$(1)) FORCE
	$$(write_stamp)

$$(OUT_$(1))/4_cts.odb: export CLOCK_GROUPS = $$(firstword $$(CLOCK_GROUPS_$(1)))

$$(OUT_$(1))/4_cts.odb: $$(OUT_$(1))/4_cts.md5
	@rm -f $$@
	$$(call run_stage,$(1),flow/backend/cts.tcl,$$(OUT_$(1)),4_cts)
	@test -s $$@

$$(OUT_$(1))/5_route_global.md5: $$(OUT_$(1))/4_cts.odb flow/backend/route_global.tcl $$(ROUTE_GLOBAL_$(1)) $$(BACKEND_$(1)) FORCE
	$$(write_stamp)

$$(OUT_$(1))/5_route_global.odb: $$(OUT_$(1))/5_route_global.md5
	@rm -f $$@
	$$(call run_stage,$(1),flow/backend/route_global.tcl,$$(OUT_$(1)),5_route_global)
	@test -s $$@

$$(OUT_$(1))/5_route.md5: $$(OUT_$(1))/5_route_global.odb flow/backend/route.tcl $$(BACKEND_$(1)) FORCE
	$$(write_stamp)

$$(OUT_$(1))/5_route.odb: $$(OUT_$(1))/5_route.md5
	@rm -f $$@
	$$(call run_stage,$(1),flow/backend/route.tcl,$$(OUT_$(1)),5_route)
	@test -s $$@

$$(OUT_$(1))/5_eco.md5: $$(OUT_$(1))/5_route.odb flow/backend/eco.tcl flow/backend/eco_edits.tcl flow/backend/extract.tcl flow/backend/swap_masters.tcl $$(BACKEND_$(1)) FORCE
	$$(write_stamp)

$$(OUT_$(1))/5_eco.odb: $$(OUT_$(1))/5_eco.md5
	@rm -f $$@
	$$(call run_stage,$(1),flow/backend/eco.tcl,$$(OUT_$(1)),5_eco)
	@test -s $$@

$$(OUT_$(1))/final.md5: $$(OUT_$(1))/5_eco.odb flow/backend/finish.tcl $$(BACKEND_$(1)) FORCE
	$$(write_stamp)

$$(OUT_$(1))/final.odb: $$(OUT_$(1))/final.md5
	@rm -f $$@ $$(OUT_$(1))/final.def
	$$(call run_stage,$(1),flow/backend/finish.tcl,$$(OUT_$(1)),6_final)
	@test -s $$@ && test -s $$(OUT_$(1))/final.def

# Stream the DEF with the kit's cell GDS. The technology file names its
# LEFs relative to the DEF's folder, or KLayout drops the vias with only a
# warning. The register file has no GDS, so its cell may stay empty.
$$(OUT_$(1))/final.gds: $$(OUT_$(1))/final.odb $(CELL_GDS) $$(EXTRA_GDS_$(1)) $$(STREAM_$(1))
	@rm -f $$@
	@echo "flow: $(1)/$(VARIANT) gds started"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $$(OUT_$(1))/klayout.lyt --lef-files $(KLAYOUT_LEFS) $$(EXTRA_LEFS_$(1)) --reference-dir $$(OUT_$(1))
	@set -o pipefail; GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=$(1) \
	  -rd in_def=$$(OUT_$(1))/final.def -rd in_files="$(CELL_GDS) $$(EXTRA_GDS_$(1))" -rd seal_file="" \
	  -rd out_file=$$@ -rd tech_file=$$(OUT_$(1))/klayout.lyt -rd layer_map="" \
	  -r $$(or $$(STREAM_$(1)),$(FLOW_HOME)/util/def2stream.py) 2>&1 | tee $$(OUT_$(1))/logs/6_gds.log
	@if grep -qi "error\|warn.*via" $$(OUT_$(1))/logs/6_gds.log; then echo "flow: $(1) GDS stream has errors or lost vias"; rm -f $$@; exit 1; fi
	@test -s $$@ && echo "flow: $(1)/$(VARIANT) gds done"

# Layout picture of the final database, as committed in runs/pictures
# (PICTURE_WIDTH in pixels, 1600 unless given)
$$(OUT_$(1))/final.png: $$(OUT_$(1))/final.odb flow/lib/picture.py
	ODB=$$< PNG=$$@ $(OPENROAD) -python -exit flow/lib/picture.py

cts: $$(OUT_$(1))/4_cts.odb
pictures-final: $$(OUT_$(1))/final.png
route: $$(OUT_$(1))/5_route.odb
eco: $$(OUT_$(1))/5_eco.odb
final: $$(OUT_$(1))/final.gds
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call backend_rules,$(level))))

# The top's back end, with the partitions' LEF views and GDS
OUT_sru := $(BUILD)/sru/$(VARIANT)
SETTINGS_sru := flow/sru/setup.tcl flow/sru/base.tcl flow/sru/$(VARIANT).tcl
EXTRA_LEFS_sru = $(SRU_SLICE_VIEWS)/sru_slice.lef $(SRU_ROUTER_VIEWS)/sru_router.lef
EXTRA_GDS_sru = $(BUILD)/sru_slice/$(VARIANT)/final.gds $(BUILD)/sru_router/$(VARIANT)/final.gds
ROUTE_GLOBAL_sru := flow/sru/crossings.tcl flow/sru/clock.tcl flow/sru/clock_route.tcl
# The partitions' GDS carry the kit's cells too: stream so that each cell is
# drawn once
STREAM_sru := flow/lib/stream_gds.py
$(eval $(call backend_rules,sru))

# The base's clock groups, for a later revision's tree
$(BASE_BUILD)/%/base/clock_groups.txt: $(BASE_BUILD)/%/base/4_cts.odb flow/scan/clock_groups.tcl
	CLOCK_GROUPS_ODB=$< CLOCK_GROUPS=$@ $(OPENROAD) -no_init -no_splash -exit flow/scan/clock_groups.tcl
	@test -s $@
