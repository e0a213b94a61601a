Run 5: well spacing at the memories' pin edges
==============================================

Sign-off's DRC on run 4 found two faults of the kit's rule NW.b1, the
least PWell width (1.8 um) between NWells of different nets:

::

  FAIL  drc          3 of 4 items passed, 2368 s
          fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
               at (1774.64, 203.32) in tsp, (960.08, 203.32) in tsp

Both lie 0.6 um above the top of the south memories (202.68 um), where the
first row of cells began 1.44 um from the memory's edge. The rows were cut
only under the memories and in their 15 um side halos, so the row against
each pin edge stayed.

The floorplan now cuts rows within 2 um of the pin edges as well. The pin
edges keep three (north) or four (south) rows within 20 um for the capture
flops, write drivers and hold buffers, and the floorplan check holds the
gap to 1.8 to 5 um.

Sign-off then passed DRC (2,540 s, metal density not checked) and every
check of its timing and layout groups:

===========================  ===========  ===========
Figure                       Run 4        Run 5
===========================  ===========  ===========
NW.b1 faults                 2            0
Setup slack                  +0.798 ns    +0.924 ns
Hold slack                   +0.105 ns    +0.089 ns
Clock skew                   --           0.158 ns
Port skew                    --           0.061 ns
Clock latency                --           1.46 ns
Static IR drop               --           0.11% (1.3 mV)
Power (workload)             --           42.4 mW
Utilization (cells, macros)  56%          56.5%
Router violations            0            0
===========================  ===========  ===========

LVS, equivalence (equiv and rtl), crossings and structure passed on run 4
and were not run again here. In the rtl check 365 of 22,272 compare points
(the lanes' products) rest on 20,000 random cycles rather than a proof.
Metal density and fill are not done yet.
