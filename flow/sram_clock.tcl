# SRAM clock advance (specification, Speed grades)
#
# An SRAM's read path needs more than a period at 140 MHz, so the SRAMs are
# clocked ahead of the flops that capture their outputs. The tree builder
# balances the SRAM clock pins against the registers, and gives them leaf
# buffers of their own. Each such leaf buffer is then moved up its clock
# path: its input leaves its parent's net for the net of an earlier stage,
# the one that brings the SRAMs' arrival nearest to the planned advance
# (SRAM_CLOCK_ADVANCE, in ns, ahead of the earliest of their capture flops
# at the slow corner, without derate, on placement parasitics). A parent
# that is left without loads is removed, and so on up the path. The stage
# stops if an SRAM's advance ends outside SRAM_CLOCK_ADVANCE_MIN to _MAX.

# Arrival at a pin, late, at the corner with the latest one
proc sram_clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  return [get_property $pin arrival_max_rise]
}

# The read-capture flops' clock pins of an SRAM instance u_mem_X.u_ram are
# those of the flops u_mem_X.read_data[*]
proc sram_capture_clock_pins {sram_name} {
  set prefix [string range $sram_name 0 [expr {[string last . $sram_name] - 1}]]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    # The database keeps the brackets of a bus bit escaped
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "$prefix.read_data\[" $name] == 0 && [$inst findITerm CLK] ne "NULL"} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  if {[llength $pins] == 0} {
    error "sram clock: no read-capture flops named $prefix.read_data\[*\]"
  }
  return $pins
}

proc sram_clock_earliest {pins} {
  set earliest {}
  foreach pin $pins {
    lappend earliest [sram_clock_arrival $pin]
  }
  return [tcl::mathfunc::min {*}$earliest]
}

# Driver instance of a net, or NULL
proc sram_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc sram_clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc advance_sram_clocks {} {
  set block [ord::get_db_block]
  set aim $::env(SRAM_CLOCK_ADVANCE)

  # Measure the tree without the on-chip derate, as the clock check does
  unset_timing_derate
  estimate_parasitics -placement

  # The SRAMs' leaf nets, each with the SRAMs that it clocks
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram} continue
    set net [[$inst findITerm A_CLK] getNet]
    dict lappend leaves [$net getName] [$inst getName]
  }
  if {[llength [dict keys $leaves]] == 0} {
    error "sram clock: no SRAM clock nets"
  }

  dict for {leaf_name srams} $leaves {
    set leaf_net [$block findNet $leaf_name]
    foreach iterm [sram_clock_loads $leaf_net] {
      if {[[[$iterm getInst] getMaster] getName] ne $::sram} {
        error "sram clock: $leaf_name also clocks [[$iterm getInst] getName]; the SRAMs need a leaf of their own"
      }
    }
    set leaf [sram_clock_driver $leaf_net]
    if {$leaf eq "NULL" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
      error "sram clock: $leaf_name is not driven by a clock buffer"
    }

    # The advance that the leaf has now, the least over its SRAMs
    set lead {}
    foreach sram $srams {
      set arrival [sram_clock_arrival $sram/A_CLK]
      set earliest [sram_clock_earliest [sram_capture_clock_pins $sram]]
      lappend lead [expr {$earliest - $arrival}]
    }
    set lead [tcl::mathfunc::min {*}$lead]

    # Walk up from the leaf's input: each earlier net gains the arrival
    # between its driver's output and the leaf's input
    set leaf_input [sram_clock_arrival "[$leaf getName]/A"]
    set best_net [[$leaf findITerm A] getNet]
    set best_gain 0.0
    set net $best_net
    while {1} {
      set driver [sram_clock_driver $net]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      set upstream [[$driver findITerm A] getNet]
      set gain [expr {$leaf_input - [sram_clock_arrival "[$driver getName]/A"]}]
      if {abs($lead + $gain - $aim) < abs($lead + $best_gain - $aim) && [llength [sram_clock_loads $upstream]] < 8} {
        set best_net $upstream
        set best_gain $gain
      }
      set net $upstream
    }
    puts [format "sram clock: %s (%s) leads its capture flops by %.3f ns; taps %s for about %.3f ns more" \
      [$leaf getName] [join $srams ", "] $lead [$best_net getName] $best_gain]

    set old_net [[$leaf findITerm A] getNet]
    if {$best_net ne $old_net} {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $best_net

      # Remove the buffers that the move left without loads
      set net $old_net
      while {[llength [sram_clock_loads $net]] == 0} {
        set driver [sram_clock_driver $net]
        if {$driver eq "NULL"} break
        set upstream [[$driver findITerm A] getNet]
        puts "sram clock: removed [$driver getName], which drove nothing"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
      }
    }
    set_dont_touch [get_cells [$leaf getName]]
  }

  # Report the advance as built, and stop outside the plan
  estimate_parasitics -placement
  set off_plan {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram} continue
    set sram [$inst getName]
    set earliest [sram_clock_earliest [sram_capture_clock_pins $sram]]
    set arrival [sram_clock_arrival $sram/A_CLK]
    set lead [expr {$earliest - $arrival}]
    puts [format "sram clock: %s at %.3f ns, its earliest capture flop at %.3f ns, advance %.3f ns (aim %.2f)" \
      $sram $arrival $earliest $lead $aim]
    if {$lead < $::env(SRAM_CLOCK_ADVANCE_MIN) || $lead > $::env(SRAM_CLOCK_ADVANCE_MAX)} {
      lappend off_plan $sram
    }
  }
  if {[llength $off_plan] > 0} {
    error "sram clock: [join $off_plan {, }] outside $::env(SRAM_CLOCK_ADVANCE_MIN) to $::env(SRAM_CLOCK_ADVANCE_MAX) ns"
  }

  # Restore the constraints' derates for the repairs
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
}
