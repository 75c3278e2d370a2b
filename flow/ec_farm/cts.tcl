# =============================================================================
# cts.tcl  Farm top clock trees, timing repair and legal placement
# =============================================================================

# -----------------------------------------------------------------------------
# Corners and database
# -----------------------------------------------------------------------------
# Repair sees setup at the slow corner and hold at the fast one together. The
# partition's fast view lies beside its slow one; the queue SRAM has one view.
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib [string map {_SS_ _FF_ _slow.lib _fast.lib} $::env(LIB_FILES)] {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/4_place.odb

proc write_report {name script} {
    tee -quiet -file $::env(REPORTS_DIR)/$name [list uplevel #0 $script]
}

read_sdc $::env(SDC_FILE)

source [file dirname [info script]]/layers.tcl
set_wire_rc -clock -layer M5
source [file dirname [info script]]/regions.tcl

set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# -----------------------------------------------------------------------------
# Sinks held out of the tree
# -----------------------------------------------------------------------------
# The tree builder puts hardened blocks and the SRAM's gate on a macro tree
# and balances it to the register tree with delay buffers: from the
# partitions' placed views that took 480 buffers and 4.7 ns of latency. The
# partition clock pins and the SRAM's gate leave the clock net until the
# register tree stands, and are then hung on it at their own arrivals.
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ec_cluster"} continue
    set pin [$inst findITerm clk]
    lappend partition_pins $pin
    $pin disconnect
}

# An ICGx1 gives the SRAM's clock pin too slow an edge; the 6.67x gate
# keeps it near 40 ps.
set sram_gate_master [[ord::get_db] findMaster ICGx6p67DC_ASAP7_75t_L]
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "queue SRAM [$inst getName] is not clocked by a clock gate"
    }
    set gate [$driver getInst]
    $gate swapMaster $sram_gate_master
    lappend sram_gates [list $gate [$inst findITerm clk]]
    [$gate findITerm CLK] disconnect
}
utl::info FLW 701 "[llength $partition_pins] partition clock pins and [llength $sram_gates] SRAM clock gates held out of the tree"

# -----------------------------------------------------------------------------
# North band on a branch of its own
# -----------------------------------------------------------------------------
# Built in one tree with the rest, the north band's registers came 30 to 121
# ps after the registers' mean at SS (r11 placement, tree stage): the tree's
# branch points for the band fell over the north partitions and were
# legalized into the spine, 40 to 90 um from their loads, so the nets that
# reached the band carried up to 148 ps of slew. The band's registers and
# clock gates move behind a root buffer of their own under the clock port,
# so that the band gets a tree inside its own outline. Once the rest stands,
# that root is hung again at the arrival that brings the band's registers to
# the registers' mean.
set dbu      [$block getDbUnitsPerMicron]
set clk_port [$block findBTerm clk]
set clk_net  [$clk_port getNet]
set north_group [$block findGroup north_band]
if {$north_group eq "NULL"} {
    error "no north_band region"
}
set north_sinks {}
foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getInst] getGroup] eq $north_group} {
        lappend north_sinks $iterm
    }
}
set clk_box    [$clk_port getBBox]
set north_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clk_north_root]
$north_root setLocation [$clk_box xMin] [expr {[$clk_box yMin] - round(3.0 * $dbu)}]
$north_root setPlacementStatus PLACED
$north_group addInst $north_root
set north_net [odb::dbNet_create $block clk_north]
$north_net setSigType CLOCK
[$north_root findITerm Y] connect $north_net
[$north_root findITerm A] connect $clk_net
foreach iterm $north_sinks {
    $iterm disconnect
    $iterm connect $north_net
}
utl::info FLW 705 "[llength $north_sinks] north band clock sinks behind clk_north_root"

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------
# The tree spans the spine's 317 um and the bands' 219 um, and its long
# branches were buffered only after balancing: the port registers then spread
# from -53 to +78 ps about the registers' mean arrival at SS, 41 of them
# beyond the 62.5 ps that the clock check allows. Buffers every 40 um while
# the tree is built left 7 beyond it, all at the north band's east end (tree
# database with placement parasitics); every 60 um left 41. On the placement
# made after the SRAM moved, the 40 um tree still leaves 62 beyond it, up to
# +88.5 ps, at the same end: the late branch there is not yet mended.
clock_tree_synthesis \
    -root_buf    BUFx12_ASAP7_75t_L \
    -buf_list    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -distance_between_buffers 40 \
    -repair_clock_nets

join_regions
detailed_placement
estimate_parasitics -placement

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
# Late arrival at the slow corner of a pin, and the mean of a clock's flops,
# optionally only those of one placement region.
proc pin_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc mean_arrival {clock {region ""} {skip ""}} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set group [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]
        if {$region ne "" && $group ne $region} continue
        if {$skip ne "" && $group eq $skip} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# -----------------------------------------------------------------------------
# Hanging sinks on the register tree
# -----------------------------------------------------------------------------
# The north band's root leaves the net that the tree builder gave it, with
# any buffers that then drive nothing.
proc remove_unloaded_buffers {net} {
    while {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
        }
        if {[llength [$net getBTerms]]} return
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} return
        set inst  [$driver getInst]
        set input [[$inst findITerm A] getNet]
        utl::info FLW 706 "removed [$inst getName], which drove nothing"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}
set north_input [$north_root findITerm A]
set north_tree_net [$north_input getNet]
$north_input disconnect
remove_unloaded_buffers $north_tree_net

# Ungated clk nets, from the clock port through buffers only
set tree_nets {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        lappend tree_nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [get_lib_cells -quiet -of_objects [get_cells [[$iterm getInst] getName]]]
            if {$cell eq "" || ![get_property [lindex $cell 0] is_buffer]} continue
            set output [[[$iterm getInst] getFirstOutput] getNet]
            if {$output ne "NULL"} {
                lappend next $output
            }
        }
    }
    set frontier $next
}

# The input first joins the clock port's net, which gives the delay from the
# input to its sinks' mean arrival. It then joins the tree net whose driver,
# with that delay added, brings that mean closest to the target; the three
# best are tried by timing, since the wire to a distant net adds to the delay.
# Delay buffers can make up an early arrival but not a late one, so a late
# miss counts four times an early one. The partition pins and the north
# band's root came 35 to 40 ps late with the two closest nets tried and both
# sides counted alike (r12 trial).
proc sinks_arrival {sinks} {
    set sum 0.0
    foreach sink $sinks {
        set sum [expr {$sum + [pin_arrival $sink]}]
    }
    expr {$sum / [llength $sinks]}
}

set report [open $reports/5_cts_hung_sinks.rpt w]
# One delay buffer ahead of a cell's clock input, at the cell's place
proc insert_delay_buffer {iterm buffer_name net_name} {
    set inst [$iterm getInst]
    set pin  [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer_name -net_name $net_name
}

proc arrival_cost {arrival target} {
    expr {$arrival > $target ? 4.0 * ($arrival - $target) : $target - $arrival}
}

proc hang_on_tree {input sinks target} {
    global tree_nets report
    $input connect [lindex $tree_nets 0]
    estimate_parasitics -placement
    set delay [expr {[sinks_arrival $sinks] - [pin_arrival $input]}]
    $input disconnect

    set ranked {}
    foreach net $tree_nets {
        set driver [$net getFirstOutput]
        set arrival [expr {$driver eq "NULL" ? 0.0 : [pin_arrival $driver]}]
        lappend ranked [list [arrival_cost [expr {$arrival + $delay}] $target] $net]
    }
    set best {}
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 2] {
        set net [lindex $candidate 1]
        $input connect $net
        estimate_parasitics -placement
        set miss [arrival_cost [sinks_arrival $sinks] $target]
        if {![llength $best] || $miss < [lindex $best 0]} {
            set best [list $miss $net]
        }
        $input disconnect
    }
    $input connect [lindex $best 1]
    estimate_parasitics -placement

    # No tree net may come late enough: the rest is made up with delay
    # buffers beside the input, since each adds about 25 ps.
    set delays 0
    while {$target - [sinks_arrival $sinks] > 12.0 && $delays < 16} {
        insert_delay_buffer $input [[$input getInst] getName]_clock_delay_$delays \
            [[$input getInst] getName]_clock_delayed_$delays
        incr delays
        estimate_parasitics -placement
    }
    puts $report [format "%-30s %-40s %7.1f ps, target %7.1f, own delay %6.1f, %d delay buffers" [[$input getInst] getName] \
        [[lindex $best 1] getName] [sinks_arrival $sinks] $target $delay $delays]
}

# The north band's root is hung where the band's registers meet the mean
# arrival of all other registers.
set north_registers {}
foreach iterm $north_sinks {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend north_registers $iterm
    }
}
set north_target [mean_arrival clk "" north_band]
hang_on_tree $north_input $north_registers $north_target
utl::info FLW 707 [format "north band registers %.1f ps, target %.1f ps" [sinks_arrival $north_registers] $north_target]

# -----------------------------------------------------------------------------
# Clock gates balanced against the ungated tree
# -----------------------------------------------------------------------------
# The tree builder balances the registers behind each clock gate among
# themselves, and places the gate by an estimate of their delay: in the r11
# tree, the registers of 140 of the 180 gates came 12 to 48 ps before the
# registers' mean at SS, and their chain neighbours on the ungated tree
# missed hold on their scan inputs (1,258 endpoints in u_merge alone). Each
# gate whose registers' mean comes more than 12 ps early gets delay buffers
# ahead of its clock pin, about 25 ps each at SS, in two rounds.
proc gate_register_pins {gate} {
    set pins {}
    set frontier [list [[$gate findITerm GCLK] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst getFirstOutput] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pins $iterm
                }
            }
        }
        set frontier $next
    }
    return $pins
}

proc balance_clock_gates {clock tolerance step} {
    global block
    set target  [mean_arrival $clock]
    set members {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        dict set members [[sta::sta_to_db_pin $pin] getInst] 1
    }
    set added 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set clock_pin [$gate findITerm CLK]
        if {[$clock_pin getNet] eq "NULL"} continue
        set pins [gate_register_pins $gate]
        if {![llength $pins] || ![dict exists $members [[lindex $pins 0] getInst]]} continue
        set early [expr {$target - [sinks_arrival $pins]}]
        if {$early <= $tolerance} continue
        for {set i [expr {max(1, int(round($early / $step)))}]} {$i > 0} {incr i -1} {
            insert_delay_buffer $clock_pin ${clock}_gate_delay_$::gate_delays ${clock}_gate_delayed_$::gate_delays
            incr ::gate_delays
            incr added
        }
    }
    estimate_parasitics -placement
    return $added
}
set gate_delays 0
foreach round {1 2} {
    foreach clock {clk cfg_clk} {
        set added [balance_clock_gates $clock 12.0 25.0]
        utl::info FLW 708 "clock gates of $clock, round $round: $added delay buffers"
    }
}

# Each partition's clock pin gets its own buffer beside it in the spine, and
# is clocked ahead of the top's registers by the latency of its timing view,
# so that its own registers see the mean arrival of the top's.
set clock_tree_path {}
foreach lib $::env(LIB_FILES) {
    if {![string match *ec_cluster_slow.lib $lib]} continue
    set view [open $lib]
    regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} [read $view] -> clock_tree_path
    close $view
}
if {$clock_tree_path eq ""} {
    error "the partition's slow view gives no clock tree latency"
}
set register_mean [mean_arrival clk]
set partition_target [expr {$register_mean - $clock_tree_path}]
utl::info FLW 702 [format "registers %.1f ps, partition view latency %.1f ps, partition pin target %.1f ps" \
    $register_mean $clock_tree_path $partition_target]

set dbu [$block getDbUnitsPerMicron]
set partition_driver [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
foreach pin $partition_pins {
    set partition [$pin getInst]
    set name [$partition getName]
    set box [$pin getBBox]
    set side [expr {[$partition getOrient] eq "R0" ? 1 : -1}]
    set driver [odb::dbInst_create $block $partition_driver ${name}_clock_driver]
    $driver setLocation [expr {[$box xMin] + $side * round(0.5 * $dbu)}] [$box yMin]
    $driver setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    $pin connect $net
    hang_on_tree [$driver findITerm A] [list $pin] $partition_target
}

# The SRAM's clock pin comes 40 ps ahead of the registers' mean arrival. That
# covers its 50 ps hold, and costs setup only on the SRAM inputs and the
# gate enable.
set sram_target [expr {$register_mean - 40.0}]
foreach pair $sram_gates {
    lassign $pair gate sram_pin
    hang_on_tree [$gate findITerm CLK] [list $sram_pin] $sram_target
}
close $report

# -----------------------------------------------------------------------------
# cfg_clk balanced to clk in the north band
# -----------------------------------------------------------------------------
# The two clocks cross without synchronizers, so the cfg_clk tree is delayed
# at its root until its registers' mean arrival meets that of the clk
# registers in the north band. Each buffer goes beside the clock port.
set cfg_port [$block findBTerm cfg_clk]
set cfg_box  [$cfg_port getBBox]
set cfg_x    [expr {[$cfg_box xMin] / double($dbu)}]
set cfg_y    [expr {[$cfg_box yMin] / double($dbu) - 2.0}]
set cfg_delays 0
set clk_north [mean_arrival clk north_band]
set cfg_mean  [mean_arrival cfg_clk]
utl::info FLW 703 [format "north band clk %.1f ps, cfg_clk %.1f ps before balancing" $clk_north $cfg_mean]
while {$clk_north - $cfg_mean > 10.0 && $cfg_delays < 32} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$cfg_port getNet] getName] \
        -location [list $cfg_x $cfg_y] \
        -buffer_name cfg_clk_delay_$cfg_delays -net_name cfg_clk_delayed_$cfg_delays
    incr cfg_delays
    estimate_parasitics -placement
    set cfg_mean [mean_arrival cfg_clk]
}
utl::info FLW 704 [format "cfg_clk %.1f ps after %d delay buffers" $cfg_mean $cfg_delays]

join_regions
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Port budgets on the built tree
# -----------------------------------------------------------------------------
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_report 5_cts_clock.rpt {report_clock_skew}

write_db $::env(RESULTS_DIR)/5_1_cts_tree.odb

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Hold repair may use the HB delay cells, which the platform bars with every
# *xp* cell.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing -setup -hold -setup_margin 10 -hold_margin 5 -repair_tns 100 -verbose

# Hold repair buffers scan_en near its loads, and the nets behind those
# buffers broke the slew limit (411 ps at 35 scan enables).
repair_design
join_regions

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
write_report 5_cts_timing.rpt {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_clock_skew
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -fields {slew cap fanout} -digits 1
}
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/5_cts.odb
