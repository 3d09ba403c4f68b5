# Sign-off feeds each rail at points along its three M9 straps under every pad that lies over the core,
# every 4 um, where the strap that pdngen built runs. A strap ends at its rail's last M8 crossing, so the
# two rails' straps end up to 6.25 um apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pad 16.0

foreach {net shift} $::bump_rails {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] == "M9"} {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                             [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      }
    }
  }
  set points {}
  for {set x [expr {$::first_bump + $shift}]} {$x + $pad / 2 <= [$core xMax] / double($dbu)} {set x [expr {$x + $::bump_pitch}]} {
    for {set y $::first_bump} {$y + $pad / 2 <= [$core yMax] / double($dbu)} {set y [expr {$y + $::bump_pitch}]} {
      foreach along $::strap_offsets {
        foreach step {-8.0 -4.0 0.0 4.0 8.0} {
          set px [expr {$x + $along}]
          set py [expr {$y + $step}]
          foreach strap $straps {
            lassign $strap sx low high
            if {abs($sx - $px) < 0.01 && $py >= $low && $py <= $high} {
              lappend points [format {["M9", %.3f, %.3f]} $px $py]
              break
            }
          }
        }
      }
    }
  }
  lappend rails $net $points
}

set bumps [open $::env(RESULTS_DIR)/bumps.toml w]
puts $bumps "# Bump points of the top grid, written by the floorplan's grid script\n\n\[power\]"
foreach {net points} $rails {
  puts $bumps "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "bump points on $net: [llength $points]"
}
close $bumps
