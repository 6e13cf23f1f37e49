# The top routes M6 between the partitions' own M6 shapes, which their views
# leave open shape by shape. In run q3 the detailed router put a signal wire
# and its V6 via on a partition's VDD strap (a short that it reported at
# iteration 15 and no more after iteration 20), so every M6 supply shape of a
# partition gets a routing obstruction of the same size.
set block [ord::get_db_block]
set m6 [[$block getTech] findLayer M6]

set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set placed [$inst getBBox]
  set x0 [$placed xMin]
  set y0 [$placed yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if { $orient ni {R0 MX MY R180} } {
    error "strap_obstructions: [$inst getName] has orientation $orient"
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] ne $m6 } {
          continue
        }
        set xs [list [$box xMin] [$box xMax]]
        set ys [list [$box yMin] [$box yMax]]
        if { $orient in {MY R180} } {
          set xs [lmap x $xs { expr { $width - $x } }]
        }
        if { $orient in {MX R180} } {
          set ys [lmap y $ys { expr { $height - $y } }]
        }
        odb::dbObstruction_create $block $m6 \
          [expr { $x0 + [tcl::mathfunc::min {*}$xs] }] [expr { $y0 + [tcl::mathfunc::min {*}$ys] }] \
          [expr { $x0 + [tcl::mathfunc::max {*}$xs] }] [expr { $y0 + [tcl::mathfunc::max {*}$ys] }]
        incr count
      }
    }
  }
}
puts "strap_obstructions: $count M6 supply shapes of the partitions obstructed"

source [file join [file dirname [info script]] .. hooks fastroute.tcl]
