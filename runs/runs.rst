Runs
====

Each row is one run of the flow on the full design (LANES = 8). Setup and
hold are read at the slow and fast corners with 5% OCV and the layout
constraints, whose clock is still ideal before the clock tree. Overflow is
that of a global route of the placed design with the flow's layer
adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15). Area is the
cell and macro area over the core of 2,355,795 um2.

===  =============  ========  ========  =========  =============  ============  =======================  ============================================
Run  Stage reached  WNS (ns)  TNS (ns)  Hold (ns)  Overflow       DRC           Area (um2, utilization)  Record
===  =============  ========  ========  =========  =============  ============  =======================  ============================================
1    placement      +0.67     0.00      -0.58      16,115 tracks  --            1,278,522 (54%)          `first placement <r01_first_placement.rst>`_
2    placement      +0.68     0.00      -0.59      0              --            1,278,297 (54%)          `Metal5 straps <r02_metal5_straps.rst>`_
3    routed         +0.755    0.00      +0.014     --             0             not recorded             `first route <r03_first_route.rst>`_
4    routed         +0.798    0.00      +0.105     --             0 (2 in DRC)  1,327,293 (56%)          `port buffers <r04_port_buffers.rst>`_
5    routed         +0.924    0.00      +0.089     --             0 (0 in DRC)  1,331,462 (56.5%)        `pin-edge gap <r05_pin_edge_gap.rst>`_
6    sign-off       +0.924    0.00      +0.089     --             0 (0 in DRC)  1,331,462 (56.5%)        `whole sign-off <r06_full_signoff.rst>`_
7    sign-off       +0.875    0.00      +0.097     --             0 (0 in DRC)  1,330,408 (56.5%)        `release run <r07_release.rst>`_
8    sign-off       +0.875    0.00      +0.126     0              0 (0 in DRC)  1,340,420 (56.9%)        `portable flow, ECO <r08_portable_eco.rst>`_
9    sign-off       +0.875    0.00      +0.126     0              0 (0 in DRC)  1,340,420 (56.9%)        `release bars <r09_release.rst>`_
10   sign-off       +0.982    0.00      +0.135     0              0 (0 in DRC)  1,341,603 (56.9%)        `views, clock input buffer <r10_views.rst>`_
11   sign-off       +0.982    0.00      +0.135     0              0 (0 in DRC)  1,341,603 (56.9%)        `release 1.0 <r11_release.rst>`_
===  =============  ========  ========  =========  =============  ============  =======================  ============================================

Runs 8 to 11 give the overflow of the routing stage's global route. Hold is
negative in the placed runs because hold repair waits for the
clock tree, and the SRAM inputs need up to 1.05 ns of hold at the slow
corner. Routed runs give sign-off's slack on extracted wires at all three
corners and both modes. DRC gives the router's own violation count, and in
brackets the count from sign-off's DRC deck where it ran.

``signoff.csv`` holds sign-off's main figures for its record check. It is
written by ``signoff run signoff/tsp.toml --record`` and never by hand.

The RTL is frozen at commit ``425dedc``, the last RTL change before run 5.
Runs 5 to 11 were made on that RTL. From run 8 on, the die and core are fixed
in the floorplan settings. Run 10 ran sign-off without DRC and LVS for its
record, and DRC with the density rules apart, which found no rule broken
but the minimum densities.
