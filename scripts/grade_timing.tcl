# Late paths of a routed layout at a speed grade's period, slow corner
#
# Reads the layout, the function-mode constraints (which take the period from
# TSP_PERIOD) and, unless SPEF is "none", the extracted parasitics. With
# GRADE_REPORT, every endpoint's worst late path is written in full, for
# scripts/grade_classes.py. With GRADE_PATHS, that Tcl file (written by
# grade_classes.py) reports chosen paths again; without parasitics it gives
# their delays with no wire.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
foreach name {DEF SPEF TSP_PERIOD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grade: set $name"
  }
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef] {
  read_lef $lef
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/tsp_func.sdc"}]
set_propagated_clock [all_clocks]

if {$::env(SPEF) ne "none"} {
  source [file join [file dirname [info script]] checks annotation.tcl]
  read_extracted $::env(SPEF)
  lassign [report_annotation] missing partial
  if {$missing != 0 || $partial != 0} {
    error "grade: $::env(SPEF) does not annotate every driver of $::env(DEF): $missing without parasitics,\
      $partial partially annotated"
  }
  set wires "parasitics from $::env(SPEF)"
} else {
  set wires "no wires"
}
set period [get_property [get_clocks clk_core] period]
puts "grade: clk_core period [format %.3f $period] ns, slow corner, $wires"

if {[info exists ::env(GRADE_REPORT)]} {
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1000 \
    -fields {fanout cap slew} -digits 4 > $::env(GRADE_REPORT)
  report_tns
  report_worst_slack -max
}
if {[info exists ::env(GRADE_PATHS)]} {
  source $::env(GRADE_PATHS)
}
