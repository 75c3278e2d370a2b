# =============================================================================
# own.mk  Flat timing, lane latency and layout figure targets
# =============================================================================

FLOW_HOME ?= /opt/orfs/flow
OWN_JOBS  ?= 4

OWN_ENV := FLOW_HOME=$(FLOW_HOME)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# Flat timing reads the signed-off netlists and their SPEF. FLAT_TOP and
# FLAT_PARTITION may name placed or routed databases instead, whose
# parasitics are then estimated from placement.
FLAT_TOP          ?= build/signoff/ec_farm/layout/final.v
FLAT_PARTITION    ?= build/signoff/ec_cluster/layout/final.v

# The top's netlist, then the partition's; the RTL when empty
LATENCY_NETLIST   ?=

FIGURES_TOP       ?= build/ec_farm/6_final.odb
FIGURES_PARTITION ?= build/ec_cluster/6_final.odb
FIGURES_FLOORPLAN ?= build/ec_cluster/2_floorplan.odb
FIGURES_VIEWS     ?= build/ec_cluster

# The drop of the top with the partitions joined in: both final databases
# and the power of each instance from both sign-off runs
IR_TOP            ?= build/ec_farm/6_final.odb
IR_PARTITION      ?= build/ec_cluster/6_final.odb

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: flat-timing lane-latency own-figures ir-flat

flat-timing:
	$(OWN_ENV) python3 scripts/flat_timing.py --top $(FLAT_TOP) --partition $(FLAT_PARTITION) --jobs $(OWN_JOBS)

lane-latency:
	$(OWN_ENV) python3 scripts/lane_latency.py $(addprefix --netlist ,$(LATENCY_NETLIST))

own-figures:
	$(OWN_ENV) openroad -python -no_init -no_splash -exit scripts/own_figures.py \
	  --top $(FIGURES_TOP) --partition $(FIGURES_PARTITION) --floorplan $(FIGURES_FLOORPLAN) \
	  --views $(FIGURES_VIEWS) --jobs $(OWN_JOBS)

ir-flat:
	$(OWN_ENV) openroad -python -no_init -no_splash -exit scripts/ir_flat.py --top $(IR_TOP) --partition $(IR_PARTITION)
