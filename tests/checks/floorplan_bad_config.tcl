# tsp layout settings with floorplan and scan faults

set ::env(DIE_AREA) {0 0 1600.00 1600.00}
set ::env(CORE_AREA) {10.08 11.34 1620.00 1588.66}
set ::env(MACRO_PLACE_HALO) "5 5"
set ::env(MAX_ROUTING_LAYER) TopMetal2
set ::env(SCAN_CHAINS) 4
