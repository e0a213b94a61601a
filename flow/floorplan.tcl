# tsp floorplan

source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(LAYOUT_SDC)
source_wire_values

# Fix the outline, then report the utilization it gives, each flop counted
# as its scan twin
initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set swaps [dict create {*}$::env(SCAN_FLOP_MAP)]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $swaps [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $swaps [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $micron}]
lassign $::env(DIE_AREA) die_x0 die_y0 die_width die_height

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the memories in two rows along the north and south edges, ending
# near the east edge, with their pin edges facing the middle band.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
proc on_site {value} { expr {round($value / $::site_width) * $::site_width} }

set memory_rows {
  north {u_mem_frame_i u_mem_baseline} R0
  south {u_mem_frame_q u_mem_image} MX
}
foreach {row names orientation} $memory_rows {
  set x [expr {$core_right - $::env(MACRO_EAST_GAP)}]
  foreach name [lreverse $names] {
    set matches [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] "$name*"]
    if {[llength $matches] != 1} { error "floorplan: $name matches [llength $matches] macros" }
    set inst [$block findInst [lindex $matches 0]]
    set width [expr {double([[$inst getMaster] getWidth]) / $micron}]
    set height [expr {double([[$inst getMaster] getHeight]) / $micron}]
    set x [on_site [expr {$x - $width}]]
    set y [expr {$row eq "north" ? $core_top - $height : $core_bottom}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
    set x [expr {$x - $::env(MACRO_ROW_GAP)}]
  }
}

# Keep rows out from under the memories and their side halos; the pin edges
# keep their rows for capture flops, write drivers and hold buffers.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# West pins: sample j of each beat faces lane strip j, the clock sits in
# the middle, the test pins at the ends.
set memory_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $micron}]
set band_top [expr {$core_top - $memory_height - 20}]
set band_bottom [expr {$core_bottom + $memory_height + 20}]
set strips 9
set strip_height [expr {($band_top - $band_bottom) / $strips}]
set layer $::env(IO_PLACER_H)
set die_right $die_width
proc pin_at {name x y} {
  place_pin -pin_name $name -layer $::layer -location [list $x $y] -force_to_die_boundary
}

set middle [expr {$die_height / 2}]
pin_at clk_core 0 $middle
foreach {name offset} {rst_core_n -12 afe_valid 12 afe_cfg 16 afe_ready -16} {
  pin_at $name 0 [expr {$middle + $offset}]
}
for {set sample 0} {$sample < 8} {incr sample} {
  set strip_middle [expr {$band_top - ($sample + 0.5) * $strip_height}]
  for {set bit 0} {$bit < 12} {incr bit} {
    set y [expr {$strip_middle + ($bit - 5.5) * 2.52}]
    if {abs($y - $middle) < 20} { set y [expr {$y + ($y > $middle ? 20 : -20)}] }
    pin_at "afe_data\[[expr {$sample * 12 + $bit}]\]" 0 $y
  }
}
for {set chain 0} {$chain < 4} {incr chain} {
  pin_at "scan_in\[$chain\]" 0 [expr {$die_height - 20 - $chain * 5}]
  pin_at "scan_in\[[expr {$chain + 4}]\]" 0 [expr {20 + (3 - $chain) * 5}]
}
pin_at scan_en 0 [expr {$die_height - 45}]
pin_at test_mode 0 45

# East pins in order from north to south, scan outputs at the ends
set east_pins {tp_valid tp_kind}
for {set bit 11} {$bit >= 0} {incr bit -1} { lappend east_pins "tp_tag\[$bit\]" }
for {set bit 63} {$bit >= 0} {incr bit -1} { lappend east_pins "tp_data\[$bit\]" }
set pitch 5.04
set y [expr {$middle + ([llength $east_pins] - 1) * $pitch / 2}]
foreach name $east_pins {
  pin_at $name $die_right $y
  set y [expr {$y - $pitch}]
}
for {set chain 0} {$chain < 4} {incr chain} {
  pin_at "scan_out\[$chain\]" $die_right [expr {$band_top - $chain * 5}]
  pin_at "scan_out\[[expr {$chain + 4}]\]" $die_right [expr {$band_bottom + (3 - $chain) * 5}]
}

# Swap in the scan flops before the power grid is built
scan_swap

# Place the spare groups, and report the utilization with and without them.
# The revision ties follow global placement, beside the cells that read them.
set spare_area [place_spare_groups]
puts [format "floorplan: spares %.0f um2, utilization %.1f%% with them, %.1f%% without" $spare_area \
  [expr {100.0 * ($cell_area + $macro_area + $spare_area) / $core_area}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

report_design_area
save_stage 2_floorplan
