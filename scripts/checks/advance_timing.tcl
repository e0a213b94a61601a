# Setup slack of the demod_advance enables

source [file join [file dirname [info script]] load_layout.tcl]
set out [open $::env(CHECK_OUT) w]
set period [get_property [get_clocks clk_core] period]
puts $out "period\t$period"

# One path from the source flop to each gate enable
set launch [get_pins -of_objects [get_cells $::env(CHECK_FLOP)] -filter "name == CLK"]
set gates [open $::env(CHECK_GATES)]
foreach gate [split [string trim [read $gates]] "\n"] {
  set enable [get_pins -of_objects [get_cells $gate] -filter "name == GATE"]
  set ends [find_timing_paths -from $launch -to $enable -path_delay max]
  if {[llength $ends] != 1} {
    puts $out "$gate\tuntimed\t\t"
    continue
  }
  set end [lindex $ends 0]
  if {[$end check_role] ne "setup"} {
    puts $out "$gate\t[$end check_role]\t\t"
    continue
  }

  # Capture edge: required time without the capture latency and the setup margin
  set slack [expr {[$end slack] * 1e9}]
  set capture [expr {([$end data_required_time] - [$end target_clk_delay] + [$end margin]) * 1e9}]
  puts $out "$gate\ttimed\t$slack\t$capture"
}
close $gates
close $out
puts "advance: enables timed"
