# Parasitic annotation of a timing session

# Read a SPEF. Hierarchical names hold dots, so a SPEF whose divider is not
# a slash is read with its own divider.
proc read_extracted {spef} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider ne "/"} {
    sta::set_path_divider $divider
  }
  read_spef $spef
  if {$divider ne "/"} {
    sta::set_path_divider /
  }
}

# Count the drivers that the SPEF leaves without parasitics. Spare cells and
# unused revision ties drive no load, on no net or on a net of their own
# pin, which extraction leaves out and the timer counts as unannotated
# drivers too, so those are counted apart. Returns the drivers without
# parasitics and those partially annotated.
proc report_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "annotation: the timer's annotation report has no counts"
  }

  set open 0
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      incr open
    } elseif {[get_pins -quiet -of_objects $net -filter "direction == input"] eq ""
              && [get_ports -quiet -of_objects $net] eq ""} {
      incr open
    }
  }
  set missing [expr {$unannotated - $open}]
  puts "annotation: $missing drivers without parasitics, $partial partially annotated, $open outputs that drive\
    nothing"
  return [list $missing $partial]
}
