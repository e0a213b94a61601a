# Port slack of the block or of its timing view

source [file join [file dirname [info script]] annotation.tcl]

set side $::env(VIEW_TIMING_SIDE)
foreach lef $::env(VIEW_TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_TIMING_LIBS) {
  read_liberty $lib
}
set out [open $::env(VIEW_TIMING_OUT) w]

if {$side eq "block"} {
  read_def $::env(VIEW_TIMING_DEF)

  # Take no common clock path credit, as the sign-off timer takes none on
  # paths that start or end at a port with a reference pin
  set ::sta_crpr_enabled 0

  # The constraints as the sign-off session wrote them back, whose loads are
  # in fF because that session had set its units so
  set_cmd_units -capacitance fF
  read_sdc $::env(VIEW_TIMING_SDC)
  set_cmd_units -capacitance pF
  read_spef $::env(VIEW_TIMING_SPEF)
  report_annotation
} elseif {$side eq "wrapper"} {
  read_verilog $::env(VIEW_TIMING_NETLIST)
  link_design $::env(VIEW_TIMING_TOP)

  # Drivers, loads, clock, derates and case analysis of the function mode.
  # The wrapper has no clock tree, so the budgets come without a reference
  # pin and are set again below, moved by the block's reference arrival.
  read_sdc $::env(VIEW_TIMING_SDC)

  # The view's delay arcs are nominal, while its setup and hold checks
  # already hold the block's derates. So the instance takes the cell delay
  # derates like any cell, and no check derate.
  foreach kind {-early -late} {
    set_timing_derate $kind -cell_check 1.0 [get_cells u_block]
  }

  # Keep the clock propagated from the port. With an ideal clock the timer
  # takes the block's clock tree delay back out of every arc and check of
  # the view, which would undo the insertion delay that the arcs hold.
  set_propagated_clock [all_clocks]
  source $::env(VIEW_TIMING_BUDGETS)
} else {
  error "view_timing: unknown side $side"
}

# Worst path of a group of ports, inputs as startpoints and outputs as endpoints
proc worst {ports direction check} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set roles [expr {$check eq "max" ? {setup {output setup}} : {hold {output hold}}}]
  set found ""
  foreach end [find_timing_paths $option $ports -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    if {[$end check_role] ni $roles} {
      continue
    }
    if {$found eq "" || [$end slack] < [$found slack]} {
      set found $end
    }
  }
  return $found
}

proc emit {args} {
  puts $::out [join $args "\t"]
}

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

# Report each group and each of its ports
set groups [open $::env(VIEW_TIMING_GROUPS)]
foreach line [split [string trim [read $groups]] "\n"] {
  set names [lassign [split $line "\t"] group direction]
  set ports [get_ports $names]
  if {[llength $ports] != [llength $names]} {
    emit missing $group [llength $names] [llength $ports]
    continue
  }
  foreach check {max min} {
    set end [worst $ports $direction $check]
    if {$end eq ""} {
      emit untimed $group $check
      continue
    }
    emit group $group $check [ns [$end slack]] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]
    report_checks -path_delay $check [expr {$direction eq "input" ? "-from" : "-to"}] $ports \
      -format full_clock_expanded -digits 6
  }
  foreach port $ports {
    foreach check {max min} {
      set end [worst $port $direction $check]
      if {$end eq ""} {
        emit port $group $check [get_full_name $port] untimed
      } else {
        emit port $group $check [get_full_name $port] [ns [$end slack]]
      }
    }
  }
}
close $groups

# Reference arrival as timed, then without the derates
if {$side eq "block"} {
  set reference [get_pins $::env(VIEW_TIMING_REFERENCE)]
  set early [get_property $reference arrival_min_rise]
  set late [get_property $reference arrival_max_rise]
  unset_timing_derate
  emit reference [get_full_name $reference] $early $late [get_property $reference arrival_max_rise]
}
emit end
close $out
puts "view_timing: $side done"
