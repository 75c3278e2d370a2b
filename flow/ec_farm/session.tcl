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

# A tool report into the stage's report folder; the script runs at the top
# level, since tee would join its lines into one command.
proc write_report {name script} {
    tee -quiet -file $::env(REPORTS_DIR)/$name [list uplevel #0 $script]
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
