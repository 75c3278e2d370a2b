# =============================================================================
# eco_session.tcl  Set-up and timing report of the ECO steps on the routed top
# =============================================================================

# The ECO steps' corners and database: the flow corners' Liberty, the
# results, reports and objects folders as ::results, ::reports and
# ::objects, the input database from the results folder, and the procedure
# that writes the final outputs.
proc open_eco_database {input} {
    read_flow_corners
    set ::results $::env(RESULTS_DIR)
    set ::reports $::env(REPORTS_DIR)
    set ::objects $::env(OBJECTS_DIR)
    file mkdir $::reports $::objects
    read_db $::results/$input
    uplevel #0 [list source $::farm_flow_dir/final_outputs.tcl]
}

# The ECO steps' set-up after their database, as the route stage's: the
# built tree, the SDC with the flow's hold multicycle (session.tcl), the wire
# layers and parasitics, the regions that new cells join, and the cells that
# repair may use.
set ::farm_flow_dir [file dirname [file normalize [info script]]]
proc open_routed_step {threads} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    uplevel #0 [list source $::farm_flow_dir/layers.tcl]
    set_wire_rc -clock -layer M5
    uplevel #0 [list source $::farm_flow_dir/regions.tcl]
    set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
    set_thread_count $threads
}

# Timing of a routed database on its extraction: slacks, the worst paths
# and the slew and capacitance misses, with further reports after the paths.
proc timing_report {name {more {}}} {
    write_report $name [string cat {
        report_tns
        report_wns
        report_worst_slack -max
        report_worst_slack -min
        report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
        report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
    } $more {
        report_checks -path_delay max -fields {slew cap fanout} -digits 1
        report_checks -path_delay min -fields {slew cap fanout} -digits 1
        report_check_types -max_slew -max_capacitance -violators
    }]
}
