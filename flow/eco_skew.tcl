# setup by clock arrival, after the sizing of flow/eco.tcl, which reads this
# file inside its own session (block, setup_margin, pin_location)

# A register whose input is still short after the Vt swap and sizing takes a
# buffer on its clock pin, one at a time, while the paths that it starts keep
# ECO_SKEW_RESERVE of setup slack. The reorder buffer's head flags are the
# case: their inputs come through the 128-entry flag muxes, and the paths
# that they start end about 180 ps earlier in the synthesized netlist. The
# hold repair that follows sees the later clock.
set skew_cell $::env(ECO_SKEW_CELL)
set skew_reserve $::env(ECO_SKEW_RESERVE)

proc register_pins { inst direction } {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == $direction"] {
    if { ![get_property $pin is_clock] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst_setup { pins } {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Registers on port paths keep their clocks, because port budgets count from
# the mean arrival there and sign-off holds them within 5% of the period of it.
# A chain's first and last flip-flops are among them.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if { [get_full_name $port] ne "scan_en" } {
    lappend data_inputs $port
  }
}

proc on_port_path { inst } {
  global data_inputs
  set clock_pins [get_pins -of_objects $inst -filter "is_clock == 1"]
  if { [llength [find_timing_paths -from $clock_pins -to [all_outputs] -path_delay max -group_path_count 1]] } {
    return 1
  }
  set data_pins [register_pins $inst input]
  return [expr { [llength [find_timing_paths -from $data_inputs -to $data_pins -path_delay max \
                              -group_path_count 1]] > 0 }]
}

# the capture registers, read by name before the first edit
set registers {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                -endpoint_path_count 1 -slack_max $setup_margin] {
  set endpoint [get_property $path endpoint]
  if { [get_property $endpoint is_port] } {
    continue
  }
  set inst [get_cells -of_objects $endpoint]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if { ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } {
    continue
  }
  set name [get_full_name $inst]
  if { $name ni $registers } {
    lappend registers $name
  }
}

# each search of on_port_path ends the paths above, so it runs on the names
set port_registers {}
set kept {}
foreach name $registers {
  if { [on_port_path [get_cells $name]] } {
    lappend port_registers $name
  } else {
    lappend kept $name
  }
}
set registers $kept

set skewed 0
foreach name $registers {
  set inst [get_cells $name]
  set clock_pin [lindex [get_pins -of_objects $inst -filter "is_clock == 1"] 0]
  for { set step 0 } { $step < $::env(ECO_SKEW_STEPS) } { incr step } {
    set in_before [worst_setup [register_pins $inst input]]
    set out_before [worst_setup [register_pins $inst output]]
    if { $in_before >= $setup_margin || $out_before <= $skew_reserve } {
      break
    }
    set clock_net [get_nets -of_objects $clock_pin]
    set buffer eco_skew_$skewed
    set net eco_skew_net_$skewed
    insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin -location [pin_location $clock_pin] \
      -buffer_name $buffer -net_name $net
    set in_after [worst_setup [register_pins $inst input]]
    set out_after [worst_setup [register_pins $inst output]]
    if { $in_after <= $in_before + 0.5 || $out_after < $skew_reserve } {
      # undo: the clock pin goes back to its net, the buffer and its net go
      set new_net [get_nets -of_objects $clock_pin]
      set new_buffer [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]
      disconnect_pin $new_net $clock_pin
      connect_pin $clock_net $clock_pin
      delete_instance $new_buffer
      delete_net $new_net
      puts [format "eco: %s keeps its clock (input %.1f to %.1f ps, output %.1f to %.1f ps)" \
              $name $in_before $in_after $out_before $out_after]
      break
    }
    incr skewed
    puts [format "eco: %s clocked later by %s, input %.1f to %.1f ps, output %.1f to %.1f ps" \
            $name $skew_cell $in_before $in_after $out_before $out_after]
  }
}
puts "eco: $skewed clock buffers for useful skew ([llength $registers] registers short of the margin, [llength $port_registers] on port paths left out)"
report_worst_slack -max -digits 1
