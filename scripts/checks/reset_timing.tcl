# Paths through the reset clear arcs

source [file join [file dirname [info script]] load_layout.tcl]

# Time the clock at another period than the grade's (self-test)
if {$::env(CHECK_PERIOD) ne ""} {
  create_clock -name clk_core -period $::env(CHECK_PERIOD) [get_ports clk_core]
  set_propagated_clock [all_clocks]
}

# Driver of a pin behind any buffers and inverters
proc source_pin {pin} {
  for {set depth 0} {$pin ne "" && $depth < 100} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return ""
    }
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return $driver
    }
    set pin $inputs
  }
  return ""
}

# Clock gate of a register: the cell that drives its clock pin behind any
# buffers, "" on the clock port's own tree
proc clock_gate {register} {
  set driver [source_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]]
  if {$driver eq ""} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

# Enable of a clock gate with the constants set: 1 when any enable input is
# 1, 0 when every one is 0
proc enable_value {gate} {
  set values {}
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend values [sta::pin_sim_logic_value $pin]
    }
  }
  if {"1" in $values} {
    return 1
  }
  if {[lsort -unique $values] eq "0"} {
    return 0
  }
  return X
}

set out [open $::env(CHECK_OUT) w]
set delay $::env(CHECK_DELAY)
puts $out "period\t[get_property [get_clocks clk_core] period]"

# Find the third stage of the reset synchronizer
set stages {}
foreach cell [all_registers -cells] {
  if {[string match $::env(CHECK_STAGE) [get_full_name $cell]]} {
    lappend stages $cell
  }
}
if {[llength $stages] != 1} {
  error "reset_timing: [llength $stages] registers match $::env(CHECK_STAGE), expected one"
}
set stage [lindex $stages 0]
set launch [get_pins -of_objects $stage -filter "name == CLK"]
set stage_output [get_pins -of_objects $stage -filter "name == Q"]
puts $out "stage\t[get_full_name $stage]"

# Find the clear pins: loads of the stage with a recovery or removal check
set loads [get_fanout -from $stage_output -endpoints_only -flat]
set clear_pins {}
set clear_names [dict create]
foreach path_end [find_timing_paths -from $launch -to $loads -path_delay $delay \
                    -group_path_count 1000000 -endpoint_path_count 1] {
  set role [$path_end check_role]
  if {$role ni {recovery removal}} {
    continue
  }
  set pin [$path_end pin]
  set instance [get_cells -of_objects $pin]
  lappend clear_pins $pin
  dict set clear_names [get_full_name $pin] 1
  puts $out "clear\t[get_full_name $pin]\t[get_property $instance ref_name]\t$role\t[expr {[$path_end slack] * 1e9}]"
}
puts "reset_timing: [llength $loads] loads of the stage, [llength $clear_pins] clear pins"

# Split the cleared flops with the reset request low. A flop that takes the
# request as a synchronous clear, and whose clock is not gated off then, is
# already low at the edge at which the clear is asserted, so the clear does
# not move it.
set request [source_pin [get_pins -of_objects $stage -filter "name == D"]]
puts $out "request\t[get_full_name $request]"
set_case_analysis 0 $request
set groups [dict create changing {} settled {}]
foreach pin $clear_pins {
  set instance [get_cells -of_objects $pin]
  set data [get_pins -quiet -of_objects $instance -filter "name == D"]
  set gate [clock_gate $instance]
  set clocked [expr {$gate eq "" || ([get_property $gate ref_name] eq $::env(CHECK_GATE_CELL)
                                     && [enable_value $gate] eq "1")}]
  if {$clocked && $data ne "" && [sta::pin_sim_logic_value $data] eq "0"} {
    dict lappend groups settled $pin
  } else {
    dict lappend groups changing $pin
  }
}
unset_case_analysis $request
foreach group {changing settled} {
  puts "reset_timing: [llength [dict get $groups $group]] $group flops"
}

# Control: no path goes past a clear pin with the arcs off
set outputs [dict create]
foreach group {changing settled} {
  dict set outputs $group {}
  foreach pin [dict get $groups $group] {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      dict lappend outputs $group $output
    }
  }
}
set all_outputs [concat {*}[dict values $outputs]]
set ::sta_preset_clear_arcs_enabled 0
set control [find_timing_paths -from $launch -through $clear_pins -through $all_outputs -path_delay $delay \
               -group_path_count 1000000 -endpoint_path_count 1]
puts $out "control\t[llength $control]"
puts "reset_timing: arcs off, [llength $control] paths past the clear pins"

# Enable the preset and clear arcs. The timer's variable is
# sta_preset_clear_arcs_enabled, and the older name sta_preset_clr_arcs_enabled
# is taken without a word but leaves the arcs off, so the setting is read back.
set ::sta_preset_clear_arcs_enabled 1
if {$::sta_preset_clear_arcs_enabled != 1} {
  error "reset_timing: the timer did not take sta_preset_clear_arcs_enabled"
}

# Worst path to each endpoint past the clear pins, for each group of flops
set captures [dict create]
foreach group {changing settled} {
  set pins [dict get $groups $group]
  if {$pins eq ""} {
    continue
  }
  set path_ends [find_timing_paths -from $launch -through $pins -through [dict get $outputs $group] \
                   -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $path_ends {
    set pin [$path_end pin]
    if {[get_property $pin is_port]} {
      set ref port
      set lib_pin [get_full_name $pin]
    } else {
      set instance [get_cells -of_objects $pin]
      dict set captures [get_full_name $instance] $instance
      set ref [get_property $instance ref_name]
      set lib_pin [get_property $pin lib_pin_name]
    }
    set through ""
    foreach point [[$path_end path] pins] {
      if {[dict exists $clear_names [get_full_name $point]]} {
        set through [get_full_name $point]
        break
      }
    }
    set slack [expr {[$path_end slack] * 1e9}]
    puts $out "path\t$group\t[get_full_name $pin]\t$ref\t$lib_pin\t[$path_end check_role]\t$slack\t$through"
  }
  puts "reset_timing: arcs on, [llength $path_ends] endpoints past the $group flops"

  # Endpoints that the group's outputs reach in the netlist
  foreach pin [get_fanout -from [dict get $outputs $group] -endpoints_only -flat -trace_arcs all] {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      puts $out "reached\t$group\t$name\tport\t$name"
    } else {
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      puts $out "reached\t$group\t$name\t$ref\t[get_property $pin lib_pin_name]"
    }
  }
}

# Check the clear arc of every cleared flop on its own
foreach group {changing settled} {
  foreach pin [dict get $groups $group] {
    set instance [get_cells -of_objects $pin]
    set flop_outputs [get_pins -of_objects $instance -filter "direction == output"]
    set reached [llength [get_fanout -from $flop_outputs -endpoints_only -flat -trace_arcs all]]
    set path_ends [find_timing_paths -from $launch -through $pin -through $flop_outputs -path_delay $delay \
                     -group_path_count 1 -endpoint_path_count 1]
    set slack [expr {[llength $path_ends] ? [[lindex $path_ends 0] slack] * 1e9 : ""}]
    set ref [get_property $instance ref_name]
    puts $out "flop\t$group\t[get_full_name $instance]\t$ref\t$reached\t[llength $path_ends]\t$slack"
  }
}

# Clock gate of each capturing register
dict for {name instance} $captures {
  set gate [clock_gate $instance]
  if {$gate ne ""} {
    puts $out "clocked\t$name\t[get_full_name $gate]\t[get_property $gate ref_name]"
  }
}

puts $out "end"
close $out
puts "reset_timing: session done"
