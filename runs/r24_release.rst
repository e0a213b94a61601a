Run 24: release 1.2
===================

Release 1.2 is the ECO of run 23, rebuilt and signed off from a clean clone
of commit ``0734145`` with an empty build folder:

::

  make eco-release SIGNOFF_ARGS="-j 12"

It took 30 minutes on 15 cores. In order, the target ran:

* the patched copy's model tests, cases and bench: 10 runs passed at 8
  lanes and 10 at 4 lanes, and the bench failed on its bad expected file as
  it must,
* the flag's mutant script: 27 of 27 mutants caught, and its control passed,
* the release 1.1 layout from RTL to GDS at 8 threads, whose final DEF had
  the release's SHA-256 (``129220ca2708``), and a copy with one changed
  cell, which the same comparison refused,
* the planner's self-tests: both planted faults caught, and no point found
  with release 1.1's own netlist as the reference,
* the plan (6 gates and the register, two merged pairs), the patch (22 nets
  routed again), the repair stage (nothing to repair) and the GDS. The ECO's
  final DEF has SHA-256 ``4186c5325d71``, as in run 23,
* sign-off at the release bars, the flag's paths, the picture, the views and
  the project's own checks.

Sign-off
--------

::

  PASS  frozen       7 of 7 items passed, 249 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS tsp_eco: 31 passed; not applicable: rebuilt, levels, faults

The frozen comparison with the rebuilt release 1.1 layout kept ports, pins,
pin order, outline, placement and clock tree, except the new register and
its leaf buffer, and gave cells added 8, removed 0, resized 0, moved 0 and
nets rerouted 25, each within the ECO's targets. The equivalence check
proved the patched layout equal to the patched RTL's netlist, and the RTL
check compared it with the patched RTL. Every target of release 1.1 held:

============================================  ===================================
Target                                        Run 24
============================================  ===================================
setup, func and shift, slow                   +0.791 ns, +1.243 ns
hold, func and shift, fast                    +0.130 ns, +0.146 ns
clock spread, slow                            0.403 ns
clock transition, worst pin                   0.163 ns (limit 0.18 ns)
power on the workload                         28.335 mW (at most 32 mW)
IR drop                                       0.077%
row latency, throughput                       45 cycles, 1,024 cycles a burst
advance share                                 2,522 of 2,522 flops, 2.62 ns slack
scan chains                                   881 and 882 flops, 0 bits wrong
DRC, LVS, antennas, router violations         clean
views                                         read back, 20 of 20 timing figures
                                              within 50 ps and never easier
============================================  ===================================

The flag's worst paths (``build/eco/paths.txt``):

::

  func   slow_1p08V_125C  setup     0.963  u_reint.g_channel[2].difference_held[1]$_DFF_P_/Q -> u_reint.result_clipped$_DFF_P_/D
  func   fast_1p32V_m40C  hold      0.239  u_config.g_readback[2].tag_held[4]$_DFF_P_/Q -> u_tx_east.tp_tag[4]$_DFF_PP0_/D

The ECO added no hold buffer: the repair stage found the worst hold at
+0.15 ns on the router's extraction, over its margin of 0.1 ns.

Extra DRC rules
---------------

The release bars leave out the kit's extra DRC rules. After the release,
``signoff run signoff/tsp_eco.toml --only drc`` without the release bars ran
them on the same GDS in the release clone: 862 KLayout rules, 0 markers, in
48 minutes.

::

  PASS  drc          3 of 3 items passed, 2885 s

Not run
-------

The density analysis and the kit's density deck were not repeated on this
GDS.
