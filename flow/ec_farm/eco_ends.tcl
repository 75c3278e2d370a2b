# =============================================================================
# eco_ends.tcl  Register twin swaps for the last hold misses of the top
# =============================================================================

# The last twin swaps (eco.tcl) slow a hold path by its launching register's
# cells; a path whose cells are all R twins already is left. On r22 sign-off
# read hold -0.3 ps at FF on u_config/lane_map_q[19] (cfg_clk) to
# u_config/active_map[19] (clk), through a NAND2x1 and an OA211x2, both R,
# and -0.1 ps on bit 22. An R register needs less hold than an L or SL one:
# in sign-off's timing of r22's final database at FF, active_map[19] as
# SDFHx1 R read +1.2 ps where the L register read -0.3 ps (SL: +1.0 ps),
# scratch s23. This step swaps the capturing register of each hold path
# under the twin swaps' margin for its R twin, of the same footprint and
# pins, where its outputs keep 60 ps of setup slack (the twin swaps'
# reserve, which covers its slower clock-to-output) and its data pin 20 ps
# (its larger setup time). Wires stay as routed.
# This script is the middle step of three, each a session of its own; the
# other two are eco.tcl's (FARM_ECO_IN=6_eco_edges.odb,
# FARM_ECO_OUT=6_eco_ends.odb, farm_backend.mk):
#   eco.tcl, FARM_ECO_STEP=extract  extraction, objects/STEM_before.spef
#   eco_ends.tcl                    timing on that extraction, the swaps
#                                   made in memory and listed in
#                                   objects/STEM_swaps.txt
#   eco.tcl, FARM_ECO_STEP=apply    the listed swaps on a fresh read of the
#                                   database, the timing after them,
#                                   STEM.odb and the final outputs
# STEM is FARM_ECO_OUT without its extension.

source $::env(PLATFORM_TCL)
source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/eco_session.tcl
open_eco_database $::env(FARM_ECO_IN)
set stem  [file rootname $::env(FARM_ECO_OUT)]
set swaps $objects/${stem}_swaps.txt
read_extraction $objects/${stem}_before.spef

# The twin swaps' constraints and margins (eco.tcl)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/layers.tcl
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
set_thread_count 8
set block [ord::get_db_block]
partition_hold_margin
partition_early_derate
partition_output_hold_margin

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
timing_report ${stem}_before.rpt
lassign [worst_slacks] setup_before hold_before
utl::info FLW 973 [format "routed top before the register swaps: setup %.1f ps, hold %.1f ps (flow margins)" \
    $setup_before $hold_before]

proc r_twin {inst} {
    set master [$inst getMaster]
    if {![regexp {^(SDFH.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem]} { return "" }
    set other [[ord::get_db] findMaster ${stem}R]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return ""
    }
    return $other
}

set hold_margin   5.0
set setup_reserve 60.0
set data_reserve  20.0
set picked [dict create]
for {set round 0} {$round < 3} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $hold_margin]
    # Endpoints first, before any query of slack frees the paths
    set pins {}
    foreach path_end $ends {
        if {[$path_end is_check]} { lappend pins [$path_end pin] }
    }
    set picks [dict create]
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set other [r_twin $inst]
        if {$other eq "" || [dict exists $picked [$inst getName]]} continue
        if {[get_property $pin slack_max] < $data_reserve} continue
        set keeps 1
        foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
            if {[get_property $out slack_max] < $setup_reserve} { set keeps 0 }
        }
        if {$keeps} { dict set picks [$inst getName] $other }
    }
    dict for {name other} $picks {
        [$block findInst $name] swapMaster $other
        dict set picked $name [$other getName]
    }
    utl::info FLW 974 "register swaps round $round: [llength $pins] endpoints under $hold_margin ps, [dict size $picks] registers to R"
    if {[dict size $picks] == 0} break
}
set list [open $swaps w]
dict for {name master} $picked {
    puts $list [list $name $master]
}
close $list
lassign [worst_slacks] setup_after hold_after
utl::info FLW 975 [format "register swaps: %d, setup %.1f ps, hold %.1f ps (flow margins)" \
    [dict size $picked] $setup_after $hold_after]
