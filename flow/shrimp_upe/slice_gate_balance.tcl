# Every data bit of a link slice goes from its skid register to its output
# register, so the slice's two clock gates must be clocked together. The tree
# builder hung them on different branches in run q7 (the output registers of
# g_link[1].u_ctx_row 68 ps after its skid registers at FF), and the hold cells
# for every bit packed the row channel. The earlier gate moves onto the later
# gate's clock net.
set skid_gates {}
foreach cell [get_cells *u_skid_gate.u_icg] {
  set name [get_full_name $cell]
  dict set skid_gates [string range $name 0 [string first .g_gated. $name]] $cell
}

set moved 0
foreach cell [get_cells *u_out_gate.u_icg] {
  set name [get_full_name $cell]
  set slice [string range $name 0 [string first .g_gated. $name]]
  if { ![dict exists $skid_gates $slice] } {
    continue
  }
  set out_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set skid_pin [get_pins -of_objects [dict get $skid_gates $slice] -filter "lib_pin_name == CLK"]
  set out_iterm [sta::sta_to_db_pin $out_pin]
  set skid_iterm [sta::sta_to_db_pin $skid_pin]
  if { [$out_iterm getNet] eq [$skid_iterm getNet] } {
    continue
  }
  sta::worst_slack_cmd max
  set out_time [slow_arrival $out_pin]
  set skid_time [slow_arrival $skid_pin]
  if { $out_time eq "" || $skid_time eq "" } {
    error "slice_gate_balance: no arrival of clk at the gates of $slice"
  }
  if { $out_time > $skid_time } {
    $skid_iterm connect [$out_iterm getNet]
  } else {
    $out_iterm connect [$skid_iterm getNet]
  }
  puts [format "slice_gate_balance: %sg_gated gates at %.1f and %.1f ps, now on %s" $slice \
    $skid_time $out_time [[$out_iterm getNet] getName]]
  incr moved
}
puts "slice_gate_balance: $moved slices with their gates joined on one clock net"
estimate_parasitics -placement
