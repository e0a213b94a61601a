# tsp repairs on a routed design

# Note each net's pins and places, to find the nets that the repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

# Upsize the buffers of the clock network whose loads see an edge slower
# than the flow's aim, and buffer such a clock gate. The tree builder
# bounds the slew at the registers, but a buffer that drives far leaf
# buffers, or a gate that drives a large one, can still pass the limit at
# their inputs. Given a list of nets, only their drivers are repaired.
proc repair_clock_slew {{only {}}} {
  set clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  for {set round 1} {$round <= 3} {incr round} {
    set pending [list [[[ord::get_db_block] findBTerm clk_core] getNet]]
    set seen [dict create]
    set slow_drivers {}
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set driver NULL
      set worst 0.0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver $inst
          continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
          set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
          lappend pending [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      }
      if {[llength $only] > 0 && [lsearch -exact $only [$net getName]] < 0} continue
      if {$driver ne "NULL" && $worst > $::env(CLOCK_SLEW_AIM)} {
        lappend slow_drivers [list $driver $worst]
      }
    }
    set changed 0
    foreach item $slow_drivers {
      lassign $item driver worst
      set master [[$driver getMaster] getName]
      set size [lsearch -exact $clock_sizes $master]

      # A clock gate has one size: give it a small buffer beside it to drive
      # its subtree's first stage
      if {$master eq "sg13g2_slgcp_1"} {
        lassign [$driver getLocation] x y
        insert_buffer -net [[[$driver findITerm GCLK] getNet] getName] -buffer_cell sg13g2_buf_4 \
          -buffer_name clock_gate_drive -net_name clock_gate_drive \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
        incr changed
        continue
      }
      # A spare buffer that an ECO made a clock leaf keeps its size
      if {[$driver isDoNotTouch]} {
        puts [format "eco: clock driver %s (%s) sees %.3f ns at its loads, and is under dont_touch" \
          [$driver getName] $master $worst]
        continue
      }
      if {$size < 0 || $size == [llength $clock_sizes] - 1} {
        puts [format "eco: clock driver %s (%s) sees %.3f ns at its loads, and has no larger size" \
          [$driver getName] $master $worst]
        continue
      }
      replace_cell [get_cells [$driver getName]] [lindex $clock_sizes [expr {$size + 1}]]
      puts [format "eco: clock driver %s sees %.3f ns at its loads, %s to %s" [$driver getName] $worst \
        $master [lindex $clock_sizes [expr {$size + 1}]]]
      incr changed
    }
    puts "eco: clock slew round $round, [llength $slow_drivers] drivers over $::env(CLOCK_SLEW_AIM) ns, $changed upsized or buffered"
    if {$changed == 0} break
  }
}

# Unroute the nets whose pins changed or moved since the snapshot, so that
# the incremental global route and the detailed router take them again.
# Returns their names.
proc unroute_changed {before} {
  set touched {}
  set block [ord::get_db_block]
  dict for {name members} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend touched $name
  }
  return $touched
}
