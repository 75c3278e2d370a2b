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
# built tree, the SDC, the wire layers and parasitics, the regions that new
# cells join, and the cells that repair may use.
set ::farm_flow_dir [file dirname [file normalize [info script]]]
proc open_routed_step {threads} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    uplevel #0 [list source $::farm_flow_dir/layers.tcl]
    set_wire_rc -clock -layer M5
    uplevel #0 [list source $::farm_flow_dir/regions.tcl]
    set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
    set_thread_count $threads
}

# The stage's extraction for both flow corners: read once, it serves the
# first corner only.
proc read_extraction {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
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

# -----------------------------------------------------------------------------
# Early delay of the partitions' clock-to-output arcs
# -----------------------------------------------------------------------------
# A partition's timing view has one clock-to-output arc an output and
# transition, written from its latest path with the partition's late derate
# (1.05), and the top times hold with that arc times its early derate (0.95).
# The flat design launches through the partition's earliest paths with the
# early derate, so the top's hold on the paths out of the partitions read up
# to 26.5 ps better than flat timing did (r15a, -8.7 ps at SS). The views'
# session writes each output's latest and earliest arrival at each corner
# (views.tcl, ec_cluster_CORNER_outputs.txt); the smallest ratio of earliest
# to latest over outputs, transitions and both corners becomes the early cell
# delay derate of the partition instances here, so that hold repair sees each
# arc no later than its earliest path. This derate is the flow's alone.
proc partition_early_derate {} {
    set views_dir ""
    foreach lib $::env(ADDITIONAL_LIBS) {
        if {[file tail $lib] eq "ec_cluster_slow.lib"} { set views_dir [file dirname $lib] }
    }
    if {$views_dir eq ""} { utl::error FLW 938 "ECO: no ec_cluster_slow.lib in ADDITIONAL_LIBS" }
    set early_ratio 1.0
    set ratio_output ""
    foreach corner {slow fast} {
        set file $views_dir/ec_cluster_${corner}_outputs.txt
        if {![file readable $file]} { utl::error FLW 938 "ECO: no output arrival file $file" }
        set listing [open $file]
        set outputs 0
        foreach line [split [read $listing] \n] {
            if {[string match "#*" $line] || [string trim $line] eq ""} continue
            if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} {
                utl::error FLW 938 "ECO: unreadable line in $file: $line"
            }
            lassign $line port rise_late rise_early fall_late fall_early
            foreach {late early} [list $rise_late $rise_early $fall_late $fall_early] {
                if {$late <= 0 || $early <= 0 || $early > $late} {
                    utl::error FLW 938 "ECO: arrivals $late and $early of $port in $file are not a latest and an earliest"
                }
                if {$early / $late < $early_ratio} {
                    set early_ratio [expr {$early / $late}]
                    set ratio_output "$port at $corner"
                }
            }
            incr outputs
        }
        close $listing
        if {$outputs == 0} { utl::error FLW 938 "ECO: $file lists no output" }
    }
    set partition_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "ec_cluster"} { lappend partition_cells [get_cells [$inst getName]] }
    }
    if {[llength $partition_cells] != 4} {
        utl::error FLW 938 "ECO: found [llength $partition_cells] partitions, not 4"
    }
    set early_derate [expr {floor($early_ratio * 1000) / 1000.0}]
    set_timing_derate -early -cell_delay $early_derate $partition_cells
    utl::info FLW 939 [format "ECO: early derate %.3f on the %d partitions' clock-to-output arcs (earliest over latest arrival, smallest at %s)" \
        $early_derate [llength $partition_cells] $ratio_output]
}

# -----------------------------------------------------------------------------
# Hold margin after the partitions' outputs
# -----------------------------------------------------------------------------
# Sets ::partition_output_loads, the endpoints that partition outputs feed,
# and ::partition_output_clocks, the clock pins of the registers among them.
# Those registers' hold checks take more uncertainty than the SDC's 10 ps:
# on r18 flat timing of both levels read u_row_south/beat_data_q[134] at
# -2.8 ps of hold at FF where the ECO's timing with the partitions' views and
# their early derate read +0.5 ps (3.3 ps apart), and the wire ECO's route
# had taken that endpoint from the repair's 5 ps margin to +0.5 ps (4.5 ps).
# 8 ps more covers both. This margin only tightens the checks and is the
# flow's alone.
proc partition_output_hold_margin {} {
    set outputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "ec_cluster"} continue
        foreach pin [get_pins [$inst getName]/*] {
            if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
        }
    }
    set loads {}
    foreach path_end [find_timing_paths -path_delay min -through $outputs \
                          -group_path_count 100000 -endpoint_path_count 1] {
        lappend loads [lindex [[$path_end path] pins] 0]
    }
    set ::partition_output_loads [lsort -unique $loads]
    set ::partition_output_clocks {}
    foreach pin $::partition_output_loads {
        if {[$pin is_top_level_port]} continue
        set clock [get_pins -quiet [get_full_name [$pin instance]]/CLK]
        if {$clock ne ""} { lappend ::partition_output_clocks $clock }
    }
    if {![llength $::partition_output_clocks]} {
        utl::error FLW 947 "ECO: no register fed by a partition output"
    }
    set_clock_uncertainty -hold 18 $::partition_output_clocks
    utl::info FLW 920 "ECO: [llength $::partition_output_loads] endpoints fed by partition outputs,\
        [llength $::partition_output_clocks] of them registers with 8 ps more hold uncertainty"
}
