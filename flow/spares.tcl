# tsp spare cells and revision ties

# Map the row segments by row number, counted from the core's bottom edge,
# and start with no area taken
proc read_rows {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set ::site_width [expr {double([$site getWidth]) / $units}]
  set ::row_height [expr {double([$site getHeight]) / $units}]
  lassign $::env(CORE_AREA) ::core_x0 ::core_y0
  set ::row_segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set number [expr {round(([$box yMin] / double($units) - $::core_y0) / $::row_height)}]
    dict lappend ::row_segments $number [list [expr {double([$box xMin]) / $units}] \
      [expr {double([$box xMax]) / $units}] [$row getOrient]]
  }
  set ::taken_areas {}
}

# Take a box in microns, as every row and site that it touches
proc take_box {x0 y0 x1 y1} {
  set bottom [expr {int(floor(($y0 - $::core_y0) / $::row_height + 1e-6))}]
  set top [expr {int(ceil(($y1 - $::core_y0) / $::row_height - 1e-6))}]
  lappend ::taken_areas [list $x0 $bottom $x1 $top]
}

proc take_instance {inst} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  take_box [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]
}

# An area is free when one row segment holds each of its rows and no taken
# area overlaps it
proc area_free {x row width height} {
  for {set number $row} {$number < $row + $height} {incr number} {
    if {![dict exists $::row_segments $number]} { return 0 }
    set inside 0
    foreach segment [dict get $::row_segments $number] {
      lassign $segment left right
      if {$left <= $x + 1e-6 && $x + $width <= $right + 1e-6} { set inside 1 }
    }
    if {!$inside} { return 0 }
  }
  foreach box $::taken_areas {
    lassign $box left bottom right top
    if {$x < $right - 1e-6 && $x + $width > $left + 1e-6 && $row < $top && $row + $height > $bottom} { return 0 }
  }
  return 1
}

# Steps of a number of sites and of one row, nearest first, within a radius
proc search_steps {radius sites} {
  set step [expr {$sites * $::site_width}]
  set columns [expr {int($radius / $step)}]
  set rows [expr {int($radius / $::row_height)}]
  set steps {}
  for {set dx -$columns} {$dx <= $columns} {incr dx} {
    for {set dy -$rows} {$dy <= $rows} {incr dy} {
      set distance [expr {abs($dx) * $step + abs($dy) * $::row_height}]
      if {$distance <= $radius} { lappend steps [list [expr {$dx * $step}] $dy $distance] }
    }
  }
  return [lsort -real -index 2 $steps]
}

# Find the free area nearest a centre, as its lower left site and row, and
# take it
proc claim_area {centre_x centre_y width height steps} {
  set x [expr {$::core_x0 + round(($centre_x - $width / 2.0 - $::core_x0) / $::site_width) * $::site_width}]
  set row [expr {round(($centre_y - $height * $::row_height / 2.0 - $::core_y0) / $::row_height)}]
  foreach step $steps {
    lassign $step dx dy
    if {[area_free [expr {$x + $dx}] [expr {$row + $dy}] $width $height]} {
      set x [expr {$x + $dx}]
      set row [expr {$row + $dy}]
      lappend ::taken_areas [list $x $row [expr {$x + $width}] [expr {$row + $height}]]
      return [list $x $row]
    }
  }
  return {}
}

proc master_width {name} {
  expr {double([[[ord::get_db] findMaster $name] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Place a cell on a row, in the row's orientation, fixed for every later
# stage. A cell that the netlist lacks is made.
proc place_fixed {name master x row} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name] }
  $inst setOrient [lindex [dict get $::row_segments $row] 0 2]
  $inst setLocation [expr {round($x * $units)}] [expr {round(($::core_y0 + $row * $::row_height) * $units)}]
  $inst setPlacementStatus FIRM
  return $inst
}

proc instance_centre {inst} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# Place the spare groups on a lattice and tie their inputs; returns their
# cell area in um2
proc place_spare_groups {} {
  set block [ord::get_db_block]
  read_rows

  # Keep SPARE_PIN_EDGE_ROWS rows beyond each memory's pin edge and halo
  # clear, since the floorplan keeps them for capture flops, write drivers
  # and hold buffers
  set units [$block getDbUnitsPerMicron]
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set depth [expr {$halo_y + $::env(SPARE_PIN_EDGE_ROWS) * $::row_height}]
  set pin_edges {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $units}]
    set y0 [expr {double([$box yMin]) / $units}]
    set x1 [expr {double([$box xMax]) / $units}]
    set y1 [expr {double([$box yMax]) / $units}]
    set pins_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      set pins_y [expr {$pins_y + ([$pin yMin] + [$pin yMax]) / 2.0 / $units}]
      incr pins
    }
    if {$pins == 0} { error "floorplan: [$inst getName] has no signal pins" }
    if {$pins_y / $pins < ($y0 + $y1) / 2} {
      set edge [list [expr {$x0 - $halo_x}] [expr {$y0 - $depth}] [expr {$x1 + $halo_x}] $y0]
    } else {
      set edge [list [expr {$x0 - $halo_x}] $y1 [expr {$x1 + $halo_x}] [expr {$y1 + $depth}]]
    }
    take_box {*}$edge
    lappend pin_edges $edge
  }

  # A group is three abutted rows of nearly equal width, listed from south to
  # north and each from west to east, with one tie-low cell for every eight
  # data inputs or fewer
  set group_rows {
    {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_and2_1
     sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a21o_1 sg13g2_tielo sg13g2_tielo sg13g2_tielo}
    {sg13g2_xor2_1 sg13g2_buf_4 sg13g2_a22oi_1 sg13g2_nand4_1 sg13g2_nor4_1 sg13g2_buf_2 sg13g2_mux2_1
     sg13g2_tielo sg13g2_tielo}
    {sg13g2_sdfrbpq_1 sg13g2_tiehi sg13g2_mux2_1 sg13g2_tielo sg13g2_inv_1}
  }
  set row_widths {}
  foreach masters $group_rows {
    set width 0.0
    foreach master $masters { set width [expr {$width + [master_width $master]}] }
    lappend row_widths $width
  }
  set group_width [tcl::mathfunc::max {*}$row_widths]
  set group_height [llength $group_rows]

  # Group centres: the lattice, then the middle of each lattice cell in the
  # dense area
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  lassign $::env(SPARE_PITCH) pitch_x pitch_y
  lassign $::env(SPARE_DENSE_AREA) dense_x0 dense_y0 dense_x1 dense_y1
  set centres {}
  for {set y [expr {$core_y0 + $pitch_y / 2.0}]} {$y < $core_y1} {set y [expr {$y + $pitch_y}]} {
    for {set x [expr {$core_x0 + $pitch_x / 2.0}]} {$x < $core_x1} {set x [expr {$x + $pitch_x}]} {
      lappend centres [list $x $y]
    }
  }
  set lattice_count [llength $centres]
  for {set y [expr {$core_y0 + $pitch_y}]} {$y < $core_y1} {set y [expr {$y + $pitch_y}]} {
    for {set x [expr {$core_x0 + $pitch_x}]} {$x < $core_x1} {set x [expr {$x + $pitch_x}]} {
      if {$x >= $dense_x0 && $x <= $dense_x1 && $y >= $dense_y0 && $y <= $dense_y1} { lappend centres [list $x $y] }
    }
  }

  # A centre over a memory, its halo or its pin-edge rows takes the nearest
  # free rows within half a pitch
  set steps [search_steps [expr {min($pitch_x, $pitch_y) / 2.0}] 10]
  set clock_net [[$block findBTerm clk_core] getNet]
  set scan_enable [$block findNet scan_en]
  set group 0
  set moved {}
  set spare_cells {}
  set spare_nets {}
  set spare_area 0.0
  set largest_share 0
  set nearest_edge ""
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set place [claim_area $centre_x $centre_y $group_width $group_height $steps]
    if {$place eq ""} { error "floorplan: no free rows within [lindex $steps end 2] um of spare group centre $centre" }
    lassign $place group_x group_row
    set group_y0 [expr {$core_y0 + $group_row * $::row_height}]
    set group_y1 [expr {$group_y0 + $group_height * $::row_height}]
    set shift [expr {abs($group_x + $group_width / 2 - $centre_x) + abs(($group_y0 + $group_y1) / 2 - $centre_y)}]
    if {$shift > $::row_height} { lappend moved [format %.0f $shift] }
    foreach edge $pin_edges {
      lassign $edge left bottom right top
      if {$group_x + $group_width <= $left || $group_x >= $right} continue
      set gap [expr {max($bottom - $group_y1, $group_y0 - $top)}]
      if {$nearest_edge eq "" || $gap < $nearest_edge} { set nearest_edge $gap }
    }

    # Place the cells
    set prefix [format "spare_g%02d" $group]
    set counts [dict create]
    set low_ties {}
    set high_tie ""
    set cells {}
    for {set row 0} {$row < $group_height} {incr row} {
      set x $group_x
      foreach master [lindex $group_rows $row] {
        set kind [string range $master 7 end]
        dict incr counts $kind
        set name "${prefix}_${kind}_[expr {[dict get $counts $kind] - 1}]"
        set inst [place_fixed $name $master $x [expr {$group_row + $row}]]
        set x [expr {$x + [master_width $master]}]
        set spare_area [expr {$spare_area + [master_width $master] * $::row_height}]
        lappend spare_cells $inst
        switch $kind {
          tielo { lappend low_ties $inst }
          tiehi { set high_tie $inst }
          default { lappend cells $inst }
        }
      }
    }

    # Tie the data inputs low in equal shares, in row order. The register
    # takes the clock, the scan enable and a high reset, and the scan
    # stitch gives it SCD.
    set high [odb::dbNet_create $block "${prefix}_high"]
    [$high_tie findITerm L_HI] connect $high
    lappend spare_nets $high
    set inputs {}
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SCE { $iterm connect $scan_enable }
          SCD {}
          RESET_B { $iterm connect $high }
          default { lappend inputs $iterm }
        }
      }
    }
    set ties [llength $low_ties]
    set share [expr {([llength $inputs] + $ties - 1) / $ties}]
    if {$share > 8} {
      error "floorplan: spare group $prefix ties $share inputs to one cell, over the fanout limit of 8"
    }
    set largest_share [expr {max($largest_share, $share)}]
    for {set tie 0} {$tie < $ties} {incr tie} {
      set low [odb::dbNet_create $block "${prefix}_low_$tie"]
      [[lindex $low_ties $tie] findITerm L_LO] connect $low
      lappend spare_nets $low
      set first [expr {$tie * [llength $inputs] / $ties}]
      set last [expr {($tie + 1) * [llength $inputs] / $ties - 1}]
      foreach iterm [lrange $inputs $first $last] { $iterm connect $low }
    }
    incr group
  }
  if {$group != $::env(SPARE_GROUPS)} {
    error "floorplan: the lattice gives $group spare groups, the settings plan $::env(SPARE_GROUPS)"
  }
  puts [format "floorplan: %d spare groups, %d on a %.0f x %.0f um lattice and %d in the dense area, %d moved onto\
    rows by up to %s um" $group $lattice_count $pitch_x $pitch_y [expr {$group - $lattice_count}] [llength $moved] \
    [expr {[llength $moved] ? [tcl::mathfunc::max {*}$moved] : 0}]]
  puts [format "floorplan: spare group %.2f x %.2f um (rows %s um), %d cells, at most %d inputs to a tie-low cell" \
    $group_width [expr {$group_height * $::row_height}] [join [lmap width $row_widths { format %.2f $width }] " "] \
    [expr {[llength $spare_cells] / $group}] $largest_share]
  if {$nearest_edge ne ""} {
    puts [format "floorplan: nearest spare group %.1f rows beyond a memory's pin edge and halo" \
      [expr {($nearest_edge + $::env(SPARE_PIN_EDGE_ROWS) * $::row_height) / $::row_height}]]
  }

  # Keep the spare gates and their ties as placed. The spare registers stay
  # free until the clock tree is built, since the tree builder stops on a
  # register under dont_touch.
  foreach inst $spare_cells {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} { $inst setDoNotTouch 1 }
  }
  foreach net $spare_nets { $net setDoNotTouch 1 }
  return $spare_area
}

# The revision field's pairs by bit: tie-high, tie-low, the used tie, its
# bit net and the cell that reads it
proc revision_ties {} {
  set block [ord::get_db_block]
  set pairs {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set cells {}
    foreach {side pin} {high L_HI low L_LO} {
      # The names stand escaped in the database
      set name "u_config.u_revision.g_bit\\\[$bit\\\].u_$side"
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "revision: the netlist lacks $name" }
      set net [[$inst findITerm $pin] getNet]
      set readers {}
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { lappend readers [$iterm getInst] }
        }
      }
      lappend cells $inst $net $readers
    }
    lassign $cells high high_net high_readers low low_net low_readers
    if {[llength $high_readers] + [llength $low_readers] != 1} {
      error "revision: bit $bit reads [llength $high_readers] tie-high and [llength $low_readers] tie-low loads,\
        not one load"
    }
    if {[llength $high_readers]} {
      lappend pairs [list $bit $high $low $high $high_net [lindex $high_readers 0]]
    } else {
      lappend pairs [list $bit $high $low $low $low_net [lindex $low_readers 0]]
    }
  }
  return $pairs
}

# Place each revision pair abutted on the free sites nearest the cell that
# reads its bit, the used tie next to the reader, and fix it. Ordinary cells
# are legalized around the pairs later.
proc place_revision_ties {} {
  set block [ord::get_db_block]
  read_rows
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { take_instance $inst }
  }
  set pair_width [expr {[master_width sg13g2_tiehi] + [master_width sg13g2_tielo]}]
  set bound $::env(REVISION_READER_DISTANCE)
  set steps [search_steps $bound 1]
  foreach pair [revision_ties] {
    lassign $pair bit high low used net reader
    lassign [instance_centre $reader] reader_x reader_y

    # Find the place with the reader's own sites taken, then free them
    set reader_index [llength $::taken_areas]
    take_instance $reader
    set place [claim_area $reader_x $reader_y $pair_width 1 $steps]
    set ::taken_areas [lreplace $::taken_areas $reader_index $reader_index]
    if {$place eq ""} { error "revision: no free sites within $bound um of [$reader getName], the reader of bit $bit" }
    lassign $place left row

    # Put the used tie on the reader's side of the pair
    set unused [expr {$used eq $high ? $low : $high}]
    if {$left + $pair_width / 2 < $reader_x} {
      set order [list $unused $used]
    } else {
      set order [list $used $unused]
    }
    set x $left
    foreach inst $order {
      set master [[$inst getMaster] getName]
      place_fixed [$inst getName] $master $x $row
      set x [expr {$x + [master_width $master]}]
    }
    lassign [instance_centre $used] used_x used_y
    puts [format "revision: bit %d pair at %.2f %.2f, its %s %.2f um from the reader %s (%s)" $bit $left \
      [expr {$::core_y0 + $row * $::row_height}] [expr {$used eq $high ? "tie-high" : "tie-low"}] \
      [expr {abs($used_x - $reader_x) + abs($used_y - $reader_y)}] [$reader getName] [[$reader getMaster] getName]]
  }
}

# Obstruct Metal2 over each shape of every open pin of the spare cells and
# revision ties (a pin on no net, or alone on its net), so that no signal
# wire lies where a metal-only change drops its Via1 onto the pin. The
# router keeps its spacing from each obstruction. A pin's bounding box
# would shut in the inputs beside it.
proc keep_open_pins_clear {} {
  set block [ord::get_db_block]
  set revision {}
  foreach pair [revision_ties] { lappend revision [lindex $pair 1] [lindex $pair 2] }
  set pins 0
  set shapes 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && $inst ni $revision} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
      incr shapes [obstruct_pin $iterm]
      incr pins
    }
  }
  puts "spares: Metal2 obstructed over $shapes shapes of $pins open pins"
}

# The Metal1 shapes of a placed pin, in database units
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal1"} continue
      lassign [place_box $master [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      lappend shapes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $shapes
}

proc obstruct_pin {iterm} {
  set block [ord::get_db_block]
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  set shapes [pin_shapes $iterm]
  foreach shape $shapes { odb::dbObstruction_create $block $metal2 {*}$shape }
  return [llength $shapes]
}

# Remove the obstructions over a pin that a change connects
proc clear_pin {iterm} {
  set shapes [pin_shapes $iterm]
  set removed 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "Metal2"} continue
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $shapes} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  return $removed
}

# A master's box in an orientation, from the instance's origin
proc place_box {master orient x1 y1 x2 y2} {
  set width [$master getWidth]
  set height [$master getHeight]
  switch $orient {
    R0 { return [list $x1 $y1 $x2 $y2] }
    MX { return [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
    MY { return [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
    R180 { return [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
  }
  error "spares: orientation $orient of [$master getName] is not handled"
}
