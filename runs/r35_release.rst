Run 35: release 1.5
===================

Release 1.5 is commit ``d9cf9ae``. Its release run was ``make release
THREADS=8 SIGNOFF_ARGS="-j 12"`` in a clean clone with an empty build
folder (``build`` linked to an empty folder under ``/var/cache``) and an
empty HOME, on 15 cores. It ran the revision check, the model's tests and
the bench at 8 and 4 lanes with its bad inputs, built the layout from the
RTL to GDS, signed it off at the release bars, wrote and read back the
views, ran the project's own checks, held the pins to release 1.2's,
checked the final netlist's scan order, counted the hold cells, broke the
area down by class, measured the hold gap by class, drew the spare picture
and ran the kit's extra DRC rules. The whole run took 71 minutes.

The final DEF has SHA-256 ``22af0d5bbce9``, the same as trial J of run 34
and as a second clean clone of ``4f60de6`` that ran ``make final`` alone
(77 s); the layout scripts and settings are the same at both commits.

::

  scan: 7083 flops in 8 chains of 885 to 886, 228 clock branches
  ties: 720 removed, shared by up to 8 SRAM pins each
  spares: Metal2 obstructed over 1871 shapes of 578 open pins
  final: 36323 cells with the spares, 35513 without, 810 spares (2.23% of the cells)
  final: utilization 56.5% with the spares, 56.1% without (cells 730242 um2, spares 9199 um2, macros 600410 um2)
  SIGNOFF PASS tsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  checks: checks-shift PASS
  checks: checks-reset PASS
  checks: checks-advance PASS
  checks: checks-clocks PASS
  checks: checks-layout PASS
  checks: checks-spares PASS
  checks: views-check PASS
  checks: checks-view-timing PASS
  pin frame: PASS, die, rows and all 199 pins equal doc/pin_frame.txt
  hold cells: 540 in 288 chains
  area classes: PASS, every cell classified and the totals reconcile
  scan order: PASS 8 chains of 885 to 886 flops, 235 of 7075 links between branches, bound 237

The record check compared the run's main figures with ``runs/signoff.csv``
(run 34, trial J) and passed, 21 of 21. The extra DRC rules ran through
sign-off without the release bars, on the release GDS in the same clone, as
the last step, in 2,799 s of the run:

::

  signoff run signoff/tsp.toml -D build=build/tsp --only drc -j 12 --out build/signoff/tsp_drc_extra
  PASS  drc          3 of 3 items passed, 2799 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

Its deck item reads ``ran 862 KLayout rules``, with 0 markers.

First release run
-----------------

The first release run, of commit ``4f60de6`` (the same layout), signed off
with the same figures, but ``make checks`` stopped at the spare check:

::

  spares: FAIL spare_g24_nor2_1_1/Y is covered: Metal2 of _06121_
  spares: FAIL spare_g28_nor2_1_0/Y is covered: Metal2 of _22058_

The check grew each pin box by the Metal2 spacing of 0.21 um in x and y, so
a corner of another net's Metal2 0.19 um across and 0.10 um up from a
corner of the pin (0.215 um away) counted as covering it, while the router
keeps the kit's spacing from the obstructions, which the kit measures
across the diagonal. The check's listing gave each of the two pins room for
a Via1. Commit ``05b7c66`` makes the check measure corner to corner as the
kit does. Release 1.3 still has 277 covered pins under it, and the bad copy
with a wire on ``spare_g09_inv_1_0/Y`` still fails on that pin alone. A
grown obstruction (a third of the spacing) was tried as well: it also left
no covered pin, but the router's first pass left 60 shorts of the groups'
own tie nets with it, so it was not taken.

Sign-off
--------

==============================================  =====================  =====================
Figure                                          Release 1.3 (run 27)   Release 1.5
==============================================  =====================  =====================
setup, worst (slow): func, shift                +0.845, +1.275 ns      +0.900, +0.874 ns
hold, worst (fast): func, shift                 +0.127, +0.134 ns      +0.088, +0.088 ns
hold, worst (slow): func, shift                 +0.389 ns (run 33)     +0.223, +0.223 ns
power on the workload (typical)                 28.864 mW              28.617 mW
static IR drop, worst rail                      0.075% (0.89 mV)       0.08% (0.93 mV)
clock spread, worst clock transition (slow)     0.368, 0.153 ns        0.336, 0.147 ns
row latency (8 and 4 lanes), burst cycles       45, 46, 1,024          45, 46, 1,024
global advance                                  2,522 of 2,522         2,522 of 2,522
placed cells, synthesized cells                 39,342, 29,179         36,323, 29,123
DRC (main deck), LVS, router violations         0, clean, 0            0, clean, 0
extra DRC rules                                 862 rules, 0 markers   862 rules, 0 markers
==============================================  =====================  =====================

Shift mode's worst check at the slow corner is a recovery check on a reset
pin (+0.874 ns); its worst setup is +1.528 ns. The hold figures of both
modes come from sign-off's timing tables (``timing/<mode>/<corner>/sta.tsv``).

Hold by endpoint class
----------------------

``make hold-gap`` on the release, the flow's extraction against sign-off's:

::

  hold gap: fast corner, 14753 endpoints, gap = flow slack - sign-off slack (ns)
    class      ends   median  largest   near  largest near  worst sign-off
    sram        304  +0.0130  +0.0323    304       +0.0323         +0.0921  u_mem_image.u_ram/A_DIN[63]
    data       7180  +0.0101  +0.0920   2787       +0.0442         +0.1052  u_demod_ctrl.close_stage[1]$_DFF_PP0_/D
    scan       7075  +0.0031  +0.0591   6773       +0.0456         +0.0881  u_snapshot.g_slot[6].held[0]$_DFF_P_/SCD
    inputs      107  +0.0230  +0.0546    100       +0.0546         +0.1221  u_link_rx.pin_data[59]$_DFF_P_/D
    outputs      87  -0.0444  -0.0319     85       -0.0359         +0.1661  tp_data[43]

Every class is at least +0.088 ns at sign-off. The largest gap near hold
is under release 1.3's in every class but the input ports (0.055 against
0.046 ns), whose margin of 0.09 ns still leaves 0.035 ns. The largest gap
over all data inputs, 0.092 ns, lies at an endpoint with over 0.6 ns of
slack. The flow's own repair ended every class at or over its margin:

::

  hold: sram worst fast 0.112 ns, slow 0.253 ns, margin 0.11 ns
  hold: scan worst fast 0.110 ns, slow 0.342 ns, margin 0.10 ns
  hold: data worst fast 0.119 ns, slow 0.361 ns, margin 0.10 ns
  hold: inputs worst fast 0.128 ns, slow 0.251 ns, margin 0.09 ns
  hold: outputs worst fast 0.134 ns, slow 0.415 ns, margin 0.09 ns

The routed ECO touched 133 nets, where release 1.3's touched 2,564.

Area by class
-------------

``make area-classes`` on the release, beside run 33's table of release 1.3:

========================================  ================  ================
Class                                     Release 1.3       Release 1.5
========================================  ================  ================
Synthesized logic                         27,477, 537,736   27,272, 536,827
Scan swap (scan twin less the flop)       7,052, 102,361    7,053, 102,376
Clock tree buffers, trunk, gates          1,765, 30,861     1,789, 32,717
Setup repair, added and resized           608, 3,948        1,249, 8,482
Slew, load and fanout repair, ties        5,085, 36,168     4,452, 31,572
Hold cells                                3,379, 30,888     540, 7,486
Port buffers, spares and ties             1,028, 10,814     1,021, 10,781
Total                                     39,342, 752,776   36,323, 730,242
Total without the spares                  38,532, 743,577   35,513, 721,043
========================================  ================  ================

Each cell gives cells and um2. The hold cells fell by 23,400 um2, of which
19,449 um2 were on scan inputs, and the shared ties saved 5,200 um2, as run
33 estimated. Setup repair took 4,500 um2 more than in release 1.3 and the
clock tree 1,900 um2 more, with the skew bound of 0.25 ns and the lower
slew aim. The area without spares is 721,043 um2 against the target of
725,000 um2.

Spares, revision ties and scan
------------------------------

::

  spares: open pins 578, covered 0
  spares: farthest row site from a whole group, Manhattan to its farthest cell corner: 340.5 um at 289.7 1094.3 (group 16), bound 350 um
  clocks: spread PASS, worst 0.336 ns (func slow), limit 0.6 ns
  clocks: slew PASS, worst 0.147 ns at clkbuf_leaf_7__00467_/A (func slow), 0 pins over the limit in all modes and corners

The revision pairs lie 2.4 to 4.7 um from their readers, and their bit
nets use Metal1 to Metal3. The scan shift simulation shifted a pattern
through all 8 chains (885 and 886 flops), 0 bits wrong, with every memory
enable low. The chains' links between leaf buffers of the tree, for
information: 1,711 of 7,075, against 5,103 in release 1.3.

The picture of the routed release is ``runs/tsp_release15.png``, drawn from
its final DEF by ``scripts/picture.tcl``, and ``build/tsp/tsp_spares.png``
was drawn by the run (not committed).

Not checked in this run: the metal-only and functional ECO flows on
release 1.5 (no change is planned), and the kit's density deck. The static
IR drop is 0.04 mV over release 1.3's, under the 3% limit.
