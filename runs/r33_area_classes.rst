Run 33: where release 1.3's cell area goes
============================================

Release 1.3's routed layout (run 27, commit ``b1e283c``, final DEF
``6f8249ae8b89``) was read stage by stage with ``scripts/area_classes.py``,
which credits every cell of the final DEF to the stage that added it, at the
size it was added with, and puts each later size change in the row of the
stage that made it. Its rows add up to the placed area that the flow's final
report gives. The hold cells are split by the endpoints they delay, with
``scripts/hold_cells.py``'s chain walk.

::

  placed standard cells: 752776.4 um2, spares 9199.0 um2, without spares 743577.4 um2
  final.log: cells 752776 um2, spares 9199 um2
  area classes: PASS, every cell classified and the totals reconcile

========================================  =======  ============  ======
Class                                     Cells    Area (um2)    Share
========================================  =======  ============  ======
Synthesized logic                         27,477   537,735.5     71.4%
Scan swap (scan twin less the flop)       7,052    102,361.2     13.6%
Clock tree buffers, trunk, gates          1,765    30,861.1      4.1%
Setup repair, added and resized           608      3,948.1       0.5%
Slew, load and fanout repair              5,085    36,168.3      4.8%
Hold cells                                3,379    30,888.3      4.1%
Port buffers, spares and ties             1,028    10,813.8      1.4%
Total                                     39,342   752,776.4
Total without the spares                  38,532   743,577.4
========================================  =======  ============  ======

The scan swap counts swapped flops, not cells. Setup repair added 535
buffers and 73 rebuilt cells, upsized 346 cells (+1,107 um2) and downsized
412 (-1,185 um2). Slew, load and fanout repair is mostly the timing-driven
global placement's buffering (4,008 buffers, 28,252 um2), then 830 ties that
the tie split gave each tied-off SRAM pin (6,024 um2) and 247 buffers of
the design repair (1,903 um2). Global placement also removed 1,102
synthesized buffers (9,858 um2) first.

===================================================  =====  ==========
Hold cells by the endpoints they delay                Cells  Area (um2)
===================================================  =====  ==========
Scan inputs alone                                    2,417  19,448.6
SRAM inputs                                          525    7,413.6
Register data inputs                                 276    2,003.1
Data and scan inputs                                 106    783.8
Other chains, logic and port ends                    55     640.5
Cells resized to delay cells                         (85)   598.8
===================================================  =====  ==========

The scan inputs take 63% of the hold area, on paths that sign-off passes
without them (run 29). The cause is the single 0.15 ns margin that the SRAM
inputs were thought to need, applied to every endpoint, and the router's
default hold repair, which also pads endpoints that meet the margin
narrowly. The chains were stitched by location alone, so 4,534 of the
7,074 links join flops behind different clock gates
(``scripts/checks/scan_order.py`` on release 1.3's netlist), where the
gated branches' skew eats the short hop's slack.

Estimates
---------

The next base layout takes these changes:

* Hold margins by endpoint class, derived from the gap between the flow's
  extraction and sign-off's (below), and repair of the endpoints under the
  margin alone. The scan and data inputs then need few or no cells, and the
  SRAM inputs about as many as at 0.10 ns. Estimated saving: the 2,417 cells
  on scan inputs and most of the 382 on data inputs, about 22,000 um2, and
  some of the SRAM inputs' 7,400 um2.
* Scan order by clock branch: a hop inside one branch has no gated skew, so
  the scan inputs stay clear of the margin. Its saving is counted in the
  line above. The chains' wire is the price.
* One tie for up to eight neighbouring tied-off SRAM pins in place of one
  each: about 720 cells and 5,200 um2.
* Metal2 kept clear over the open pins of the spares and revision ties: no
  area, a few Metal2 tracks in the spare groups.

Together about 27,000 um2, which would take the area without the spares from
743,577 to about 716,000 um2, under the target of 725,000 um2.

Gap between the flow's extraction and sign-off's
------------------------------------------------

``make hold-gap`` read release 1.3's final layout in the flow's session (both
corners loaded, the flow's constraints and its extraction) and compared each
endpoint's hold slack with the slack that release 1.3's sign-off wrote for
it, the worse of its two modes:

::

  hold gap: fast corner, 14751 endpoints, gap = flow slack - sign-off slack (ns)
    class      ends   median  largest   near  largest near  worst sign-off
    sram        304  +0.0308  +0.0637    280       +0.0637         +0.1270  u_mem_frame_i.u_ram/A_DIN[6]
    data       7180  +0.0086  +0.0729   2806       +0.0587         +0.1453  u_snapshot.g_slot[11].held[6]$_DFF_P_/D
    scan       7074  +0.0032  +0.0579   6780       +0.0579         +0.1341  u_snapshot.g_slot[11].held[25]$_DFF_P_/SCD
    inputs      106  +0.0292  +0.0510     83       +0.0464         +0.1718  u_link_rx.pin_data[25]$_DFF_P_/D
    outputs      87  -0.0553  -0.0232     76       -0.0416         +0.2146  tp_data[2]

The specification's hold margins (Hold margins section) are 0.03 ns over the
largest gap of each class. The sample is one layout, whose endpoints the old
repair had lifted to 0.15 ns. Release 1.5's own sign-off repeats the
measurement.
