set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# the tree's wires are estimated on M5, so they are routed on M4 and above
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# With its top layer at M7, the global router counts the power straps on M8
# above as blockages of M7 and leaves M7 under the top's M8 grid (two thirds of
# the die) without capacity: 675,922 M7 resources against 1,618,602 on the
# same database with M8 in the range. The range therefore reaches the layer
# above, which gets no capacity, so no signal is routed there; the detailed
# router keeps to MAX_ROUTING_LAYER.
if { [env_var_exists_and_non_empty GLOBAL_ROUTE_SHADOW_LAYER] } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(GLOBAL_ROUTE_SHADOW_LAYER)
  set_global_routing_layer_adjustment $::env(GLOBAL_ROUTE_SHADOW_LAYER) 1.0
}

# With the tree's non-default rules the global router ends each round of its
# iterations by dropping the rule of one congested clock net and starts the
# round again (GRT-0273), and the top has 233 such nets, so its clock nets are
# routed with the default rule.
if { [env_var_exists_and_non_empty GLOBAL_ROUTE_DEFAULT_RULE_CLOCKS] } {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getNonDefaultRule] ne "NULL" } {
      $net setNonDefaultRule NULL
      incr dropped
    }
  }
  puts "fastroute: default rule on $dropped nets"
}

# The flow closes every global route with an incremental one (after power
# recovery), which stops on any overflow that the first one left (GRT-0116)
# even where that one was allowed; the incremental routes allow it too, and
# the detailed router takes the few overflowed edges.
#
# The global router merges all obstructions of a block on one layer into
# their bounding box. The partition's view blocks only the M6 metal that it
# uses, and the top's horizontal wires need the free M6 tracks above it, so
# these masters are taken as cells while the global router runs, which then
# counts their obstructions shape by shape.
if { [info commands ::orfs_global_route] eq "" } {
  rename ::global_route ::orfs_global_route
  proc ::global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    set masters {}
    if { [env_var_exists_and_non_empty GLOBAL_ROUTE_OPEN_MASTERS] } {
      foreach name $::env(GLOBAL_ROUTE_OPEN_MASTERS) {
        set master [[ord::get_db] findMaster $name]
        if { $master eq "NULL" } {
          error "global_route: no master $name"
        }
        $master setType CORE
        lappend masters $master
      }
    }
    set failed [catch { uplevel 1 [list ::orfs_global_route {*}$args] } result options]
    foreach master $masters {
      $master setType BLOCK
    }
    return -options $options $result
  }
}
