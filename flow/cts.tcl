# tsp clock tree

source flow/setup.tcl
source flow/hold.tcl
source flow/sram_clock.tcl
load_stage 5_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Build the tree from the west pin. The kit's fanout limit of 8 binds the
# clock too. A router whose tree builder spends skew on timing gets a bound
# from the hooks (CTS_MAX_SKEW), which leaves room under the 0.6 ns target
# for the SRAM clock pins and routing.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}[clock_tree_bounds] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Buffer the clock at its pin. The tree's root stands in the middle of the
# block, and a chip that drives the 1.1 mm of wire to it through the pin
# sees one lumped load, which made its driver 40 ps slower than the block's
# own timing has it. The chip now drives one buffer input.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
set pin_x [expr {[lindex $::env(CORE_AREA) 0] + 5.0}]
set input_buffer [insert_buffer -net clk_core -buffer_cell sg13g2_buf_16 -buffer_name clock_input \
  -net_name clock_input -location [list $pin_x $pin_y]]

# Repeat the trunk along the middle of the band, from the pin toward the
# tree's root, so that the root does not see the slow edge of a 1 mm wire.
# The repeaters stand ahead of every register, so they add the same delay
# to every branch.
set trunk_net [[[$block findInst [get_full_name $input_buffer]] findITerm X] getNet]
set loads {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$trunk_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set box [[$iterm getInst] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
set root_x [expr {$sum_x / [llength $loads]}]
set root_y [expr {$sum_y / [llength $loads]}]
set repeaters [expr {int(($root_x - $pin_x + abs($root_y - $pin_y)) / $::env(CLOCK_TRUNK_SPACING))}]
for {set index $repeaters} {$index >= 1} {incr index -1} {
  set x [expr {$pin_x + ($root_x - $pin_x) * $index / ($repeaters + 1.0)}]
  set repeater [insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_16 -buffer_name clock_trunk \
    -net_name clock_trunk -location [list $x $pin_y]]
  set loads [list "[get_full_name $repeater]/A"]
}
puts [format "clock trunk: %d repeaters from the pin at y %.0f um toward the root at %.0f, %.0f um" \
  $repeaters $pin_y $root_x $root_y]
detailed_placement

# Keep the spare registers from now on, with the tree built to their clock pins
set_dont_touch [get_cells -filter "ref_name == sg13g2_sdfrbpq_1" spare_*]

# Port budgets follow the tree: read the constraints again with it built
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Clock the SRAMs ahead of their read-capture flops by the planned advance
advance_sram_clocks

# Repair setup, then hold at both corners, each endpoint class to its own
# margin
estimate_parasitics -placement
repair_timing -setup
repair_hold_by_class
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage 6_cts
save_stage 6_cts
