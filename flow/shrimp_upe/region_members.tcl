# registers and clock gates of a floorplan region, by instance name; odb
# escapes the brackets of generate blocks
proc region_members { block patterns } {
  set members {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

# the scan group of each region's registers: the region's place in the floorplan's list
proc region_scan_groups { block } {
  set groups {}
  set group 0
  foreach entry $::floorplan_regions {
    incr group
    foreach inst [region_members $block [dict get $entry patterns]] {
      dict set groups $inst $group
    }
  }
  return $groups
}
