# =============================================================================
# views.tcl  Hand-off views of the routed top: abstract and timing model
# =============================================================================

# One corner a session, as for the partition's views: with several corners
# loaded, every view gets the slow corner's clock-to-output.
source $::env(PLATFORM_TCL)
set corner  $::env(FARM_VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
foreach lib [string map [list _SS_ _${process}_ _slow.lib _${corner}.lib] $::env(LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# write_timing_model counts the input ports' driving cell into every arc, so
# the model comes from a run-time copy of the SDC without set_driving_cell.
set source [open $::env(SDC_FILE)]
set lines  [split [read $source] \n]
close $source
file mkdir $::env(OBJECTS_DIR)
set sdc $::env(OBJECTS_DIR)/ec_farm_views_$corner.sdc
set copy [open $sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $copy
# The ports' budgets follow the built tree, and the model is of function mode,
# which holds scan_en at 0. Without both, the r13 slow view read setup
# -496.5 ps on scan_out and hold -3,637.7 ps from scan_en.
set ::clock_tree_built 1
set ::SIGNOFF_MODE     func
read_sdc $sdc
set_propagated_clock [all_clocks]

# The parasitics are those that sign-off extracted from the final database
set spef $::env(FARM_VIEW_SPEF)
if {![file exists $spef]} {
    utl::error FLW 721 "no sign-off parasitics $spef for the $corner view"
}
read_spef $spef
source [file dirname [info script]]/session.tcl

# Without their driving cells the inputs switch with no slew and no drive
# delay, so hold from an input port reads lower here than at sign-off: on r14
# the worst was bs_tready to u_merge/u_skid/read_pointer[3] at -14.6 ps (SS),
# which sign-off, with the SDC's driving cells, read as met. The model's hold
# arcs on those inputs take the same figures, and its user's driver adds to
# them. The report names the worst paths.
write_report 7_views_${corner}_timing.rpt {
    report_worst_slack -max
    report_worst_slack -min
    report_parasitic_annotation
    report_checks -path_delay min -group_path_count 6 -endpoint_path_count 1 -format end
    report_checks -path_delay min -fields {slew cap} -digits 1
}

# The model carries the top's own clock latency; its user adds the source's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ec_farm_$corner -cell_name ec_farm $::env(RESULTS_DIR)/ec_farm_$corner.lib

# One abstract for all corners, written with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/ec_farm.lef
}
