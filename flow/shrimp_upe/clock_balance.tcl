# The tree builder delays every branch to the top's registers by the partition
# view's largest insertion delay (316.6 ps at SS), but the partition's port
# registers sit at 120 to 330 ps behind its clock pin, so the top's registers
# came out about 100 ps later than the registers they exchange data with. Each
# of those delay chains gives up its last four buffers (90 to 150 ps at SS,
# since some chains are shorter than four).
set block [ord::get_db_block]
set removed_per_chain 4

proc delay_buffer { inst } {
  return [expr {$inst ne "NULL" && [string match delaybuf_* [$inst getName]]}]
}

# the one delay buffer that a chain member drives, if any
proc next_in_chain { inst } {
  set loads [lsearch -all -inline -not [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
  if {[llength $loads] != 1} {
    return NULL
  }
  set next [[lindex $loads 0] getInst]
  return [expr {[delay_buffer $next] ? $next : "NULL"}]
}

# chains from their first buffer
set chains {}
foreach inst [$block getInsts] {
  if {![delay_buffer $inst]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [delay_buffer [$driver getInst]]} {
    continue
  }
  set chain [list $inst]
  for {set next [next_in_chain $inst]} {$next ne "NULL"} {set next [next_in_chain $next]} {
    lappend chain $next
  }
  lappend chains $chain
}

# the last buffers of each chain are bypassed and deleted
set count 0
foreach chain $chains {
  foreach inst [lrange $chain end-[expr {min($removed_per_chain, [llength $chain]) - 1}] end] {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr count
  }
}
puts "clock_balance: $count delay buffers taken out of [llength $chains] chains"

source [file join [file dirname [info script]] port_clock_balance.tcl]
source [file join [file dirname [info script]] slice_gate_balance.tcl]

# In run q3 the worst path went from -3 ps after global route to -66 ps at
# sign-off, after detailed routing and extraction, so setup is repaired to
# 40 ps of slack first, and the stock repair that follows keeps the flow's
# margin of 0 for its hold repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_latency_order.tcl]
estimate_parasitics -placement

# the chains' new hops come after placement's repair, and no later stage
# buffers them, so they get its wire-length limit here
repair_design -max_wire_length 120 -slew_margin 20 -cap_margin 20 -verbose
estimate_parasitics -placement
repair_timing -setup -setup_margin 40 -repair_tns 100 -skip_buffer_removal -verbose
source [file join [file dirname [info script]] .. hooks post_cts.tcl]
