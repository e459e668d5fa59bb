# CLOCK TREE, ROUTING AND FINAL STAGES
# Included by flow/pnr.mk. Repair sessions load SS and FF together, reports
# load one corner each.

HOLD_MARGIN ?= 10
DRT_END_ITER ?=
BACKEND_SCRIPTS := $(PLATFORM_SCRIPTS) flow/backend.mk flow/report_stage.tcl flow/fences.tcl
CTS_SCRIPTS := $(BACKEND_SCRIPTS) flow/cts.tcl flow/clock_tree.tcl
CTS_TILE_SCRIPTS := $(CTS_SCRIPTS) flow/clock_tile.tcl
CTS_TOP_SCRIPTS := $(CTS_SCRIPTS) flow/clock_top.tcl flow/clock_balance.tcl
ROUTE_SCRIPTS := $(BACKEND_SCRIPTS) flow/route.tcl
FINAL_SCRIPTS := $(BACKEND_SCRIPTS) flow/finish.tcl flow/stream_gds.py

# $(call report_stage,STAGE,SDC,PARASITICS,ENV) times a stage's database at
# SS and FF and keeps both summaries in reports/STAGE.txt.
define report_stage
	$(call session,$(1)_report_ss,$(4) CORNER=SS INPUT_DB=$(@D)/$(1).odb SDC=$(2) \
	  PARASITICS=$(subst {corner},ss,$(3)) $(OPENROAD_TCL) flow/report_stage.tcl)
	$(call session,$(1)_report_ff,$(4) CORNER=FF INPUT_DB=$(@D)/$(1).odb SDC=$(2) \
	  PARASITICS=$(subst {corner},ff,$(3)) $(OPENROAD_TCL) flow/report_stage.tcl)
	grep -h SUMMARY $(@D)/logs/$(1)_report_ss.log $(@D)/logs/$(1)_report_ff.log > $(@D)/reports/$(1).txt
	cat $(@D)/reports/$(1).txt
endef

# $(call cts_stage,SDC,ENV)
define cts_stage
	$(call session,4_1_cts,$(2) CORNERS="SS FF" INPUT_DB=$< OUTPUT_DB=$@ SDC=$(1) \
	  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) $(OPENROAD_TCL) flow/cts.tcl)
	$(call report_stage,4_cts,$(1),placement,$(2))
endef

# $(call route_stage,SDC,TOP_LAYER,ENV)
define route_stage
	$(call session,5_1_global_route,$(3) CORNERS="SS FF" ROUTE_STEP=global INPUT_DB=$< \
	  OUTPUT_DB=$(@D)/5_1_global_route.odb SDC=$(1) TOP_ROUTING_LAYER=$(2) REPORT_DIR=$(@D)/reports \
	  HOLD_MARGIN=$(HOLD_MARGIN) $(OPENROAD_TCL) flow/route.tcl)
	$(call session,5_1_reroute,$(3) CORNERS="SS FF" ROUTE_STEP=reroute INPUT_DB=$(@D)/5_1_global_route.odb \
	  OUTPUT_DB=$(@D)/5_1_reroute.odb SDC=$(1) TOP_ROUTING_LAYER=$(2) REPORT_DIR=$(@D)/reports \
	  $(OPENROAD_TCL) flow/route.tcl)
	$(call session,5_2_detailed_route,$(3) ROUTE_STEP=detail DRT_END_ITER=$(DRT_END_ITER) INPUT_DB=$(@D)/5_1_reroute.odb \
	  OUTPUT_DB=$@ SDC=$(1) TOP_ROUTING_LAYER=$(2) REPORT_DIR=$(@D)/reports $(OPENROAD_TCL) flow/route.tcl)
	grep -E "GRT-0096|Total wirelength|overflow" $(@D)/logs/5_1_global_route.log $(@D)/logs/5_1_reroute.log | tail -n 4
	grep -E "Number of violations|DRT-0199" $(@D)/logs/5_2_detailed_route.log | tail -n 2
endef

# $(call final_stage,SDC,ENV,STREAM_ARGS[,INPUT])
define final_stage
	$(call session,6_1_finish,$(2) INPUT_DB=$(or $(4),$<) OUTPUT_DB=$(@D)/6_final.odb $(OPENROAD_TCL) flow/finish.tcl)
	$(call session,6_2_gds,$(PYTHON_EXE) flow/stream_gds.py $(notdir $(level_dir)) $(@D)/6_final.def \
	  $(@D)/6_final.gds $(3))
	$(call report_stage,6_final,$(1),$(@D)/6_final_{corner}.spef,$(2))
endef

# $(call eco_stage,SDC,TOP_LAYER,ENV,STREAM_ARGS) repairs 6_final.odb on the
# parasitics in ECO_SPEF ({corner} for ss or ff) and writes the final files
# again from the result.
ECO_SPEF ?= $(@D)/6_final_{corner}.spef
ECO_SETUP_MARGIN ?= 20
define eco_stage
	cp $(@D)/6_final.odb $(@D)/6_0_before_eco.odb
	$(call session,6_0_eco,$(3) CORNERS="SS FF" INPUT_DB=$(@D)/6_0_before_eco.odb OUTPUT_DB=$(@D)/6_0_eco.odb \
	  SDC=$(1) SPEF_SS=$(subst {corner},ss,$(ECO_SPEF)) SPEF_FF=$(subst {corner},ff,$(ECO_SPEF)) \
	  TOP_ROUTING_LAYER=$(2) REPORT_DIR=$(@D)/reports SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
	  $(OPENROAD_TCL) flow/eco.tcl)
	$(call final_stage,$(1),$(3),$(4),$(@D)/6_0_eco.odb)
endef

# TILE
$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/3_place.odb $(call stamp,cts_tile,$(CTS_TILE_SCRIPTS) $(TILE_SDC_FILES))
	$(call cts_stage,$(TILE_SDC))

$(TILE_DIR)/5_route.odb: $(TILE_DIR)/4_cts.odb $(call stamp,route_tile,$(ROUTE_SCRIPTS) $(TILE_SDC_FILES))
	$(call route_stage,$(TILE_SDC),M6)

$(TILE_DIR)/6_final.odb: $(TILE_DIR)/5_route.odb $(call stamp,final_tile,$(FINAL_SCRIPTS) $(TILE_SDC_FILES))
	$(call final_stage,$(TILE_SDC))

$(TILE_DIR)/6_final.v $(TILE_DIR)/6_final.gds $(TILE_DIR)/6_final_ss.spef $(TILE_DIR)/6_final_ff.spef: \
    $(TILE_DIR)/6_final.odb

# TOP
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb $(TILE_VIEWS)/ivh_tile.lef \
    $(call stamp,cts_top,$(CTS_TOP_SCRIPTS) $(TOP_SDC_FILES))
	$(call cts_stage,$(TOP_SDC),$(TOP_MACROS))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/4_cts.odb $(call stamp,route_top,$(ROUTE_SCRIPTS) $(TOP_SDC_FILES))
	$(call route_stage,$(TOP_SDC),M7,$(TOP_MACROS))

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/5_route.odb $(TILE_DIR)/6_final.gds \
    $(call stamp,final_top,$(FINAL_SCRIPTS) $(TOP_SDC_FILES))
	$(call final_stage,$(TOP_SDC),$(TOP_MACROS),--lef $(TILE_VIEWS)/ivh_tile.lef --gds $(TILE_DIR)/6_final.gds)

$(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final_ss.spef $(TOP_DIR)/6_final_ff.spef: \
    $(TOP_DIR)/6_final.odb

# ECO
# Run on a final level for the last violations; make signoff runs both.
.PHONY: eco-tile eco-top $(TILE_DIR)/6_0_eco.odb $(TOP_DIR)/6_0_eco.odb
eco-tile: $(TILE_DIR)/6_0_eco.odb
eco-top: $(TOP_DIR)/6_0_eco.odb
$(TILE_DIR)/6_0_eco.odb:
	$(call eco_stage,$(TILE_SDC),M6)
# The top's ECO guides its nets below M7, away from the trunk's wide wires
# (flow/eco.tcl).
$(TOP_DIR)/6_0_eco.odb:
	$(call eco_stage,$(TOP_SDC),M7,$(TOP_MACROS) ECO_AVOID_LAYER=M7,--lef $(TILE_VIEWS)/ivh_tile.lef --gds $(TILE_DIR)/6_final.gds)

# SIGN-OFF
# Both levels from their sources to GDS, each with its ECO stage, the top on
# the routed tile's views, then both sign-off runs, the storm IR check on
# their results, the project checks and the hand-off views. Every step runs
# even when an earlier judgement fails, and the target fails then.
.PHONY: signoff
signoff:
	$(MAKE) final-tile
	$(MAKE) eco-tile
	$(MAKE) TILE_ABSTRACT_SOURCE=$(TILE_DIR)/6_final.odb final-top
	$(MAKE) TILE_ABSTRACT_SOURCE=$(TILE_DIR)/6_final.odb eco-top
	status=0; \
	$(MAKE) check-bump-sources || status=1; \
	$(MAKE) $(TOP_DIR)/reports/clock_floorplan.png || status=1; \
	signoff run signoff/ivh_tile.toml || status=1; \
	signoff run signoff/ivh_top.toml || status=1; \
	$(MAKE) check-storm-ir || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

.PHONY: cts-tile route-tile final-tile cts-top route-top final-top final
cts-tile: $(TILE_DIR)/4_cts.odb
route-tile: $(TILE_DIR)/5_route.odb
final-tile: $(TILE_DIR)/6_final.odb
cts-top: $(TOP_DIR)/4_cts.odb
route-top: $(TOP_DIR)/5_route.odb
final-top: $(TOP_DIR)/6_final.odb
final: final-tile final-top
