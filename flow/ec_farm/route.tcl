# =============================================================================
# route.tcl  Farm top global route, repair and detailed route
# =============================================================================

# -----------------------------------------------------------------------------
# Corners and database
# -----------------------------------------------------------------------------
source $::env(PLATFORM_TCL)
source [file dirname [info script]]/session.tcl
read_flow_corners

set step    $::env(FARM_ROUTE_STEP)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
read_db $results/[dict get {repair 5_cts.odb global 6_1_repair.odb detail 6_1_grt.odb} $step]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/layers.tcl
set_wire_rc -clock -layer M5
source [file dirname [info script]]/regions.tcl

set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
set_thread_count 4

set block [ord::get_db_block]

# The global router writes its congestion report only when congestion
# remains, so no report after a route means no overflow. Each route first
# deletes the report of an earlier run: r13's global step counted the four
# congested cells of r12's report in a route that had ended with none.
proc overflow_count {file} {
    if {![file exists $file]} {
        return 0
    }
    set report [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $count
}

# The partitions' clock pins take 10 ps more hold uncertainty (session.tcl).
partition_hold_margin

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# M6 and M7 carry no pins or cells over the partitions, which cover 78% of the
# die, so none of their tracks is kept in reserve. With a tenth kept, the
# placement overflowed M6 by 635 beside the spine (five congestion
# iterations), and by 80 with none.
#
# The overflow left sat on M6 at the partitions' spine edges, where the hops
# onto their pins turn over the partitions' blocked M2 to M5. A quarter of M2
# to M5 in reserve left 222 congested cells after five iterations and took 45
# more, 1 h 22 min; a tenth left 36, and the route reached zero overflow in
# 6 min.
#
# Each global route runs in a process of its own, from a saved database. A
# second route in one session, incremental or full, after repair and
# legalization ran for 35 to over 70 minutes in the maze router without ending
# (r09, r10, r11), while the first route of each session ended in 6 to 9
# minutes.
proc route_globally {report} {
    set_global_routing_layer_adjustment M2-M5 0.10
    set_global_routing_layer_adjustment M6-M7 0.0
    pin_access
    file delete -force $report
    global_route -congestion_report_file $report -allow_congestion -verbose
    overflow_count $report
}

if {$step eq "repair"} {

    set overflow [route_globally $reports/6_1_repair_congestion.rpt]
    estimate_parasitics -global_routing
    write_report 6_1_grt_before_repair.rpt {
        report_tns
        report_wns
        report_worst_slack -max
        report_worst_slack -min
        report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
        report_checks -path_delay max -fields {slew cap fanout} -digits 1
    }
    if {$overflow} {
        write_db $results/6_1_repair-failed.odb
        utl::error FLW 711 "global route left $overflow congested cells, see reports/6_1_repair_congestion.rpt"
    }

    # -------------------------------------------------------------------------
    # Repair on routed wires
    # -------------------------------------------------------------------------
    # Repair reroutes the nets that it changes; the cells that it adds join
    # their regions and are legalized, and the next step routes the whole top
    # again in a session of its own.
    set_placement_padding -global -left 0 -right 0
    # Slew at a 25% margin, as the wire ECO's first round repairs it. With
    # this repair at the limit itself, that round found on the routed top
    # 184 nets over the limit at a 10% margin (r18) and 367 at 25% (r20),
    # and placed 466 and 823 new cells among held wires; r18's route ended
    # clean and r20's left 44 violations. Repaired here, before any wire is
    # drawn, those nets leave the ECO less to place and route.
    repair_design -slew_margin 25 -cap_margin 10
    estimate_parasitics -global_routing
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
    repair_timing -setup -hold -setup_margin 10 -hold_margin 5 -repair_tns 100 -verbose
    join_regions
    detailed_placement
    check_placement -verbose
    report_design_area
    write_db $results/6_1_repair.odb

} elseif {$step eq "global"} {

    set overflow [route_globally $reports/6_1_grt_congestion.rpt]

    # -------------------------------------------------------------------------
    # Reports
    # -------------------------------------------------------------------------
    estimate_parasitics -global_routing
    write_report 6_1_grt_timing.rpt {
        report_tns
        report_wns
        report_worst_slack -max
        report_worst_slack -min
        report_clock_skew
        report_check_types -max_slew -max_capacitance -max_fanout -violators
        report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
        report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
        report_checks -path_delay min -to $partition_inputs -group_path_count 10 -endpoint_path_count 1 -format end
        report_checks -path_delay max -fields {slew cap fanout} -digits 1
        report_checks -path_delay min -fields {slew cap fanout} -digits 1
    }
    report_design_area

    # Detailed routing starts only near closure: a miss beyond 30 ps of setup
    # or 20 ps of hold goes back to the repair step. This route moves the
    # clock nets, and with them the slack, against the routes that repair
    # saw: repair ended at setup +10.2 ps and hold +5.0 ps, and this route
    # read -25.2 ps and -16.1 ps on the same database (r11). The flow has no
    # ECO stage on the routed database yet, so what is left stands as a
    # sign-off miss.
    lassign [worst_slacks] setup_slack hold_slack
    utl::info FLW 712 [format "global route: overflow %d, setup %.1f ps, hold %.1f ps" \
        $overflow $setup_slack $hold_slack]
    if {$overflow || $setup_slack < -30.0 || $hold_slack < -20.0} {
        write_db $results/6_1_grt-failed.odb
        utl::error FLW 713 "global route is not ready for detailed routing"
    }
    write_db $results/6_1_grt.odb

} else {

    # -------------------------------------------------------------------------
    # Fill
    # -------------------------------------------------------------------------
    # Before detailed routing, and no cell comes after it (session.tcl)
    fill_rows

    # -------------------------------------------------------------------------
    # Detailed route
    # -------------------------------------------------------------------------
    # The filled database, from which detailed routing can be taken again
    write_db $results/6_2_fill.odb

    # Twelve threads: the top's stages run alone at this point of the build,
    # and the router's run time falls with the count. The result depends on
    # the count, which is fixed here.
    set_thread_count 12
    # The layers are those that layers.tcl sets: signals on M2 to M7. The
    # router writes its report, empty when clean, at the end of every run.
    file delete -force $reports/6_route_drc.rpt
    detailed_route \
        -output_drc           $reports/6_route_drc.rpt \
        -droute_end_iter      40 \
        -verbose              1

    if {![file exists $reports/6_route_drc.rpt]} {
        utl::error FLW 716 "detailed route wrote no report reports/6_route_drc.rpt"
    }
    set markers [overflow_count $reports/6_route_drc.rpt]
    if {$markers} {
        write_db $results/6_route-failed.odb
        utl::error FLW 714 "detailed route left $markers violations, see reports/6_route_drc.rpt"
    }
    global_connect
    write_db $results/6_route.odb

    # -------------------------------------------------------------------------
    # Final database, DEF, netlist and GDS
    # -------------------------------------------------------------------------
    source [file dirname [info script]]/final_outputs.tcl
    write_final_outputs $results
}
