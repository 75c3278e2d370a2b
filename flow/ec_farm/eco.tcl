# =============================================================================
# eco.tcl  Threshold-voltage ECO on the routed top
# =============================================================================

# The routed top is timed with its own extraction at both flow corners, and
# setup and hold are repaired by swapping cells for their twins only. The
# L, R and SL twins share footprint and pins, so every wire stays as routed
# and only the database, DEF, netlist and GDS are written again.
# It runs twice: on the route stage's database (FARM_ECO_IN=6_route.odb,
# FARM_ECO_OUT=6_eco.odb), and on the wire ECO's (eco_wires.tcl) as the last
# stage (6_eco_wires.odb to 6_eco_final.odb), whose new wires change the
# timing of the paths through them.

# -----------------------------------------------------------------------------
# Corners, database and constraints
# -----------------------------------------------------------------------------
source $::env(PLATFORM_TCL)
source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/eco_session.tcl
open_eco_database $::env(FARM_ECO_IN)
set stem [file rootname $::env(FARM_ECO_OUT)]

# The database carries the platform's cut resistances, so this extraction
# equals sign-off's. It runs in a session of its own, since extract_parasitics
# drops the router's patches from the database in memory: a database written
# after it had thousands of spacing markers at sign-off.
# Its SPEF is read for each corner (read_extraction, eco_session.tcl), and
# before the constraints, so that the port budgets' reference register is
# chosen on extracted clock arrivals, as sign-off chooses it (see
# eco_wires.tcl).
set spef $objects/${stem}_before.spef
if {$::env(FARM_ECO_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    exit
}
read_extraction $spef

# The routing steps' constraints, with the partitions' hold margin
# (session.tcl) and their early clock-to-output derate (eco_session.tcl)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/layers.tcl
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
set_thread_count 8

set block [ord::get_db_block]
partition_hold_margin
partition_early_derate

# The registers that partition outputs feed take 8 ps more hold uncertainty
# (eco_session.tcl).
partition_output_hold_margin

# The swaps are made and timed on the routed database in a session of their
# own. Made by the resizer, with the global router taking its changes, they
# removed the wires of the 25 nets on the 7 swapped cells, and that session
# then read a setup slack of -3,855 ps that a fresh one did not.
set swaps $objects/${stem}_swaps.txt
if {$::env(FARM_ECO_STEP) eq "apply"} {
    set block [ord::get_db_block]
    set source [open $swaps]
    set count 0
    foreach line [split [string trim [read $source]] \n] {
        if {$line eq ""} continue
        lassign $line name master_name
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            utl::error FLW 909 "ECO swap $name to $master_name names no cell or master"
        }
        $inst swapMaster $master
        incr count
    }
    close $source
    utl::info FLW 910 "ECO: $count cells swapped for their twins"
    timing_report ${stem}_after.rpt
    lassign [worst_slacks] setup_after hold_after
    utl::info FLW 906 [format "routed top after the ECO: setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
    write_db $results/$::env(FARM_ECO_OUT)
    write_final_outputs $results
    exit
}

# -----------------------------------------------------------------------------
# Timing of the routed top
# -----------------------------------------------------------------------------
timing_report ${stem}_before.rpt
lassign [worst_slacks] setup_before hold_before
utl::info FLW 903 [format "routed top before the ECO: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# The resizer's moves report each swap to the global router, which must be
# running to take them.
set_global_routing_layer_adjustment M2-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.0
global_route -start_incremental

# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 5 -sequence vt_swap -repair_tns 100 -skip_buffer_removal -verbose

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------
# A hold path between registers is slowed by swapping its cells for their
# R twins, the slowest flavour (L is faster, and L twins made hold worse in
# a trial). A cell is swapped only where its output keeps 60 ps of setup
# slack, which covers what the slower twin adds to the paths through it.
proc twin {inst flavour} {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem own] || $own eq $flavour} {
        return ""
    }
    set other [[ord::get_db] findMaster $stem$flavour]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return ""
    }
    return $other
}

set hold_margin   5.0
set setup_reserve 60.0
for {set round 0} {$round < 6} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $hold_margin]

    # The paths are read in full before any query of slack, which starts a
    # new search and frees them. Their pins run from the end back through
    # the launch and the clock tree, and only paths launched by a register
    # give cells.
    set candidates [dict create]
    foreach path_end $ends {
        if {![$path_end is_check]} continue
        set pins [[$path_end path] pins]
        set endpoint [[lindex $pins 0] instance]
        set found {}
        set launched 0
        foreach pin [lrange $pins 1 end] {
            if {[$pin is_top_level_port] || [$pin instance] eq $endpoint} break
            if {[get_property $pin direction] ne "output"} {
                if {[regexp {/CLK$} [get_full_name $pin]]} {
                    set launched 1
                    break
                }
                if {[regexp {/clk$} [get_full_name $pin]]} break
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            set other [twin $inst R]
            if {$other ne ""} {
                lappend found $pin [list [$inst getName] $other]
            }
        }
        if {$launched} {
            foreach {pin candidate} $found {
                dict set candidates $pin $candidate
            }
        }
    }

    set picks [dict create]
    dict for {pin candidate} $candidates {
        if {[get_property $pin slack_max] >= $setup_reserve} {
            dict set picks {*}$candidate
        }
    }
    dict for {name other} $picks {
        [$block findInst $name] swapMaster $other
    }
    utl::info FLW 908 "ECO hold round $round: [llength $ends] endpoints under $hold_margin ps, [dict size $picks] cells to R"
    if {[dict size $picks] == 0} break
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
set list [open $swaps w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        utl::error FLW 911 "the ECO added cell $name, which needs wires"
    }
    if {[dict get $before $name] ne [[$inst getMaster] getName]} {
        puts $list [list $name [[$inst getMaster] getName]]
    }
}
close $list
