# Spare clusters: count, area and the distance from each register to the nearest cluster's centre
set reach_block [ord::get_db_block]
set reach_dbu [$reach_block getDbUnitsPerMicron]
set centres [dict create]
set spare_count 0
set spare_area 0.0
foreach inst [$reach_block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend centres $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr spare_count
  set spare_area [expr {$spare_area + [$box getDX] * [$box getDY] / double($reach_dbu) / $reach_dbu}]
}
set points {}
foreach {cluster boxes} $centres {
  set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  lappend points [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
}

set distances {}
foreach inst [$reach_block getInsts] {
  if {![regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest {}
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$nearest == {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest != {}} {
    lappend distances [list [expr {$nearest / $reach_dbu}] [$inst getName]]
  }
}
puts [format "spare cells: %d clusters, %d cells, %.2f um2" [llength $points] $spare_count $spare_area]
if {[llength $distances] > 0} {
  set distances [lsort -real -index 0 $distances]
  lassign [lindex $distances end] farthest name
  puts [format "spare reach: %d registers, median %.1f um, 99th percentile %.1f um, farthest %.1f um (%s)" \
    [llength $distances] [lindex $distances [expr {[llength $distances] / 2}] 0] \
    [lindex $distances [expr {int(0.99 * [llength $distances])}] 0] $farthest $name]
}
