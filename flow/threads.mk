# Thread count of each stage
#
# Placement, routing and repair repeat exactly only at a fixed thread
# count, so each level's stages run at the count of the runs whose figures
# the documents give (runs 82, 83 and 84 in the base, 85, 86 and 87 in the
# second revision). A stage not named here runs at its level's count. A
# FLOW_THREADS given on make's command line runs every stage at that count
# instead, as the checks of 'make test' do.
THREADS_sru_slice_base := 7
THREADS_sru_router_base := 8
THREADS_sru_base := 8
THREADS_sru_base_5_route := 13
THREADS_sru_base_5_eco := 13
THREADS_sru_base_6_final := 13
THREADS_sru_slice_short := 4
THREADS_sru_router_short := 4
THREADS_sru_router_short_5_route := 8
THREADS_sru_router_short_5_eco := 8
THREADS_sru_router_short_6_final := 8
THREADS_sru_short := 8
THREADS_sru_short_5_route := 13
THREADS_sru_short_5_eco := 13
THREADS_sru_short_6_final := 13

# $(1) level, $(2) stage log name
stage_threads = $(if $(filter command line,$(origin FLOW_THREADS)),$(FLOW_THREADS),$(or $(THREADS_$(1)_$(VARIANT)_$(2)),$(THREADS_$(1)_$(VARIANT)),$(FLOW_THREADS)))
