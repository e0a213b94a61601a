# Clock arrival and slew at every clock pin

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
puts "clocks: [dict size $seen] clock pins written"
puts $out "gates\t[llength [get_cells -filter "ref_name == sg13g2_slgcp_1"]]"

# Slew along each clock network, traced from the clock's ports through
# buffers, inverters and clock gates to the register clock pins
set slews 0
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  puts $out "clock\t$clock_name"
  set pending {}
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend pending [get_nets [[$port getNet] getName]]
    }
  }
  set traced [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set net_name [get_full_name $net]
    if {[dict exists $traced $net_name]} {
      continue
    }
    dict set traced $net_name 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      if {[get_property $inst is_buffer]} {
        set role buffer
      } elseif {[get_property $inst is_inverter]} {
        set role inverter
      } elseif {[get_property $inst is_clock_gate] && [get_property $pin is_clock]} {
        set role gate
      } elseif {[get_property $pin is_register_clock]} {
        set role sink
      } else {
        set role other
      }
      set pins [list $pin]
      if {$role in {buffer inverter gate}} {
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          lappend pins $output
          set output_net [get_nets -of_objects $output]
          if {[llength $output_net] == 1} {
            lappend pending $output_net
          }
        }
      }
      set cell [get_property $inst ref_name]
      foreach item $pins {
        set rise [get_property $item slew_max_rise]
        set fall [get_property $item slew_max_fall]
        puts $out "slew\t$clock_name\t[get_full_name $item]\t$role\t$cell\t$rise\t$fall"
        incr slews
      }
    }
  }
}
close $out
puts "clocks: $slews clock network pins written"
