# tsp metal-only ECO on the routed release

source flow/setup.tcl
source flow/spares.tcl

# Move a pin to a net, which is made if the design lacks it, and note the
# pins of every net that changes
proc eco_connect {instance pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $instance]] }
  if {$inst eq "NULL"} { error "eco: the start has no instance $instance" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $instance has no pin $pin" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend ::eco_new_nets $net_name
  }
  set old [$iterm getNet]
  if {$old eq $net} { error "eco: $instance/$pin is on $net_name already" }
  foreach item [list $net $old] {
    if {$item eq "NULL" || [dict exists $::eco_pins_before [$item getName]]} continue
    set pins [lmap term [$item getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
    dict set ::eco_pins_before [$item getName] $pins
  }

  set touched {}
  foreach item [list $inst $net $old] {
    if {$item eq "NULL"} continue
    lappend touched $item [$item isDoNotTouch]
    $item setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach {item held} $touched { $item setDoNotTouch $held }

  foreach item [list $net $old] {
    if {$item eq "NULL"} continue
    set pins [lmap term [$item getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
    dict set ::eco_pins_after [$item getName] $pins
  }
  set area [$iterm getBBox]
  lappend ::eco_new_pins "pin $net_name [$inst getName]/$pin [$area xMin] [$area yMin] [$area xMax] [$area yMax]"
}

switch $::env(ECO_METAL_STEP) {
  patch {
    read_db $::env(ECO_START)
    set block [ord::get_db_block]

    # Find the revision cells of the new netlist and the bits that they give.
    # The cell of a bit whose output net reaches another pin is the one in use.
    set stream [open $::env(ECO_NETLIST)]
    set text [read $stream]
    close $stream
    set uses [regsub -all -line {^\s*wire\s.*$} $text {}]
    set pattern {sg13g2_tie(?:hi|lo)\s+\\u_config\.u_revision\.g_bit\[(\d+)\]\.u_(high|low)\s*\(\s*\.L_(?:HI|LO)\(\s*([^\s()]+)\s*\)\s*\)}
    set wanted [dict create]
    foreach {match bit side net} [regexp -all -inline $pattern $text] {
      set quoted [string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$} $net]
      set count [regexp -all "(^|\[^\\w\$\\\\\])${quoted}(\[^\\w\$\]|$)" $uses]
      if {$count > 1} { dict lappend wanted $bit $side }
    }

    # Find the same cells in the release's database, and the one in use
    set pairs [dict create]
    set used [dict create]
    foreach inst [$block getInsts] {
      if {![regexp {^u_config\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit side]} continue
      set pin [$inst findITerm [expr {$side eq "high" ? "L_HI" : "L_LO"}]]
      dict set pairs $bit $side $pin
      set net [$pin getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict lappend used $bit $side
      }
    }

    # Stop on anything but a pair per bit with one cell in use, in both
    set bits [lsort -integer [dict keys $pairs]]
    if {[llength $bits] == 0} { error "eco: the start database has no revision cells" }
    if {$bits ne [lsort -integer [dict keys $wanted]]} {
      error "eco: the new netlist uses revision bits [lsort -integer [dict keys $wanted]], the start has $bits"
    }
    foreach bit $bits {
      if {[llength [dict get $wanted $bit]] != 1} {
        error "eco: bit $bit of the new netlist uses [llength [dict get $wanted $bit]] cells of its pair"
      }
      if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} {
        error "eco: bit $bit of the start database lacks a cell of its pair"
      }
      if {![dict exists $used $bit] || [llength [dict get $used $bit]] != 1} {
        error "eco: bit $bit of the start database does not use exactly one cell of its pair"
      }
    }

    # Move each changed bit's net to the other cell of its pair, and the
    # open net of that cell to the one that it leaves. The moved net is
    # routed again whole later, on the lower metals where it lies.
    set moves {}
    set value_before 0
    set value_after 0
    foreach bit $bits {
      set side [dict get $used $bit]
      set target [dict get $wanted $bit]
      if {$side eq "high"} { incr value_before [expr {1 << $bit}] }
      if {$target eq "high"} { incr value_after [expr {1 << $bit}] }
      if {$side eq $target} continue

      set old_pin [dict get $pairs $bit $side]
      set new_pin [dict get $pairs $bit $target]
      set net [$old_pin getNet]
      set open [$new_pin getNet]
      if {$open ne "NULL" && [$open getWire] ne "NULL"} { error "eco: the open net [$open getName] has wiring" }
      set touched {}
      foreach item [list $net $open [$old_pin getInst] [$new_pin getInst]] {
        if {$item eq "NULL"} continue
        lappend touched $item [$item isDoNotTouch]
        $item setDoNotTouch 0
      }
      $old_pin disconnect
      if {$open ne "NULL"} { $new_pin disconnect }
      $new_pin connect $net
      if {$open ne "NULL"} { $old_pin connect $open }
      foreach {item held} $touched { $item setDoNotTouch $held }

      # Move the release's keep-out from the pin now used to the one left open
      clear_pin $new_pin
      obstruct_pin $old_pin

      set line [list [$net getName]]
      foreach pin [list $old_pin $new_pin] {
        set area [$pin getBBox]
        if {$pin eq $new_pin} { lappend line "[[$pin getInst] getName]/[[$pin getMTerm] getName]" }
        lappend line [$area xMin] [$area yMin] [$area xMax] [$area yMax]
      }
      lappend moves [join $line]
      set names [lmap pin [list $old_pin $new_pin] { string map {\\ {}} [[$pin getInst] getName] }]
      puts "eco: bit $bit, net [$net getName] moves from [lindex $names 0] to [lindex $names 1]"
    }
    puts [format "eco: revision 0x%02x to 0x%02x, %d nets moved" $value_before $value_after [llength $moves]]
    if {[llength $moves] == 0} { error "eco: the new netlist changes no revision bit" }

    # Rewire the change onto spare cells, as its connection list gives
    set ::eco_pins_before [dict create]
    set ::eco_pins_after [dict create]
    set ::eco_new_nets {}
    set ::eco_new_pins {}
    if {$::env(ECO_CONNECTIONS) ne ""} {
      source $::env(ECO_CONNECTIONS)
    }

    # A net that lost a pin, or is new, is routed again whole. One that
    # only gained pins keeps its wiring and gets a branch to each new pin.
    set changes {}
    foreach name [lsort [dict keys $::eco_pins_after]] {
      set before [lsort [dict get $::eco_pins_before $name]]
      set after [lsort [dict get $::eco_pins_after $name]]
      set lost [llength [lmap pin $before { if {$pin in $after} continue; set pin }]]
      set kind [expr {$name in $::eco_new_nets || $lost > 0 ? "whole" : "branch"}]
      lappend changes "$kind $name"
      puts "eco: net $name, [llength $before] pins to [llength $after], routed [expr {$kind eq "whole" ? "again whole" : "with branches"}]"
    }
    set changes [concat $changes $::eco_new_pins]

    # Take the release's keep-outs off the spare pins that the change uses
    set cleared 0
    foreach name [dict keys $::eco_pins_after] {
      foreach pin [dict get $::eco_pins_after $name] {
        if {$pin in [dict get $::eco_pins_before $name]} continue
        set slash [string last / $pin]
        set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
        incr cleared [clear_pin [$inst findITerm [string range $pin [expr {$slash + 1}] end]]]
      }
    }
    puts "eco: $cleared keep-out shapes taken off the pins that the change uses"
    set stream [open $build_dir/9_metal.changes w]
    puts $stream [join $changes \n]
    close $stream
    puts "eco: [llength [dict keys $::eco_pins_after]] nets rewired, [llength $::eco_new_nets] of them new"

    set stream [open $build_dir/9_metal.moves w]
    puts $stream [join $moves \n]
    close $stream
    write_def $build_dir/9_metal_patch.def
    write_verilog $build_dir/9_metal_patch.v

    # Estimate the new paths, and the released paths through each net that
    # gained a branch, from the placement with the built clock tree
    if {[llength $::eco_new_pins] > 0} {
      set ::clock_tree_built 1
      read_sdc $::env(LAYOUT_SDC)
      set_propagated_clock [all_clocks]
      source_wire_values
      estimate_parasitics -placement
      set points {}
      foreach point $::env(ECO_ESTIMATE) {
        set pins [get_pins -quiet $point]
        if {[llength $pins] == 0} { set pins [get_ports -quiet $point] }
        if {[llength $pins] == 0} { error "eco: the estimate's point $point matches nothing" }
        foreach pin $pins { lappend points -to $pin }
      }
      foreach name [lsort [dict keys $::eco_pins_after]] {
        if {"branch $name" in $changes} { lappend points -through [get_nets $name] }
      }
      foreach {way point} $points {
        set line "eco: estimate $way [get_full_name $point]"
        foreach {corner kind} {slow max fast min} {
          set path [lindex [find_timing_paths $way $point -path_delay $kind -scenes $corner] 0]
          set slack [expr {$path eq "" ? "untimed" : [format %.3f [get_property $path slack]]}]
          append line ", $kind $corner $slack"
        }
        puts $line
      }
    }
  }

  route {
    # Route in a scratch session from the DEF, since the router moves
    # neighbours and clock trunks even under FIXED wires and dont_touch. In
    # its DEF every other net is special wiring, with its shapes as drawn,
    # so that the router only sees them as metal to avoid. A moved net keeps
    # its pins, and a freed net a pin at each point where the rest of its
    # wiring, held by a stand-in net, is to be joined again.
    read_def $build_dir/9_metal_hold.def
    set block [ord::get_db_block]

    # Route the cut nets on Metal2 and Metal3 alone. A net that keeps its
    # wiring may have some on Metal4 and Metal5, which the router would tear
    # up beyond its top layer, so those layers are blocked everywhere but
    # round that wiring.
    set cells [llength [$block getInsts]]
    set tech [ord::get_db_tech]
    set stream [open $build_dir/9_metal_blockages.txt]
    foreach line [split [string trim [read $stream]] \n] {
      lassign $line layer x0 y0 x1 y1
      odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    close $stream
    set_routing_layers -signal Metal2-Metal3
    global_route
    detailed_route -output_drc $build_dir/reports/9_metal_drc.rpt -bottom_routing_layer Metal2 \
      -top_routing_layer Metal5
    if {[llength [$block getInsts]] != $cells} { error "eco: the router added cells" }

    # Count the violations that touch a routed net. Those between held or
    # stand-in nets and the blockages alone come from this session's set-up.
    set routed {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} { lappend routed "net:[$net getName]" }
    }
    set stream [open $build_dir/reports/9_metal_drc.rpt]
    set report [read $stream]
    close $stream
    set violations 0
    set held 0
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
      set ours [lmap source [split [string trim $sources]] { if {$source ni $routed} continue; set source }]
      if {[llength $ours] > 0} { incr violations } else { incr held }
    }
    puts "eco: $violations violations of the routed nets, $held between held wiring and blockages alone"
    if {$violations > 0} {
      error "eco: the cut nets route with violations, see $build_dir/reports/9_metal_drc.rpt"
    }

    # Write the new wiring alone, without the held shapes, some of which a
    # DEF cannot hold as special wiring
    foreach net [$block getNets] {
      if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { $net destroySWires }
    }
    write_def $build_dir/9_metal_route.def
  }

  save {
    read_def $build_dir/9_metal_joined.def
    save_stage 9_metal
    write_verilog $build_dir/9_metal.v
  }
}
