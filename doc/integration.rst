Integrating Pontoise-TSP
========================

Pontoise-TSP is delivered as a hard macro for the touch controller's top
level. It takes sample beats from the receive AFE on its west edge and sends
finished rows to the touch processor on its east edge, with one clock, one
reset and eight scan chains. This note gives what the chip must provide
around the block, and the figures that the chip's own flow needs. Figures
come from the release run of release 1.2 (run 24 of the runs table) unless a
row names release 1.1's (run 17).

Release 1.2 differs from release 1.1 in one function: bit 4 of a row word's
tag is 1 when a channel of the word was clipped (interface description, East
link). It was made as an ECO on release 1.1's layout, so the outline, pins,
pin order, supplies and every cell of release 1.1 stand where they stood,
and the views of release 1.2 replace those of release 1.1 as they are.
Release 1.1 sends 0 in bit 4, and no register tells the two releases apart,
so firmware that reads the flag must take the release from the chip's own
identification.

Hand-off views
--------------

``make signoff`` builds the block from RTL to GDS, signs it off, and then
writes every view from the same final database into ``build/tsp/views/``
(``$(BUILD)/views`` for another build folder). ``make views`` writes them
alone from an existing layout.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``tsp.gds``
     - the layout, with the kit's cells and SRAMs merged, byte for byte the
       GDS that DRC and LVS passed
   * - ``tsp.lef``
     - abstract: outline, signal pins with antenna values, supply pins on
       TopMetal1, and obstructions grown from the routed metal on Metal1 to
       Metal5 and from the ends of the TopMetal1 straps
   * - ``tsp_slow_1p08V_125C.lib``, ``tsp_fast_1p32V_m40C.lib``
     - timing views in function mode, one corner each
   * - ``tsp.v``, ``tsp_physical.v``
     - the final netlist, without and with the physical-only filler cells
   * - ``tsp_slow.spef``, ``tsp_fast.spef``
     - parasitics at max RC and at min RC
   * - ``tsp_func.sdc``, ``tsp_shift.sdc``
     - the block's constraints by mode, flattened against the routed clock
       tree, self-contained
   * - ``tsp.pins``
     - the signal pins edge by edge, each with its layer and the offset of
       its centre in um

``make checks`` reads every view back before it is handed off, and each of
its read-backs fails on a bad copy of its view:

* The GDS and DEF are the files that the sign-off run judged (their SHA-256
  in its report), the GDS has the one top cell ``tsp`` with the die's extent,
  and TopMetal2 holds nothing.
* The abstract has the die's size, every port of the layout with the same
  layer, edge, position and size, VDD and VSS on TopMetal1 alone,
  obstructions on Metal1 to Metal5, and nothing on TopMetal2.
* Each timing view has every port, setup and hold arcs on every clocked input
  (setup alone on ``rst_core_n``), a clock-to-output arc on every output,
  and the clock tree's insertion delay on ``clk_core``.
* Both netlists hold exactly the layout's instances and ports, and
  ``tsp.v`` holds no filler cell.
* Each SPEF annotates every driver of ``tsp.v``, and each SDC reads on
  ``tsp.v`` at both corners with no warning. Only ``rst_core_n`` has no input
  delay, because it is bounded by ``set_max_delay``.

Outline and origin
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 2192.16 x 1107.54 um, origin at its south-west corner, class BLOCK
   * - Core
     - 2172.00 x 1084.86 um, 10.08 um in from the east and west edges and
       11.34 um from the north and south edges
   * - Orientation
     - R0 as built; the pin sides below hold for R0
   * - Layers used
     - Metal1 to Metal5 for signals and the grid, TopMetal1 for the supply
       pins, TopMetal2 empty

Pins
----

Every signal pin is a 0.72 x 0.20 um rectangle on Metal3 at the die's edge.
The west edge carries the AFE link, clock, reset, scan inputs and test
controls, and the east edge the touch-processor link and scan outputs. The
north and south edges have no pins. The delays outside the block count from
the mean clock arrival at the block's registers, which is given under Clock.

.. include:: pins.rst

``tsp.pins`` gives each bit's position. The outputs are driven by flops
behind one buffer, and the loads assumed in sign-off are 20 fF on ``tp_*``
and 10 fF on the other outputs. Inputs were signed off with a
``sg13g2_buf_4`` driving them and ``clk_core`` with a ``sg13g2_buf_8``, so
drive them no weaker.

Supplies
--------

The supply pins are the block's vertical TopMetal1 straps, 29 of VDD and 29
of VSS, each 2.2 um wide, at a pitch of 75.6 um for each net, running over
the whole core. Connect them from the chip's TopMetal2 grid with TopVia2 vias
only. Inside the block they reach the Metal5 straps and the Metal1 rails.

TopMetal2 carries nothing over the block, so the chip can run its own straps
and signals across it. Keep the kit's TopMetal2 rules there, including 5 um
between lines wider than 5 um that run side by side for more than 50 um.

The static drop inside the block is 0.077% (0.92 mV) at 28.3 mW, on a grid fed
at every TopMetal1 strap (run 24). Each rail has 3% of drop in total, so the
chip's grid may take up to 2.92% from its pads to the block's pins.

Clock
-----

``clk_core`` enters in the middle of the west edge and drives one
``sg13g2_buf_16`` at the pin. A trunk with two repeaters carries the clock
along the middle of the block to the root of the block's own tree. With
them the tree has 1,491 buffers, 9 to 11 levels deep to the registers, and
227 clock gates, each the root of its own subtree. No pin of the clock
network sees a transition over 0.18 ns. Balance the chip's tree to the
block's insertion delay:

.. list-table:: Insertion delay from ``clk_core`` (run 17, ``make measure``; release 1.2's clock check gives the same mean, first and last arrival)
   :header-rows: 1

   * - Corner
     - Registers, mean
     - Registers, min to max
     - SRAM clock pins
   * - slow 1.08 V 125 C
     - 1.699 ns
     - 1.554 to 1.774 ns
     - 1.371 to 1.411 ns
   * - fast 1.32 V -40 C
     - 0.754 ns
     - 0.677 to 0.802 ns
     - 0.635 to 0.638 ns

The timing views carry the same tree as their clock-tree-path arcs. The mean
is also the reference of every port budget: in the flattened SDC the delays
refer to the clock pin of the register whose arrival lies closest to the
mean (``-reference_pin``), so that file must be read with ``tsp.v`` and a
SPEF.

Reset
-----

``rst_core_n`` is active low and asynchronous, and may come from any clock
domain. Hold it low for at least 2 cycles of ``clk_core``. Its assertion
clears every control flop at once through the two-flop synchronizer
``tsp_reset_sync``, and its release reaches the logic two rising edges later.
The path from the pin to the synchronizer is at most 4 ns. ``afe_ready`` and
every east output are low while the reset is asserted, and ``afe_ready``
rises once the logic behind the port has left reset. In scan shift
(``test_mode`` high) the synchronizer is bypassed, and the tester must change
``rst_core_n`` only while ``clk_core`` is stopped.

Scan and test
-------------

Every flop is a scan flop, in 8 chains stitched by location, from
``scan_in[k]`` on the west edge to ``scan_out[k]`` on the east edge.

.. list-table:: Scan chains (``make checks``)
   :header-rows: 1

   * - Chains
     - Lengths
     - Shift clock
     - Controls in shift
   * - 0, 1, 2, 6
     - 881 flops
     - 40 ns or longer (25 MHz)
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - 3, 4, 5, 7
     - 882 flops
     - 40 ns or longer (25 MHz)
     - ``scan_en`` = 1, ``test_mode`` = 1

Release 1.2's flag register joined chain 5 as its 780th flop, behind
``u_reint.result_data[17]``. All flops use the rising edge of ``clk_core``,
so the chains hold no lockup latch. Hold ``scan_en`` and ``test_mode`` low in function mode. The SRAMs
are disabled while either is high, so scan never changes a memory word.
After test mode, apply a reset and reload the baselines before rows are
used. The east link is not defined while ``scan_en`` or ``test_mode`` is high.

SRAMs
-----

The block holds four instances of the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist``
(512 words of 64 bits). Their layout is merged into ``tsp.gds``, and the kit's
own LEF, Liberty (slow, typical, fast) and model describe them. DRC and LVS
treat them as black boxes: their pins, the spacing to their metal and shorts
to it are checked, but nothing inside them. The chip's checks see the same.

Timing views
------------

The Liberty views describe the block in function mode, with ``scan_en`` and
``test_mode`` held at 0. Each was written with its own corner alone, from the
function constraints without the port driving cells, on the SPEF of that
corner.

Time the view as follows, which is how it was compared with the block's own
sign-off timing (runs 17 and 24):

* Propagate the clock from the chip's tree to ``clk_core``. The view's arcs
  hold the block's tree, so an ideal clock at the pin would take that delay
  out of them again.
* Add the block's mean insertion delay (see Clock) to each input delay and
  take it from each output delay, since the block's budgets count from that
  arrival. Use the late arrival (mean times 1.05) for setup and the early one
  (mean times 0.95) for hold.
* Apply the chip's 5% cell delay derates to the block's instance as to any
  cell, but no check derate (``-cell_check``), because the setup and hold
  tables already hold the block's derates.

Timed so in a wrapper at slow and fast, every port group's worst setup and
hold slack came out 3 to 8 ps below the block's own. The views carry a guard
band of 5 ps for this: every setup and hold check is 5 ps harder than
written, and each output has one clock-to-output arc 5 ps later and one
5 ps earlier than the block, so that setup and hold are both covered.

The kit's extraction rules hold one nominal corner. The SPEF files, and the
views timed on them, take max RC at the slow corner and min RC at the fast
corner as the nominal resistance with the capacitance 12% above or below
nominal (``*C_UNIT 1.12 PF`` and ``0.88 PF``), as sign-off does. Assume the
same for the chip's own wires.

Power
-----

On the workload of the testbench (a sustained stream of bursts over 103 us)
the block draws 28.3 mW at the typical corner: 5.9 mW in the clock network,
15.3 mW in sequential cells and 0.24 mW in the SRAMs (run 24). The
accumulator entries are clocked only on the steps that write them, so the
figure follows the share of cycles with a step, 96% on this workload.

Metal density
-------------

The block carries no metal fill, and sign-off does not judge density for a
block. ``make density`` measures each layer of the kit's density rules on
the final GDS, over the die and in the rules' windows of 800 um at a step of
400 um. No layer reaches a maximum density anywhere, so nothing needs to be
taken out of the block. Activ, Metal1 to Metal5 and both top metals lie
below their minimums, and the chip's fill must make up the difference:

.. list-table:: Density of release 1.1's final GDS in % (run 17, ``make density``; release 1.2 adds 8 cells and reroutes 25 nets, and was not measured)
   :header-rows: 1

   * - Layer
     - Over the die
     - Windows, least to greatest
     - Limits over the die
     - Limits in a window
     - Fill to reach the die's minimum
   * - Activ
     - 32.98
     - 32.16 to 35.38
     - 35 to 55
     - 25 to 65
     - 48,945 um2
   * - GatPoly
     - 23.88
     - 22.08 to 25.95
     - at least 15
     - none
     - none
   * - Metal1
     - 26.93
     - 24.40 to 30.33
     - 35 to 60
     - 25 to 75
     - 196,013 um2
   * - Metal2
     - 13.65
     - 8.46 to 14.79
     - 35 to 60
     - 25 to 75
     - 518,448 um2
   * - Metal3
     - 15.74
     - 10.02 to 17.59
     - 35 to 60
     - 25 to 75
     - 467,534 um2
   * - Metal4
     - 15.93
     - 7.90 to 17.49
     - 35 to 60
     - 25 to 75
     - 462,993 um2
   * - Metal5
     - 15.70
     - 10.89 to 17.14
     - 35 to 60
     - 25 to 75
     - 468,668 um2
   * - TopMetal1
     - 5.70
     - 5.70 to 5.97
     - 25 to 70
     - none
     - 468,478 um2
   * - TopMetal2
     - 0
     - 0
     - 25 to 70
     - none
     - 606,976 um2

The emptiest windows lie in the north-west corner for Metal2 to Metal5
(8 to 11%) and at the east edge for Metal1. The kit's own density deck, run
through sign-off on the release GDS (``make density-rules``, run 17), flagged
exactly these minimums (the global rules of Activ, Metal1 to Metal5 and both
top metals, and the window rules of Metal1 to Metal5) and no maximum.

The abstract's obstructions cover the core for routing only, so the fill
inside the block's outline must be added to the chip's merged GDS, spaced
from the block's own metal by the kit's rules. TopMetal2 is free for the
chip's straps and fill. The block's SPEF and views hold no fill, so extract
the chip again once it is filled. The block has 0.79 ns of setup slack and
0.130 ns of hold slack to absorb the added coupling (run 24).
