# tsp functional ECO on the routed release

source flow/setup.tcl
source flow/repair.tcl
read_db $::env(ECO_START)
read_sdc $::env(LAYOUT_SDC)
source_wire_values
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set added {}
set targets [dict create]

# Patch commands that the plan calls. Each finds its objects by name and
# stops on one that the start database lacks.
proc plan_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name in the start database" }
  return $inst
}

proc plan_net {kind name} {
  if {$kind eq "new"} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name in the start database" }
  return $net
}

# Connect a pin as the plan says; a constant waits for the cell's place
proc connect_planned {inst pin kind value} {
  if {$kind eq "constant"} {
    dict lappend ::constant_pins $inst [list $pin $value]
    return
  }
  [$inst findITerm $pin] connect [plan_net $kind $value]
}

proc eco_cell {name master pins} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
  foreach {pin kind value} $pins { connect_planned $inst $pin $kind $value }
  lappend ::added $inst
  return $inst
}

proc eco_register {name master like pins} {
  set inst [eco_cell $name $master $pins]
  dict set ::registers $inst [plan_inst $like]
}

proc eco_reconnect {instance pin kind value} {
  set iterm [[plan_inst $instance] findITerm $pin]
  $iterm disconnect
  $iterm connect [plan_net $kind $value]
}

proc eco_remove {instance} {
  set inst [plan_inst $instance]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend ::emptied $net }
  }
  odb::dbInst_destroy $inst
}

# Route the patch's nets again on the incremental global route
remove_fillers
global_route -start_incremental
set before [net_pins]
set constant_pins [dict create]
set registers [dict create]
set emptied {}

# Apply the plan
source $::env(ECO_PLAN)
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
puts "eco: [llength $added] cells added"

# Place each new cell at the centre of the cells that it connects to. A net's
# driver stands for an input, and a net's loads for an output. Cells that
# only reach other new cells take their places from them.
proc centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {[$net getName] eq "scan_en"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$iterm isOutputSignal] == [$other isOutputSignal]} continue
      if {[lsearch -exact $::added $peer] >= 0 && ![dict exists $::targets $peer]} continue
      if {[dict exists $::targets $peer]} {
        lassign [dict get $::targets $peer] x y
      } else {
        lassign [$peer getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} { return {} }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

for {set round 0} {$round < 20 && [dict size $targets] < [llength $added]} {incr round} {
  foreach inst $added {
    if {[dict exists $targets $inst]} continue
    set place [centre $inst]
    if {$place ne {}} { dict set targets $inst $place }
  }
}
if {[dict size $targets] < [llength $added]} { error "eco: some new cells connect to nothing placed" }

# Where every leaf of the neighbour's clock is full, give the register a leaf
# buffer of its own: a twin of the nearest leaf's driver, beside it on the
# same input net, provided that net can take one more load. Beside it, the
# new buffer adds only its pin to the tree above.
proc clock_leaf_buffer {inst leaves} {
  lassign [dict get $::targets $inst] x y
  set choices {}
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
      set parent [[$driver findITerm A] getNet]
      if {[llength [$parent getITerms]] - 1 >= $::max_fanout} continue
      lassign [$driver getLocation] dx dy
      lappend choices [list [expr {abs($dx - $x) + abs($dy - $y)}] $driver $parent]
    }
  }
  if {[llength $choices] == 0} { error "eco: no leaf or leaf driver beside [$inst getName] can take a load" }
  lassign [lindex [lsort -integer -index 0 $choices] 0] distance driver parent
  set buffer [odb::dbInst_create $::block [$driver getMaster] "eco_clock_leaf_[llength $::added]"]
  set net [odb::dbNet_create $::block "eco_clock_leaf_net_[llength $::added]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  lappend ::added $buffer
  dict set ::targets $buffer [$driver getLocation]
  puts "eco: leaf buffer [$buffer getName] ([[$driver getMaster] getName]) on [$parent getName] for [$inst getName]"
  return $net
}

# The registers on a clock's leaves, nearest to a place first
proc nearest_flops {inst leaves x y} {
  set flops {}
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      set flop [$iterm getInst]
      if {$flop eq $inst || [$iterm isOutputSignal]} continue
      lassign [$flop getLocation] fx fy
      lappend flops [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
    }
  }
  return [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]
}

# Clock each new register from the leaf of its neighbour's clock with the
# fewest sinks near it, and insert it in the neighbour's scan chain
set max_fanout 8
dict for {inst like} $registers {
  lassign [dict get $targets $inst] x y

  # Walk up to the clock gate or root that drives the neighbour, then down
  # to every leaf below it
  set net [[$like findITerm CLK] getNet]
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set flops 0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal]} continue
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm X] getNet]
      } else {
        incr flops
      }
    }
    if {$flops > 0} { lappend leaves $net }
  }
  set candidates {}
  foreach net $leaves {
    set sinks 0
    set distance Inf
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr sinks
      lassign [[$iterm getInst] getLocation] fx fy
      set distance [expr {min($distance, abs($fx - $x) + abs($fy - $y))}]
    }
    if {$sinks < $max_fanout} { lappend candidates [list $distance $net] }
  }
  if {[llength $candidates] > 0} {
    set leaf [lindex [lsort -real -index 0 $candidates] 0 1]
  } else {
    set leaf [clock_leaf_buffer $inst $leaves]
  }
  [$inst findITerm CLK] connect $leaf

  # Shift through the nearest register of the same clock that does not end
  # its chain, so that every chain still ends on a register that reset clears
  set neighbours [nearest_flops $inst $leaves $x $y]
  set previous {}
  foreach flop $neighbours {
    set shift_net [[$flop findITerm Q] getNet]
    set next {}
    foreach load [$shift_net getITerms] {
      if {[[$load getMTerm] getName] eq "SCD"} { lappend next $load }
    }
    if {[llength $next] == 1} {
      set previous $flop
      set next [lindex $next 0]
      break
    }
  }
  if {$previous eq {}} { error "eco: no register beside [$inst getName] shifts into another" }
  $next disconnect
  $next connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $shift_net

  # Take the shift enable from the nearest register whose enable net has room
  set enable {}
  foreach flop $neighbours {
    set net [[$flop findITerm SCE] getNet]
    if {[llength [$net getITerms]] - 1 < $max_fanout} {
      set enable $net
      break
    }
  }
  if {$enable eq {}} { error "eco: no shift enable net beside [$inst getName] can take a load" }
  set held [$enable isDoNotTouch]
  $enable setDoNotTouch 0
  [$inst findITerm SCE] connect $enable
  $enable setDoNotTouch $held
  puts "eco: [$inst getName] on [$leaf getName], shifting from [$previous getName] into [[$next getInst] getName]"
}

dict for {inst place} $targets {
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# Legalise the new cells alone: every start cell is locked where it stands
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  dict set start_status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $start_status { $inst setPlacementStatus $status }
check_placement -verbose

# Tie constant inputs to the nearest tie cell of their value
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_tiehi"} { lappend ties [list 1 [[$inst findITerm L_HI] getNet] {*}[$inst getLocation]] }
  if {$master eq "sg13g2_tielo"} { lappend ties [list 0 [[$inst findITerm L_LO] getNet] {*}[$inst getLocation]] }
}
dict for {inst pins} $constant_pins {
  lassign [$inst getLocation] x y
  foreach item $pins {
    lassign $item pin value
    set best {}
    set nearest Inf
    foreach tie $ties {
      lassign $tie level net tx ty
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$level == $value && $distance < $nearest} {
        set nearest $distance
        set best $net
      }
    }
    if {$best eq {}} { error "eco: no tie cell for constant $value" }
    [$inst findITerm $pin] connect $best
  }
}

# Report the new cells where they stand
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco: added %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Route the nets whose pins changed
global_connect
set touched [unroute_changed $before]
puts "eco: [llength $touched] nets touched"
set stream [open $build_dir/9_patch.nets w]
puts $stream [join $touched \n]
close $stream
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/9_patch_drc.rpt

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage 9_patch
write_verilog $build_dir/9_patch.v
