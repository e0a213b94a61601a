Run 27: release 1.3
===================

Release 1.3 is commit ``b1e283c``. Its release run was ``make release
SIGNOFF_ARGS="-j 12"`` in a fresh clone with an empty build folder (``build``
linked to an empty folder under ``/var/cache``), on 15 cores. It ran the
model's tests and the bench at 8 and 4 lanes with its bad cases, built the
layout from the RTL to GDS, signed it off at the release bars, wrote the
views, ran the project's own checks, held the pins to release 1.2's, counted
the hold cells, drew the spare picture and ran the kit's extra DRC rules.
The whole run took 74 minutes, 53 of them (3,200 s) in the extra rules.

The final DEF has SHA-256 ``6f8249ae8b89``, the same as run 26's
development layout in ``build/tsp`` of the working tree.

::

  final: 39342 cells with the spares, 38532 without, 810 spares (2.06% of the cells)
  final: utilization 57.4% with the spares, 57.0% without (cells 752776 um2, spares 9199 um2, macros 600410 um2)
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
  check-pins: a moved pin failed
  hold cells: 3379 in 2885 chains

The floorplan gave 53.5% utilization without the spares and 53.9% with them
(``floorplan: spares 9199 um2, utilization 53.9% with them, 53.5% without``).

Sign-off
--------

==========================================  ==========================
Figure                                      Release 1.3 (run 27)
==========================================  ==========================
setup, func and shift (slow)                +0.845 ns, +1.275 ns
hold, func and shift (fast)                 +0.127 ns, +0.134 ns
setup, hold (typical, func)                 +2.717 ns, +0.237 ns
power on the workload (typical)             28.864 mW
leakage, clock network                      0.011 mW, 6.286 mW
static IR drop                              0.075% (0.89 mV)
placed cells, synthesized cells, registers  39,342, 29,179, 7,052
mutants, control logic                      93.3%, 95.0%
row latency (8 lanes)                       45 cycles, every row
DRC (main deck), LVS, router violations     0, clean, 0
==========================================  ==========================

The power table gives the spare cells 0.16 mW, nearly all of it in the 30
spare registers' clock pins, which stand on the ungated clock:

::

  spare cells and their ties                       810     0.16     0.19
  clock tree ahead of the gates                    144     2.34    16.27
  clock tree behind the gates                     1394     3.24     2.32

The own clock check read a spread of 0.368 ns at the slow corner (flops
alone 0.205 ns) and a worst clock transition of 0.153 ns, both below release
1.2's 0.403 and 0.163 ns. The advance check found 2,522 of 2,522
demodulator flops behind gates driven by ``demod_advance``, with 2.57 ns of
slack on their enables.

Spares and revision ties
------------------------

::

  spares: 810 spare cells of 39342 standard cells without fill (2.06%), 600 without their 210 ties (1.53%), 30 of 30 groups whole
  spares: farthest row site from a whole group, Manhattan to its farthest cell corner: 340.5 um at 289.7 1094.3 (group 16), bound 350 um
  spares: revision bit 4 net _06358_ on Metal1, Metal2, Metal3, Via1, Via2

Five bit nets lie on Metal1 and Metal2 and three on Metal1 to Metal3. All
six bad copies of the spare check failed, each on its own fault.

Hold cells
----------

``make hold-cells`` follows each chain of hold cells to the pins that it
delays:

::

  hold cells by endpoint:
      2417   71.5%  scan input of a flop
       525   15.5%  SRAM input
       276    8.2%  data input of a flop
       106    3.1%  data input of a flop + scan input of a flop

Run 29 gives the cause of the scan inputs' share: the flow repairs every
path to 0.15 ns of hold, and a plain hop from one flop's Q to the next
flop's SCD has about 0.14 ns.

Extra DRC rules and density
---------------------------

The extra rules ran through sign-off without the release bars, on the
release GDS in the same clone, as the last step of ``make release``:

::

  signoff run signoff/tsp.toml -D build=build/tsp --only drc -j 12 --out build/signoff/tsp_drc_extra
  PASS  drc          3 of 3 items passed, 3200 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

Its deck item reads ``ran 862 KLayout rules``, with 0 markers.

``make density`` and ``make density-rules`` then ran in the same clone on
the same GDS. Activ, Metal1 to Metal5 and both top metals lie below the
kit's global minimum densities (Metal2 to Metal5 at 13.5 to 16.2% over the
die), and no window of any layer is over a maximum. The kit's density deck,
through sign-off, flagged exactly those minimums and the 800 um windows of
Metal2 to Metal5, and nothing else, so its verdict is FAIL until the chip's
fill is added, as for releases 1.0 and 1.1:

::

  FAIL  drc          3 of 15 items passed, 1053 s
          fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1096.08, 553.77) in tsp
          fail rule/M2Fil.h: 10 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 400.00) in tsp, (1600.00, 400.00) in tsp, (400.00, 707.54) in tsp and 7 more
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1096.08, 553.77) in tsp

Metal1's windows now meet their minimum, which release 1.1's did not.
