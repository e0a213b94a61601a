# tsp layout settings with floorplan and scan faults

set ::env(CORE_UTILIZATION) 60
set ::env(CORE_ASPECT_RATIO) 1.0
set ::env(MACRO_PLACE_HALO) "5 5"
set ::env(MAX_ROUTING_LAYER) TopMetal2
set ::env(SCAN_CHAINS) 4
