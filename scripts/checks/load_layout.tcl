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
  # Hierarchical names hold dots, so a SPEF whose divider is not a slash is
  # read with its own divider.
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(CHECK_SPEF)] 1]
  if {$divider ne "/"} {
    sta::set_path_divider $divider
  }
  read_spef $::env(CHECK_SPEF)
  if {$divider ne "/"} {
    sta::set_path_divider /
  }
  set ::annotation [report_annotation]
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
}
