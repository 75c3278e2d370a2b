# =============================================================================
# farm_backend.mk  Farm top stages from clock tree to routing
# =============================================================================

# Included after farm.mk, whose ORFS call, views and fingerprints it shares.
FARM_CTS_INPUTS          = $(FARM_BUILD)/4_place.odb $(FARM_FLOW)/cts.tcl $(FARM_FLOW)/regions.tcl $(FARM_FLOW)/layers.tcl \
                           $(FARM_SDC) $(addprefix $(FARM_VIEWS)/ec_cluster_,slow.lib fast.lib)
FARM_REPAIR_INPUTS       = $(FARM_BUILD)/5_cts.odb $(FARM_FLOW)/route.tcl $(FARM_FLOW)/session.tcl $(FARM_FLOW)/regions.tcl $(FARM_FLOW)/layers.tcl \
                           $(FARM_SDC) $(addprefix $(FARM_VIEWS)/ec_cluster_,slow.lib fast.lib)
FARM_GLOBAL_ROUTE_INPUTS = $(FARM_BUILD)/6_1_repair.odb $(FARM_FLOW)/route.tcl $(FARM_FLOW)/session.tcl $(FARM_FLOW)/regions.tcl $(FARM_FLOW)/layers.tcl \
                           $(FARM_SDC) $(addprefix $(FARM_VIEWS)/ec_cluster_,slow.lib fast.lib)
FARM_ROUTE_INPUTS        = $(FARM_BUILD)/6_1_grt.odb $(FARM_FLOW)/route.tcl $(FARM_FLOW)/session.tcl $(FARM_FLOW)/final_outputs.tcl $(FARM_FLOW)/regions.tcl $(FARM_FLOW)/layers.tcl \
                           $(FARM_SDC) $(addprefix $(FARM_VIEWS)/ec_cluster_,slow.lib fast.lib)

FARM_ECO_INPUTS          = $(FARM_BUILD)/6_route.odb $(FARM_FLOW)/eco.tcl $(FARM_FLOW)/eco_session.tcl $(FARM_FLOW)/final_outputs.tcl $(FARM_FLOW)/session.tcl \
                           $(FARM_FLOW)/regions.tcl $(FARM_FLOW)/layers.tcl \
                           $(FARM_SDC) $(addprefix $(FARM_VIEWS)/ec_cluster_,slow.lib fast.lib) \
                           $(addprefix $(FARM_VIEWS)/ec_cluster_,slow_outputs.txt fast_outputs.txt)
$(eval $(call farm_fingerprint,cts,$(FARM_CTS_INPUTS)))
$(eval $(call farm_fingerprint,repair,$(FARM_REPAIR_INPUTS)))
$(eval $(call farm_fingerprint,global_route,$(FARM_GLOBAL_ROUTE_INPUTS)))
$(eval $(call farm_fingerprint,route,$(FARM_ROUTE_INPUTS)))
FARM_ECO_WIRES_INPUTS    = $(FARM_BUILD)/6_eco.odb $(FARM_FLOW)/eco_wires.tcl $(FARM_FLOW)/eco_route.py $(FARM_FLOW)/abstract_markers.py $(FARM_FLOW)/eco_session.tcl $(FARM_FLOW)/final_outputs.tcl \
                           $(FARM_FLOW)/session.tcl $(FARM_FLOW)/regions.tcl $(FARM_FLOW)/layers.tcl \
                           $(FARM_SDC) $(addprefix $(FARM_VIEWS)/ec_cluster_,slow.lib fast.lib) \
                           $(addprefix $(FARM_VIEWS)/ec_cluster_,slow_outputs.txt fast_outputs.txt)
$(eval $(call farm_fingerprint,eco,$(FARM_ECO_INPUTS)))
FARM_ECO_FINAL_INPUTS    = $(FARM_BUILD)/6_eco_wires.odb $(FARM_FLOW)/eco.tcl $(FARM_FLOW)/eco_session.tcl $(FARM_FLOW)/final_outputs.tcl $(FARM_FLOW)/session.tcl \
                           $(FARM_FLOW)/regions.tcl $(FARM_FLOW)/layers.tcl \
                           $(FARM_SDC) $(addprefix $(FARM_VIEWS)/ec_cluster_,slow.lib fast.lib) \
                           $(addprefix $(FARM_VIEWS)/ec_cluster_,slow_outputs.txt fast_outputs.txt)
$(eval $(call farm_fingerprint,eco_wires,$(FARM_ECO_WIRES_INPUTS)))
$(eval $(call farm_fingerprint,eco_final,$(FARM_ECO_FINAL_INPUTS)))
FARM_ECO_ENDS_INPUTS     = $(FARM_BUILD)/6_eco_final.odb $(FARM_FLOW)/eco_edges.py $(FARM_FLOW)/eco_route.py $(FARM_FLOW)/eco_ends.tcl $(FARM_FLOW)/eco.tcl \
                           $(FARM_FLOW)/eco_session.tcl $(FARM_FLOW)/final_outputs.tcl $(FARM_FLOW)/session.tcl $(FARM_FLOW)/layers.tcl \
                           $(FARM_SDC) $(addprefix $(FARM_VIEWS)/ec_cluster_,slow.lib fast.lib) \
                           $(addprefix $(FARM_VIEWS)/ec_cluster_,slow_outputs.txt fast_outputs.txt)
$(eval $(call farm_fingerprint,eco_ends,$(FARM_ECO_ENDS_INPUTS)))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
# route.tcl runs in three steps, each in a session of its own: global route
# with repair and legalization; global route of the repaired top, which stops
# short of detailed routing; and detailed route from its database.
$(FARM_BUILD)/5_cts.odb: $(FARM_BUILD)/cts.sha256
	$(FARM_ORFS) RUN_SCRIPT=$(FARM_FLOW)/cts.tcl RUN_LOG_NAME_STEM=5_cts run

$(FARM_BUILD)/6_1_repair.odb: $(FARM_BUILD)/repair.sha256
	$(FARM_ORFS) FARM_ROUTE_STEP=repair RUN_SCRIPT=$(FARM_FLOW)/route.tcl RUN_LOG_NAME_STEM=6_1_repair run

$(FARM_BUILD)/6_1_grt.odb: $(FARM_BUILD)/global_route.sha256
	$(FARM_ORFS) FARM_ROUTE_STEP=global RUN_SCRIPT=$(FARM_FLOW)/route.tcl RUN_LOG_NAME_STEM=6_1_grt run

#
# A detailed route that ends with violations writes 6_route-failed.odb and
# its report and fails. The wire ECO's later route passes (eco_route.py,
# stem 6_route) then route again the nets within 2 um of each violation,
# every other wire held, in up to two passes; the stage fails if violations
# remain. The top's final outputs are written by the ECO stages after it.
$(FARM_BUILD)/6_route.odb: $(FARM_BUILD)/route.sha256
	rm -f $(FARM_BUILD)/6_route-failed.odb $(FARM_BUILD)/6_route_routed*.odb
	$(FARM_ORFS) FARM_ROUTE_STEP=detail RUN_SCRIPT=$(FARM_FLOW)/route.tcl RUN_LOG_NAME_STEM=6_route run \
	  || $(call farm_route_mend)

define farm_route_mend
{ test -f $(FARM_BUILD)/6_route-failed.odb || exit 1; \
	  cp $(FARM_BUILD)/6_route-failed.odb $(FARM_BUILD)/6_route_routed-pass1.odb; \
	  cp $(FARM_BUILD)/reports/6_route_drc.rpt $(FARM_BUILD)/reports/6_route_drc_pass1.rpt; \
	  $(call farm_route_passes,6_route,2 3); \
	  mv $(FARM_BUILD)/6_route_routed.odb $(FARM_BUILD)/6_route.odb; }
endef

# $(call farm_route_passes,stem,passes): eco_route.py passes on the stem's
# files until one is clean; a pass that fails without writing its database,
# or a last pass with violations, fails the command.
define farm_route_passes
for pass in $(2); do \
	    $(FARM_ORFS) FARM_ECO_WIRES_OUT=$(1) FARM_ECO_ROUTE_PASS=$$pass RUN_SCRIPT=$(FARM_FLOW)/eco_route.py RUN_LOG_NAME_STEM=$(1)_route_pass$$pass run \
	      || test -f $(FARM_BUILD)/$(1)_routed-pass$$pass.odb || exit 1; \
	    test -f $(FARM_BUILD)/$(1)_routed.odb && break; \
	  done; test -f $(FARM_BUILD)/$(1)_routed.odb
endef

# The ECO repairs the routed top's setup and hold by swapping cells for
# threshold-voltage twins of the same footprint, and rewrites the final
# database, DEF, netlist and GDS from the routed database with its wires
# unchanged. Extraction, repair and the swaps run in sessions of their own.
FARM_ECO = $(FARM_ORFS) RUN_SCRIPT=$(FARM_FLOW)/eco.tcl
$(FARM_BUILD)/6_eco.odb: $(FARM_BUILD)/eco.sha256
	$(FARM_ECO) FARM_ECO_IN=6_route.odb FARM_ECO_OUT=6_eco.odb FARM_ECO_STEP=extract RUN_LOG_NAME_STEM=6_eco_extract run
	$(FARM_ECO) FARM_ECO_IN=6_route.odb FARM_ECO_OUT=6_eco.odb FARM_ECO_STEP=repair RUN_LOG_NAME_STEM=6_eco run
	$(FARM_ECO) FARM_ECO_IN=6_route.odb FARM_ECO_OUT=6_eco.odb FARM_ECO_STEP=apply RUN_LOG_NAME_STEM=6_eco_apply run

# The wire ECO adds the cells that slew and the remaining hold misses need,
# routes only the nets that it changed, and rewrites the final database,
# DEF, netlist and GDS (eco_wires.tcl, eco_route.py). A route pass that
# leaves violations is followed by one that routes again the nets they name
# and those near them, up to three passes; a pass that fails otherwise stops
# the stage. The second round repairs on the first round's routed
# extraction.
#
# The router sees each partition as its abstract, whose obstruction covers
# M1 to M5 to within 31 nm of the partition's edge. On r22 the first round's
# three passes each ended with one M3 spacing between a top net and
# u_cluster_nw's obstruction, at its north edge (y 301.289 um), on another
# net each time. When the third pass leaves only violations whose sources
# name a partition instance (abstract_markers.py), its database stands as
# the round's route, the stage says so in a warning (FLW-0955) and in
# STEM_route_left.txt, and sign-off's drc judges those places on the merged
# layout, where the partition's own shapes stand in for its abstract, once
# the last stage (below) has routed those nets again. Any other violation
# still fails the stage.
# $(call farm_route_partition_markers,stem,last pass)
define farm_route_partition_markers
{ test -f $(FARM_BUILD)/$(1)_routed-pass$(2).odb || exit 1; \
	  python3 $(FARM_FLOW)/abstract_markers.py $(FARM_BUILD)/reports/$(1)_drc_pass$(2).rpt u_cluster_ \
	    > $(FARM_BUILD)/$(1)_route_left.txt || { cat $(FARM_BUILD)/$(1)_route_left.txt; exit 1; }; \
	  cp $(FARM_BUILD)/$(1)_routed-pass$(2).odb $(FARM_BUILD)/$(1)_routed.odb; \
	  echo "[WARNING FLW-0955] wire ECO: route pass $(2) left only violations against a partition's abstract, which sign-off's drc judges on the merged layout; $$(cat $(FARM_BUILD)/$(1)_route_left.txt)"; }
endef
FARM_ECO_WIRES = $(FARM_ORFS) RUN_SCRIPT=$(FARM_FLOW)/eco_wires.tcl
# $(call farm_eco_wires_round,input database,output stem)
define farm_eco_wires_round
	$(FARM_ECO_WIRES) FARM_ECO_WIRES_STEP=extract FARM_ECO_WIRES_IN=$(1) FARM_ECO_WIRES_OUT=$(2) RUN_LOG_NAME_STEM=$(2)_extract run
	$(FARM_ECO_WIRES) FARM_ECO_WIRES_STEP=repair FARM_ECO_WIRES_IN=$(1) FARM_ECO_WIRES_OUT=$(2) RUN_LOG_NAME_STEM=$(2)_repair run
	rm -f $(FARM_BUILD)/$(2)_routed*.odb $(FARM_BUILD)/$(2)_route_left.txt
	$(call farm_route_passes,$(2),1 2 3) || $(call farm_route_partition_markers,$(2),3)
	$(FARM_ECO_WIRES) FARM_ECO_WIRES_STEP=extract FARM_ECO_WIRES_IN=$(2)_routed.odb FARM_ECO_WIRES_OUT=$(2) RUN_LOG_NAME_STEM=$(2)_extract_routed run
	$(FARM_ECO_WIRES) FARM_ECO_WIRES_STEP=final FARM_ECO_WIRES_IN=$(2)_routed.odb FARM_ECO_WIRES_OUT=$(2) RUN_LOG_NAME_STEM=$(2)_final run
endef
# The second round repairs slew alone (FARM_ECO_WIRES_HOLD=0) at a 10%
# margin (FARM_ECO_WIRES_SLEW_MARGIN, eco_wires.tcl), and runs only where
# the first left a pin over the slew limit on its routed extraction
# (6_eco_wires1_left.txt); otherwise the first round's routed database
# stands, as the stage says in 6_eco_wires_round2.txt. Hold misses that the
# first round's route leaves go to the last twin swaps (6_eco_final.odb):
# with its hold cells the second round's route did not end clean on any of
# five builds (r16d to r18; on r17 its passes left 27, 2 and 8 violations).
# If its route still does not end clean, its database does not stand; the
# first round's routed database does, the stage says so in a warning and in
# 6_eco_wires_round2.txt, and sign-off judges the first round's slew. A
# round that fails otherwise (a step that stops, a pass that writes no
# database) fails the stage.
FARM_ECO_WIRES_ROUND2 = $(FARM_BUILD)/6_eco_wires_round2.txt
FARM_ECO_WIRES_LEFT   = $(FARM_BUILD)/6_eco_wires1_left.txt
$(FARM_BUILD)/6_eco_wires.odb: $(FARM_BUILD)/eco_wires.sha256
	rm -f $(FARM_ECO_WIRES_LEFT)
	$(call farm_eco_wires_round,6_eco.odb,6_eco_wires1)
	rm -f $(FARM_ECO_WIRES_ROUND2) $(FARM_BUILD)/6_eco_wires2.odb $(FARM_BUILD)/6_eco_wires2_routed*.odb
	read setup_label setup hold_label hold slew_label slew_pins < $(FARM_ECO_WIRES_LEFT) && \
	  test "$$hold_label $$slew_label" = "hold slew_pins" || { echo "unreadable $(FARM_ECO_WIRES_LEFT)"; exit 1; }; \
	if test "$$slew_pins" = 0; then \
	  echo "first round left no pin over the slew limit (hold $$hold ps, flow margins); 6_eco_wires.odb is the first round's 6_eco_wires1.odb" \
	    > $(FARM_ECO_WIRES_ROUND2); \
	  echo "[INFO FLW-0949] wire ECO: $$(cat $(FARM_ECO_WIRES_ROUND2))"; \
	  cp $(FARM_BUILD)/6_eco_wires1.odb $(FARM_BUILD)/6_eco_wires.odb; \
	  exit 0; \
	fi; \
	$(FARM_ECO_WIRES) FARM_ECO_WIRES_STEP=extract FARM_ECO_WIRES_IN=6_eco_wires1.odb FARM_ECO_WIRES_OUT=6_eco_wires2 RUN_LOG_NAME_STEM=6_eco_wires2_extract run && \
	$(FARM_ECO_WIRES) FARM_ECO_WIRES_STEP=repair FARM_ECO_WIRES_HOLD=0 FARM_ECO_WIRES_SLEW_MARGIN=10 FARM_ECO_WIRES_IN=6_eco_wires1.odb FARM_ECO_WIRES_OUT=6_eco_wires2 RUN_LOG_NAME_STEM=6_eco_wires2_repair run || exit 1; \
	$(call farm_route_passes,6_eco_wires2,1 2 3) || { test -f $(FARM_BUILD)/6_eco_wires2_routed-pass3.odb && \
	  echo "second round not routed clean: pass 3 left $$(grep -c 'violation type:' $(FARM_BUILD)/reports/6_eco_wires2_drc_pass3.rpt) violations; 6_eco_wires.odb is the first round's 6_eco_wires1.odb" \
	    > $(FARM_ECO_WIRES_ROUND2); } || exit 1; \
	if test -f $(FARM_ECO_WIRES_ROUND2); then \
	  echo "[WARNING FLW-0944] wire ECO: $$(cat $(FARM_ECO_WIRES_ROUND2))"; \
	  cp $(FARM_BUILD)/6_eco_wires1.odb $(FARM_BUILD)/6_eco_wires.odb; \
	else \
	  $(FARM_ECO_WIRES) FARM_ECO_WIRES_STEP=extract FARM_ECO_WIRES_IN=6_eco_wires2_routed.odb FARM_ECO_WIRES_OUT=6_eco_wires2 RUN_LOG_NAME_STEM=6_eco_wires2_extract_routed run && \
	  $(FARM_ECO_WIRES) FARM_ECO_WIRES_STEP=final FARM_ECO_WIRES_IN=6_eco_wires2_routed.odb FARM_ECO_WIRES_OUT=6_eco_wires2 RUN_LOG_NAME_STEM=6_eco_wires2_final run && \
	  cp $(FARM_BUILD)/6_eco_wires2.odb $(FARM_BUILD)/6_eco_wires.odb; \
	fi

# The twin swaps again on the wire ECO's database, whose new wires and
# buffers changed the timing of the paths through them; its database and
# outputs are the top's final ones.
$(FARM_BUILD)/6_eco_final.odb: $(FARM_BUILD)/eco_final.sha256
	$(FARM_ECO) FARM_ECO_IN=6_eco_wires.odb FARM_ECO_OUT=6_eco_final.odb FARM_ECO_STEP=extract RUN_LOG_NAME_STEM=6_eco_final_extract run
	$(FARM_ECO) FARM_ECO_IN=6_eco_wires.odb FARM_ECO_OUT=6_eco_final.odb FARM_ECO_STEP=repair RUN_LOG_NAME_STEM=6_eco_final run
	$(FARM_ECO) FARM_ECO_IN=6_eco_wires.odb FARM_ECO_OUT=6_eco_final.odb FARM_ECO_STEP=apply RUN_LOG_NAME_STEM=6_eco_final_apply run

# The last stage mends what the last twin swaps leave, in two parts, and
# writes the final outputs again.
# - Edges: every top net with an M3 shape within one M3 pitch outside a
#   partition's north or south edge, where the shape's end faces the
#   abstract's obstruction (M3's end-of-line rule), is routed again with M3
#   obstructions on those bands and every other wire held (eco_edges.py,
#   eco_route.py). On r22 the wire ECO left one such via (FLW-0955), which
#   sign-off's routing check, reading the abstract too, reported. With no
#   such net the database passes on unchanged; a route that ends with a
#   violation, or a net left in a band, fails the stage.
# - Ends: the capturing register of each hold path still under the twin
#   swaps' margin is swapped for its R twin where its setup allows
#   (eco_ends.tcl, between eco.tcl's extraction and apply steps), for paths
#   whose cells are all R already.
FARM_ECO_EDGES = $(FARM_ORFS) RUN_SCRIPT=$(FARM_FLOW)/eco_edges.py FARM_ECO_EDGES_OUT=6_eco_edges.odb
FARM_ECO_ENDS  = FARM_ECO_IN=6_eco_edges.odb FARM_ECO_OUT=6_eco_ends.odb
$(FARM_BUILD)/6_eco_ends.odb: $(FARM_BUILD)/eco_ends.sha256
	rm -f $(FARM_BUILD)/6_eco_edges.odb $(FARM_BUILD)/6_eco_edges_placed.odb $(FARM_BUILD)/6_eco_edges_routed*.odb
	$(FARM_ECO_EDGES) FARM_ECO_EDGES_STEP=prepare FARM_ECO_EDGES_IN=6_eco_final.odb RUN_LOG_NAME_STEM=6_eco_edges_prepare run
	test -f $(FARM_BUILD)/6_eco_edges.odb || { $(call farm_route_passes,6_eco_edges,1 2 3) && \
	  $(FARM_ECO_EDGES) FARM_ECO_EDGES_STEP=finish RUN_LOG_NAME_STEM=6_eco_edges_finish run; }
	test -f $(FARM_BUILD)/6_eco_edges.odb
	$(FARM_ECO) $(FARM_ECO_ENDS) FARM_ECO_STEP=extract RUN_LOG_NAME_STEM=6_eco_ends_extract run
	$(FARM_ORFS) $(FARM_ECO_ENDS) RUN_SCRIPT=$(FARM_FLOW)/eco_ends.tcl RUN_LOG_NAME_STEM=6_eco_ends run
	$(FARM_ECO) $(FARM_ECO_ENDS) FARM_ECO_STEP=apply RUN_LOG_NAME_STEM=6_eco_ends_apply run

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: farm-cts farm-repair farm-global-route farm-route farm-eco

farm-cts:          $(FARM_BUILD)/5_cts.odb
farm-repair:       $(FARM_BUILD)/6_1_repair.odb
farm-global-route: $(FARM_BUILD)/6_1_grt.odb
farm-route:        $(FARM_BUILD)/6_route.odb
farm-eco:          $(FARM_BUILD)/6_eco_ends.odb

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# The top's abstract and timing models, one session a corner, from the final
# database and the parasitics that its sign-off run extracted. They are made
# again after every sign-off run.
FARM_SIGNOFF      ?= build/signoff/ec_farm
FARM_VIEW_CORNERS := slow typical fast
farm_view_spef     = $(abspath $(FARM_SIGNOFF)/parasitics/$(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT)).spef)

$(FARM_BUILD)/views.done: $(FARM_BUILD)/6_eco_ends.odb $(FARM_FLOW)/views.tcl $(FARM_FLOW)/session.tcl $(FARM_SDC) \
                          $(addprefix $(FARM_SIGNOFF)/parasitics/,SS.spef TT.spef FF.spef)
	$(foreach corner,$(FARM_VIEW_CORNERS),$(FARM_ORFS) FARM_VIEW_CORNER=$(corner) FARM_VIEW_SPEF=$(call farm_view_spef,$(corner)) \
	  RUN_SCRIPT=$(FARM_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$(corner) run &&) true
	touch $@

.PHONY: farm-views
farm-views: $(FARM_BUILD)/views.done
