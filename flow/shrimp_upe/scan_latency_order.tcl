# Scan chains ordered by clock arrival, after the tree is built and before its
# timing repair (sourced by clock_balance.tcl).
#
# The tree gives the top's registers insertion delays that differ by up to
# about 170 ps at the fast corner: the link slices beside the partitions follow
# the partitions' port registers, the corridor's slices come later than the row
# slices and T_N. A scan hop from an early register into a later one misses
# hold by that difference, and in run rel5 the hold repair put 534 buffers on
# such hops in the corridor between y = 114 and 157 um, where the detailed
# route's last 269 markers lay. Stitched again by placement region alone
# (regions.tcl), the corridor still took 522, since its own slices differ as
# much. Within each region the chain now runs from the latest clock arrival to
# the earliest, in steps of SCAN_ARRIVAL_STEP ps, so that a hop never goes
# into a register clocked more than one step later than the one it leaves.
set scan_arrival_step 10.0

source $::env(FLOORPLAN_DATA)
source [file join [file dirname [info script]] region_members.tcl]
source $::env(SCAN_SCRIPT)

set block [ord::get_db_block]
set ::scan_group [region_scan_groups $block]
set ::scan_rank {}
set ranked 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins -quiet "[string map {\\ ""} [$inst getName]]/CLK"]
  if {[llength $pin] != 1} {
    error "scan_latency_order: no clock pin on [$inst getName]"
  }
  set arrival [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival]} {
    error "scan_latency_order: no clock arrival at [$inst getName]"
  }
  dict set ::scan_rank $inst [expr {-int(floor($arrival / $scan_arrival_step))}]
  incr ranked
}
puts "scan_latency_order: $ranked scan flip-flops ranked by clock arrival"
scan_reorder
