# Clock tree and advance gates

# Pick the corner's views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  error "clock: no corner $corner, use slow or fast"
}
if {![info exists ::env(DEF)]} {
  error "clock: set DEF to the routed layout"
}
lassign [dict get $corners $corner] cells_lib sram_corner
set ::env(CHECK_LIBS) [list $platform/lib/$cells_lib.lib $platform/lib/${sram}_$sram_corner.lib]
set ::env(CHECK_LEFS) [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef]
set ::env(CHECK_DEF) $::env(DEF)
set ::env(CHECK_SDC) [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/tsp_layout.sdc"}]
set ::env(CHECK_SPEF) [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set ::env(CHECK_RC) $platform/setRC.tcl

source [file join [file dirname [info script]] checks load_layout.tcl]
if {$::env(CHECK_SPEF) eq ""} {
  puts "clock: corner $corner, parasitics estimated from placement"
} else {
  # Refuse a SPEF of another layout, which leaves drivers without parasitics
  lassign $::annotation missing partial
  if {$missing != 0 || $partial != 0} {
    error "clock: $::env(CHECK_SPEF) does not annotate every driver of $::env(DEF): $missing drivers without\
      parasitics, $partial partially annotated"
  }
  puts "clock: corner $corner, parasitics from $::env(CHECK_SPEF)"
}

# Insertion delays are read without the SDC's on-chip derate, which scales
# every arrival alike.
unset_timing_derate
puts "clock: arrivals without the 5% derate, late rising edge"

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc base_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} $master]} { return buffer }
  if {[regexp {^sg13g2_inv_\d+$} $master]} { return inverter }
  if {[regexp {^sg13g2_s?lgcp_\d+$} $master]} { return gate }
  if {[regexp {^sg13g2_s?df\w+$} $master]} { return flop }
  if {$master eq $::sram} { return sram }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Walk the tree from the port: buffer levels, gates and sinks
set port [$block findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock: no net on port clk_core"
}
set buffer_level [dict create]
set gate_level [dict create]
set sinks [dict create]
set strays {}
set inverted_sinks 0
set pending [list [list [$port getNet] 0 0]]
set seen [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net level inverted
  if {$net eq "NULL" || [dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch -- [kind $inst] {
      buffer - inverter {
        set flip [expr {[kind $inst] eq "inverter"}]
        dict set buffer_level $inst [expr {$level + 1}]
        lappend pending [list [output_net $inst] [expr {$level + 1}] [expr {$inverted ^ $flip}]]
      }
      gate {
        if {$pin ne "CLK"} { lappend strays "[base_name $inst]/$pin"; continue }
        dict set gate_level $inst $level
        lappend pending [list [output_net $inst] $level $inverted]
      }
      flop - sram {
        if {$pin ni {CLK A_CLK}} { lappend strays "[base_name $inst]/$pin"; continue }
        dict set sinks $iterm [list $level $inverted]
        incr inverted_sinks $inverted
      }
      default {
        lappend strays "[base_name $inst]/$pin"
      }
    }
  }
}
puts "clock: buffers [dict size $buffer_level], clock gates [dict size $gate_level], sinks [dict size $sinks]"
puts "clock: other loads on the tree [llength $strays][expr {[llength $strays] ? ", such as [lindex $strays 0]" : ""}]"
if {$inverted_sinks} {
  puts "clock: $inverted_sinks sinks see an inverted clock"
}

# Sinks by kind, with levels and arrivals
set registers {}
set memories {}
set register_levels {}
set memory_levels {}
foreach iterm [dict keys $sinks] {
  set inst [$iterm getInst]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "clock: no timing pin for [base_name $inst]"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock: no clock arrival at [base_name $inst]"
  }
  set level [lindex [dict get $sinks $iterm] 0]
  if {[kind $inst] eq "sram"} {
    lappend memories [list [base_name $inst] $arrival]
    lappend memory_levels $level
  } else {
    lappend registers [list [base_name $inst] $arrival]
    lappend register_levels $level
  }
}
puts "clock: sinks [llength $registers] register and [llength $memories] SRAM clock pins,\
  [llength [all_registers -clock_pins]] register clock pins in the timer with the SRAMs"
if {[llength $registers] == 0 || [llength $memories] != 4} {
  error "clock: expected registers and 4 SRAM clock pins on the tree"
}

puts "clock: levels registers min [tcl::mathfunc::min {*}$register_levels] max [tcl::mathfunc::max {*}$register_levels],\
  SRAMs min [tcl::mathfunc::min {*}$memory_levels] max [tcl::mathfunc::max {*}$memory_levels]"
set counts [dict create]
foreach level $register_levels {
  dict incr counts $level
}
foreach level [lsort -integer [dict keys $counts]] {
  puts "clock: registers at level $level: [dict get $counts $level]"
}

set all_arrivals {}
foreach {label group} [list registers $registers SRAMs $memories] {
  set arrivals [lmap item $group { lindex $item 1 }]
  lappend all_arrivals {*}$arrivals
  set sorted [lsort -real -index 1 $group]
  puts [format "clock: insertion %s %s mean %.3f min %.3f max %.3f spread %.3f ns" $corner $label \
    [mean $arrivals] [lindex $sorted 0 1] [lindex $sorted end 1] [expr {[lindex $sorted end 1] - [lindex $sorted 0 1]}]]
  puts [format "clock: %s earliest %s, latest %s" $label [lindex $sorted 0 0] [lindex $sorted end 0]]
}
puts [format "clock: insertion %s all mean %.3f min %.3f max %.3f spread %.3f ns" $corner [mean $all_arrivals] \
  [tcl::mathfunc::min {*}$all_arrivals] [tcl::mathfunc::max {*}$all_arrivals] \
  [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]]
foreach item [lsort -real -index 1 $memories] {
  puts [format "clock: SRAM %s arrival %.3f ns" {*}$item]
}

# Shape of the tree, one line a buffer level
set die [$block getDieArea]
puts [format "clock: die %.1f x %.1f um, middle y %.1f um" [expr {[$die dx] / double($micron)}] \
  [expr {[$die dy] / double($micron)}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $micron}]]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $micron}]
foreach {inst level} $buffer_level {
  if {$level == 1} {
    lassign [centre $inst] x y
    puts [format "clock: port at %.0f %.0f um, %.0f um from the first buffer" $port_x $port_y \
      [expr {abs($x - $port_x) + abs($y - $port_y)}]]
  }
}
set by_level [dict create]
dict for {inst level} $buffer_level {
  dict lappend by_level $level $inst
}
set shapes [list]
foreach level [lsort -integer [dict keys $by_level]] {
  lappend shapes "level $level" [dict get $by_level $level]
}
lappend shapes gates [dict keys $gate_level]
foreach {label insts} $shapes {
  if {[llength $insts] == 0} continue
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  puts [format "clock: %-8s %5d cells, box %.0f %.0f %.0f %.0f um, centroid %.0f %.0f um" $label [llength $insts] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] \
    [mean $xs] [mean $ys]]
  if {[llength $insts] <= 4} {
    foreach inst $insts {
      puts [format "clock: %-8s %s at %.0f %.0f um" $label [base_name $inst] {*}[centre $inst]]
    }
  }
}

# Find the demod_advance flop
set source NULL
foreach inst [$block getInsts] {
  if {[regexp {^u_demod_ctrl\.demod_advance(\$|_reg|$)} [base_name $inst]]} {
    if {$source ne "NULL"} {
      error "advance: more than one demod_advance flop"
    }
    set source $inst
  }
}
if {$source eq "NULL"} {
  error "advance: no demod_advance flop"
}
puts "advance: source flop [base_name $source]"

# Loads that a net reaches through buffers and inverters, and the buffers
# and inverters on the way
proc buffered_loads {net} {
  set loads {}
  set buffers 0
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[kind $inst] in {buffer inverter}} {
        incr buffers
        lappend pending [output_net $inst]
      } else {
        lappend loads $iterm
      }
    }
  }
  list $buffers $loads
}

# Whether a net reaches a gate's enable through buffers and inverters alone
proc reaches_enable {net} {
  foreach iterm [lindex [buffered_loads $net] 1] {
    if {[kind [$iterm getInst]] eq "gate" && [[$iterm getMTerm] getName] eq "GATE"} {
      return 1
    }
  }
  return 0
}

# Follow its output through buffers and inverters to the gate enables
set advance_gates {}
set inverted_gates {}
set other_loads {}
set pending [list [list [[$source findITerm Q] getNet] 0]]
set seen [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net inverted
  if {$net eq "NULL" || [dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch -- [kind $inst] {
      buffer { lappend pending [list [output_net $inst] $inverted] }
      inverter { lappend pending [list [output_net $inst] [expr {$inverted == 2 ? 2 : !$inverted}]] }
      gate {
        if {$pin eq "GATE" && $inverted != 1} {
          lappend advance_gates $inst
        } elseif {$pin eq "GATE"} {
          lappend inverted_gates $inst
        } else {
          lappend other_loads "[base_name $inst]/$pin"
        }
      }
      flop - sram { lappend other_loads "[base_name $inst]/$pin" }
      default {
        # An AND in front of a gate's enable, with the gate's local register
        # Past the AND the polarity is the advance check's to judge
        if {[reaches_enable [output_net $inst]]} {
          lappend pending [list [output_net $inst] 2]
        } else {
          lappend other_loads "[base_name $inst]/$pin"
        }
      }
    }
  }
}
set all_gates [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] \
  {^sg13g2_slgcp_1$}]]
puts "advance: gates [llength $advance_gates] of $all_gates sg13g2_slgcp_1, [llength $inverted_gates] reached inverted,\
  [llength $other_loads] other loads [join $other_loads {, }]"
if {[llength $advance_gates] == 0} {
  error "advance: demod_advance reaches no clock gate enable"
}

# Distance from each gate to the flops that it clocks
puts "advance: distances are Manhattan, from cell centre to cell centre"
proc gate_distances {gate} {
  lassign [centre $gate] gate_x gate_y
  lassign [buffered_loads [output_net $gate]] buffers loads
  set distances {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[kind $inst] eq "flop"} {
      lassign [centre $inst] x y
      lappend distances [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    }
  }
  list $distances $buffers
}

proc summarize {label gates print} {
  set distances {}
  set worst_gates {}
  set flop_count 0
  set buffer_count 0
  foreach gate [lsort -command {apply {{a b} {string compare [base_name $a] [base_name $b]}}} $gates] {
    lassign [gate_distances $gate] gate_distances buffers
    incr buffer_count $buffers
    if {[llength $gate_distances] == 0} {
      puts "$label: [base_name $gate] clocks no flop"
      continue
    }
    set worst [tcl::mathfunc::max {*}$gate_distances]
    lappend worst_gates [list [base_name $gate] $worst]
    lappend distances {*}$gate_distances
    incr flop_count [llength $gate_distances]
    if {$print} {
      lassign [centre $gate] gate_x gate_y
      puts [format "%s: %-48s at %6.0f %5.0f um, %3d flops, %d buffers, worst %6.1f mean %6.1f um" $label \
        [base_name $gate] $gate_x $gate_y [llength $gate_distances] $buffers $worst [mean $gate_distances]]
    }
  }
  if {$flop_count == 0} {
    error "$label: the gates clock no flop"
  }
  set worst_gates [lsort -real -index 1 $worst_gates]
  set per_gate [lmap item $worst_gates { lindex $item 1 }]
  puts [format "%s: %d flops behind %d gates through %d buffers, distance gate to flop worst %.1f mean %.1f um,\
    worst of a gate median %.1f um" $label $flop_count [llength $worst_gates] $buffer_count \
    [tcl::mathfunc::max {*}$distances] [mean $distances] [lindex $per_gate [expr {[llength $per_gate] / 2}]]]
  puts [format "%s: farthest flop %.1f um from %s" $label [lindex $worst_gates end 1] [lindex $worst_gates end 0]]
  foreach limit {50 100 200} {
    set over [llength [lmap distance $distances { if {$distance > $limit} { set distance } else continue }]]
    puts "$label: flops over $limit um from their gate $over"
  }
}

summarize advance $advance_gates 1
set entry_gates [lmap gate $advance_gates { if {[regexp {\.g_entry\[} [base_name $gate]]} { set gate } else continue }]
if {[llength $entry_gates] > 0} {
  summarize entries $entry_gates 0
}
summarize gates [dict keys $gate_level] 0
