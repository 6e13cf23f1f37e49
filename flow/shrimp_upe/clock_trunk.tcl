source [file join [file dirname [info script]] .. hooks pre_cts.tcl]
source [file join [file dirname [info script]] partition_limits.tcl]

# A tree buffer placed at the centroid of its sinks can fall over the middle of
# a partition, 27 um from the nearest row, which is just beyond the legalizer's
# default reach of 100 rows (DPL-0036 in run t5). Every legalization of this
# stage may move a cell anywhere on the die (the limits are in um).
rename detailed_placement detailed_placement_stock
proc detailed_placement { args } {
  if { [lsearch -exact $args -max_displacement] < 0 } {
    lappend args -max_displacement {1000 300}
  }
  detailed_placement_stock {*}$args
}

# Trunk from the clock pin on the south edge, up the channel between the
# columns, to the crossing with the middle row channel. The tree is built from
# there, so its root lies at the centre of the partitions' clock pins and of
# the top's register groups.
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

set west [[[$block findInst u_carrier1] getBBox] xMax]
set east [[[$block findInst u_carrier5] getBBox] xMin]
set north [[[$block findInst u_carrier1] getBBox] yMin]
set south [[[$block findInst u_carrier2] getBBox] yMax]
set centre_x [expr {($west + $east) / 2}]
set centre_y [expr {($north + $south) / 2}]

set port [$block findBTerm clk]
set root [$port getNet]
set pin_y [[$port getBBox] yMax]

# sinks move to the trunk's end
set sinks [$root getITerms]
set step [expr {round(40.0 * $units)}]
set driven $root
set index 0
set trunk {}
for {set y [expr {$pin_y + $step / 2}]} {1} {incr y $step} {
  set last [expr {$y + $step >= $centre_y}]
  if {$last} {
    set y $centre_y
  }
  set buffer [odb::dbInst_create $block $master clk_trunk_$index]
  $buffer setLocation [expr {$centre_x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driven
  set driven [odb::dbNet_create $block clk_trunk_net_$index]
  $driven setSigType CLOCK
  [$buffer findITerm Y] connect $driven
  lappend trunk $buffer
  incr index
  if {$last} {
    break
  }
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $driven
}

# Supply pins of the new buffers. global_connect leaves a dont-touch
# instance alone without a message, so the buffers are protected only after
# it (run q4's trunk buffers had no supply).
global_connect
foreach buffer $trunk {
  $buffer setDoNotTouch 1
}
puts "clock_trunk: $index buffers from the clk pin to\
  ([format %.1f [expr {$centre_x / double($units)}]], [format %.1f [expr {$centre_y / double($units)}]]) um,\
  [llength $sinks] sinks on [$driven getName]"
