# Functional period of the speed grade
#
# Sign-off's mode sets TSP_PERIOD as a Tcl variable; other sessions read it
# from the environment. A session without it, or with a period that is no
# grade's, stops here.

if {[info exists ::TSP_PERIOD]} {
  set ::tsp_period $::TSP_PERIOD
} elseif {[info exists ::env(TSP_PERIOD)]} {
  set ::tsp_period $::env(TSP_PERIOD)
} else {
  error "tsp_grade.sdc: TSP_PERIOD is not set: 8.333 (120 MHz) or 7.143 (140 MHz)"
}
if {$::tsp_period ni {8.333 7.143}} {
  error "tsp_grade.sdc: TSP_PERIOD $::tsp_period is not a speed grade's period: 8.333 (120 MHz) or 7.143 (140 MHz)"
}
