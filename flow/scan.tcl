# tsp scan insertion

# Swap every flop for its scan twin, with the shift enable on SCE
proc scan_swap {} {
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  set swaps [dict create {*}$::env(SCAN_FLOP_MAP)]

  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $swaps [[$inst getMaster] getName]]} { lappend flops $inst }
  }

  foreach inst $flops {
    set name [$inst getName]
    set twin [[ord::get_db] findMaster [dict get $swaps [[$inst getMaster] getName]]]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $scan_en
  }
  puts "scan: [llength $flops] flops swapped for scan flops"
}

# The flops of the reset synchronizer in stage order: those that the raw reset
# clears, each read by the next.
proc reset_sync_stages {} {
  set block [ord::get_db_block]
  set reset [[$block findBTerm rst_core_n] getNet]
  set cleared {}
  foreach iterm [$reset getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} { lappend cleared [$iterm getInst] }
  }
  if {[llength $cleared] == 0} { error "scan: no flop is cleared by rst_core_n" }

  set next {}
  set first $cleared
  foreach inst $cleared {
    set q [[$inst findITerm Q] getNet]
    foreach other $cleared {
      if {$other ne $inst && [[$other findITerm D] getNet] eq $q} {
        dict set next $inst $other
        set first [lsearch -all -inline -not -exact $first $other]
      }
    }
  }
  if {[llength $first] != 1} { error "scan: rst_core_n clears [llength $cleared] flops that form no single synchronizer" }

  set stages [lindex $first 0]
  while {[dict exists $next [lindex $stages end]]} { lappend stages [dict get $next [lindex $stages end]] }
  return $stages
}

# Stitch the chains by location: equal bands from north to south, each
# walked west to east in columns that snake up and down.
proc scan_stitch {column_width} {
  set block [ord::get_db_block]
  set chains $::env(SCAN_CHAINS)
  set scan_masters [dict values [dict create {*}$::env(SCAN_FLOP_MAP)]]

  # Later synchronizer stages ride behind the first, so no chain ends on it
  set stages [reset_sync_stages]
  set followers [lrange $stages 1 end]

  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && $inst ni $followers} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -decreasing -index 2 $flops]
  set count [llength $flops]

  set column [expr {round($column_width * [$block getDbUnitsPerMicron])}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

    # Order by column, then up or down within it
    set keyed {}
    foreach flop $band {
      lassign $flop inst x y
      set index [expr {$x / $column}]
      set height [expr {$index % 2 ? -$y : $y}]
      lappend keyed [list $inst $index $height]
    }
    set order [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $flop 0 }]

    set at [lsearch -exact $order [lindex $stages 0]]
    if {$at >= 0} { set order [linsert $order [expr {$at + 1}] {*}$followers] }

    # End the chain on a flop that reset clears, nearest the chain's east end,
    # so that scan_out is known after reset in function mode
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      set inst [lindex $order $last]
      if {$inst ni $stages && [reset_cleared $inst]} break
    }
    if {$last < 0} { error "scan: chain $chain holds no flop that reset clears" }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    connect_chain $chain $order
  }
  incr count [llength $followers]
  puts "scan: $count flops in $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}]"
}

# A flop is cleared by reset when its RESET_B is driven, through buffers only,
# by something other than a tie cell
proc reset_cleared {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 0 }
    if {![string match sg13g2_buf_* $master]} { return 1 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc connect_chain {chain order} {
  set block [ord::get_db_block]
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $source
    set source [flop_output $inst]
  }

  # Drive scan_out from the last flop through a buffer of its own, on a net
  # of its own: the RTL tied every scan_out low on one shared net.
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  $port connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $port_net
}

proc flop_output {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Remove the buffers and ties that drive nothing once the chains are
# stitched. Spare cells and revision ties drive nothing on purpose, and
# dont_touch keeps them.
proc remove_idle_drivers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^sg13g2_(buf_[0-9]+|tielo|tiehi)$} [[$inst getMaster] getName]]} continue
      if {[$inst isDoNotTouch]} continue
      set loads 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
      }
      if {$loads == 0} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm isOutputSignal] && $net ne "NULL"} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
        incr removed
        set found 1
      }
    }
  }
  puts "scan: $removed idle buffers and ties removed"
}
