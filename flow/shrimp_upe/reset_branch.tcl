# The core reset forces every clock gate on, and a gate's clock pin sits about
# 290 ps ahead of the registers in the tree, so the reset path into a gate
# enable has that much less time than the one into a register. In run rel3 it
# was the worst path after the first ECO pass (-58.2 ps at SS), behind 14
# repeaters of the tree that repair had built for all reset loads. The gate
# enables therefore get a branch of their own at the synchronizer, which repair
# then buffers apart from the registers' loads.
set block [ord::get_db_block]
set db [ord::get_db]

set flops [get_cells u_core_reset.rst_sync_n*]
if { [llength $flops] != 1 } {
  error "reset_branch: expected one core reset flop, found [llength $flops]"
}
set flop [sta::sta_to_db_inst [lindex $flops 0]]
set source_net ""
foreach iterm [$flop getITerms] {
  if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
    set source_net [$iterm getNet]
  }
}
if { $source_net eq "" } {
  error "reset_branch: [$flop getName] drives no net"
}

proc drives_gate_enable { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [string match ICG* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "ENA" } {
        return 1
      }
    }
  }
  return 0
}

# loads of the reset through its inverters and buffers, with their polarity
set pending [list [list $source_net 0]]
set branch_loads [dict create 0 {} 1 {}]
set visited [dict create]
while { [llength $pending] > 0 } {
  lassign [lindex $pending 0] net polarity
  set pending [lrange $pending 1 end]
  if { [dict exists $visited [$net getName]] } {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match INV* $master] || [string match BUF* $master] } {
      set output [$inst findITerm Y]
      if { [$output getNet] ne "NULL" } {
        set next_polarity [expr { [string match INV* $master] ? !$polarity : $polarity }]
        lappend pending [list [$output getNet] $next_polarity]
      }
    } elseif { [string match ICG* $master] || [drives_gate_enable $inst] } {
      dict lappend branch_loads $polarity $iterm
    }
  }
}

set count [expr { [llength [dict get $branch_loads 0]] + [llength [dict get $branch_loads 1]] }]
if { $count == 0 } {
  error "reset_branch: no clock-gate enable found on the core reset"
}

# one driver for each polarity, at the flop
set location [$flop getLocation]
foreach polarity {0 1} master_name {BUFx4f_ASAP7_75t_L INVx3_ASAP7_75t_L} {
  set loads [dict get $branch_loads $polarity]
  if { [llength $loads] == 0 } {
    continue
  }
  set master [$db findMaster $master_name]
  # the driver's name differs from its net's, since a SPEF node name net:index would
  # otherwise read as a pin of the instance
  set driver [odb::dbInst_create $block $master reset_gate_driver_$polarity]
  set net [odb::dbNet_create $block reset_gate_branch_$polarity]
  $net setSigType SIGNAL
  [$driver findITerm A] connect $source_net
  [$driver findITerm Y] connect $net
  $driver setLocation [lindex $location 0] [lindex $location 1]
  $driver setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  puts "reset_branch: [llength $loads] gate-enable loads of [$source_net getName] moved to [$net getName] ($master_name)"
}
