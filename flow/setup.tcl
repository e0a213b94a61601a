# tsp layout setup

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read the kit's views as the platform keeps them, which sign-off reads too,
# at the slow and fast corners
set platform $::env(FLOW_HOME)/platforms/$::env(PLATFORM)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/${sram}_fast_1p32V_m55C.lib

# Options that only some routers offer come from the build's hooks
proc clock_tree_bounds {} { return {} }
proc hold_repair_options {} { return {} }
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef

# Load a saved stage with its constraints and wire values
proc load_stage {name} {
  read_db $::build_dir/$name.odb
  read_sdc $::env(LAYOUT_SDC)
  source_wire_values
  set_dont_use $::env(DONT_USE_CELLS)
}

proc source_wire_values {} {
  source $::platform/setRC.tcl
}

# Save a stage for the next one, and as DEF for openroad and sign-off
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc report_stage {name} {
  set reports $::build_dir/reports
  file mkdir $reports
  puts [format "period: clk_core %.3f ns" [get_property [get_clocks clk_core] period]]
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/$name.setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/$name.hold.rpt
}

# Extract the routed wires with the kit's rules, and time on them
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  read_spef $::build_dir/$name.spef
}

# Detailed route, then cure the antenna violations that it left with
# bridges and diodes, and route again where they changed the wires. A
# tighter clock lifts more nets to Metal4 and Metal5, and at 140 MHz the
# route alone left about 125 long Metal4 wires on gates.
proc route_detail {report} {
  detailed_route -output_drc $report
  for {set round 1} {$round <= 2} {incr round} {
    set violations [check_antennas]
    puts "antenna: $violations nets over the antenna rules after detailed route $round"
    if {$violations == 0} {
      return
    }
    repair_antennas $::env(ANTENNA_DIODE)
    detailed_route -output_drc $report
  }
  puts "antenna: [check_antennas] nets over the antenna rules after the last route"
}

