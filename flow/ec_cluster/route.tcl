# ==============================================================================
# route.tcl  Global and detailed routing, fill and final views
# ==============================================================================

source [file dirname [info script]]/load.tcl

set ::env(CLUSTER_CORNERS) {slow fast}
set ::clock_tree_built 1
load_stage 5_cts.odb 6_route

set block [ord::get_db_block]
set build $::env(CLUSTER_BUILD)

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Signals on M2 to M5 and the tree on M4 and M5, as load.tcl sets them. The
# partition owns nothing above M5.
set_global_routing_layer_adjustment M2-M5 0.25
pin_access
global_route -congestion_report_file $build/reports/6_route_congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------------------------
set_placement_padding -global -left 0 -right 0
estimate_parasitics -global_routing
write_report 6_route_grt_timing.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_route_congestion_design.rpt

estimate_parasitics -global_routing
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing -setup -hold -setup_margin 10 -hold_margin 5 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_route_congestion_timing.rpt

estimate_parasitics -global_routing
write_report 6_route_grt_repaired.rpt {
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
}

# Detailed routing starts only near closure: a miss beyond 20 ps of setup or
# 5 ps of hold goes back to the tree stage.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
if {$setup_slack < -20.0 || $hold_slack < -5.0} {
  write_db $build/6_1_grt-failed.odb
  utl::error FLW 601 [format "global route ends at %.1f ps setup and %.1f ps hold" $setup_slack $hold_slack]
}
write_db $build/6_1_grt.odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Decap cells carry M1 shapes, so the rows are filled before detailed routing
# and no cell comes after it. Each gap takes the flavour of its neighbours'
# implant, single sites FILLERxp5.
set fill {}
foreach flavour {L R SL} {
  foreach size {10 6 4 2 1} { lappend fill DECAPx${size}_ASAP7_75t_$flavour }
  lappend fill FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill
global_connect
write_report 6_route_check_placement.rpt {check_placement -verbose}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# The router's whole schedule of 64 iterations, whose last ones (guide tiles
# from 50, stubborn tiles from 53) work on markers that the earlier ones
# leave: on r21 one marker stood from iteration 12 to 49 and went at 53.
if {[info exists ::env(ROUTE_CORES)]} { set_thread_count $::env(ROUTE_CORES) }
detailed_route \
  -output_drc           $build/reports/6_route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter      64 \
  -verbose              1

# A route that has not converged by the last pass stops the flow.
set markers 0
if {[file exists $build/reports/6_route_drc.rpt]} {
  set drc [open $build/reports/6_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
if {$markers} {
  write_db $build/6_route-failed.odb
  utl::error FLW 602 "detailed route left $markers violations, see reports/6_route_drc.rpt"
}
global_connect
write_db $build/6_route.odb

# ------------------------------------------------------------------------------
# Final database, DEF and netlist
# ------------------------------------------------------------------------------
write_db  $build/6_final.odb
write_def $build/6_final.def

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# KLayout reads relative LEF paths of a .lyt from the DEF's folder and drops
# the vias of any LEF it misses with only a warning, so the run-time copy of
# the platform's .lyt names every LEF by its absolute path. The fake SRAMs
# have no layout and stay empty cells.
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} { lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
lappend lefs $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x64.lef
set gds_files [lmap flavour {L R SL} { string cat $platform/gds/asap7sc7p5t_28_ $flavour _220121a.gds }]

set template [open $platform/KLayout/asap7.lyt]
set technology [read $template]
close $template
regsub {<lef-files>.*</lef-files>} $technology [join [lmap lef $lefs { string cat <lef-files> $lef </lef-files> }] ""] technology
file mkdir $build/objects
set lyt [open $build/objects/ec_cluster.lyt w]
puts -nonewline $lyt $technology
close $lyt

set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=ec_cluster \
  -rd in_def=$build/6_final.def \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/objects/ec_cluster.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
