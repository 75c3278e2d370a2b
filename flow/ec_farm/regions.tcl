# =============================================================================
# regions.tcl  Region of each cell that repair adds
# =============================================================================

# The placer keeps a cell without a region out of every region, and the
# regions cover all rows but the channel, so each new cell joins the region
# nearest to it and moves to that region's nearest point. Repair places
# repeaters on the straight line between their pins, often over a partition,
# and a repeater of a long net then lands in the spine or the band it crosses.
proc join_regions {} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![[$inst getMaster] isCoreAutoPlaceable]} continue
        lassign [$inst getLocation] x y
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set nearest {}
        foreach group [$block getGroups] {
            set box [lindex [[$group getRegion] getBoundaries] 0]
            set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
            set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
            lappend nearest [list [expr {abs($inside_x - $x) + abs($inside_y - $y)}] $group $inside_x $inside_y]
        }
        lassign [lindex [lsort -integer -index 0 $nearest] 0] distance group inside_x inside_y
        $group addInst $inst
        $inst setLocation $inside_x $inside_y
        incr joined
    }
    puts "regions: $joined new cells joined"
}

# Cell area of a region's box in stretches of 20 um along its length, in
# percent of the stretch's rows, for the spine's density report.
proc region_profile {name} {
    set block [ord::get_db_block]
    set region [$block findRegion $name]
    set box [lindex [$region getBoundaries] 0]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set step [expr {20 * $dbu}]
    array set area {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isCoreAutoPlaceable]} continue
        lassign [$inst getLocation] x y
        if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
        set stretch [expr {($y - [$box yMin]) / $step}]
        set area($stretch) [expr {[info exists area($stretch)] ? $area($stretch) : 0.0}]
        set area($stretch) [expr {$area($stretch) + double([$master getWidth]) * [$master getHeight]}]
    }
    set line "region $name, percent of each 20 um stretch from its south end:"
    for {set stretch 0} {[$box yMin] + $stretch * $step < [$box yMax]} {incr stretch} {
        set low  [expr {[$box yMin] + $stretch * $step}]
        set high [expr {min($low + $step, [$box yMax])}]
        set used [expr {[info exists area($stretch)] ? $area($stretch) : 0.0}]
        append line [format " %.0f" [expr {100 * $used / ([$box getDX] * double($high - $low))}]]
    }
    puts $line
}
