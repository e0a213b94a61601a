Run 42: release 1.8
===================

Release 1.8 is commit ``7eb564d``, the sources with release 1.7's function
folded in and ``rst_core_n`` taken at clock edges only. Its release run was
``make release THREADS=8 SIGNOFF_ARGS="-j 6"`` in a clean clone with an
empty build folder (``build`` linked to an empty folder under
``/var/cache``) and an empty HOME, on 15 cores. It ran the revision check,
the model's tests, the bench at 8 and 4 lanes with its bad inputs, the runs
beside the list, every run at 7.143 ns and with the SRAM pin watchers, the
reset case on release 1.7's synchronizer, the mutants of STATUS.QUEUE_STALL
with their proof, built the layout from the RTL to GDS and signed it off at
the release bars at both grades side by side:

::

  revision: the sources take 0x19, reserved for their next signed-off base layout
  queue stall mutants: 36 of 38 caught at 8 lanes, 2 equivalent (write_clear_wins write_without_set)
  queue stall mutants: 36 of 38 caught at 4 lanes, 2 equivalent (write_without_set write_clear_wins)
  cells 29566
  registers 7056
  scan: 7086 flops in 8 chains of 885 to 886, 228 clock branches
  sram clock: u_mem_baseline.u_ram at 0.933 ns, its earliest capture flop at 1.601 ns, advance 0.668 ns (aim 0.65)
  sram clock: u_mem_frame_i.u_ram at 0.951 ns, its earliest capture flop at 1.566 ns, advance 0.614 ns (aim 0.65)
  sram clock: u_mem_frame_q.u_ram at 0.935 ns, its earliest capture flop at 1.573 ns, advance 0.638 ns (aim 0.65)
  sram clock: u_mem_image.u_ram at 0.918 ns, its earliest capture flop at 1.556 ns, advance 0.638 ns (aim 0.65)
  antenna: 0 nets over the antenna rules after detailed route 1
  final: 36166 cells with the spares, 35356 without, 810 spares (2.24% of the cells)
  final: utilization 56.3% with the spares, 55.9% without (cells 725248 um2, spares 9199 um2, macros 600410 um2)
  SIGNOFF PASS tsp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS tsp_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The run then wrote the views and ran the project's own checks at 140 MHz,
where it stopped after 49 minutes: the views' read-back failed, because the
timer lists the reset synchronizer's first stage, which only ``rst_core_n``
reaches and only ``set_max_delay`` bounds, as an unconstrained endpoint.
Commit ``8790b9d`` lets the read-back accept that one endpoint and fail on
any other; it changes no layout step and no sign-off input. The rest of the
release target ran in the same clone at ``8790b9d``, on the same build
folder: the own checks at 140 MHz again, the views' timing and the clear's
timing at 120 MHz, the pin frame, the hold cells, the area by class, the
hold gap by class, the final netlist's scan order, the spare picture, the
kit's extra DRC rules and the endpoint classes at 140 MHz.

::

  checks: checks-shift PASS
  checks: checks-reset PASS
  checks: checks-advance PASS
  checks: checks-clocks PASS
  checks: checks-layout PASS
  checks: checks-spares PASS
  checks: checks-spare-access PASS
  checks: views-check PASS
  checks: checks-view-timing PASS
  checks: checks-reset-timing PASS
  view_timing: PASS, 20 of 20 figures compared, limit 50 ps and never easier than sign-off
  reset_timing: PASS
  pin frame: PASS, die, rows and all 199 pins equal doc/pin_frame.txt
  hold cells: 188 in 166 chains
  area classes: PASS, every cell classified and the totals reconcile
  scan order: PASS 8 chains of 885 to 886 flops, 234 of 7078 links between branches, bound 237
  signoff run signoff/tsp.toml -D build=build/tsp --only drc -j 12 --out build/signoff/tsp_drc_extra
  PASS  drc          3 of 3 items passed, 2614 s

The release clone lay outside the folder in which sign-off finds the locked
limits, so sign-off marked its lock check not applicable. Both grades were
therefore signed off again at the release bars, side by side with ``-j 5``,
from a clone of ``8790b9d`` in which the lock check could read them, on the
same build folder, in 23 minutes:

::

  signoff run signoff/tsp.toml -D build=build/tsp --release -j 5 --out build/signoff/rel_tsp
  PASS  lock         3 of 3 items passed, 1 s
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS tsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff run signoff/tsp_140.toml -D build=build/tsp --release -j 5 --out build/signoff/rel_tsp_140
  PASS  lock         3 of 3 items passed, 1 s
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS tsp_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF has SHA-256 ``d2a050d15652``, the same as trial 2 of run 41
in the working tree and in a clean clone, and as a third clean clone of
``7eb564d`` that ran ``make final THREADS=8`` alone. The GDS has SHA-256
``4a5bf58891c0``.

Sign-off
--------

=============================================  =====================  =====================
Figure                                         120 MHz                140 MHz
=============================================  =====================  =====================
Setup, worst (slow): func, shift               +1.467 ns, +0.667 ns   +0.277 ns, +0.667 ns
Hold, worst: func fast, shift fast, slow       +0.072, +0.086,        the same
                                               +0.173 ns
Recovery and removal, func                     +5.350 ns, +0.320 ns   +4.160 ns, +0.320 ns
Power on the workload (typical)                28.324 mW              33.040 mW
Clock, sequential, combinational, SRAMs        5.745, 15.544, 6.796,  6.701, 18.132, 7.928,
                                               0.239 mW               0.279 mW
Static IR drop, worst rail                     0.064% (0.76 mV)       0.074% (0.89 mV)
Mutants: all, control logic                    28 of 30, 19 of 20     the same
=============================================  =====================  =====================

The worst setup in shift is the raw reset's path to the east output flops'
D inputs, which test mode opens through the synchronizer's bypass and the
reset request, against the constraints' bound of 4 ns from ``rst_core_n``.
The worst hold is the frame writer's data into A_DIN of ``u_mem_frame_i``
at the fast corner.

Own checks
----------

=============================================  =====================  =====================
Figure                                         Release 1.6 (run 38)   Release 1.8
=============================================  =====================  =====================
Register clock spread, slow and fast           0.195, 0.093 ns        0.271, 0.124 ns
Spread over every clock pin, slow              0.831 ns               0.799 ns
SRAM lead over the earliest capture flop       0.627 to 0.721 ns      0.656 to 0.703 ns
Worst clock transition: slow, typical, fast    0.170, 0.127,          0.179, 0.139,
                                               0.102 ns               0.117 ns
Clear past the cleared flops, judged setup     not measured           +2.849 ns (120 MHz),
                                                                      +1.659 ns (140 MHz)
Clear past the cleared flops, judged hold      not measured           +0.446 ns
Hold cells                                     304                    188
Placed standard-cell area without spares       719,257 um2            716,049 um2
Global advance setup slack at 140 MHz          1.336 ns               2.618 ns
Spare and revision pins reachable              1,958 of 1,958         1,958 of 1,958
=============================================  =====================  =====================

The worst clock transition, at the input of the leaf buffer
``clkbuf_leaf_1_clk_core``, is 1 ps under the limit of 0.18 ns. The clear's
timing lists, without judging them, the flops that load through clock
gates and the gates' enables, which the clear reaches too late for the next
edge at 140 MHz (worst -1.417 ns); they hold data that the reset leaves
undefined.

The kit's extra DRC rules ran 862 rules on the release GDS and found 0
markers in 44 minutes.

The hold gap between the flow's extraction and sign-off's, by class at the
fast corner, stays inside every class's margin (``make hold-gap``):

::

  class      ends   median  largest   near  largest near  worst sign-off
  sram        304  +0.0117  +0.0482    302       +0.0482         +0.0724  u_mem_frame_i.u_ram/A_DIN[4]
  data       7184  +0.0110  +0.0729   2796       +0.0356         +0.1163  u_reint.g_column[0].g_word[6].entry[16]$_DFF_P_/D
  scan       7078  +0.0032  +0.0735   6744       +0.0379         +0.0860  u_snapshot.g_slot[3].held[0]$_DFF_P_/SCD
  inputs      106  +0.0044  +0.0327     98       +0.0279         +0.0973  u_link_rx.pin_data[83]$_DFF_P_/D
  outputs      87  -0.0068  -0.0001     75       -0.0020         +0.2058  tp_data[51]

The endpoint classes at 140 MHz (``make grade-timing``) all meet setup:

::

  class                                   ends fail   worst logic cells   data  wire  clock
  SRAM read capture                        256    0   0.307     1     2  6.889    1% +0.610
  SRAM inputs                              304    0   4.864     2     3  0.915   37% -0.591
  demodulator lanes and snapshot          7866    0   0.443    32    39  5.915   16% -0.164
  reintegration                           2754    0   0.277    33    35  6.120   14% -0.156
  advance enable and cos/sin broadcast     212    0   2.618     2     7  3.342   60% -0.589
  control and configuration               3170    0   0.992     7    14  5.215   54% -0.165
  west and east port paths                 197    0   0.754     6     8  5.592   24% -0.205
  reset recovery                           659    0   3.053     0     3  0.626   45%      -

The rest of the release target took 53 minutes in the same clone, most of
them in the extra DRC rules.

The picture of the routed release is ``runs/tsp_release18.png``, drawn from
its final DEF by ``scripts/picture.tcl`` (on trial 2's, the same file).

CI (``make ci``, 25 steps) passed from clean clones with an empty HOME: of
``f9cd54e`` in 20 minutes 24 seconds, while the release's sign-offs ran
beside it, and of ``4e28f97`` in 16 minutes 37 seconds. ``f9cd54e`` differs from the release commit in the placement
check and the ECO guard's RTL hash, which CI runs, and ``8790b9d`` after it
in the views' read-back, which CI does not run.

Not checked in this run: the kit's density deck and ``make density`` on the
release GDS (release 1.6's figures stand in the integration notes), the
ECO flows on release 1.8 (no change is planned), and the clip flag's
mutants at 7.143 ns.
