set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# MACROS
source $::env(FLOW_DIR)/macros.tcl

# M7 RESERVATION
# One third of the M7 tracks stay free for the mesh links that cross the
# block. The stripes repeat evenly over the die, so the share is exact.
set layer [$tech findLayer M7]
set positions [[$block findTrackGrid $layer] getGridX]
set origin [expr {[lindex $positions 0] / double($dbu)}]
set step [expr {([lindex $positions 1] - [lindex $positions 0]) / double($dbu)}]
set count [expr {round($die_width / $::env(M7_RESERVED_PITCH_UM))}]
set pitch [expr {$die_width / $count}]
set reserved [expr {round($pitch / $step / 3.0)}]
for {set i 0} {$i < $count} {incr i} {
  set first [expr {ceil(($i * $pitch - $origin) / $step)}]
  set left [expr {round(($origin + ($first - 0.5) * $step) * $dbu)}]
  set right [expr {round(($origin + ($first + $reserved - 0.5) * $step) * $dbu)}]
  odb::dbObstruction_create $block $layer [expr {max($left, 0)}] [$die yMin] $right [$die yMax]
}

# LANE REGIONS
# Each lane front end (capture, elastic buffer, both pointer synchronizers
# and the read register) is fenced in a region under its own pins, so no
# Gray pointer bus leaves the lane's corner of the die. The fence is
# exclusive, so other logic stays out of it. Its density, with flops counted
# as scan flops, must stay below the placement density, or the placer cannot
# converge.
foreach row [$block getRows] {
  set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
  set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
  break
}
set quarter [expr {($core_right - $core_left) / 4.0}]
set gap 2.0
for {set lane 0} {$lane < 4} {incr lane} {
  set pattern [string map [list %d $lane] $::env(LANE_INSTANCE_PATTERN)]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      if {[regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} twin_name]} {
        set master [[ord::get_db] findMaster $twin_name]
      }
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 905 "No instance matches $pattern for lane $lane."
  }
  # Region edges lie on the site grid, or a cell legalized at an edge juts out of its region.
  set left [expr {$core_left + round(($lane * $quarter + $gap) / $site_width) * $site_width}]
  set right [expr {$core_left + round((($lane + 1) * $quarter - $gap) / $site_width) * $site_width}]
  set height [expr {$area / ($::env(LANE_REGION_UTILIZATION) / 100.0) / ($right - $left)}]
  set height [expr {ceil($height / $row_height) * $row_height}]
  set room [expr {$core_top - $core_bottom}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] / double($dbu) > $left && [$box xMin] / double($dbu) < $right} {
      set room [expr {min($room, [$box yMin] / double($dbu) - $::env(MACRO_HALO_UM) - $core_bottom)}]
    }
  }
  if {$height > $room} {
    utl::error FLW 907 [format "Lane %d region needs %.1f um of height, only %.1f um is free below the macros." \
      $lane $height $room]
  }
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [$core yMin] \
    [expr {round($right * $dbu)}] [expr {[$core yMin] + round($height * $dbu)}]
  set group [odb::dbGroup_create $region lane$lane]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 906 [format "Lane %d region %.1f x %.1f um holds %d instances (%.0f um2)" \
    $lane [expr {$right - $left}] $height [llength $members] $area]
}
