# tsp layout settings

set ::env(DESIGN_NAME) tsp
set ::env(PLATFORM) ihp-sg13g2
set ::env(PLACE_SITE) CoreSite

# Floorplan: the outline that 53% starting utilization gave at RTL freeze,
# kept as numbers so that a later netlist does not move the abstract
set ::env(DIE_AREA) {0 0 2192.16 1107.54}
set ::env(CORE_AREA) {10.08 11.34 2182.08 1096.20}
# Halos: 15 um at the memories' sides, 2 um at their pin edges, which keep
# their rows but need well spacing from the memories' own wells
set ::env(MACRO_PLACE_HALO) "15 2"
set ::env(MACRO_ROW_GAP) 30
set ::env(MACRO_EAST_GAP) 15
set ::env(IO_PLACER_H) Metal3
set ::env(IO_PLACER_V) Metal2

# Spare cells: a group on each point of the lattice that the rows reach,
# and one more in the middle of each lattice cell of the dense area, which
# holds reintegration, configuration and the east transmitter
set ::env(SPARE_GROUPS) 30
set ::env(SPARE_PITCH) {280 360}
set ::env(SPARE_DENSE_AREA) {950 230 1970 870}
# Rows beyond each memory's pin edge and halo that no group may take
set ::env(SPARE_PIN_EDGE_ROWS) 10
# Bound on the Manhattan distance from any row site to the farthest cell of
# the nearest group: the placed lattice's figure, rounded up to 10 um
set ::env(SPARE_MAX_DISTANCE) 350

# Revision ties: largest distance from the used tie's centre to the centre
# of the cell that reads its bit
set ::env(REVISION_READER_DISTANCE) 10

# Routing layers
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5

# Inputs without a clock, bounded by set_max_delay
set ::env(ASYNC_INPUTS) rst_core_n

# Scan
set ::env(SCAN_CHAINS) 8
set ::env(SCAN_FLOP_MAP) {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Placement
set ::env(PLACE_DENSITY) 0.62

# Clock tree and hold
set ::env(CTS_CLUSTER_SIZE) 8
set ::env(CTS_MAX_SKEW) 0.25

# SRAM clock advance: the SRAM clock pins lead the earliest of their
# read-capture flops by about this much at the slow corner, without derate,
# within the bounds below (specification, Speed grades)
set ::env(SRAM_CLOCK_ADVANCE) 0.65
set ::env(SRAM_CLOCK_ADVANCE_MIN) 0.55
set ::env(SRAM_CLOCK_ADVANCE_MAX) 0.80

# A repeater every 350 um or so on the trunk from the clock pin to the root
set ::env(CLOCK_TRUNK_SPACING) 350

# Clock slew that the routed design's ECO aims at. Its extraction reads clock
# slews about 20% under sign-off's at the slow corner, so 0.13 ns keeps
# sign-off's worst near 0.15 ns, under the limit of 0.18 ns.
set ::env(CLOCK_SLEW_AIM) 0.13

# Hold repair margins by endpoint class, derived in the specification's
# section on hold margins from the gap between the flow's extraction and
# sign-off's
set ::env(HOLD_MARGIN_SRAM) 0.11
set ::env(HOLD_MARGIN_DATA) 0.10
set ::env(HOLD_MARGIN_SCAN) 0.10
set ::env(HOLD_MARGIN_PORT) 0.09

# Diode for the antenna repair after detailed routing
set ::env(ANTENNA_DIODE) sg13g2_antennanp

# Fill cells only: decap cells break the kit's Metal1 rules
set ::env(FILL_CELLS) {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Cells kept out of repair: clock gates, latches, tristates and probes
set ::env(DONT_USE_CELLS) {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
  sg13g2_antennanp
}
