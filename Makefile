# =============================================================================
# Makefile  Build, test and sign-off of ec_farm
# =============================================================================

SHELL      := /bin/bash
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
NUM_CORES  ?= 4
CI_BUILD   := build/ci

export FLOW_HOME PYTHON_EXE

.PHONY: help ci ci-model ci-function ci-flow ci-early ci-report model signoff

help:
	@echo "make ci       tests run by continuous integration"
	@echo "make model    Murphi protocol models (outside CI)"
	@echo "make signoff  every level from RTL to GDS, then sign-off"

include flow/flow.mk
include flow/backend.mk
include flow/farm.mk
include flow/farm_backend.mk
include scripts/checks.mk
include scripts/own.mk

# =============================================================================
# Continuous integration
# =============================================================================
# Each step records its exit status under build/ci, so that one failing step
# does not hide the others. ci-report fails if any step failed or is missing.

# Commands with commas are kept in variables, because $(call) splits its
# arguments at every literal comma.
FARM_FUNCTION    := signoff run signoff/ec_farm.toml --only lock,design,bench,mutants,coverage --out $(CI_BUILD)/signoff_farm
CLUSTER_FUNCTION := signoff run signoff/ec_cluster.toml --only lock,design,bench,mutants,coverage --out $(CI_BUILD)/signoff_cluster

CI_STEPS := model rom cases reset_xsim farm_function cluster_function \
            cluster_place cluster_early cluster_floorplan farm_early farm_floorplan

# $(call ci_step,name,command)
define ci_step
	@mkdir -p $(CI_BUILD)
	@echo "=== $(1)"
	@set -o pipefail; ( $(2) ) 2>&1 | tee $(CI_BUILD)/$(1).log; echo $$? > $(CI_BUILD)/$(1).status
endef

ci:
	@rm -rf $(CI_BUILD)
	$(MAKE) --no-print-directory -j3 ci-model ci-function ci-flow
	$(MAKE) --no-print-directory ci-early
	$(MAKE) --no-print-directory ci-report

ci-model:
	$(call ci_step,model,python3 -m pytest -q tests/test_model.py tests/test_route_markers.py)
	$(call ci_step,rom,python3 model/gen_context_rom.py --check)
	$(call ci_step,cases,python3 tests/gen_cases.py --check)
	$(call ci_step,reset_xsim,$(MAKE) --no-print-directory reset-xsim)

ci-function:
	$(call ci_step,farm_function,$(FARM_FUNCTION))
	$(call ci_step,cluster_function,$(CLUSTER_FUNCTION))

ci-flow:
	$(call ci_step,cluster_place,$(MAKE) --no-print-directory ci-cluster-place)
	$(call ci_step,cluster_floorplan,$(MAKE) --no-print-directory cluster-check-global)

ci-early:
	$(call ci_step,cluster_early,signoff run signoff/ec_cluster.toml --early $(CLUSTER_BUILD)/4_1_global_place.odb --out $(CI_BUILD)/early_cluster)
	$(call ci_step,farm_early,$(MAKE) --no-print-directory cluster-views && $(MAKE) --no-print-directory farm-global-place FARM_VIEWS=$(CLUSTER_BUILD)/place_views && signoff run signoff/ec_farm.toml --early $(FARM_BUILD)/4_1_global_place.odb -D views=$(CLUSTER_BUILD)/place_views --out $(CI_BUILD)/early_farm)
	$(call ci_step,farm_floorplan,$(MAKE) --no-print-directory farm-place FARM_VIEWS=$(CLUSTER_BUILD)/place_views && python3 scripts/check_floorplan_top.py $(FARM_BUILD)/4_place.odb)

ci-report:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  status=$$(cat $(CI_BUILD)/$$step.status 2>/dev/null || echo missing); \
	  if [ "$$status" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "failed: $$step ($$status)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed = 0

# =============================================================================
# Protocol models
# =============================================================================

model:
	$(MAKE) --no-print-directory -C model/murphi

# =============================================================================
# Sign-off of both levels
# =============================================================================
# The partition first, since the top reads its final views and its report.
# Every check of the top runs even when one before it fails, and the target
# fails when any of them does. The checks that read only the final databases
# run beside the top's sign-off, each into its log under $(SIGNOFF_LOGS),
# which is printed when it ends; flat timing and the joined drop analysis
# read the sign-off run's netlist, extraction and power, and follow it. The
# hand-off views come last.
SIGNOFF_LOGS   := build/signoff/own
SIGNOFF_BESIDE := own-figures lane-latency reset-xsim-netlist scan-shift
# $(call signoff_beside,target,arguments)
signoff_beside = { $(MAKE) --no-print-directory $(1) $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/$(1).rc; } &

signoff: cluster-signoff cluster-views-final farm-eco farm-power-sources
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(call signoff_beside,own-figures,) \
	$(call signoff_beside,lane-latency,LATENCY_NETLIST="$(FARM_BUILD)/6_final.v $(CLUSTER_BUILD)/6_final.v") \
	$(call signoff_beside,reset-xsim-netlist,NETLIST="$(FARM_BUILD)/6_final.odb $(CLUSTER_BUILD)/6_final.odb") \
	$(call signoff_beside,scan-shift,NETLIST="$(FARM_BUILD)/6_final.odb $(CLUSTER_BUILD)/6_final.odb" CHAINS=16) \
	signoff run signoff/ec_farm.toml -j 8 || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory ir-flat || status=1; \
	wait; \
	for check in $(SIGNOFF_BESIDE); do \
	  echo "== make $$check"; cat $(SIGNOFF_LOGS)/$$check.log; \
	  test "$$(cat $(SIGNOFF_LOGS)/$$check.rc 2>/dev/null)" = 0 || { echo "make $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# =============================================================================
# Hand-off views
# =============================================================================
# GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and an
# SDC for each mode of each level, collected under build/handoff after the
# sign-off runs. The SPEF is what each level's sign-off run extracted. Each
# SDC is written from the flow's SDC in that mode on the final database, with
# the port budgets' reference registers resolved, and then loaded alone in
# OpenSTA by scripts/check_handoff_sdc.py.
HANDOFF       := build/handoff
HANDOFF_MODES := func shift
HANDOFF_NLDM   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_TT     = $(foreach flavour,LVT RVT SLVT,$(foreach group,AO_$(flavour)_TT_nldm_211120.lib.gz INVBUF_$(flavour)_TT_nldm_220122.lib.gz \
                   OA_$(flavour)_TT_nldm_211120.lib.gz SIMPLE_$(flavour)_TT_nldm_211120.lib.gz SEQ_$(flavour)_TT_nldm_220123.lib,\
                   $(HANDOFF_NLDM)/asap7sc7p5t_$(group))) \
                 $(foreach sram,fakeregfile_128x64 fakeram_256x64 fakeram7_128x64,$(HANDOFF_NLDM)/$(sram).lib)

# $(call handoff_sdc,level,build folder,sign-off folder,partition views)
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),env -i PATH="$$PATH" FLOW_HOME="$(FLOW_HOME)" \
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(mode) HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SDC=flow/sdc/$(1).sdc \
	HANDOFF_OUTPUT=$(HANDOFF)/$(1)/$(1)_$(mode).sdc HANDOFF_VIEWS=$(4) \
	$(foreach corner,SS TT FF,HANDOFF_SPEF_$(corner)=$(3)/parasitics/$(corner).spef) \
	openroad -no_init -no_splash -exit -threads 4 -log $(HANDOFF)/logs/$(1)_$(mode).log scripts/handoff_sdc.tcl &&) true

# $(call handoff_check,level,extra Liberty)
handoff_check = python3 scripts/check_handoff_sdc.py $(foreach mode,$(HANDOFF_MODES),--sdc $(HANDOFF)/$(1)/$(1)_$(mode).sdc) \
	--netlist $(HANDOFF)/$(1)/6_final.v --top $(1) $(addprefix --liberty ,$(HANDOFF_TT) $(2))

.PHONY: handoff
handoff: farm-views cluster-views-final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/ec_farm $(HANDOFF)/ec_cluster $(HANDOFF)/logs
	cp $(FARM_BUILD)/6_final.gds $(FARM_BUILD)/6_final.v $(FARM_BUILD)/ec_farm.lef \
	   $(foreach corner,slow typical fast,$(FARM_BUILD)/ec_farm_$(corner).lib) $(HANDOFF)/ec_farm/
	cp $(CLUSTER_BUILD)/6_final.gds $(CLUSTER_BUILD)/6_final.v $(CLUSTER_BUILD)/ec_cluster.lef \
	   $(foreach corner,slow typical fast,$(CLUSTER_BUILD)/ec_cluster_$(corner).lib) $(HANDOFF)/ec_cluster/
	for corner in SS TT FF; do \
	  cp $(FARM_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/ec_farm/ec_farm_$$corner.spef && \
	  cp $(CLUSTER_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/ec_cluster/ec_cluster_$$corner.spef || exit 1; \
	done
	$(call handoff_sdc,ec_cluster,$(CLUSTER_BUILD),$(CLUSTER_SIGNOFF),)
	$(call handoff_sdc,ec_farm,$(FARM_BUILD),$(FARM_SIGNOFF),$(CLUSTER_BUILD))
	$(call handoff_check,ec_cluster,)
	$(call handoff_check,ec_farm,$(HANDOFF)/ec_cluster/ec_cluster_typical.lib)
	ls -l $(HANDOFF)/ec_farm $(HANDOFF)/ec_cluster
