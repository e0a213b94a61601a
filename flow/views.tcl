# tsp hand-off views

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
set_thread_count $::env(THREADS)

# Load one corner for a timing view, both for the abstract and constraints.
# With both corners loaded, write_timing_model gives the fast view the slow
# clock-to-output, which would hide hold misses at the chip.
set platform $::env(FLOW_HOME)/platforms/$::env(PLATFORM)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set libraries [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C ${sram}_slow_1p08V_125C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram}_fast_1p32V_m55C]]
if {$view in {slow fast}} {
  set corners $view
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  foreach library [dict get $libraries $corner] {
    read_liberty -corner $corner $platform/lib/$library.lib
  }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_db $build_dir/final.odb
set ::clock_tree_built 1

# Copy a text file through regsub, and give the number of substitutions
proc rewrite {source target args} {
  set file [open $source]
  set text [read $file]
  close $file
  set count [regsub {*}[lrange $args 0 end-2] [lindex $args end-1] $text [lindex $args end] text]
  set file [open $target w]
  puts -nonewline $file $text
  close $file
  return $count
}

switch $view {
  abstract {
    # Grow the obstructions from the routed metal. Blocking whole layers
    # would also cover the edge pins on Metal3 and the TopMetal1 supply pins.
    write_abstract_lef $views_dir/tsp.lef
  }
  netlist {
    # Write the netlist with and without the physical-only cells
    set spacers {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
          lappend spacers [$master getName]
        }
      }
    }
    write_verilog -remove_cells $spacers $views_dir/tsp.v
    write_verilog $views_dir/tsp_physical.v
  }
  func_120 - shift_120 - func_140 - shift_140 {
    # Flatten the mode's constraints at the grade's period against the
    # routed clock tree
    lassign [split $view _] mode grade
    set period [dict get {120 8.333 140 7.143} $grade]
    if {$::env(TSP_PERIOD) != $period} {
      error "views: $view needs TSP_PERIOD $period, not $::env(TSP_PERIOD)"
    }
    read_sdc constraints/tsp_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views_dir/tsp_$view.sdc

    # Drop the library from the port drivers, so that the constraints read
    # at either corner, with whichever library the chip has loaded
    rewrite $views_dir/tsp_$view.sdc $views_dir/tsp_$view.sdc -all -line \
      {^(set_driving_cell.*) -library \S+} {\1}
  }
  slow - fast {
    # Read the function constraints without port driving cells, which the
    # timing model would otherwise count into every arc
    read_sdc $::env(MODEL_SDC)

    # Start from the nominal extraction of the routed wires
    set nominal $::env(NOMINAL_SPEF)

    # Scale the capacitance to the corner's RC. The kit's extraction rules
    # hold one corner, so max RC at slow and min RC at fast are the nominal
    # resistance with the capacitance unit set 12% above or below nominal.
    set scale [dict get {slow 1.12 fast 0.88} $view]
    if {![rewrite $nominal $views_dir/tsp_$view.spef {\n\*C_UNIT 1 PF\n} "\n*C_UNIT $scale PF\n"]} {
      error "views: no nominal capacitance unit in $nominal"
    }
    read_spef $views_dir/tsp_$view.spef

    # Report the corner's slack and write its view
    set name tsp_[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $view]
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -scene $view -library_name $name $build_dir/views_raw_$name.lib
  }
  default {
    error "views: unknown view $view"
  }
}
