Run 38: release 1.6
===================

Release 1.6 is commit ``e9c2dab``. Its release run was ``make release
THREADS=8 SIGNOFF_ARGS="-j 6"`` in a clean clone with an empty build folder
(``build`` linked to an empty folder under ``/var/cache``) and an empty HOME,
on 15 cores. It ran the revision check, the model's tests and the bench at 8
and 4 lanes with its bad inputs, built the layout from the RTL to GDS, signed
it off at the release bars at both grades side by side, wrote the views of
both grades and read them back, ran the project's own checks on the 140 MHz
sign-off and the views' timing on the 120 MHz one too, held the pins to
release 1.2's, checked the final netlist's scan order, counted the hold
cells, broke the area down by class, measured the hold gap by class, drew
the spare picture, ran the kit's extra DRC rules and read the endpoint
classes at 140 MHz. The whole run took 65 minutes.

The final DEF has SHA-256 ``0e987833be8d``, the same as trial D of run 37
(whose record runs renewed ``runs/signoff.csv``) and as a second clean clone
of ``e9c2dab`` that ran ``make final THREADS=8`` alone.

::

  synthesis: tsp at 8 threads into build/tsp
  cells 29505
  registers 7053
  scan: 7083 flops in 8 chains of 885 to 886, 228 clock branches
  sram clock: u_mem_baseline.u_ram at 1.152 ns, its earliest capture flop at 1.752 ns, advance 0.600 ns (aim 0.65)
  sram clock: u_mem_frame_i.u_ram at 1.135 ns, its earliest capture flop at 1.757 ns, advance 0.622 ns (aim 0.65)
  sram clock: u_mem_frame_q.u_ram at 1.136 ns, its earliest capture flop at 1.721 ns, advance 0.585 ns (aim 0.65)
  sram clock: u_mem_image.u_ram at 1.152 ns, its earliest capture flop at 1.791 ns, advance 0.639 ns (aim 0.65)
  antenna: 0 nets over the antenna rules after detailed route 1
  final: 36116 cells with the spares, 35306 without, 810 spares (2.24% of the cells)
  final: utilization 56.4% with the spares, 56.0% without (cells 728456 um2, spares 9199 um2, macros 600410 um2)
  SIGNOFF PASS tsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tsp_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
  checks: checks-shift PASS
  checks: checks-reset PASS
  checks: checks-advance PASS
  checks: checks-clocks PASS
  checks: checks-layout PASS
  checks: checks-spares PASS
  checks: views-check PASS
  checks: checks-view-timing PASS
  view_timing: PASS, 20 of 20 figures compared, limit 50 ps and never easier than sign-off
  view_timing: PASS, 20 of 20 figures compared, limit 50 ps and never easier than sign-off
  pin frame: PASS, die, rows and all 199 pins equal doc/pin_frame.txt
  hold cells: 304 in 264 chains
  area classes: PASS, every cell classified and the totals reconcile
  scan order: PASS 8 chains of 885 to 886 flops, 234 of 7075 links between branches, bound 237

Sign-off
--------

The two grades ran side by side, each with ``-j 6``, in about 16 minutes.
Both passed every item at the release bars, the goals and the record (21 of
21 figures within 2% of trial D's rows). The last lines of each grade's log (``build/signoff/tsp.log`` and
``build/signoff/tsp_140.log``) read alike:

::

  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS tsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS tsp_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

=============================================  =====================  =====================
Figure                                         120 MHz                140 MHz
=============================================  =====================  =====================
Setup, worst (slow): func, shift               +1.352 ns, +1.157 ns   +0.162 ns, +1.157 ns
Setup, func: typical, fast                     +3.122 ns, +3.412 ns   +1.932 ns, +2.222 ns
Hold, worst: func fast, shift fast, slow       +0.091, +0.099,        the same
                                               +0.196 ns
Power on the workload (typical)                28.961 mW              33.783 mW
Clock, sequential, combinational, SRAMs        6.477, 15.486, 6.758,  7.556, 18.065, 7.883,
                                               0.239 mW               0.279 mW
Static IR drop, worst rail                     0.082% (0.98 mV)       0.095% (1.14 mV)
Workload                                       103,367 ns, 2,994 nJ   88,607 ns, 2,993 nJ
=============================================  =====================  =====================

The project's own checks (8 of 8) ran on the 140 MHz sign-off, and the
views' timing check again on the 120 MHz one: at both grades every port
group's worst setup and hold slack in the views came out 3 to 8 ps below
the block's own. The clock check read the four SRAMs' leads over their
earliest capture flops at 0.627 to 0.721 ns at the slow corner (plan 0.55 to
0.80 ns), the registers' spread at 0.195 ns and the worst clock transition
at 0.170 ns, at ``clkbuf_3_5_0_clk_core/A``.

The hold gap by class (``make hold-gap``) equals trial D's, which the
specification's Hold margins section gives: at the fast corner the largest
gap near hold is 0.038 ns at the SRAM inputs, 0.035 ns at the data inputs,
0.052 ns at the scan inputs and 0.036 ns at the input ports, and each
class's worst sign-off hold is +0.091, +0.114, +0.101, +0.099 and +0.176 ns
(output ports).

The kit's extra DRC rules ran through sign-off without the release bars,
on the release GDS, as a step of the run with 12 rule decks at a time, in
2,274 s:

::

  signoff run signoff/tsp.toml -D build=build/tsp --only drc -j 12 --out build/signoff/tsp_drc_extra
  PASS  drc          3 of 3 items passed, 2274 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

Its deck item reads ``ran 862 KLayout rules``, with 0 markers.

The endpoint classes at 140 MHz on the release's extraction (``make
grade-timing``, the last step):

::

  grade: 15409 endpoints of build/signoff/tsp_140/layout/final.def at 7.143 ns, 0 failing
  class                                   ends fail   worst logic cells   data  wire  clock
  SRAM read capture                        256    0   0.240     1     2  6.884    0% +0.543
  SRAM inputs                              304    0   5.099     1     3  0.696   24% -0.672
  demodulator lanes and snapshot          7865    0   0.344    33    34  6.114   12% -0.056
  reintegration                           2754    0   0.161    38    40  6.255   15% -0.135
  advance enable and cos/sin broadcast     212    0   1.335     2    11  4.584   63% -0.624
  control and configuration               3167    0   0.730    15    22  5.788   37% -0.057
  west and east port paths                 195    0   1.112     4     5  5.202   25% -0.199
  reset recovery                           656    0   3.365     0     4  0.635   30%      -

The picture of the routed release is ``runs/tsp_release16.png``, drawn from
its final DEF by ``scripts/picture.tcl``.

Not checked in this run: the ECO flows on release 1.6 (no change is
planned), the kit's density deck (``make density`` ran on trial D's GDS,
run 37), and the endpoint classes at 120 MHz, which the 140 MHz reading
puts 1.190 ns higher, every class above 1.3 ns.

Each class's worst path is the one of trial D (run 37), which it equals.
The reintegration's worst path is now 38 logic cells deep at +0.161 ns,
against 33 and -0.240 ns on release 1.5, since synthesis at 7.143 ns built
a faster adder with more levels.
