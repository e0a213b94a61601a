# Endpoints without a clocked path

# List each endpoint that check_setup finds unconstrained, with the start
# points that reach it, and whether the inputs in allowed alone reach it
proc unconstrained_endpoints {allowed} {
  with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
  set endpoints {}
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set starts [lmap start [get_fanin -to [get_pins $name] -startpoints_only -flat] { get_full_name $start }]
    set others [lmap start $starts { if {$start in $allowed} continue; set start }]
    lappend endpoints [list $name $starts [expr {[llength $starts] > 0 && [llength $others] == 0}]]
  }
  return $endpoints
}
