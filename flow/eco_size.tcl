# setup by drive strength, after the Vt swap of flow/eco.tcl, which reads this
# file inside its own session (block, setup_margin, moved_buffers, touch_nets)

# the drive of a cell name (x1 1, x1p5 1.5, x12f 12) and its family
proc drive_of { name } {
  if { ![regexp {^(.+?)x([0-9]+)(p([0-9]+))?f?_ASAP7_75t_(L|R|SL)$} $name -> family whole - part vt] } {
    return {}
  }
  set drive $whole
  if { $part ne "" } {
    set drive "$whole.$part"
  }
  return [list $family $drive $vt]
}

proc dont_use { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# the next larger drive of the same family and Vt, or nothing
proc larger_drive { name } {
  set parts [drive_of $name]
  if { $parts eq {} } {
    return {}
  }
  lassign $parts family drive vt
  set best {}
  set best_drive 0
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    set other [get_property $cell name]
    set other_parts [drive_of $other]
    if { $other_parts eq {} || [lindex $other_parts 0] ne $family || [dont_use $other] } {
      continue
    }
    set other_drive [lindex $other_parts 1]
    if { $other_drive > $drive && ($best eq {} || $other_drive < $best_drive) } {
      set best $cell
      set best_drive $other_drive
    }
  }
  return $best
}

proc endpoint_slack { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports $name]
  }
  return [get_property $pin slack_max]
}

# Each driver on a path short of the margin takes the next larger drive, one
# at a time, and keeps it only where its endpoint gains and the level's worst
# setup slack does not fall. Hold cells and the tree's cells keep their size,
# since a faster hold cell undoes its own repair.
set sized [dict create]
for { set round 0 } { $round < $::env(ECO_SIZING_ROUNDS) } { incr round } {
  # the paths go stale at the first edit, so they are read by name first
  set short {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $setup_margin] {
    set gates [lmap inst [path_gates $path] { get_full_name $inst }]
    lappend short [get_full_name [get_property $path endpoint]] $gates
  }
  set tried 0
  set kept 0
  foreach {endpoint gates} $short {
    foreach gate $gates {
      set inst [get_cells $gate]
      set db_inst [sta::sta_to_db_inst $inst]
      set name [[$db_inst getMaster] getName]
      if { [string match HB* $name] || [string match ICG* $name]
           || [regexp {^(hold|clkbuf|clkload|eco_hold)} [$db_inst getName]] } {
        continue
      }
      set endpoint_before [endpoint_slack $endpoint]
      if { $endpoint_before >= $setup_margin } {
        break
      }
      set larger [larger_drive $name]
      if { $larger eq {} } {
        continue
      }
      set worst_before [sta::worst_slack -max]
      replace_cell $inst $larger
      incr tried
      set endpoint_after [endpoint_slack $endpoint]
      if { $endpoint_after > $endpoint_before + 0.5 && [sta::worst_slack -max] >= $worst_before } {
        dict set sized [$db_inst getName] 1
        incr kept
      } else {
        replace_cell $inst [lindex [get_lib_cells */$name] 0]
      }
    }
  }
  puts "eco: sizing round $round, $kept of $tried larger drives kept ([clock format [clock seconds] -format %T])"
  report_worst_slack -max -digits 1
  if { $kept == 0 } {
    break
  }
}

# sized cells are placed again and their nets routed again
dict for {name value} $sized {
  set db_inst [$block findInst $name]
  dict set moved_buffers $name 1
  touch_nets $db_inst
}
puts "eco: [dict size $sized] cells sized up"
