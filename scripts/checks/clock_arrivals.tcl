# Clock arrival at every register

source [file join [file dirname [info script]] load_layout.tcl]

# Measure the tree without the SDC's on-chip variation, which scales every
# arrival alike and belongs to the slack checks.
unset_timing_derate
set out [open $::env(CHECK_OUT) w]

# Core, cells and macros
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {_(fill|decap)_} [$master getName]] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $out "area\tcore\t$core_area"
puts $out "area\tcells\t$cell_area"
puts $out "area\tmacros\t$macro_area"

# Register clock pins, SRAM clock pins among them
set clock_pins [all_registers -clock_pins]
foreach memory [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] {
  lappend clock_pins [get_pins -of_objects $memory -filter "name == A_CLK"]
}
set seen [dict create]
foreach pin $clock_pins {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set cell [get_property [get_property $pin instance] ref_name]
  puts $out "pin\t$name\t[get_property $pin arrival_max_rise]\t$cell"
}
close $out
puts "clocks: [dict size $seen] clock pins written"
