# =============================================================================
# session.tcl  Corners, constraints and reports shared by the routed steps
# =============================================================================

# Liberty of both flow corners: the slow corner's files as the flow lists
# them, and their fast twins.
proc read_flow_corners {} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib [string map {_SS_ _FF_ _slow.lib _fast.lib} $::env(LIB_FILES)] {
        read_liberty -corner fast $lib
    }
}

# The SDC's flow-only hold multicycle from scan_en to cfg_clk counts launch
# (clk) cycles, which puts the hold check 3.75 ns after launch, and repair
# would pad every cfg_clk scan enable by 3 ns. Counted in cycles of the
# capturing cfg_clk, as the setup multicycle of 4 is, the check sits at the
# launch edge.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    set_multicycle_path -hold -end 3 -from [get_ports scan_en] -to [get_clocks cfg_clk]
}

# A tool report into the stage's report folder; the script runs at the top
# level, since tee would join its lines into one command.
proc write_report {name script} {
    tee -quiet -file $::env(REPORTS_DIR)/$name [list uplevel #0 $script]
}

# The routed steps' set-up after their database: the built tree, the SDC with
# the flow's hold multicycle, the wire layers and parasitics, the regions that
# new cells join, and the cells that repair may use.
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
# and the slew and capacitance misses, with further reports after them.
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
# reports. This margin only tightens the checks and is the flow's alone.
# Sets ::partition_clock_pins and ::partition_inputs.
proc partition_hold_margin {} {
    set ::partition_clock_pins {}
    set ::partition_inputs     {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "ec_cluster"} continue
        lappend ::partition_clock_pins [get_pins [$inst getName]/clk]
        foreach pin [get_pins [$inst getName]/*] {
            if {[get_property $pin direction] eq "input"} { lappend ::partition_inputs $pin }
        }
    }
    if {[llength $::partition_clock_pins] != 4} {
        utl::error FLW 715 "found [llength $::partition_clock_pins] partition clock pins, not 4"
    }
    set_clock_uncertainty -hold 20 $::partition_clock_pins
}

# Fills every free site with decap and filler cells of the three flavours,
# largest first. Decap cells carry M1 shapes, so the rows are filled before
# detailed routing and no cell comes after it.
proc fill_rows {} {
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
}
