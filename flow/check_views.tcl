# tsp view read-back in the timer

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(VIEW_CORNER)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set libraries [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
} $corner]

# Link the netlist view
foreach library $libraries {
  read_liberty $platform/lib/$library.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_verilog $::env(VIEW_NETLIST)
link_design tsp
puts "check: netlist linked"

# Annotate every driver from the corner's SPEF
read_spef $::env(VIEW_SPEF)
puts "check: parasitics"
source scripts/checks/annotation.tcl
report_annotation

# Read the mode's constraints as the chip reads them
set file [open $::env(VIEW_SDC)]
set sdc [read $file]
close $file
if {[regexp -line {^\s*source\s} $sdc]} {
  puts "check: FAIL, $::env(VIEW_SDC) sources another file"
}
read_sdc $::env(VIEW_SDC)
puts "check: constraints"
check_setup -verbose -no_output_delay -multiple_clock -no_clock -loops -generated_clocks

# Accept an endpoint without a clocked path only where rst_core_n alone,
# which set_max_delay bounds, reaches it (the reset synchronizer's first stage)
puts "check: unconstrained endpoints"
source scripts/checks/endpoints.tcl
foreach endpoint [unconstrained_endpoints rst_core_n] {
  lassign $endpoint name starts allowed
  if {$allowed} {
    puts "check: $name is reached from rst_core_n alone"
  } else {
    puts "check: FAIL, $name is unconstrained, reached from [join $starts {, }]"
  }
}
puts "check: inputs without an input delay"
check_setup -verbose -no_input_delay
puts "check: slack"
report_worst_slack -max
report_worst_slack -min
puts "check: read-back done"
