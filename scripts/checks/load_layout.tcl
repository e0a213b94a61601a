# Layout for a timing session

source [file join [file dirname [info script]] annotation.tcl]

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Read the mode's constraints as after the clock tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics, or an estimate from placement
if {$::env(CHECK_SPEF) ne ""} {
  read_extracted $::env(CHECK_SPEF)
  set ::annotation [report_annotation]
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
}
