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

# The hold checks that a pass must not see, as path specifications
proc hidden_paths {class ends} {
  switch $class {
    inputs { return [list [list -from [all_registers]]] }
    outputs { return [list [list -to [concat {*}[dict values $ends]]] [list -from [all_inputs -no_clocks]]] }
  }
  set others [lmap other [dict keys $ends] { if {$other eq $class} continue; dict get $ends $other }]
  return [list [list -to [concat {*}$others [all_outputs]]] [list -from [all_inputs -no_clocks]]]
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
    set hidden [hidden_paths $class $ends]
    foreach paths $hidden { set_false_path -hold {*}$paths }
    puts [format "hold: %s, margin %.3f ns" $class $margin]
    repair_timing -hold -hold_margin $margin {*}[hold_repair_options]
    foreach paths $hidden { unset_path_exceptions -hold {*}$paths }
  }

  puts "hold: every endpoint, margin 0"
  repair_timing -hold -hold_margin 0 {*}[hold_repair_options]

  # Report each class's worst slack, since a later pass can speed up a net
  # that an earlier class shares
  dict for {class margin} $margins {
    set hidden [hidden_paths $class $ends]
    foreach paths $hidden { set_false_path -hold {*}$paths }
    set worst {}
    foreach corner {fast slow} {
      set slacks [lmap path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] {
        get_property $path slack }]
      if {[llength $slacks] > 0} { lappend worst [format "%s %.3f ns" $corner [tcl::mathfunc::min {*}$slacks]] }
    }
    foreach paths $hidden { unset_path_exceptions -hold {*}$paths }
    puts "hold: $class worst [join $worst {, }], margin $margin ns"
  }
}
