set block [ord::get_db_block]
set tech [$block getTech]
set m6 [$tech findLayer M6]

# The ECO pass sources this script again on a routed database that has the
# obstructions already, so a box that exists is not made twice. The flow
# sources hooks inside a proc, hence the global names.
set ::route_obstructions_existing [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict set ::route_obstructions_existing \
    [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
set ::route_obstructions_created 0
proc obstruct { block layer x0 y0 x1 y1 } {
  set key [list [$layer getName] $x0 $y0 $x1 $y1]
  if { [dict exists $::route_obstructions_existing $key] } {
    return
  }
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  dict set ::route_obstructions_existing $key 1
  incr ::route_obstructions_created
}

# The top routes M6 between the partitions' own M6 shapes, which their views
# leave open shape by shape. In run q3 the detailed router put a signal wire
# and its V6 via on a partition's VDD strap (a short that it reported at
# iteration 15 and no more after iteration 20), so every M6 supply shape of a
# partition gets a routing obstruction of the same size.
set straps 0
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
    error "route_obstructions: [$inst getName] has orientation $orient"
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
        obstruct $block $m6 \
          [expr { $x0 + [tcl::mathfunc::min {*}$xs] }] [expr { $y0 + [tcl::mathfunc::min {*}$ys] }] \
          [expr { $x0 + [tcl::mathfunc::max {*}$xs] }] [expr { $y0 + [tcl::mathfunc::max {*}$ys] }]
        incr straps
      }
    }
  }
}
puts "route_obstructions: $straps M6 supply shapes of the partitions obstructed"

# K's edges: run q4 ended with line ends of M2 and M4 at vias on the last
# vertical track beside K, 13 nm from its blockage (end-of-line spacing), and
# the router did not move them in 40 iterations. Each layer's blockage
# therefore reaches a guard further across its own tracks (west on the
# vertical layers, north and south on the horizontal ones), so that the vias
# on the last free track keep their line ends clear of the other layers'.
source $::env(FLOORPLAN_DATA)
if { [llength $::floorplan_keepout] == 4 } {
  set units [$tech getDbUnitsPerMicron]
  set guard [expr { round(0.2 * $units) }]
  lassign [lmap value $::floorplan_keepout { expr { round($value * $units) } }] x0 y0 x1 y1
  foreach name { M1 M2 M3 M4 M5 M6 M7 } {
    set layer [$tech findLayer $name]
    if { [$layer getDirection] eq "VERTICAL" } {
      obstruct $block $layer [expr { $x0 - $guard }] $y0 $x1 $y1
    } else {
      obstruct $block $layer $x0 [expr { $y0 - $guard }] $x1 [expr { $y1 + $guard }]
    }
  }
  puts "route_obstructions: keep-out blockage widened by [ord::dbu_to_microns $guard] um across each layer's tracks"
}
puts "route_obstructions: $::route_obstructions_created obstructions made"

source [file join [file dirname [info script]] .. hooks fastroute.tcl]
