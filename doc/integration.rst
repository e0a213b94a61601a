Integrating Pontoise-TSP
========================

Pontoise-TSP is delivered as a hard macro for the touch controller's top
level. It takes sample beats from the receive AFE on its west edge and sends
finished rows to the touch processor on its east edge, with one clock, one
reset and eight scan chains. This note gives what the chip must provide
around the block, and the figures that the chip's own flow needs. Figures
come from the release run of release 1.8 (run 42 of the runs table) or its
trial layout, which the release rebuilt byte for byte (run 41, trial 2),
where they name it, and from earlier releases where they name those runs.

Release 1.8
-----------

Release 1.8 is a new base layout of release 1.7's function, for both speed
grades, and ID reads 0x54535019 at both. It takes ``rst_core_n`` at rising
edges of ``clk_core`` only (see Reset), so a reset never moves
``afe_ready``, an east output or an SRAM pin between edges, and every memory
keeps its words through a reset. The reset now takes effect at the third
rising edge after ``rst_core_n`` falls, and ``afe_ready`` can rise at the
fourth after it rises, one edge later than in release 1.7. The outline,
signal pins, pin order and supply pins are unchanged, and ``make
check-pins`` found the die, rows and all pins equal to release 1.2's. Every
cell was synthesized and placed again, so you must replace every view of
release 1.7 with release 1.8's and generate the scan patterns again. The
port budgets in ns are release 1.6's at both grades. The cause register of
QUEUE_STALL is now an ordinary control flop, cleared by reset, and no spare
cell carries function.

Release 1.7
-----------

Release 1.7 is release 1.6's layout with one metal-only change: STATUS bit
6, QUEUE_STALL, which tells the firmware that readback traffic held the AFE
(interface description, When registers take effect), and ID reads
0x54535018. Only the Via1, Metal2, Via2 and Metal3 masks change, and every
cell, pin and supply is where release 1.6 has it, so the floorplan, power
and clock of release 1.6 below hold as they stand. Replace the netlist,
DEF, SPEF, GDS, timing views and constraints with release 1.7's, since 29
nets are routed again and two more flops take ``afe_valid`` (the cause
register of QUEUE_STALL also takes ``afe_cfg`` and the opcode). The port
budgets in ns are release 1.6's at both grades.

Two spare registers now carry function: ``spare_g11_sdfrbpq_1_0`` (the
cause, without reset) and ``spare_g24_sdfrbpq_1_0`` (the sticky bit). Both
stay on their scan chains in the same order, with the same scan input and
scan enable, but their D inputs are no longer tied, so you must generate
the scan patterns again from release 1.7's netlist. Nine spare cells of group
11 and one of group 24 are in use, and 1,932 open and tied spare and
revision pins are left for later changes, every one of them reachable on
Metal1 to Metal3 (``make checks-spare-access``).

Release 1.6
-----------

Release 1.6 is one layout for two speed grades: ``clk_core`` at 120 MHz
(8.333 ns) or at 140 MHz (7.143 ns, for an AFE that converts at 8.75 MS/s),
and ID reads 0x54535017 at both. Every cycle count and port budget in ns is
release 1.5's, so the chip's AFE and touch-processor timing is the same at
either grade, with 1.190 ns less time inside the block at 140 MHz. The
outline, signal pins, pin order and supply pins are unchanged, and ``make
check-pins`` found the die, rows and all pins equal to release 1.2's. Every
cell was synthesized and placed again, so you must replace every view of
release 1.5 with release 1.6's. Use the constraints of the grade that the
chip runs (see Hand-off views). The four SRAMs are clocked about 0.6 ns
ahead of the registers on purpose (see Clock), which the timing views
already hold.

Release 1.5
-----------

Release 1.5 is a new layout of the block with release 1.4's function
(STATUS bit 5, ROW_CLIPPED), and ID reads 0x54535016. The outline, signal
pins, pin order and supply pins are those of releases 1.1 to 1.4, and
``make check-pins`` found the die, rows and all pins equal to release
1.2's. Every cell was synthesized and placed again, so you must replace
every view of release 1.4 with release 1.5's, and check any chip script
that names a cell or net inside the block against the new netlist. The scan
chains keep their ports and lengths but hold their flops in another order
(see Scan and test). The DEF carries Metal2 blockages over the open pins of
the spare cells and revision ties, which keep them reachable for a later
metal-only change. The GDS and the abstract hold no trace of them.

Release 1.3
-----------

Release 1.3 is a new layout of the block. Its function is release 1.2's, in
which bit 4 of a row word's tag is 1 when a channel of the word was clipped
(interface description, East link). The outline, signal pins, pin order and
supply pins are those of releases 1.1 and 1.2, and ``make check-pins``
found the die, rows and all pins of the final layout equal to release 1.2's.
Every cell was synthesized and placed again, however, so you must replace
every view of release 1.2 with release 1.3's. Cell and net names inside
the block can differ from release 1.2's, so a chip script that names anything
inside the block must be checked against the new netlist.

Two things are new. The layout carries 30 groups of spare cells for later
metal-only changes (see Spare cells), and the ID register (address 0x00)
has a revision field, ID.REVISION in bits [7:0], which reads 0x13 in this
release. Firmware tells the releases apart by that field:

.. list-table:: ID register by release (interface description, Registers)
   :header-rows: 1

   * - Release
     - ID
     - Bits [7:0]
     - Row tag bit 4
   * - 1.0, 1.1
     - 0x54535001
     - 0x01
     - always 0
   * - 1.2
     - 0x54535001
     - 0x01
     - clip flag
   * - 1.3
     - 0x54535013
     - 0x13
     - clip flag
   * - 1.4
     - 0x54535015
     - 0x15
     - clip flag, and STATUS bit 5 ROW_CLIPPED
   * - 1.5
     - 0x54535016
     - 0x16
     - clip flag, and STATUS bit 5 ROW_CLIPPED

Releases 1.0 to 1.2 had no revision field, so the register does not tell
them apart from each other. Every signed-off layout after release 1.3 takes
the next unused REVISION, whether it is a new layout or an ECO. The first,
0x14, went to a signed-off dry run that was not released, so release 1.4
reads 0x15. Release 1.5, the next base layout, reads 0x16, so an ECO of
release 1.5 takes 0x17.

Release 1.4
-----------

Release 1.4 is release 1.3's layout changed in metal alone. Every cell, the
base layers, the outline, the pins and the pin order are release 1.3's, and
only the Via1, Metal2, Via2 and Metal3 masks differ (``make eco-masks``).
Wafers of release 1.3 held before Via1 can take it. Its function adds
STATUS bit 5, ROW_CLIPPED, which a row word sent with tag bit 4 sets
(interface description, Registers and When registers take effect), and ID
reads 0x54535015. Seven spare cells are now in use (five of group 12, two of
group 28), and the ECO's own views (``make eco-metal-signoff`` at commit
``11c9c98`` writes them into ``build/eco/views/``) replace release 1.3's. The LEF's pins are release
1.3's. Timing, power and IR drop are release 1.3's within their last digit
(README, Release 1.4).

Hand-off views
--------------

``make release`` and ``make signoff`` build the block from RTL to GDS, sign
it off, and then write every view from the same final database into
``build/tsp/views/`` (``$(BUILD)/views`` for another build folder). ``make
views`` writes them alone from an existing layout. Release 1.8's views come
from ``make release`` in run 42.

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
   * - ``tsp_func_120.sdc``, ``tsp_shift_120.sdc``
     - the block's constraints by mode at the 120 MHz grade, flattened
       against the routed clock tree, self-contained
   * - ``tsp_func_140.sdc``, ``tsp_shift_140.sdc``
     - the same at the 140 MHz grade (the shift files of both grades are
       equal)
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
  delay, because it is bounded by ``set_max_delay``, and the reset
  synchronizer's first stage, which only ``rst_core_n`` reaches, is the one
  endpoint without a clocked path.

Every read-back passed in run 42. Release 1.8's ``tsp.gds`` has the
SHA-256 ``4a5bf58891c06ae8b3070e27f42b46a1f59cd55b4f5e3cef7d73cd708d83de5a``,
as its sign-off report records, so you can check your copy against it.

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

``tsp.pins`` gives each bit's position. Each output is driven by a flop
through buffers alone, the last of them a ``sg13g2_buf_1`` at the pin, and
the loads assumed in sign-off are 20 fF on ``tp_*`` and 10 fF on the other
outputs. Inputs were signed off with a ``sg13g2_buf_4`` driving them and
``clk_core`` with a ``sg13g2_buf_8``, so drive them no weaker.

Supplies
--------

The supply pins are the block's vertical TopMetal1 straps, 29 of VDD and 29
of VSS, each 2.2 um wide, at a pitch of 75.6 um for each net, running over
the whole core. Connect them from the chip's TopMetal2 grid with TopVia2 vias
only. Inside the block they reach the Metal5 straps and the Metal1 rails.

TopMetal2 carries nothing over the block, so the chip can run its own straps
and signals across it. Keep the kit's TopMetal2 rules there, including 5 um
between lines wider than 5 um that run side by side for more than 50 um.

The static drop inside the block is 0.08% (0.93 mV) on VDD and 0.06%
(0.70 mV) on VSS at 28.62 mW, on a grid fed at every TopMetal1 strap (run
35). Each rail has 3% of drop in total, so the chip's grid may take up to
2.92% from its pads to the block's pins.

Clock
-----

``clk_core`` enters in the middle of the west edge and drives one
``sg13g2_buf_16`` at the pin. A trunk with two repeaters carries the clock
along the middle of the block to the root of the block's own tree. With
them the tree has 1,520 buffers, 8 to 10 levels deep to the registers and 6
to the SRAMs, and 227 clock gates, each the root of its own subtree. It
clocks 7,086 registers, the 30 spare registers among them, and the four
SRAMs. The SRAMs' leaf buffers tap an earlier stage of the tree, so that
each SRAM leads the earliest of its read-capture flops by 0.656 to 0.703 ns at
the slow corner, which its read path needs at 140 MHz. No pin of the clock
network sees a transition over 0.18 ns (the worst is 0.179 ns,
at slow). Balance the chip's tree to the registers' insertion delay:

.. list-table:: Insertion delay from ``clk_core`` (run 41, trial 2, the layout that release 1.8 builds, ``make measure`` on its 140 MHz sign-off database)
   :header-rows: 1

   * - Corner
     - Registers, mean
     - Registers, min to max
     - SRAM clock pins
   * - slow 1.08 V 125 C
     - 1.611 ns
     - 1.446 to 1.717 ns
     - 0.918 to 0.966 ns
   * - fast 1.32 V -40 C
     - 0.719 ns
     - 0.641 to 0.765 ns
     - 0.426 to 0.449 ns

The timing views carry the same tree as their clock-tree-path arcs. The mean
is also the reference of every port budget: in the flattened SDC the delays
refer to the clock pin of the register whose arrival lies closest to the
mean (``-reference_pin``), so that file must be read with ``tsp.v`` and a
SPEF.

Reset
-----

``rst_core_n`` is active low and asynchronous, and may come from any clock
domain. You may assert it alone, at any moment, while the AFE and the touch
processor run. Hold it low for at least 2 cycles of ``clk_core``. The
two-flop synchronizer ``tsp_reset_sync`` takes it at rising edges of
``clk_core`` only, as it falls and as it rises, and the path from the pin to
the synchronizer is at most 4 ns. The reset takes effect at the third rising
edge after ``rst_core_n`` falls: ``afe_ready`` and every east output are low
from that edge, and the memories' enable, write and read pins are low from
it, so every memory keeps its words. A reset in a row's memory window leaves
each frame and image word of that row with its old value or the row's new
one. Until that edge the block works normally, and the AFE and the touch
processor see no change between edges. After ``rst_core_n`` rises,
``afe_ready`` can rise at the fourth rising edge (specification, Clocks,
reset and modes). In scan shift (``test_mode`` high) the synchronizer is
bypassed and the reset acts at once, and the tester must change
``rst_core_n`` only while ``clk_core`` is stopped.

Scan and test
-------------

Every flop is a scan flop, in 8 chains stitched by clock branch and then
by location, from ``scan_in[k]`` on the west edge to ``scan_out[k]`` on the
east edge. The chains hold 7,086 flops, of which 30 are spare registers
(see Spare cells):

.. list-table:: Scan chains of release 1.8's final layout (run 41, trial 2, ``make check-scan-order`` on its final netlist)
   :header-rows: 1

   * - Chains
     - Flops in each
   * - 0, 4
     - 885
   * - 1, 2, 3, 5, 6, 7
     - 886

Shift with a clock period of 40 ns or longer (25 MHz), with ``scan_en`` and
``test_mode`` both held at 1. All flops use the rising edge of
``clk_core``, so the chains hold no lockup latch. Hold ``scan_en`` and
``test_mode`` low in function mode. The SRAMs are disabled while either is
high, so scan never changes a memory word. To leave test mode, assert
``rst_core_n`` while ``test_mode`` is still high, with ``clk_core`` stopped,
and hold it while ``scan_en`` and ``test_mode`` fall. Every memory then keeps
its words. After any other exit, a ``clk_core`` edge before the reset takes
effect can change any memory word and put undefined words on the east port,
and the baselines must then be written again. The east link is not defined
while ``scan_en`` or ``test_mode`` is high.

A spare register has its data input tied low and its reset tied inactive,
so it captures 0 and is not cleared by reset. No chain ends on one, and no
functional output reads one.

Spare cells
-----------

The layout holds 30 groups of spare cells for later metal-only changes,
810 cells in all (9,199 um2), fixed in the floorplan and spread so that a
whole group lies within 340.5 um of every row site. Each group has 20
working cells (gates, two multiplexers, a data buffer, a clock buffer and a
scan register with reset) and 7 tie cells. Every spare cell is named
``spare_gNN_CELL_K`` (group, kit cell, index), so the pattern ``spare_*``
finds them all. Their data inputs are tied low by their own group's tie
cells, and their outputs are open, apart from each register's output,
which feeds the next flop of its scan chain. The specification (Late
changes, Spare cells) lists the cells of a group.

The revision field is drawn in 16 tie cells, a tie-high and a tie-low cell
for each bit (``u_config.u_revision.g_bit[b].u_high`` and ``u_low``)
beside the gate that reads the bit. The cell that a bit does not use has
its output open. In all, 578 cell outputs of the block drive nothing: 570
of the spare cells and 8 of the revision ties. Keep every one of these
cells in the chip's netlist and layout, and let the chip's checks accept
their open outputs. In the block's DEF each open output carries a Metal2
blockage over its shapes, so that no wire of the block covers it.

A later change of the block may be made in metal alone, with the spare
cells and the revision ties. It changes only metal and via layers and
keeps every cell, the base layers, the outline and the pins, so wafers held
after the base layers can still take it. It still comes with a new set of
views, which replace all of release 1.5's, and a new ID.REVISION.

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
``test_mode`` held at 0, and serve both grades, since their arcs do not
depend on the period. Each was written with its own corner alone, from the
140 MHz function constraints without the port driving cells, on the SPEF of
that corner.

Time the view as follows, which is how it was compared with the block's own
sign-off timing at each grade (run 38):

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
hold slack came out 3 to 8 ps below the block's own at both grades (run 38;
in run 42 the views' timing check found every figure within 50 ps of
sign-off's and never easier, at both grades). The views
carry a guard band of 5 ps for this: every setup and hold check is 5 ps
harder than written, and each output has one clock-to-output arc 5 ps later
and one 5 ps earlier than the block, so that setup and hold are both
covered.

The kit's extraction rules hold one nominal corner. The SPEF files, and the
views timed on them, take max RC at the slow corner and min RC at the fast
corner as the nominal resistance with the capacitance 12% above or below
nominal (``*C_UNIT 1.12 PF`` and ``0.88 PF``), as sign-off does. Assume the
same for the chip's own wires.

Power
-----

On the workload of the testbench (a sustained stream of bursts, 103 us at
120 MHz and 89 us at 140 MHz) the block draws 28.32 mW at 120 MHz and
33.04 mW at 140 MHz at the typical corner (run 42). The energy of the
workload is the same at both, 2.93 uJ, since it runs the same cycles.

.. list-table:: Power on the workload by part (run 42, sign-off's figures)
   :header-rows: 1

   * - Part
     - 120 MHz, mW
     - 140 MHz, mW
   * - clock tree and clock gates
     - 5.745
     - 6.701
   * - flops
     - 15.544
     - 18.132
   * - logic cells, data buffers and inverters
     - 6.796
     - 7.928
   * - SRAMs
     - 0.239
     - 0.279
   * - total, leakage included
     - 28.324
     - 33.040

The accumulator entries are clocked only on the steps that write them, so
the figure follows the share of cycles with a step, 96% on this workload
(run 12).

Metal density
-------------

The block carries no metal fill, and sign-off does not judge density for a
block. ``make density`` measures each layer of the kit's density rules on
the final GDS, over the die and in the rules' windows of 800 um at a step of
400 um. No layer reaches a maximum density anywhere, so nothing needs to be
taken out of the block. Activ, Metal1 to Metal5 and both top metals lie
below their minimums over the die, and Metal2 to Metal5 also lie below the
window minimum in every window. The chip's fill must make up the
difference:

.. list-table:: Density of release 1.6's final GDS in % (run 37, trial D's GDS, ``make density``; not measured on release 1.8's, whose layers carry about the same wire)
   :header-rows: 1

   * - Layer
     - Over the die
     - Windows, least to greatest
     - Limits over the die
     - Limits in a window
     - Fill to reach the die's minimum
     - Fill to reach the window minimum in the emptiest window
   * - Activ
     - 32.99
     - 32.57 to 35.10
     - 35 to 55
     - 25 to 65
     - 48,867 um2
     - none
   * - GatPoly
     - 24.07
     - 22.90 to 25.34
     - at least 15
     - none
     - none
     - none
   * - Metal1
     - 26.79
     - 25.37 to 29.66
     - 35 to 60
     - 25 to 75
     - 199,254 um2
     - none
   * - Metal2
     - 13.50
     - 8.52 to 14.25
     - 35 to 60
     - 25 to 75
     - 522,035 um2
     - 105,460 um2
   * - Metal3
     - 16.30
     - 11.15 to 18.06
     - 35 to 60
     - 25 to 75
     - 453,925 um2
     - 88,606 um2
   * - Metal4
     - 16.16
     - 8.44 to 17.40
     - 35 to 60
     - 25 to 75
     - 457,312 um2
     - 105,992 um2
   * - Metal5
     - 15.88
     - 10.70 to 17.51
     - 35 to 60
     - 25 to 75
     - 464,246 um2
     - 91,549 um2
   * - TopMetal1
     - 5.70
     - 5.70 to 5.97
     - 25 to 70
     - none
     - 468,478 um2
     - none
   * - TopMetal2
     - 0
     - 0
     - 25 to 70
     - none
     - 606,976 um2
     - none
   * - LBE
     - 0
     - not measured
     - at most 20
     - none
     - none
     - none

The emptiest windows of Metal2 to Metal5 lie at the west end of the block
(x 0 to 800 um, 8 to 11%). Metal1's and Activ's emptiest windows are above
their window minimums. The kit's
own density deck was run through sign-off on release 1.3's GDS (``make
density-rules``, run 27), where it flagged exactly the minimums that ``make
density`` found, and no maximum. It was not run on release 1.5's or
release 1.6's GDS.

The abstract's obstructions cover the core for routing only, so the fill
inside the block's outline must be added to the chip's merged GDS, spaced
from the block's own metal by the kit's rules. TopMetal2 is free for the
chip's straps and fill. The block's SPEF and views hold no fill, so extract
the chip again once it is filled. The block has 0.277 ns of setup slack at
140 MHz (1.467 ns at 120 MHz in function mode) and 0.072 ns of hold slack
to absorb the added coupling (run 42).
