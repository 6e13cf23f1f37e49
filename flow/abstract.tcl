# one corner a session: with several loaded, every view takes the slow clock-to-output
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source $::env(LAYER_PARASITICS_FILE)

# the views carry no port driver, since the top's own cells drive these pins
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } { }
set ::clock_tree_built [expr { [string index $::env(ABSTRACT_SOURCE) 0] >= 4 }]
source $::env(FLOW_SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# routed views take the extracted wires, earlier ones the placement estimate
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set lib $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $lib

# The view's input constraints are scalars, taken at the ideal slew of an
# undriven port. At the top, 189 ps at a pilot pin made the first cell behind
# it about 35 ps slower than the view assumed, so every data input carries a
# max_transition that the top's repair has to meet.
if { [info exists ::env(ABSTRACT_INPUT_MAX_TRANSITION)] } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set stream [open $lib]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  if { ![regexp {time_unit\s*:\s*"1ps"} [join $lines "\n"]] } {
    error "abstract: $lib is not in ps"
  }
  set stream [open $lib w]
  set pin ""
  set limited 0
  foreach line $lines {
    puts $stream $line
    if { [regexp {^(\s*)direction : input;} $line -> indent] && $pin ne "" && $pin ni $clock_ports } {
      puts $stream "${indent}max_transition : $::env(ABSTRACT_INPUT_MAX_TRANSITION);"
      incr limited
    }
    set pin ""
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  }
  close $stream
  if { $limited == 0 } {
    error "abstract: no input pin in $lib"
  }
  puts "abstract: $limited input pins limited to $::env(ABSTRACT_INPUT_MAX_TRANSITION) ps of slew"
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# The top's horizontal wires need more tracks than its channels hold, so the
# partition's view blocks only the metal that it uses on these layers, and the
# top routes in the free tracks above it.
if { [info exists ::env(ABSTRACT_OPEN_LAYERS)] } {
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  set detailed $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_detailed.lef
  write_abstract_lef -bloat_factor 0 $detailed

  set shapes [dict create]
  set layer ""
  set in_obs 0
  set stream [open $detailed]
  while { [gets $stream line] >= 0 } {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      OBS { set in_obs 1 }
      END { set in_obs 0 }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if { $in_obs && $layer in $::env(ABSTRACT_OPEN_LAYERS) } {
          dict lappend shapes $layer $line
        }
      }
    }
  }
  close $stream
  file delete $detailed

  set stream [open $lef]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  set stream [open $lef w]
  set in_obs 0
  set layer ""
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      OBS { set in_obs 1 }
      END { set in_obs 0 }
      LAYER { set layer [lindex $words 1] }
    }
    if { $in_obs && [lindex $words 0] eq "RECT" && $layer in $::env(ABSTRACT_OPEN_LAYERS) } {
      if { ![dict exists $shapes $layer] } {
        error "abstract: no $layer shapes in the detailed view"
      }
      foreach shape [dict get $shapes $layer] {
        puts $stream $shape
      }
      dict unset shapes $layer
      continue
    }
    puts $stream $line
  }
  close $stream
  if { [dict size $shapes] > 0 } {
    error "abstract: no obstruction on [dict keys $shapes] in the view"
  }
}
