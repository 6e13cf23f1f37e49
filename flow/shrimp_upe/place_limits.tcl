source $::env(FLOORPLAN_DATA)

set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]

# partial blockages for the global placer only; regions.tcl takes them off
foreach limit $::floorplan_density_limits {
  lassign [lmap value [dict get $limit box] { expr { round($value * $units) } }] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity [dict get $limit max_density]
  puts "place_limits: [join [dict get $limit box] { }] at most [dict get $limit max_density]%"
}
