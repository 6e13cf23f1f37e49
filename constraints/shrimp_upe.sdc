# the flow runs without SIGNOFF_MODE: func timing with scan_en left free, so
# that the scan paths get hold repair
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "shrimp_upe.sdc: unknown mode $mode"
}

# budgets
if {$mode eq "shift"} {
  set clk_period 10000
  set reg_clk_period 10000
  set pilot_budget 2000
  set gain_budget 2000
  set result_budget 2000
  set register_budget 2000
  set test_budget 2000
} else {
  set clk_period 909
  set reg_clk_period 5000
  set pilot_budget 320
  set gain_budget 410
  set result_budget 455
  set register_budget 2000
  set test_budget 300
}

# clk and reg_clk
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# test mode
if {$mode eq "func"} {
  # scan is idle in functional operation
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # the chains shift on every edge of the test clocks
  set_case_analysis 1 [get_ports scan_en]
} else {
  # both sign-off modes hold scan_en by case analysis, so its setup paths to
  # the SE pins exist in neither of them; the flow keeps them for hold repair only
  set_false_path -setup -from [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# pilot ingress, west edge
set pilot_inputs [get_ports {pilot_valid[*] pilot_data[*]}]
# The flow and its ECO see a partition through its Liberty view, which leaves
# out the partition's own derates, and they take the mean clock arrival from
# the top's registers alone. Flat timing of run q7 read an east-column pilot
# path 49 ps worse than the view did, so the flow times the pilot inputs 50 ps
# tighter than sign-off does.
set pilot_input_budget $pilot_budget
if {$mode eq "flow"} {
  set pilot_input_budget [expr {$pilot_budget + 50}]
}
set_input_delay {*}$core_outside -max $pilot_input_budget $pilot_inputs
set_input_delay {*}$core_outside -min 0 $pilot_inputs
set_output_delay {*}$core_outside -max $pilot_budget [get_ports pilot_ready[*]]
set_output_delay {*}$core_outside -min 0 [get_ports pilot_ready[*]]

# results, north edge
set_input_delay {*}$core_outside -max $result_budget [get_ports result_ready]
set_input_delay {*}$core_outside -min 0 [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core_outside -max $result_budget $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# gains, north edge
set_input_delay {*}$core_outside -max $gain_budget [get_ports gain_ready]
set_input_delay {*}$core_outside -min 0 [get_ports gain_ready]
set gain_outputs [get_ports {gain_valid gain_data[*]}]
set_output_delay {*}$core_outside -max $gain_budget $gain_outputs
set_output_delay {*}$core_outside -min 0 $gain_outputs

# register port, south edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max $register_budget $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max $register_budget $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# scan, south edge
set register_chain 35
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set test_inputs [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $test_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set register_scan_in [get_ports "scan_in\[$register_chain\]"]
set register_scan_out [get_ports "scan_out\[$register_chain\]"]
set_input_delay {*}$register_outside -max $test_budget $register_scan_in
set_input_delay {*}$register_outside -min 0 $register_scan_in
set_output_delay {*}$register_outside -max $test_budget $register_scan_out
set_output_delay {*}$register_outside -min 0 $register_scan_out

# register port crossing
# reg_clk and clk are asynchronous. Every path between them ends in a two-flop
# synchronizer or in a register that takes data held stable by the toggle
# handshake, so each direction is bounded to one core period and has no hold
# check. The path from the register half's crossing reset to the clears of the
# core half's crossing reset synchronizer is one of them.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $clk_period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets
# rst_n and reg_rst_n are asserted asynchronously and released through the
# reset synchronizer of their domain, so they have no clock. Both also reach
# the crossing reset synchronizers of the register port in each domain. Their
# paths to the synchronizers are bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] $clk_period
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
