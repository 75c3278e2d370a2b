# =============================================================================
# route.tcl  Farm top global route, repair and detailed route
# =============================================================================

# -----------------------------------------------------------------------------
# Corners and database
# -----------------------------------------------------------------------------
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib [string map {_SS_ _FF_ _slow.lib _fast.lib} $::env(LIB_FILES)] {
    read_liberty -corner fast $lib
}

set step    $::env(FARM_ROUTE_STEP)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
read_db $results/[dict get {repair 5_cts.odb global 6_1_repair.odb detail 6_1_grt.odb} $step]

# The SDC's flow-only hold multicycle from scan_en to cfg_clk counts launch
# (clk) cycles, which puts the hold check 3.75 ns after launch, and repair
# would pad every cfg_clk scan enable by 3 ns. Counted in cycles of the
# capturing cfg_clk, as the setup multicycle of 4 is, the check sits at the
# launch edge.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    set_multicycle_path -hold -end 3 -from [get_ports scan_en] -to [get_clocks cfg_clk]
}

proc write_report {name script} {
    tee -quiet -file $::env(REPORTS_DIR)/$name [list uplevel #0 $script]
}

set ::clock_tree_built 1
read_constraints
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

# Worst setup and hold slack in picoseconds
proc worst_slacks {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# -----------------------------------------------------------------------------
# Hold margin at the partitions' inputs
# -----------------------------------------------------------------------------
# The partition's views model its clock pin with no input slew; the top's
# tree gives those pins about 11 ps at SS (r10 tree database), which adds
# about 2 ps of clock latency inside the partition at FF (7 ps for 40 ps of
# slew, partition alone with sign-off parasitics). Hold checks at the
# partition clock pins take 10 ps more uncertainty in the repair and the
# reports here. This margin only tightens the checks and is the flow's alone.
set partition_clock_pins {}
set partition_inputs     {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ec_cluster"} continue
    lappend partition_clock_pins [get_pins [$inst getName]/clk]
    foreach pin [get_pins [$inst getName]/*] {
        if {[get_property $pin direction] eq "input"} { lappend partition_inputs $pin }
    }
}
if {[llength $partition_clock_pins] != 4} {
    utl::error FLW 715 "found [llength $partition_clock_pins] partition clock pins, not 4"
}
set_clock_uncertainty -hold 20 $partition_clock_pins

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
    repair_design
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
    # Decap cells carry M1 shapes, so the rows are filled before detailed
    # routing and no cell comes after it.
    set fill {}
    foreach flavour {L R SL} {
        foreach size {10 6 4 2 1} {
            lappend fill DECAPx${size}_ASAP7_75t_$flavour
        }
        lappend fill FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    filler_placement $fill
    global_connect
    check_placement -verbose

    # -------------------------------------------------------------------------
    # Detailed route
    # -------------------------------------------------------------------------
    # The filled database, from which detailed routing can be taken again
    write_db $results/6_2_fill.odb

    # Eight threads, as the partition's routing uses; the result depends on
    # the count.
    set_thread_count 8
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
    write_db  $results/6_final.odb
    write_def $results/6_final.def

    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $results/6_final.v

    # The partition's GDS joins the cells' GDS. The queue SRAM has no layout,
    # and its cell stays empty.
    set platform $::env(PLATFORM_DIR)
    set lefs [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
    set gds_files [lmap flavour {L R SL} { string cat $platform/gds/asap7sc7p5t_28_ $flavour _220121a.gds }]
    lappend gds_files [file join [file dirname [lindex $::env(ADDITIONAL_LEFS) 0]] 6_final.gds]

    set template [open $platform/KLayout/asap7.lyt]
    set technology [read $template]
    close $template
    regsub {<lef-files>.*</lef-files>} $technology \
        [join [lmap lef $lefs { string cat <lef-files> [file normalize $lef] </lef-files> }] ""] technology
    file mkdir $::env(OBJECTS_DIR)
    set lyt [open $::env(OBJECTS_DIR)/ec_farm.lyt w]
    puts -nonewline $lyt $technology
    close $lyt

    set ::env(GDS_ALLOW_EMPTY) {fake.*}
    exec klayout -zz \
        -rd design_name=ec_farm \
        -rd in_def=$results/6_final.def \
        -rd in_files=[join [lmap file $gds_files { file normalize $file }]] \
        -rd seal_file= \
        -rd out_file=$results/6_final.gds \
        -rd tech_file=$::env(OBJECTS_DIR)/ec_farm.lyt \
        -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
}
