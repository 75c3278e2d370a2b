# =============================================================================
# global_place.tcl  Farm top global placement, scan chains, repair
# =============================================================================

source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_pdn.odb
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/layers.tcl
source flow/ec_cluster/scan.tcl
source [file dirname [info script]]/regions.tcl

# Scan flops may be resized once they are in place.
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# Synthesis buffers go first. Repairs made while placing stay virtual, so that
# no cell without a region is created.
remove_buffers
global_placement -timing_driven -keep_resize_below_overflow 0 -routability_driven -density 0.60

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# The RTL runs scan_in[k] straight into a partition's chain and that chain's
# end out to scan_out[k]. The partition's stitch builds the top's own segment
# from scan_in[k] to scan_out[k]; the partition's chain is then put back
# behind the segment, so that each chain runs through the top first.
set chains [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set partition_in($chain)  [get_pins -of_objects [port_net [get_ports "scan_in\[$chain\]"]] -filter "direction == input"]
    set partition_out($chain) [get_pins -of_objects [port_net [get_ports "scan_out\[$chain\]"]] -filter "direction == output"]
}

stitch_scan_chains scan_in scan_out

for {set chain 0} {$chain < $chains} {incr chain} {
    set port     [get_ports "scan_out\[$chain\]"]
    set segment  [port_net $port]
    set returned [get_nets -of_objects $partition_out($chain)]
    disconnect_pin $segment $port
    disconnect_pin [get_nets -of_objects $partition_in($chain)] $partition_in($chain)
    connect_pin $segment $partition_in($chain)
    connect_pin $returned $port
}

# -----------------------------------------------------------------------------
# Port buffers and repair
# -----------------------------------------------------------------------------
buffer_ports
estimate_parasitics -placement
repair_design
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$cell/$port] 0]
}
join_regions

# Repair's repeaters and larger cells land where the spine's cells already
# stand. Placed so, the spine's 20 um stretches by the north partitions' pins
# were 88 to 90% full after repair and legalization, and its ends 10 to 22%,
# on a spine 64% full as a whole (scratch trial on the r12 placement). The
# placer therefore spreads the cells again from where they stand, to a
# density above the spine's fill, which gave 61 to 77% in every stretch.
global_placement -skip_initial_place -routability_driven -density 0.70

estimate_parasitics -placement
repair_timing -setup
join_regions
global_connect

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/4_1_global_place.odb
