# tsp detailed placement and timing repair

source flow/setup.tcl
load_stage 4_global
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Buffer every port, so that no port pin meets a flop's pin directly,
# then repair slew, load and fanout and legalize
buffer_ports -inputs -outputs

# Keep each port's net on its own buffer: repairs may otherwise split it and
# hang flops straight on the port again
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
estimate_parasitics -placement
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Share each tie among up to eight neighbouring pins of one SRAM. The split
# gives every tied-off BIST and delay pin a tie of its own, about 800 cells
# along the pin edges.
set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tielo sg13g2_tiehi} || [$inst isDoNotTouch]} continue
  set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  set loads [lmap iterm [[$output getNet] getITerms] { if {$iterm eq $output} continue; set iterm }]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
  set load [lindex $loads 0]
  set box [$load getBBox]
  dict lappend groups "$master [[$load getInst] getName]" [list $inst $output $load [$box xMin]]
}
set removed 0
dict for {key ties} $groups {
  set ties [lsort -integer -index 3 $ties]
  for {set first 0} {$first < [llength $ties]} {incr first 8} {
    set share [lrange $ties $first [expr {$first + 7}]]
    lassign [lindex $share 0] kept kept_output
    set net [$kept_output getNet]
    set sum_x 0
    foreach tie [lrange $share 1 end] {
      lassign $tie inst output load
      set old [$output getNet]
      $load disconnect
      $load connect $net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      incr removed
    }
    foreach tie $share { incr sum_x [lindex $tie 3] }
    lassign [$kept getLocation] x y
    $kept setLocation [expr {$sum_x / [llength $share]}] $y

    # Keep the shared net whole: repair would give each pin its tie again
    $net setDoNotTouch 1
  }
}
puts [format "ties: %d removed, shared by up to 8 SRAM pins each" $removed]
detailed_placement

# Repair setup at the slow corner; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_place
save_stage 5_place
write_verilog $build_dir/5_place.v
