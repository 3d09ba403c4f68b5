# Spare-cell clusters on a regular grid over the standard-cell area, for a later metal-only fix
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set dbu [$spare_block getDbUnitsPerMicron]
set core [$spare_block getCoreArea]
set die [$spare_block getDieArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set margin [expr {round($::env(SPARE_EDGE_MARGIN) * $dbu)}]

# One cluster, two abutting rows, each cell with the value of its inputs. Gates of the AND kind hold their
# inputs at 1 and those of the OR kind at 0, so that a fix can take one input off its tie and use the gate
# as an inverter or a buffer of it. The AOI22 keeps one input of each pair at 1, which makes it a NOR2, a
# NAND2 or an inverter by one or two rewired pins. Flops hold D and CLK at 0.
set lower_row {
  tiehi TIEHIx1 {}
  nand2 NAND2x1 {A 1 B 1}
  and2 AND2x2 {A 1 B 1}
  aoi22 AOI22x1 {A1 0 A2 1 B1 0 B2 1}
  inv0 INVx2 {A 0}
  dff0 DFFHQNx1 {D 0 CLK 0}
}
set upper_row {
  tielo TIELOx1 {}
  nor2 NOR2x1 {A 0 B 0}
  or2 OR2x2 {A 0 B 0}
  xor2 XOR2x1 {A 0 B 0}
  inv1 INVx2 {A 0}
  buf BUFx2 {A 0}
  dff1 DFFHQNx1 {D 0 CLK 0}
}

proc spare_row_width {row} {
  set width 0
  foreach {role cell ties} $row {
    set width [expr {$width + [[[ord::get_db] findMaster ${cell}_ASAP7_75t_R] getWidth]}]
  }
  return $width
}
set cluster_width [expr {max([spare_row_width $lower_row], [spare_row_width $upper_row])}]

# Rows by height, each with its free spans: rows that tapcell cut at the macros' halos, less every placed cell
# (taps, edge cells and macros). Each span is {left right orientation site_width left_of_row}.
set levels [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box xMin]]
}
set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]

proc spare_cut {spans left right} {
  set result {}
  foreach span $spans {
    lassign $span span_left span_right
    if {$right <= $span_left || $left >= $span_right} {
      lappend result $span
      continue
    }
    if {$left > $span_left} {
      lappend result [lreplace $span 1 1 $left]
    }
    if {$right < $span_right} {
      lappend result [lreplace $span 0 0 $right]
    }
  }
  return $result
}

proc spare_take {levels_name left bottom right top} {
  upvar 1 $levels_name levels
  set first [expr {$::spare_row_base + $::spare_row_height * (($bottom - $::spare_row_base) / $::spare_row_height)}]
  for {set y $first} {$y < $top} {incr y $::spare_row_height} {
    if {[dict exists $levels $y] && $y + $::spare_row_height > $bottom} {
      dict set levels $y [spare_cut [dict get $levels $y] $left $right]
    }
  }
}
set ::spare_row_height $row_height
set ::spare_row_base [tcl::mathfunc::min {*}[dict keys $levels]]

foreach inst [$spare_block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    spare_take levels [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Macros with their halos and every placement blockage, soft ones too, stay clear, and so does a margin
# along every edge that carries pins: the die's, and each macro's where its pins lie (the slices' north and
# south edges at the top, the memories' pin-channel sides).
set halo [lmap value $::env(MACRO_PLACE_HALO) {expr {round($value * $dbu)}}]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] - [lindex $halo 0]}]
  set bottom [expr {[$box yMin] - [lindex $halo 1]}]
  set right [expr {[$box xMax] + [lindex $halo 0]}]
  set top [expr {[$box yMax] + [lindex $halo 1]}]
  spare_take levels $left $bottom $right $top
  set edges [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set gaps [list west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
                   south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    dict set edges [lindex [lsort -integer -stride 2 -index 1 $gaps] 0] 1
  }
  foreach edge [dict keys $edges] {
    switch $edge {
      west { spare_take levels [expr {[$box xMin] - $margin}] $bottom [$box xMin] $top }
      east { spare_take levels [$box xMax] $bottom [expr {[$box xMax] + $margin}] $top }
      south { spare_take levels $left [expr {[$box yMin] - $margin}] $right [$box yMin] }
      north { spare_take levels $left [$box yMax] $right [expr {[$box yMax] + $margin}] }
    }
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  spare_take levels [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
spare_take levels [$die xMin] [$die yMin] [expr {[$die xMin] + $margin}] [$die yMax]
spare_take levels [expr {[$die xMax] - $margin}] [$die yMin] [$die xMax] [$die yMax]
spare_take levels [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $margin}]
spare_take levels [$die xMin] [expr {[$die yMax] - $margin}] [$die xMax] [$die yMax]

# The window of a cluster whose lower row stands at y, nearest to x: {left distance lower_span upper_span}
proc spare_window {levels y x width} {
  set upper [expr {$y + $::spare_row_height}]
  if {![dict exists $levels $y] || ![dict exists $levels $upper]} {
    return {}
  }
  set best {}
  foreach lower_span [dict get $levels $y] {
    foreach upper_span [dict get $levels $upper] {
      lassign $lower_span lower_left lower_right lower_orient site lower_origin
      lassign $upper_span upper_left upper_right
      set left [expr {max($lower_left, $upper_left)}]
      set right [expr {min($lower_right, $upper_right)}]
      # on the site grid of the row, inside the shared span
      set left [expr {$lower_origin + $site * int(ceil(double($left - $lower_origin) / $site))}]
      set right [expr {$lower_origin + $site * int(floor(double($right - $lower_origin) / $site))}]
      if {$right - $left < $width} {
        continue
      }
      set want [expr {$lower_origin + $site * round(double($x - $width / 2 - $lower_origin) / $site)}]
      set start [expr {min(max($want, $left), $right - $width)}]
      set distance [expr {abs($start + $width / 2 - $x)}]
      if {$best == {} || $distance < [lindex $best 1]} {
        set best [list $start $distance $lower_span $upper_span]
      }
    }
  }
  return $best
}

# The free window nearest to x y within reach: {distance y left lower_span upper_span}
proc spare_nearest {levels x y reach width} {
  set best {}
  foreach level [dict keys $levels] {
    set dy [expr {abs($level + $::spare_row_height - $y)}]
    if {$dy > $reach} {
      continue
    }
    set window [spare_window $levels $level $x $width]
    if {$window == {}} {
      continue
    }
    lassign $window left dx lower_span upper_span
    set distance [expr {hypot($dx, $dy)}]
    if {$distance <= $reach && ($best == {} || $distance < [lindex $best 0])} {
      set best [list $distance $level $left $lower_span $upper_span]
    }
  }
  return $best
}

# Grid points spread evenly over the core at about the pitch, then the level's extra points; each takes the
# nearest free window within half a step, or none where macros or blockages cover that much.
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set lines [expr {max(1, round(double([$core dy]) / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $lines}]
set reach [expr {max($step_x, $step_y) / 2}]
set targets {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    lappend targets [expr {round([$core xMin] + ($i + 0.5) * $step_x)}] [expr {round([$core yMin] + ($j + 0.5) * $step_y)}]
  }
}
if {[info exists ::env(SPARE_EXTRA)]} {
  foreach {x y} $::env(SPARE_EXTRA) {
    lappend targets [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
}
set clusters {}
foreach {x y} $targets {
  set best [spare_nearest $levels $x $y $reach $cluster_width]
  if {$best == {}} {
    continue
  }
  lassign $best distance level left lower_span upper_span
  spare_take levels $left $level [expr {$left + $cluster_width}] [expr {$level + 2 * $row_height}]
  lappend clusters [list $left $level [lindex $lower_span 2] [lindex $upper_span 2]]
}

# The cells, fixed where they stand and held against every later edit, with the cluster's own tie nets
set index 0
set area 0
foreach cluster $clusters {
  lassign $cluster left y lower_orient upper_orient
  set nets [dict create]
  foreach value {1 0} suffix {one zero} {
    dict set nets $value [odb::dbNet_create $spare_block spare_${index}_$suffix]
  }
  foreach row [list $lower_row $upper_row] row_y [list $y [expr {$y + $row_height}]] orient [list $lower_orient $upper_orient] {
    set x $left
    foreach {role cell ties} $row {
      set master [$spare_db findMaster ${cell}_ASAP7_75t_R]
      set inst [odb::dbInst_create $spare_block $master spare_${index}_$role]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      foreach {pin value} $ties {
        [$inst findITerm $pin] connect [dict get $nets $value]
      }
      if {$role == "tiehi"} {
        [$inst findITerm H] connect [dict get $nets 1]
      } elseif {$role == "tielo"} {
        [$inst findITerm L] connect [dict get $nets 0]
      }
      $inst setDoNotTouch 1
      set x [expr {$x + [$master getWidth]}]
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  foreach net [dict values $nets] {
    $net setDoNotTouch 1
  }
  utl::info FLW 920 [format "spare cluster %d at %.3f %.3f" $index [expr {$left / double($dbu)}] \
    [expr {$y / double($dbu)}]]
  incr index
}
global_connect

utl::info FLW 921 [format "spare cells: %d clusters on a grid of %.1f x %.1f um, %d cells, %.2f um2" $index \
  [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] [expr {$index * ([llength $lower_row] + [llength $upper_row]) / 3}] \
  [expr {$area / double($dbu) / $dbu}]]
