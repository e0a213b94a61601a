Integrating Pontoise-TSP
========================

Pontoise-TSP is delivered as a hard macro for the touch controller's top
level. This note tells you what the hand-off contains and what the chip must
provide around the block.

Hand-off views
--------------

``make views`` builds every view from the routed layout into
``build/tsp/views/`` (``$(BUILD)/views`` for another build folder). It takes
about 15 seconds once the layout is routed, and about two minutes from a
clean checkout at 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tsp.gds``
     - layout, with the kit's cells and SRAMs merged
   * - ``tsp.lef``
     - abstract: outline, pins with antenna values, supply pins on TopMetal1,
       and obstructions grown from the routed metal on Metal1 to Metal5 and
       from the ends of the TopMetal1 straps
   * - ``tsp_slow_1p08V_125C.lib``, ``tsp_fast_1p32V_m40C.lib``
     - timing views of the routed block in function mode, one corner each
   * - ``tsp.v``
     - the final netlist, with scan chains
   * - ``tsp_slow.spef``, ``tsp_fast.spef``
     - extracted parasitics of the routed block
   * - ``tsp_func.sdc``, ``tsp_shift.sdc``
     - the block's constraints by mode, flattened against the routed clock
       tree
   * - ``tsp.pins``
     - the signal pins edge by edge (west, north, east, south), each with its
       layer and the offset of its centre in um

Each timing view is written in a session with only its own corner loaded,
from constraints without the port driving cells, so that a view never takes
another corner's clock-to-output. Shift mode has constraints but no timing
view.

In the flattened constraints, the port delays refer to the clock pin of one
register (``-reference_pin``), the one whose arrival lies closest to the
mean arrival at the block's registers. You must read them with ``tsp.v`` and
a SPEF, because that pin is inside the block.

The kit's extraction rules hold a single process corner, so the two SPEF
files carry the same parasitics. Only the cell delays differ between the
corners.

``make views`` reads the abstract back and fails if its supply pins are not
VDD and VSS on TopMetal1 alone, or if a timing view does not have exactly the
abstract's signal pins. It also fails if a signal pin of the DEF touches no
edge of the die.

Supplies
--------

The block's supply pins are the vertical TopMetal1 straps of VDD and VSS over
the whole core. Connect them from the chip's TopMetal2 grid with vias only.
TopMetal2 is left empty over the block, so the chip can run its own straps
across it, keeping 5 um between TopMetal2 lines wider than 5 um that run side
by side for more than 50 um. The static drop inside the block is part of the
3% budget of each rail, and the chip's own drop adds to it.

Clock and reset
---------------

``clk_core`` enters in the middle of the west edge and drives the block's own
clock tree, whose insertion delay is given in the runs table. Drive it with
a cell no weaker than sg13g2_buf_8. ``rst_core_n`` is asynchronous and may be
driven from any clock domain. It must stay low for at least 2 cycles of
``clk_core``.

Ports and budgets
-----------------

Every port is registered inside the block at the pin, and its budget counts
from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget outside the block (func)
     - Budget (shift)
   * - ``afe_valid``, ``afe_cfg``, ``afe_data``
     - west
     - input delay up to 3.3 ns
     - 3.3 ns
   * - ``afe_ready``
     - west
     - output delay up to 3.75 ns
     - 3.75 ns
   * - ``tp_*``
     - east
     - output delay up to 4.2 ns, 20 fF load
     - 4.2 ns
   * - ``scan_in``
     - west
     - 3.3 ns
     - 10 ns
   * - ``scan_out``
     - east
     - 4.2 ns
     - 10 ns

Test
----

Hold ``scan_en`` and ``test_mode`` low in function. In scan shift, raise both
and clock at 25 MHz or less. The memories are disabled while either is high,
so scan never changes a memory word. After test mode, apply a reset and
reload the baselines before rows are used.
