# ==============================================================================
# flow.mk  Partition flow of ec_cluster, synthesis to placement
# ==============================================================================

FLOW_HOME  ?= /opt/orfs/flow
OPENROAD   ?= openroad
NUM_CORES  ?= 4

# ------------------------------------------------------------------------------
# Content stamps, shared with the top's rules
# ------------------------------------------------------------------------------
# A stage's stamp holds the hash of its inputs' contents and settings, and is
# rewritten only when that hash changes, so a stage reruns on new content and
# never on a new date alone.
FLOW_TOOLS := $(shell $(OPENROAD) -version 2>/dev/null; yosys -V 2>/dev/null)

# $(call content_stamp,stamp,files,settings)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | sed 's| .*/| |'; echo '$(3) $(FLOW_TOOLS)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(1:.hash=)) changed"; fi
endef

.PHONY: flow-always
flow-always:

# ------------------------------------------------------------------------------
# ec_cluster settings
# ------------------------------------------------------------------------------
CLUSTER_BUILD     ?= build/ec_cluster
CLUSTER_CONFIG    := flow/ec_cluster/config.mk
CLUSTER_SDC       := flow/sdc/ec_cluster.sdc
CLUSTER_SCRIPTS   := flow/ec_cluster
# The partition's own sources, so that an edit of the top's RTL reruns nothing here
CLUSTER_RTL       := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/ec_cluster.json'))['files']))")
CLUSTER_TOP_LAYER := M5

# The platform sets DONT_USE_CELLS itself, so the list goes on ORFS's command
# line. DFFHQx4 has no scan twin; the scan flops stay usable for sizing after
# the swap.
CLUSTER_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
CLUSTER_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

CLUSTER_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(CLUSTER_CONFIG)) \
  WORK_HOME=$(abspath $(CLUSTER_BUILD)) \
  RESULTS_DIR=$(abspath $(CLUSTER_BUILD)) \
  LOG_DIR=$(abspath $(CLUSTER_BUILD))/logs \
  REPORTS_DIR=$(abspath $(CLUSTER_BUILD))/reports \
  OBJECTS_DIR=$(abspath $(CLUSTER_BUILD))/objects \
  NUM_CORES=$(NUM_CORES) \
  SYNTH_REPEATABLE_BUILD=1 \
  DONT_USE_CELLS='$(CLUSTER_SYNTH_DONT_USE)'

CLUSTER_ENV = FLOW_HOME=$(FLOW_HOME) \
  CLUSTER_BUILD=$(abspath $(CLUSTER_BUILD)) \
  CLUSTER_SDC=$(abspath $(CLUSTER_SDC)) \
  CLUSTER_TOP_LAYER=$(CLUSTER_TOP_LAYER) \
  CLUSTER_DONT_USE='$(CLUSTER_DONT_USE)'

# $(call cluster_stage,script,log)
cluster_stage = $(CLUSTER_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) \
  -log $(CLUSTER_BUILD)/logs/$(2).log $(CLUSTER_SCRIPTS)/$(1)

CLUSTER_LOAD := $(CLUSTER_SCRIPTS)/load.tcl $(CLUSTER_SDC)

# ------------------------------------------------------------------------------
# ec_cluster synthesis (ORFS)
# ------------------------------------------------------------------------------
$(CLUSTER_BUILD)/1_1_yosys_canonicalize.hash: flow-always
	$(call content_stamp,$@,$(CLUSTER_CONFIG) $(CLUSTER_RTL),$(CLUSTER_SYNTH_DONT_USE))

$(CLUSTER_BUILD)/1_1_yosys_canonicalize.rtlil: $(CLUSTER_BUILD)/1_1_yosys_canonicalize.hash
	@mkdir -p $(CLUSTER_BUILD)/logs
	$(CLUSTER_ORFS) do-yosys-canonicalize

$(CLUSTER_BUILD)/1_2_yosys.hash: $(CLUSTER_BUILD)/1_1_yosys_canonicalize.rtlil flow-always
	$(call content_stamp,$@,$< $(CLUSTER_CONFIG),$(CLUSTER_SYNTH_DONT_USE))

$(CLUSTER_BUILD)/1_2_yosys.v: $(CLUSTER_BUILD)/1_2_yosys.hash
	$(CLUSTER_ORFS) do-yosys

$(CLUSTER_BUILD)/1_synth.hash: $(CLUSTER_BUILD)/1_2_yosys.v flow-always
	$(call content_stamp,$@,$< $(CLUSTER_SDC),)

$(CLUSTER_BUILD)/1_synth.odb: $(CLUSTER_BUILD)/1_synth.hash
	$(CLUSTER_ORFS) do-1_synth

# ------------------------------------------------------------------------------
# ec_cluster floorplan, power grid and placement
# ------------------------------------------------------------------------------
$(CLUSTER_BUILD)/2_floorplan.hash: $(CLUSTER_BUILD)/1_synth.odb flow-always
	$(call content_stamp,$@,$(CLUSTER_BUILD)/1_2_yosys.v $(CLUSTER_SCRIPTS)/floorplan.tcl $(CLUSTER_SCRIPTS)/scan.tcl $(CLUSTER_LOAD),$(CLUSTER_DONT_USE) $(NUM_CORES))

$(CLUSTER_BUILD)/2_floorplan.odb: $(CLUSTER_BUILD)/2_floorplan.hash
	$(call cluster_stage,floorplan.tcl,2_floorplan)

$(CLUSTER_BUILD)/3_pdn.hash: $(CLUSTER_BUILD)/2_floorplan.odb flow-always
	$(call content_stamp,$@,$< $(CLUSTER_SCRIPTS)/pdn.tcl $(CLUSTER_LOAD),$(CLUSTER_DONT_USE) $(NUM_CORES))

$(CLUSTER_BUILD)/3_pdn.odb: $(CLUSTER_BUILD)/3_pdn.hash
	$(call cluster_stage,pdn.tcl,3_pdn)

$(CLUSTER_BUILD)/4_1_global_place.hash: $(CLUSTER_BUILD)/3_pdn.odb flow-always
	$(call content_stamp,$@,$< $(CLUSTER_SCRIPTS)/global_place.tcl $(CLUSTER_SCRIPTS)/scan.tcl $(CLUSTER_LOAD),$(CLUSTER_DONT_USE) $(NUM_CORES))

$(CLUSTER_BUILD)/4_1_global_place.odb: $(CLUSTER_BUILD)/4_1_global_place.hash
	$(call cluster_stage,global_place.tcl,4_1_global_place)

$(CLUSTER_BUILD)/4_place.hash: $(CLUSTER_BUILD)/4_1_global_place.odb flow-always
	$(call content_stamp,$@,$< $(CLUSTER_SCRIPTS)/detail_place.tcl $(CLUSTER_LOAD),$(CLUSTER_DONT_USE) $(NUM_CORES))

$(CLUSTER_BUILD)/4_place.odb: $(CLUSTER_BUILD)/4_place.hash
	$(call cluster_stage,detail_place.tcl,4_place)

# ------------------------------------------------------------------------------
# ec_cluster views for the top
# ------------------------------------------------------------------------------
# One session a corner: with several corners loaded, every view gets the slow
# corner's clock-to-output.
CLUSTER_VIEW_CORNERS := slow typical fast

$(CLUSTER_BUILD)/abstract.hash: $(CLUSTER_BUILD)/4_place.odb flow-always
	$(call content_stamp,$@,$< $(CLUSTER_SCRIPTS)/abstract.tcl $(CLUSTER_LOAD),$(NUM_CORES))

# The placement views live in a folder of their own; the final views, which
# the top's back-end reads, are written beside the final database (backend.mk).
CLUSTER_PLACE_VIEWS := $(CLUSTER_BUILD)/place_views

$(CLUSTER_PLACE_VIEWS)/ec_cluster_%.lib: $(CLUSTER_BUILD)/abstract.hash
	CLUSTER_CORNERS=$* $(call cluster_stage,abstract.tcl,5_abstract_$*)

$(CLUSTER_PLACE_VIEWS)/ec_cluster.lef: $(CLUSTER_PLACE_VIEWS)/ec_cluster_slow.lib

# ------------------------------------------------------------------------------
# ec_cluster targets
# ------------------------------------------------------------------------------
.PHONY: cluster-synth cluster-floorplan cluster-pdn cluster-global-place cluster-place \
        cluster-views cluster-check cluster-check-global ci-cluster-place

cluster-synth:        $(CLUSTER_BUILD)/1_synth.odb
cluster-floorplan:    $(CLUSTER_BUILD)/2_floorplan.odb
cluster-pdn:          $(CLUSTER_BUILD)/3_pdn.odb
cluster-global-place: $(CLUSTER_BUILD)/4_1_global_place.odb
cluster-place:        $(CLUSTER_BUILD)/4_place.odb
cluster-views:        $(CLUSTER_PLACE_VIEWS)/ec_cluster.lef $(foreach corner,$(CLUSTER_VIEW_CORNERS),$(CLUSTER_PLACE_VIEWS)/ec_cluster_$(corner).lib)

# Floorplan and scan rules, on the legal placement or, in CI, on the global one
CLUSTER_CHECK = $(OPENROAD) -python -no_init -no_splash -exit scripts/check_floorplan.py \
  --floorplan $(CLUSTER_BUILD)/2_floorplan.odb --package rtl/ec_pkg.sv --top-layer $(CLUSTER_TOP_LAYER)

cluster-check: $(CLUSTER_BUILD)/4_place.odb
	$(CLUSTER_CHECK) --placed $<

cluster-check-global: $(CLUSTER_BUILD)/4_1_global_place.odb
	$(CLUSTER_CHECK) --placed $< --global-placement

# Reports that CI reads, each written by the tool in its stage. A report that
# is missing fails as a finding does.
CLUSTER_CI_REPORTS := $(addprefix $(CLUSTER_BUILD)/reports/, \
  4_1_read_sdc.rpt 4_1_check_setup.rpt 4_1_macros.rpt 4_1_supplies.rpt 3_pdn_VDD.rpt 3_pdn_VSS.rpt)

ci-cluster-place: $(CLUSTER_BUILD)/4_1_global_place.odb
	@cd $(CLUSTER_BUILD)/reports || exit 1; status=0; \
	for report in $(notdir $(CLUSTER_CI_REPORTS)); do \
	  test -f $$report || { echo "$$report: missing"; status=1; }; \
	done; \
	grep -H 'WARNING\|ERROR\|Error' 4_1_read_sdc.rpt && status=1; \
	grep -H . 4_1_check_setup.rpt && status=1; \
	grep -H '^illegal' 4_1_macros.rpt && status=1; \
	grep -q '^legal' 4_1_macros.rpt || { echo "4_1_macros.rpt: no SRAM checked"; status=1; }; \
	grep -H '^unconnected' 4_1_supplies.rpt && status=1; \
	for net in VDD VSS; do \
	  grep -q "All shapes on net $$net are connected" 3_pdn_$$net.rpt || { echo "3_pdn_$$net.rpt: $$net not connected"; status=1; }; \
	done; \
	test $$status = 0 && echo "ci-cluster-place: constraints, SRAMs and supplies clean"; \
	exit $$status
