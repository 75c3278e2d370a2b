# =============================================================================
# eco.tcl  Timing repair on the routed top
# =============================================================================

# The routed top is timed with its own extraction at both flow corners.
# Slew, capacitance and timing misses are repaired in place: new cells are
# legalized with every other cell locked, only the nets whose pins changed
# lose their wires, and the router routes those nets and mends what they
# disturb. The result is the final database and its DEF, netlist and GDS.

# -----------------------------------------------------------------------------
# Corners, database and constraints
# -----------------------------------------------------------------------------
source $::env(PLATFORM_TCL)
source [file dirname [info script]]/session.tcl
read_flow_corners

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set objects $::env(OBJECTS_DIR)
file mkdir $reports $objects
read_db $results/6_route.odb

# The routing steps' constraints, with the flow-only hold multicycle and the
# partitions' hold margin (session.tcl)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source [file dirname [info script]]/layers.tcl
source [file dirname [info script]]/regions.tcl
source [file dirname [info script]]/final_outputs.tcl
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set_thread_count 8

set block [ord::get_db_block]
partition_hold_margin

# The asap7 extraction rules have one corner; its SPEF is read for each
# corner, since read once it serves the first corner only.
proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(OBJECTS_DIR)/$name.spef
    }
}

proc timing_report {name} {
    write_report $name {
        report_tns
        report_wns
        report_worst_slack -max
        report_worst_slack -min
        report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
        report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
        report_checks -path_delay max -fields {slew cap fanout} -digits 1
        report_checks -path_delay min -fields {slew cap fanout} -digits 1
        report_check_types -max_slew -max_capacitance -violators
    }
}

proc violation_count {file} {
    if {![file exists $file]} {
        utl::error FLW 902 "detailed route wrote no report $file"
    }
    set report [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $count
}

# -----------------------------------------------------------------------------
# Timing of the routed top
# -----------------------------------------------------------------------------
extract 6_eco_before
timing_report 6_eco_before.rpt
lassign [worst_slacks] setup_before hold_before
utl::info FLW 903 [format "routed top before the ECO: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Every cell's master and place and every net's pins before the repair, to
# find what it changed.
set before_master [dict create]
set before_place  [dict create]
foreach inst [$block getInsts] {
    dict set before_master [$inst getName] [[$inst getMaster] getName]
    dict set before_place  [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set before_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_pins [$net getName] [net_pins $net]
}

# Buffer removal is left out: on a routed database with extracted
# parasitics it stopped repair_timing with a segmentation fault in a scratch
# trial (Resizer::stitchTrees, from UnbufferMove).
remove_fillers
global_route -start_incremental

# Slew first: on the r13 routed top, sign-off's extraction found 330 pins
# over the 320 ps slew limit at SS (up to 465 ps) and 96 at FF, which the
# flow's estimates had not shown. The margins leave room for the difference
# between this extraction and sign-off's.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin 5 -hold_margin 5 -repair_tns 100 -skip_buffer_removal -verbose
join_regions

# Only new and resized cells move: every other cell is locked while the
# legalizer runs.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_master $name]} continue
    if {[dict get $before_master $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before_master [$inst getName]]} { incr added }
}

# The rows are filled again before routing (session.tcl).
fill_rows

# Nets whose pins changed, or whose cells moved or changed, lose their wires.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [$inst getName]
            if {![dict exists $before_master $cell]
                || [dict get $before_master $cell] ne [[$inst getMaster] getName]
                || [dict get $before_place $cell] ne [$inst getLocation]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted $changed
}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_master $name] && [dict get $before_master $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
utl::info FLW 904 "ECO: $added cells added, $resized resized, $rerouted nets to route again"
file delete -force $reports/6_eco_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

# -----------------------------------------------------------------------------
# Route and check
# -----------------------------------------------------------------------------
file delete -force $reports/6_eco_drc.rpt
detailed_route \
    -output_drc      $reports/6_eco_drc.rpt \
    -droute_end_iter 40 \
    -verbose         1
set markers [violation_count $reports/6_eco_drc.rpt]

if {$markers} {
    write_db $results/6_eco-failed.odb
    utl::error FLW 905 "the ECO's detailed route left $markers violations, see reports/6_eco_drc.rpt"
}

extract 6_eco_after
timing_report 6_eco_after.rpt
lassign [worst_slacks] setup_after hold_after
utl::info FLW 906 [format "routed top after the ECO: setup %.1f ps, hold %.1f ps" $setup_after $hold_after]

write_db $results/6_eco.odb
write_final_outputs $results
