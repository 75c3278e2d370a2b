# =============================================================================
# detail_place.tcl  Farm top legal placement and placed timing
# =============================================================================

source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/4_1_global_place.odb
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/layers.tcl
source [file dirname [info script]]/regions.tcl

set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
# Legalizing moves drivers away from their loads; the slew and capacitance
# misses that it leaves are repaired and the new cells legalized in turn.
detailed_placement
estimate_parasitics -placement
repair_design
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
file mkdir $reports

set block [ord::get_db_block]
set cells 0
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCoreAutoPlaceable]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "placed cells: %d, %.0f um2" $cells $area]
foreach group [$block getGroups] {
    set box  [lindex [[$group getRegion] getBoundaries] 0]
    set used 0.0
    foreach inst [$group getInsts] {
        set used [expr {$used + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
    }
    puts [format "region %-10s %6d cells, %6.0f um2, %3.0f%% of its box" [$group getName] \
        [llength [$group getInsts]] $used [expr {100e6 * $used / ([$box getDX] * double([$box getDY]))}]]
}
region_profile spine

report_design_area
report_worst_slack -max
report_wns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/4_place_setup.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 20 \
    -fields {slew cap fanout} -digits 1 > $reports/4_place_registers.rpt

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/4_place.odb
