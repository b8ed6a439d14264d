# ============================================================================
# keepout.tcl : northeast keep-out for the process monitor
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]

set side [expr {round($keepout_fraction * [$core dx] / 10.0) * 10}]
set keepout_x0 [expr {[$core xMax] - $side}]
set keepout_y0 [expr {[$core yMax] - $side}]
set keepout_x1 [$core xMax]
set keepout_y1 [$core yMax]

# ---------------------------------------------------------------- cells
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1

# Rows that reach into the square end at its west edge, so no rail is
# drawn inside it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} {
        continue
    }
    set site   [$row getSite]
    set origin [$row getOrigin]
    set sites  [expr {($keepout_x0 - [lindex $origin 0]) / [$site getWidth]}]
    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL \
            $sites [$site getWidth]
    }
}

# ---------------------------------------------------------------- routing
# Every layer below TopMetal2 is blocked, so only TopMetal2 crosses.
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
        continue
    }
    if {[$layer getName] eq "TopMetal2"} {
        continue
    }
    odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

puts [format "KEEPOUT %.2f %.2f %.2f %.2f" [expr {double($keepout_x0) / $dbu}] [expr {double($keepout_y0) / $dbu}] \
    [expr {double($keepout_x1) / $dbu}] [expr {double($keepout_y1) / $dbu}]]
