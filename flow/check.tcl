# tsp layout checks

source flow/setup.tcl
read_db $build_dir/4_global.odb
read_sdc $::env(MODE_SDC)
source_wire_values
set failures 0
proc fail {message} {
  puts "check: FAIL $message"
  incr ::failures
}

# Every endpoint constrained, every input and output given a delay but the
# asynchronous inputs, which set_max_delay bounds
set sdc [file tail $::env(MODE_SDC)]
if {![check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks -no_output_delay]} {
  fail "timing setup is incomplete in $sdc"
}

# An endpoint without a clocked path is allowed only where the asynchronous
# inputs alone reach it: the reset synchronizer's first stage takes rst_core_n
source scripts/checks/endpoints.tcl
foreach endpoint [unconstrained_endpoints $::env(ASYNC_INPUTS)] {
  lassign $endpoint name starts allowed
  if {$allowed} {
    puts "check: $name is reached from [join $starts {, }] alone, which set_max_delay bounds"
  } else {
    fail "$name is unconstrained in $sdc"
  }
}
with_output_to_variable missing { check_setup -verbose -no_input_delay }
foreach line [split $missing "\n"] {
  set port [string trim $line]
  if {$port eq "" || [string match "Warning:*" $port]} continue
  if {$port ni $::env(ASYNC_INPUTS)} { fail "$port has no input delay in $sdc" }
}

# Macros inside the core, on the grid, fixed, apart and turned as planned
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set orientations {u_mem_frame_i R0 u_mem_baseline R0 u_mem_frame_q MX u_mem_image MX}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { fail "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid" }
  set planned [dict get $orientations [lindex [split $name .] 0]]
  if {[$inst getOrient] ne $planned} { fail "$name is turned [$inst getOrient], not $planned" }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps $other"
    }
  }
  lappend boxes $name $box
}
puts "check: [expr {[llength $boxes] / 2}] macros"

# Supplies: every supply pin on a supply net, each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning}]} { fail "$net grid is not connected" }
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: passed"
