Run 17: release 1.1
===================

The release run is ``make signoff SIGNOFF_ARGS="--release -j 12"`` in a
fresh clone of commit ``1e51b16``, with an empty build folder: synthesis,
the layout to GDS, the whole sign-off at its release bars in both modes,
then the hand-off views from the same final database and the project's own
checks. It took 18 minutes:

::

  PASS  slack        39 of 39 items passed, 131 s
  PASS  clocks       10 of 10 items passed, 247 s
  PASS  power        3 of 3 items passed, 449 s
  PASS  ir           2 of 2 items passed, 530 s
  PASS  lvs          10 of 10 items passed, 748 s
  PASS  drc          3 of 3 items passed, 823 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS tsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  checks: checks-shift PASS
  checks: checks-reset PASS
  checks: checks-advance PASS
  checks: checks-clocks PASS
  checks: checks-layout PASS
  checks: views-check PASS
  checks: checks-view-timing PASS

The goals include the power of release 1.1: ``power_mw 28.334 (at most
32)``. The final DEF of the clone is byte for byte that of run 16, on which
the record was written (SHA-256 ``129220ca2708``), and the views' read-back
tied the GDS to this run's sign-off report (``a47f2efc79ca``). Every item
passed, so ``signoff/pending`` holds nothing.

Power
-----

``scripts/power_table.py --signoff build/signoff/tsp`` on this run:

==========================================  =========  =======  ========
Part                                        Instances  mW       uW each
==========================================  =========  =======  ========
lane accumulator entry flops                1,856      6.55     3.53
lane product, copy and tag flops            440        3.28     7.45
configuration flops                         904        0.27     0.30
snapshot flops                              1,452      1.22     0.84
all other flops                             2,399      4.02     1.68
clock tree ahead of the gates               117        2.06     17.61
clock tree behind the gates                 1,373      3.15     2.30
clock gates                                 227        0.71     3.13
logic cells, data buffers and inverters     29,744     6.83     0.23
SRAMs                                       4          0.24     59.96
total                                       123,458    28.33
==========================================  =========  =======  ========

Figures
-------

================================  ==========  ==========
Figure                            Run 11      Run 17
================================  ==========  ==========
power on the workload             42.15 mW    28.33 mW
setup, func slow                  +0.982 ns   +0.791 ns
setup, shift slow                 +1.339 ns   +1.243 ns
hold, fast                        +0.135 ns   +0.130 ns
skew over registers and SRAMs     0.425 ns    0.404 ns
worst clock transition, slow      0.198 ns    0.163 ns
``demod_advance`` enable slack    4.38 ns     2.62 ns
static IR drop                    0.099%      0.077%
cell area (um2)                   741,193     742,926
synthesized cells                 28,471      29,024
================================  ==========  ==========

The hold repair of the routed ECO inserted 1,301 buffers, against 1,375 in
release 1.0's record (run 8) and 1,387 when run 12 rebuilt release 1.0.
The final layout holds 3,463 hold cells (3,801 in run 12).

``make checks-selftest`` on this run's layout and netlists: every check
failed on its bad input, the three of the advance check and the weakened
clock leaf among them.

The views' timing in the wrapper came out 3 to 8 ps harder than sign-off's
own port slack in all 20 figures, and never easier.

Density and the kit's extra rules
---------------------------------

At a release of over 10,000 cells sign-off leaves the kit's extra DRC rules
out. They ran apart on the release GDS in the same clone (``signoff run
signoff/tsp.toml --only drc -j 4 --out build/signoff/drc-extra``, without
``--release``), and passed in 43 minutes:

::

  PASS  drc          3 of 3 items passed, 2572 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

``make density-rules`` in the same clone ran the kit's density deck with
its main rules through sign-off. The main rules were clean, and it flagged
exactly the minimum densities that ``make density`` measures (AFil.g, M1.j
to M5.j, M1Fil.h to M5Fil.h, TM1.c, TM2.c), and no maximum. Its verdict is
FAIL until the chip's fill is added, as for release 1.0.

The figures of the specification's clocking section, of the integration
notes and of the README come from this layout. ``make measure``, ``make
density`` and the pin table were run on the identical layout of run 16.
