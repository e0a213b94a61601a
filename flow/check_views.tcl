# tsp view checks

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures 0

# Read the abstract back
read_lef $platform/lef/sg13g2_tech.lef
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster tsp]
if {$master eq "NULL"} {
  puts "check: FAIL, $::env(VIEW_LEF) has no macro tsp"
  exit 1
}

# List its signal pins and the layers of its supply pins
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
    continue
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  lappend supplies [$mterm getName]
  puts "check: supply pin [$mterm getName] on $layers"
  if {$layers ne "TopMetal1"} {
    puts "check: FAIL, supply pin [$mterm getName] is not on TopMetal1 alone"
    incr failures
  }
}
set lef_pins [lsort $lef_pins]
puts "check: abstract has [llength $lef_pins] signal pins"
if {[lsort $supplies] ne {VDD VSS}} {
  puts "check: FAIL, supply pins are {$supplies}, not VDD and VSS"
  incr failures
}
if {![llength $lef_pins]} {
  puts "check: FAIL, the abstract has no signal pins"
  incr failures
}

# Compare each timing view's ports with the abstract's pins
foreach path $::env(VIEW_LIBS) {
  read_liberty $path
  set library [file rootname [file tail $path]]
  set lib_pins [lsort [lmap port [get_lib_pins -quiet $library/tsp/*] {get_name $port}]]
  set missing [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
  set extra [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
  puts "check: $library has [llength $lib_pins] ports"
  if {[llength $missing] || [llength $extra]} {
    puts "check: FAIL, $library lacks {$missing} and adds {$extra}"
    incr failures
  }
}

if {$failures} {
  puts "check: $failures views FAILED"
  exit 1
}
puts "check: views agree"
