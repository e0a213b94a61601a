# tsp final reports

source flow/setup.tcl

# The last repaired stage: the timing ECO's, or an ECO's of its own
set from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "8_eco"}]
load_stage $from
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Check the layout
check_placement
check_antennas -report_file $build_dir/reports/final_antenna.rpt
drt::check_drc -output_file $build_dir/reports/final_drc.rpt

# Report the routed utilization and the spares' share of the cells, fill
# cells left out
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cells 0
set spares 0
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $::env(FILL_CELLS)} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
  }
}
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "final: %d cells with the spares, %d without, %d spares (%.2f%% of the cells)" \
  $cells [expr {$cells - $spares}] $spares [expr {100.0 * $spares / $cells}]]
puts [format "final: utilization %.1f%% with the spares, %.1f%% without (cells %.0f um2, spares %.0f um2,\
  macros %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}] $cell_area $spare_area $macro_area]

# Save before extraction, which leaves out the router's patches
save_stage final
write_verilog $build_dir/final.v

# Time on extracted wires
extract_routed final
report_stage final
report_clock_skew
report_power -scene slow
