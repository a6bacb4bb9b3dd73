# PARTITION ROUTE ECO
# The recipe of the partitions' ECO stage (see the Makefile's stage list). It has a file of its own so that the
# stage's input hash covers it: a change to the rounds or their variables reruns the stage.

# ROUTE ECO
# Setup and hold repair on the extracted routed database, from the router's own database, which the route
# stage keeps as 5_2_route_drt.odb. Only the nets that a round changes are routed again. The first round repairs
# on estimates of the nets it changes; each later round (VEQ_ECO_ROUND = 2) starts from the round before's
# routed database, extracted, and mends what those estimates missed. The ring writer's second round of the
# re-derived budget set read +13.6 ps of setup on its estimates and -1.7 ps once routed and extracted, so there
# are two later rounds. The last one's result takes the place of 5_2_route.odb for the final stage. A round
# with nothing to mend leaves the database as it is. VEQ_ECO_NETS in a design's settings names more nets to
# route again.
# $(1) design, $(2) round, $(3) database in, $(4) database out
route_eco_round = VEQ_FLOW=1 VEQ_ECO_ROUND=$(if $(filter 1,$(2)),1,2) VEQ_ODB_IN=$(call results,$(1))/$(3) VEQ_ODB_OUT=$(call results,$(1))/$(4) \
  VEQ_DRC_OUT=$(BUILD)/reports/asap7/$(1)/base/5_route_drc_eco$(2).rpt VEQ_SDC=constraints/$(1)_func.sdc \
  DONT_USE_CELLS='$(DONT_USE)' OR_SEED=$(OR_SEED) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(foreach v,SLOW_LIB_FILES FAST_LIB_FILES FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
    SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN DETAILED_ROUTE_END_ITERATION VEQ_ECO_NETS VEQ_ECO_SETUP_MARGIN \
    VEQ_ECO_FINAL_SETUP_MARGIN,$(v)='$(call orfs_var,$(1),$(v))') \
  openroad -no_init -threads $(NUM_CORES) -exit flow/common/route_eco.tcl > $(BUILD)/logs/asap7/$(1)/base/5_2_route_eco$(2).log 2>&1
route_eco = $(call route_eco_round,$(1),1,5_2_route_drt.odb,5_2_route_eco1.odb) && \
  $(call route_eco_round,$(1),2,5_2_route_eco1.odb,5_2_route_eco2.odb) && \
  $(call route_eco_round,$(1),3,5_2_route_eco2.odb,5_2_route.odb)
