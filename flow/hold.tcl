# tsp hold repair by endpoint class

# The hold endpoints of each class: SRAM inputs, scan inputs, and the other
# inputs of registers and clock gates
proc hold_endpoints {class} {
  set sram_cells [get_cells -quiet -filter "ref_name == $::sram"]
  set register_cells [get_cells -quiet -filter "is_sequential == true && ref_name != $::sram"]
  switch $class {
    sram { return [get_pins -quiet -of_objects $sram_cells -filter "direction == input"] }
    scan { return [get_pins -quiet -of_objects $register_cells -filter "name == SCD"] }
    data {
      return [get_pins -quiet -of_objects $register_cells \
        -filter "direction == input && name != SCD && name != CLK && name != SCE && is_clock == false"]
    }
  }
  error "hold: no endpoint class $class"
}

# Hide the hold checks that a pass must not see, or show them again
proc hold_exceptions {command class ends} {
  set registers [all_registers]
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  switch $class {
    inputs {
      $command -hold -from $registers
    }
    outputs {
      $command -hold -to [concat {*}[dict values $ends]]
      $command -hold -from $inputs
    }
    default {
      $command -hold -to [concat {*}[lmap other [dict keys $ends] { if {$other eq $class} continue; dict get $ends $other }] $outputs]
      $command -hold -from $inputs
    }
  }
}

# Repair each class to its own margin, with the other classes' checks out of
# the repair's sight. A single margin would pad every endpoint to what the
# SRAM inputs need. The port paths, from inputs and to outputs, are a class
# of their own.
proc repair_hold_by_class {} {
  set ends [dict create]
  foreach class {sram scan data} { dict set ends $class [hold_endpoints $class] }
  set margins [dict create sram $::env(HOLD_MARGIN_SRAM) scan $::env(HOLD_MARGIN_SCAN) \
    data $::env(HOLD_MARGIN_DATA) inputs $::env(HOLD_MARGIN_PORT) outputs $::env(HOLD_MARGIN_PORT)]

  dict for {class margin} $margins {
    hold_exceptions set_false_path $class $ends
    puts [format "hold: %s, margin %.3f ns" $class $margin]
    repair_timing -hold -hold_margin $margin {*}[hold_repair_options]
    hold_exceptions unset_path_exceptions $class $ends
  }

  puts "hold: every endpoint, margin 0"
  repair_timing -hold -hold_margin 0 {*}[hold_repair_options]

  # Report each class's worst slack, since a later pass can speed up a net
  # that an earlier class shares
  dict for {class margin} $margins {
    hold_exceptions set_false_path $class $ends
    set worst {}
    foreach corner {fast slow} {
      set slacks [lmap path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] {
        get_property $path slack }]
      if {[llength $slacks] > 0} { lappend worst [format "%s %.3f ns" $corner [tcl::mathfunc::min {*}$slacks]] }
    }
    hold_exceptions unset_path_exceptions $class $ends
    puts "hold: $class worst [join $worst {, }], margin $margin ns"
  }
}
