# ==============================================================================
# abstract.tcl  Estimated LEF and Liberty views of the placed partition
# ==============================================================================

source [file dirname [info script]]/load.tcl

# write_timing_model counts the clock port's driving cell into every arc, so
# the views come from a run-time copy of the SDC without set_driving_cell.
set corner $::env(CLUSTER_CORNERS)
set source [open $::env(CLUSTER_SDC)]
set lines [split [read $source] \n]
close $source
file mkdir $::env(CLUSTER_BUILD)/objects
set ::env(CLUSTER_SDC) $::env(CLUSTER_BUILD)/objects/ec_cluster_views_$corner.sdc
set copy [open $::env(CLUSTER_SDC) w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $copy

load_stage 4_place.odb 5_views_$corner

# Placed wires, ideal clock: the clock latency of the routed block is not in
# these views yet. They go to a folder of their own, so that they never stand
# in for the final views, which views.tcl writes beside the final database.
set folder $::env(CLUSTER_BUILD)/place_views
file mkdir $folder
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ec_cluster_$corner -cell_name ec_cluster \
  $folder/ec_cluster_$corner.lib

# One abstract for all corners, written with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/ec_cluster.lef
}
