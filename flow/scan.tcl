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

# The flops of the reset synchronizer in stage order: the one flop whose D
# input rst_core_n reaches, through buffers only, then each flop whose D
# input is the previous stage's output and nothing else's
proc reset_sync_stages {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm rst_core_n] getNet]]
  set firsts {}
  for {set at 0} {$at < [llength $nets]} {incr at} {
    foreach iterm [[lindex $nets $at] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm Q] ne "NULL"} {
        lappend firsts $inst
      }
    }
  }
  if {[llength $firsts] != 1} { error "scan: rst_core_n reaches the D input of [llength $firsts] flops, not of one synchronizer" }

  set stages $firsts
  while {true} {
    set next {}
    foreach iterm [[[[lindex $stages end] findITerm Q] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm Q] ne "NULL" && $inst ni $stages} { lappend next $inst }
    }
    if {[llength $next] != 1} break
    lappend stages [lindex $next 0]
  }
  if {[llength $stages] < 2} { error "scan: the reset synchronizer has [llength $stages] stage" }
  return $stages
}

# The clock branch of a flop: the clock gate that clocks it, or the clock
# port, found through the buffers and inverters ahead of its clock pin
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} { return [$net getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [$net getName] }
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The mean x (index 1) or y (index 2) of a list of {inst x y ...}
proc mean_place {flops index} {
  set sum 0.0
  foreach flop $flops { set sum [expr {$sum + [lindex $flop $index]}] }
  return [expr {$sum / [llength $flops]}]
}

# The index of the flop nearest a point, of a list of {inst x y}
proc nearest_flop {flops x y} {
  set best 0
  set best_distance -1
  set index 0
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Order flops nearest first from a point, then shorten the path by
# reversing stretches of it while that saves wire, and return the order and
# the last flop's place. Nearest first alone leaves long hops back to the
# flops that it passed by.
proc nearest_order {flops x y} {
  set path {}
  while {[llength $flops] > 0} {
    set best [nearest_flop $flops $x $y]
    set flop [lindex $flops $best]
    lappend path $flop
    lassign $flop inst x y
    set flops [lreplace $flops $best $best]
  }
  set path [shorten_path $path]
  lassign [lindex $path end] inst x y
  return [list [lmap flop $path { lindex $flop 0 }] $x $y]
}

proc hop {from to} {
  expr {abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}
}

# Reverse a stretch of an open path where that makes it shorter, keeping its
# first flop, until no reversal helps
proc shorten_path {path} {
  set last [expr {[llength $path] - 1}]
  for {set round 0} {$round < 10} {incr round} {
    set changed 0
    for {set first 1} {$first < $last} {incr first} {
      set before [lindex $path [expr {$first - 1}]]
      for {set end [expr {$first + 1}]} {$end <= $last} {incr end} {
        set old [hop $before [lindex $path $first]]
        set new [hop $before [lindex $path $end]]
        if {$end < $last} {
          set after [lindex $path [expr {$end + 1}]]
          set old [expr {$old + [hop [lindex $path $end] $after]}]
          set new [expr {$new + [hop [lindex $path $first] $after]}]
        }
        if {$new < $old} {
          set path [concat [lrange $path 0 [expr {$first - 1}]] [lreverse [lrange $path $first $end]] \
            [lrange $path [expr {$end + 1}] end]]
          set changed 1
        }
      }
    }
    if {!$changed} break
  }
  return $path
}

# Cut a sequence of flops into bands of the given lengths, the band that
# holds the synchronizer's first stage shorter by its later stages
proc cut_bands {sequence lengths first_stage followers} {
  set holder -1
  for {set round 0} {$round < 3} {incr round} {
    set bands {}
    set first 0
    set chain 0
    foreach length $lengths {
      if {$chain == $holder} { incr length -$followers }
      lappend bands [lrange $sequence $first [expr {$first + $length - 1}]]
      incr first $length
      incr chain
    }
    set found [lsearch -exact [lmap band $bands { expr {[lsearch -exact -index 0 $band $first_stage] >= 0} }] 1]
    if {$found == $holder} { return $bands }
    set holder $found
  }
  error "scan: the synchronizer's band moves with each cut"
}

# Stitch the chains by clock branch, then by location. A hop between two
# branches sees their skew on a path with almost no delay, so the flops of
# one branch follow each other. The branches are sorted north to south and
# cut into bands of equal flop counts, one a chain, and each chain walks its
# branches west to east, from scan_in's edge toward scan_out's.
proc scan_stitch {} {
  set block [ord::get_db_block]
  set chains $::env(SCAN_CHAINS)
  set scan_masters [dict values [dict create {*}$::env(SCAN_FLOP_MAP)]]

  # Later synchronizer stages ride behind the first, so no chain ends on it
  set stages [reset_sync_stages]
  set followers [lrange $stages 1 end]

  # Group the flops by branch
  set branches [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || $inst in $followers} continue
    lassign [$inst getLocation] x y
    dict lappend branches [clock_branch $inst] [list $inst $x $y]
  }

  # Sort the branches by their centres from north to south, and each
  # branch's flops likewise, so that a branch cut between two bands is cut
  # across
  set keyed {}
  dict for {branch flops} $branches {
    lappend keyed [list $branch [mean_place $flops 2]]
  }
  set sequence {}
  foreach item [lsort -real -decreasing -index 1 $keyed] {
    foreach flop [lsort -integer -decreasing -index 2 [dict get $branches [lindex $item 0]]] {
      lappend sequence [list {*}$flop [lindex $item 0]]
    }
  }

  # Cut the bands so that every chain, the synchronizer's stages counted,
  # holds the same number of flops to within one
  set count [expr {[llength $sequence] + [llength $followers]}]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {($chain + 1) * $count / $chains - $chain * $count / $chains}]
  }
  set bands [cut_bands $sequence $lengths [lindex $stages 0] [llength $followers]]

  # Take out a flop that reset clears for each chain's end, so that scan_out
  # is known after reset in function mode: the one nearest the east end of
  # the band's middle. Then cut again without them.
  set core [$block getCoreArea]
  set candidates [lmap flop $sequence {
    set inst [lindex $flop 0]
    if {$inst in $stages || ![reset_cleared $inst]} continue
    set flop
  }]
  set ends {}
  foreach band $bands {
    set at [nearest_flop $candidates [$core xMax] [expr {round([mean_place $band 2])}]]
    lappend ends [lindex $candidates $at 0]
    set candidates [lreplace $candidates $at $at]
  }
  set sequence [lmap flop $sequence { if {[lindex $flop 0] in $ends} continue; set flop }]
  set bands [cut_bands $sequence [lmap length $lengths { expr {$length - 1} }] [lindex $stages 0] \
    [llength $followers]]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lindex $bands $chain]

    # Walk the band's branches west to east, each nearest first
    set parts [dict create]
    foreach flop $band { dict lappend parts [lindex $flop 3] [lrange $flop 0 2] }
    set keyed {}
    dict for {branch flops} $parts { lappend keyed [list $branch [mean_place $flops 1]] }
    set order {}
    set x [$core xMin]
    set y [expr {round([mean_place $band 2])}]
    foreach item [lsort -real -index 1 $keyed] {
      lassign [nearest_order [dict get $parts [lindex $item 0]] $x $y] part x y
      lappend order {*}$part
    }
    set at [lsearch -exact $order [lindex $stages 0]]
    if {$at >= 0} { set order [linsert $order [expr {$at + 1}] {*}$followers] }

    connect_chain $chain [concat $order [list [lindex $ends $chain]]]
  }
  puts "scan: $count flops in $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}],\
 [dict size $branches] clock branches"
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
  # of its own: the RTL tied every scan_out low on one shared net. Repair
  # would otherwise take the buffer out behind the port's own.
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  $port connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $port_net
  $buffer setDoNotTouch 1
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
