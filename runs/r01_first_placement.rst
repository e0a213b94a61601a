Run 1: first placement
======================

The first run took the RTL through synthesis, floorplan, power grid, scan
insertion and placement. Synthesis at 8.333 ns gave 28,384 cells, 7,019 of
them registers, and 1,147,717 um2 of area with the four SRAMs (600,410 um2).
Counted with scan flops, the cells take 649,310 um2, so a core of
2171.5 x 1084.9 um holds them at 53%. The SRAMs stand in two rows along the
north and south edges, and all 7,019 flops were swapped and stitched into
8 chains of 877 to 878.

Placed setup slack at the slow corner was +0.67 ns. The worst paths are the
SRAM reads into their capture flops:

::

  clk_core u_mem_frame_i.u_ram u_mem_frame_i.read_data[44]$_DFF_P_ 0.675
  clk_core u_mem_frame_q.u_ram u_mem_frame_q.read_data[40]$_DFF_P_ 0.688
  clk_core u_mem_image.u_ram   u_mem_image.read_data[14]$_DFF_P_   0.719

A global route of the placement then showed 16,115 tracks of overflow,
all vertical, on Metal2 and Metal4, although only 21% of the tracks were in
use:

::

  Metal2          135445         49011           36.19%             0 /  8 / 7328
  Metal4          329396         60002           18.22%             0 /  9 / 8785
  Total          1271524        265500           20.88%             1 / 17 / 16115

The overflow lay in horizontal bands across the whole core, 98 um apart,
with a vertical capacity of 0 in each band. These are the Metal5 straps of
the core grid: each lay over a rail of its own net and was joined to it, so
the via stacks from Metal1 to Metal5 ran along the full length of every
strap and closed Metal2 and Metal4 there.

Run 2 moves the straps.

What was not run: clock tree, routing, detailed DRC and sign-off timing.
